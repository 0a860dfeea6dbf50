# ----------------------------------------------------------------------
# a1.mk
# A1 stepping: ECO on the routed A0 slice and top
# ----------------------------------------------------------------------

A1_SLICE_BUILD := build/fsc_slice_a1
A1_TOP_BUILD   := build/fsc_top_a1
A1_SLICE_SDC   := constraints/a1/fsc_slice_a1.sdc
A1_TOP_SDC     := constraints/a1/fsc_top_a1.sdc
A1_MODES       := func capture shift

# The routed A0 databases that the ECO starts from
A1_SLICE_START := $(SLICE_BUILD)/final/$(SLICE)
A1_TOP_START   := $(TOP_BUILD)/final/$(TOP)

# The A1 slice's views, which the A1 top is timed and built on
A1_SLICE_VIEWS := $(A1_SLICE_BUILD)/views
a1_latency      = $(shell awk '{ print $$6 }' $(A1_SLICE_VIEWS)/fsc_slice_$(1).latency 2>/dev/null)
a1_top_views    = SLICE_LIB=$(A1_SLICE_VIEWS)/fsc_slice_ss.lib SLICE_LIB_FF=$(A1_SLICE_VIEWS)/fsc_slice_ff.lib \
                  SLICE_INSERTION="$(TOP_INSERTION)" SLICE_LATENCY="$(call a1_latency,ss) $(call a1_latency,ff)"
a0_top_views    = SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FF=$(TOP_SLICE_FF) SLICE_INSERTION="$(TOP_INSERTION)"

.PHONY: a1 slice-a1 slice-a1-gds slice-a1-views slice-a1-histograms slice-a1-changes \
        top-a1 top-a1-gds top-a1-histograms top-a1-changes

# The levels in order, then the counts against A0
a1:
	$(MAKE) slice-a1-gds slice-a1-views
	$(MAKE) top-a1-gds
	$(MAKE) slice-a1-changes top-a1-changes

slice-a1:       $(A1_SLICE_BUILD)/final/$(SLICE).odb
slice-a1-gds:   $(A1_SLICE_BUILD)/final/$(SLICE).gds
slice-a1-views: $(A1_SLICE_VIEWS)/$(SLICE)_ff.lib
top-a1:         $(A1_TOP_BUILD)/final/$(TOP).odb
top-a1-gds:     $(A1_TOP_BUILD)/final/$(TOP).gds

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The final and view scripts read one SDC, so each level gets a file that
# sources the A0 SDC and then the A1 addition
$(A1_SLICE_BUILD)/$(SLICE)_a1.sdc: $(SLICE_SDC) $(A1_SLICE_SDC)
	@mkdir -p $(dir $@) && printf 'source %s\n' $^ > $@

$(A1_TOP_BUILD)/$(TOP)_a1.sdc: $(TOP_SDC) $(A1_TOP_SDC)
	@mkdir -p $(dir $@) && printf 'source %s\n' $^ > $@

# ----------------------------------------------------------------------
# Histograms that size the ECO
# ----------------------------------------------------------------------

# Hold endpoints and transitions under the A1 limits, one session a mode.
# The estimate counts one change for each endpoint below 0 ps at either
# corner in any mode, and one for each net or output port above 180 ps.
# Use: $(call a1_histograms,DB,SPEF_SS,SPEF_FF,SDC,A1_SDC,OUT_DIR,VIEWS)
a1_histograms = mkdir -p $(6) && for mode in $(A1_MODES); do \
                  A1_MODE=$$mode DESIGN_DB=$(1) SPEF_SS=$(2) SPEF_FF=$(3) SDC=$(4) A1_SDC=$(5) OUT_DIR=$(6) $(7) \
                    $(OPENROAD) eco/a1_histograms.tcl > $(6)/$$mode.log 2>&1 || { tail -n 20 $(6)/$$mode.log; exit 1; }; \
                done; \
                { cat $(6)/func.instances; \
                  for mode in $(A1_MODES); do echo "$$mode"; cat $(6)/$$mode.hold.rpt $(6)/$$mode.transition.rpt \
                    $(6)/$$mode.port_transition.rpt | sed 's/^/  /'; done; \
                  endpoints=`cut -d' ' -f1 $(6)/*.hold_endpoints | sort -u | wc -l`; \
                  nets=`cat $(6)/*.transition.rpt | awk '/nets above 180 ps/ { if ($$5 > n) n = $$5 } END { print n + 0 }'`; \
                  ports=`cat $(6)/*.port_transition.rpt | awk '/ports above 180 ps/ { if ($$5 > n) n = $$5 } END { print n + 0 }'`; \
                  limit=`awk '/3 percent/ { print $$3 }' $(6)/func.instances`; \
                  printf '%-30s %8d\n' "hold endpoints below 0 ps" $$endpoints "nets above 180 ps" $$nets \
                    "output ports above 180 ps" $$ports "estimated changes" $$((endpoints + nets + ports)) \
                    "limit, 3 percent" $$limit; } > $(6)/estimate.txt; \
                cat $(6)/estimate.txt

slice-a1-histograms:
	@$(call a1_histograms,$(A1_SLICE_START).odb,$(A1_SLICE_START).spef,$(A1_SLICE_START).spef,$(SLICE_SDC),$(A1_SLICE_SDC),$(A1_SLICE_BUILD)/a0_histograms)

top-a1-histograms:
	@$(call a1_histograms,$(A1_TOP_START).odb,$(A1_TOP_START)_ss.spef,$(A1_TOP_START)_ff.spef,$(TOP_SDC),$(A1_TOP_SDC),$(A1_TOP_BUILD)/a0_histograms,$(a0_top_views))

# ----------------------------------------------------------------------
# Slice: repair, legal placement and detailed route
# ----------------------------------------------------------------------

# Two rounds. The first starts from the A0 layout and its extraction, and
# the second from the first's routes, extracted again, so that it repairs
# what the routes moved. Use: $(call a1_slice_round,STAGE_DIR,START_DB,START_SPEF)
a1_slice_round = DESIGN=$(SLICE) STAGE_DIR=$(1) START_DB=$(2) START_SPEF=$(3) \
                 SDC=$(SLICE_SDC) A1_SDC=$(A1_SLICE_SDC) ECO_PLACED_DB=$(1)/placed.odb \
                 $(OPENROAD) eco/a1_slice.tcl && $(call eco_route,$(1),$(SLICE))

A1_SLICE_ECO_IN := eco/a1_slice.tcl eco/a1_procs.tcl flow/common/split_nets.tcl flow/common/eco_route.tcl flow/common/extract.tcl \
                   flow/slice/tree_procs.tcl $(A1_SLICE_SDC) $(SLICE_COMMON)

$(A1_SLICE_BUILD)/eco1/inputs.md5: $(A1_SLICE_START).odb FORCE
	@$(call stamp,$@,$(A1_SLICE_START).odb $(A1_SLICE_START).spef $(A1_SLICE_ECO_IN),$(SLICE_SETTINGS) $(FF_LIBS))

$(A1_SLICE_BUILD)/eco1/$(SLICE).odb: $(A1_SLICE_BUILD)/eco1/inputs.md5
	@$(call top_stage,{ $(call a1_slice_round,$(A1_SLICE_BUILD)/eco1,$(A1_SLICE_START).odb,$(A1_SLICE_START).spef); },eco)

$(A1_SLICE_BUILD)/eco2/inputs.md5: $(A1_SLICE_BUILD)/eco1/$(SLICE).odb FORCE
	@$(call stamp,$@,$(A1_SLICE_BUILD)/eco1/$(SLICE).odb $(A1_SLICE_ECO_IN),$(SLICE_SETTINGS) $(FF_LIBS))

$(A1_SLICE_BUILD)/eco2/$(SLICE).odb: $(A1_SLICE_BUILD)/eco2/inputs.md5
	@$(call top_stage,{ ROUTED_DB=$(A1_SLICE_BUILD)/eco1/$(SLICE).odb SPEF=$(A1_SLICE_BUILD)/eco2/start.spef \
	  $(OPENROAD) flow/common/extract.tcl \
	  && $(call a1_slice_round,$(A1_SLICE_BUILD)/eco2,$(A1_SLICE_BUILD)/eco1/$(SLICE).odb,$(A1_SLICE_BUILD)/eco2/start.spef); },eco)

# ----------------------------------------------------------------------
# Slice: filler, netlist, parasitics, GDS and views
# ----------------------------------------------------------------------

A1_SLICE_FINAL_IN := $(A1_SLICE_BUILD)/eco2/$(SLICE).odb $(A1_SLICE_BUILD)/$(SLICE)_a1.sdc $(A1_SLICE_SDC) \
                     flow/slice/final.tcl flow/slice/tree_procs.tcl $(SLICE_COMMON)

$(A1_SLICE_BUILD)/final/inputs.md5: $(A1_SLICE_BUILD)/eco2/$(SLICE).odb $(A1_SLICE_BUILD)/$(SLICE)_a1.sdc FORCE
	@$(call stamp,$@,$(A1_SLICE_FINAL_IN),$(SLICE_SETTINGS) $(FF_LIBS) $(SLICE_LAYER_MAP) $(SLICE_CELL_GDS))

$(A1_SLICE_BUILD)/final/$(SLICE).odb $(A1_SLICE_BUILD)/final/$(SLICE).gds \
$(A1_SLICE_BUILD)/final/$(SLICE).v $(A1_SLICE_BUILD)/final/$(SLICE).spef &: $(A1_SLICE_BUILD)/final/inputs.md5
	@$(call top_stage,{ DESIGN=$(SLICE) STAGE_DIR=$(dir $@) ROUTED_DB=$(A1_SLICE_BUILD)/eco2/$(SLICE).odb \
	  SDC=$(A1_SLICE_BUILD)/$(SLICE)_a1.sdc $(OPENROAD) flow/slice/final.tcl \
	  && $(call stream_gds,$(A1_SLICE_BUILD)/final); },final)

# One session a corner, as for A0
a1_slice_view = DESIGN=$(SLICE) FINAL_DB=$(A1_SLICE_BUILD)/final/$(SLICE).odb \
                SDC=$(A1_SLICE_BUILD)/$(SLICE)_a1.sdc FINAL_SPEF=$(A1_SLICE_BUILD)/final/$(SLICE).spef \
                VIEW_DIR=$(A1_SLICE_VIEWS) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
                $(OPENROAD) flow/common/views.tcl > $(A1_SLICE_VIEWS)/views_$(1).log 2>&1

$(A1_SLICE_VIEWS)/inputs.md5: $(A1_SLICE_BUILD)/final/$(SLICE).odb FORCE
	@$(call stamp,$@,$(A1_SLICE_BUILD)/final/$(SLICE).odb $(A1_SLICE_BUILD)/final/$(SLICE).spef \
	  $(A1_SLICE_BUILD)/final/$(SLICE).v flow/common/views.tcl flow/common/latency.tcl $(A1_SLICE_SDC) \
	  $(SLICE_COMMON),$(SLICE_SETTINGS) $(TT_LIBS) $(FF_LIBS))

$(A1_SLICE_VIEWS)/$(SLICE)_ss.lib $(A1_SLICE_VIEWS)/$(SLICE)_tt.lib \
$(A1_SLICE_VIEWS)/$(SLICE)_ff.lib $(A1_SLICE_VIEWS)/$(SLICE).lef &: $(A1_SLICE_VIEWS)/inputs.md5
	@start=$$SECONDS; \
	  $(call a1_slice_view,ss,$(SS_LIBS)) && $(call a1_slice_view,tt,$(TT_LIBS)) && \
	  $(call a1_slice_view,ff,$(FF_LIBS)) && \
	  cp $(A1_SLICE_BUILD)/final/$(SLICE).v $(A1_SLICE_BUILD)/final/$(SLICE).spef $(SLICE_SDC) $(A1_SLICE_SDC) \
	    $(A1_SLICE_VIEWS)/; status=$$?; \
	  echo $$((SECONDS - start)) > $(A1_SLICE_VIEWS)/runtime.txt; \
	  grep -h -E 'worst slack|ERROR' $(A1_SLICE_VIEWS)/views_*.log; exit $$status

# ----------------------------------------------------------------------
# Changes against A0
# ----------------------------------------------------------------------

# Instances added, resized or moved against 3% of A0's, and no kept cell
# changed. Like the own checks, this names no flow product as a
# prerequisite, and the damaged case must fail.
# Use: $(call a1_changes,A1_DB,START_DB,REPORT[,CASE])
a1_changes = test -f $(1) -a -f $(2) || { echo "FAIL missing database $(1) or $(2)"; exit 1; }; \
             A1_DB=$(1) START_DB=$(2) REPORT=$(3) $(if $(4),CHECK_CASE=$(4)) \
               $(CHECK_OPENROAD) eco/a1_changes.tcl > $(basename $(3)).log 2>&1

slice-a1-changes:
	@$(call a1_changes,$(A1_SLICE_BUILD)/final/$(SLICE).odb,$(A1_SLICE_START).odb,$(A1_SLICE_BUILD)/final/changes.rpt); \
	  status=$$?; cat $(A1_SLICE_BUILD)/final/changes.rpt; grep -E '^(PASS|FAIL)' $(A1_SLICE_BUILD)/final/changes.log; exit $$status
	@$(call a1_changes,$(A1_SLICE_BUILD)/final/$(SLICE).odb,$(A1_SLICE_START).odb,$(A1_SLICE_BUILD)/final/changes_bad.rpt,tests/cases/a1_changes_bad.tcl); \
	  if [ $$? -eq 0 ]; then echo "a1_changes passed the damaged case"; exit 1; fi; \
	  grep '^FAIL' $(A1_SLICE_BUILD)/final/changes_bad.log

top-a1-changes:
	@$(call a1_changes,$(A1_TOP_BUILD)/final/$(TOP).odb,$(A1_TOP_START).odb,$(A1_TOP_BUILD)/final/changes.rpt); \
	  status=$$?; cat $(A1_TOP_BUILD)/final/changes.rpt; grep -E '^(PASS|FAIL)' $(A1_TOP_BUILD)/final/changes.log; exit $$status

# ----------------------------------------------------------------------
# Top: repair, legal placement and detailed route
# ----------------------------------------------------------------------

# The repairs and the incremental global route of the A1 top are bounded in
# time, since on run 49's top that route ran 38 minutes without ending; a
# stage that runs over fails.
A1_TOP_ECO_LIMIT ?= 40m

# One round on the A1 slice's views, since a detailed route of the top
# takes about an hour. The router's passes are bounded as in the top's
# route stage (twenty): run 68 stopped after three with 3,338 violations
# left, from 27,494 after the first.
A1_TOP_CORNERS := flow/top/corners.tcl $(A1_SLICE_VIEWS)/$(SLICE)_ss.lib $(A1_SLICE_VIEWS)/$(SLICE)_ff.lib
A1_TOP_ECO_IN  := $(A1_TOP_START).odb $(A1_TOP_START)_ss.spef $(A1_TOP_START)_ff.spef eco/a1_top.tcl eco/a1_sizing.tcl \
                  eco/a1_procs.tcl flow/top/legal_procs.tcl flow/common/split_nets.tcl flow/common/eco_route.tcl flow/slice/tree_procs.tcl $(A1_TOP_SDC) \
                  $(A1_TOP_CORNERS) $(TOP_COMMON)

$(A1_TOP_BUILD)/eco/inputs.md5: $(A1_TOP_START).odb $(A1_SLICE_VIEWS)/$(SLICE)_ff.lib FORCE
	@$(call stamp,$@,$(A1_TOP_ECO_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(FF_LIBS))

$(A1_TOP_BUILD)/eco/$(TOP).odb: $(A1_TOP_BUILD)/eco/inputs.md5
	@$(call top_stage,{ DESIGN=$(TOP) STAGE_DIR=$(dir $@) START_DB=$(A1_TOP_START).odb \
	  START_SPEF_SS=$(A1_TOP_START)_ss.spef START_SPEF_FF=$(A1_TOP_START)_ff.spef $(a1_top_views) \
	  SDC=$(TOP_SDC) A1_SDC=$(A1_TOP_SDC) FSC_MODE=func ECO_PLACED_DB=$(dir $@)placed.odb \
	  timeout $(A1_TOP_ECO_LIMIT) $(OPENROAD) eco/a1_top.tcl \
	  && export ECO_ROUTE_ARGS="-droute_end_iter 19" && $(call eco_route,$(A1_TOP_BUILD)/eco,$(TOP)); },eco)

# The nets that the ECO's bounded route leaves in violation are routed
# again, as in the A0 top's route-fix stage (flow/top/route_fix.tcl); with
# none left the database passes through
A1_TOP_ROUTE_FIX_IN := $(A1_TOP_BUILD)/eco/$(TOP).odb $(A1_TOP_BUILD)/eco/eco.drc flow/top/route_fix.tcl \
                       flow/common/checks.tcl

$(A1_TOP_BUILD)/route_fix/inputs.md5: $(A1_TOP_BUILD)/eco/$(TOP).odb FORCE
	@$(call stamp,$@,$(A1_TOP_ROUTE_FIX_IN),$(FLOW_THREADS) $(TOP_FIX_LAST_PASS))

$(A1_TOP_BUILD)/route_fix/$(TOP).odb: $(A1_TOP_BUILD)/route_fix/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) ROUTED_DB=$(A1_TOP_BUILD)/eco/$(TOP).odb \
	  ROUTE_DRC=$(A1_TOP_BUILD)/eco/eco.drc FIX_LAST_PASS=$(TOP_FIX_LAST_PASS) \
	  $(OPENROAD) flow/top/route_fix.tcl,route_fix)

# A second round on the first round's clean routes, extracted again
# (eco/a1_top_round2.tcl): it splits the nets that those routes left over
# the limit and repairs hold, and its own route fix follows as above
A1_TOP_ECO2_IN := $(A1_TOP_BUILD)/route_fix/$(TOP).odb eco/a1_top_round2.tcl eco/a1_procs.tcl \
                  flow/top/legal_procs.tcl flow/common/split_nets.tcl flow/common/eco_route.tcl \
                  flow/common/extract.tcl flow/slice/tree_procs.tcl $(A1_TOP_SDC) $(A1_TOP_CORNERS) $(TOP_COMMON)

$(A1_TOP_BUILD)/eco2/inputs.md5: $(A1_TOP_BUILD)/route_fix/$(TOP).odb FORCE
	@$(call stamp,$@,$(A1_TOP_ECO2_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(FF_LIBS))

$(A1_TOP_BUILD)/eco2/$(TOP).odb: $(A1_TOP_BUILD)/eco2/inputs.md5
	@$(call top_stage,{ ROUTED_DB=$(A1_TOP_BUILD)/route_fix/$(TOP).odb SPEF=$(dir $@)start.spef \
	  $(OPENROAD) flow/common/extract.tcl \
	  && DESIGN=$(TOP) STAGE_DIR=$(dir $@) START_DB=$(A1_TOP_BUILD)/route_fix/$(TOP).odb \
	  START_SPEF=$(dir $@)start.spef $(a1_top_views) \
	  SDC=$(TOP_SDC) A1_SDC=$(A1_TOP_SDC) FSC_MODE=func ECO_PLACED_DB=$(dir $@)placed.odb \
	  timeout $(A1_TOP_ECO_LIMIT) $(OPENROAD) eco/a1_top_round2.tcl \
	  && export ECO_ROUTE_ARGS="-droute_end_iter 19" && $(call eco_route,$(A1_TOP_BUILD)/eco2,$(TOP)); },eco)

$(A1_TOP_BUILD)/route_fix2/inputs.md5: $(A1_TOP_BUILD)/eco2/$(TOP).odb FORCE
	@$(call stamp,$@,$(A1_TOP_BUILD)/eco2/$(TOP).odb $(A1_TOP_BUILD)/eco2/eco.drc flow/top/route_fix.tcl \
	  flow/common/checks.tcl,$(FLOW_THREADS) $(TOP_FIX_LAST_PASS))

$(A1_TOP_BUILD)/route_fix2/$(TOP).odb: $(A1_TOP_BUILD)/route_fix2/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) ROUTED_DB=$(A1_TOP_BUILD)/eco2/$(TOP).odb \
	  ROUTE_DRC=$(A1_TOP_BUILD)/eco2/eco.drc FIX_LAST_PASS=$(TOP_FIX_LAST_PASS) \
	  $(OPENROAD) flow/top/route_fix.tcl,route_fix)

# ----------------------------------------------------------------------
# Top: filler, netlist, parasitics and GDS
# ----------------------------------------------------------------------

A1_TOP_FINAL_IN := $(A1_TOP_BUILD)/route_fix2/$(TOP).odb $(A1_TOP_BUILD)/$(TOP)_a1.sdc $(A1_TOP_SDC) \
                   flow/top/final.tcl $(A1_TOP_CORNERS) $(TOP_COMMON)

$(A1_TOP_BUILD)/final/inputs.md5: $(A1_TOP_BUILD)/route_fix2/$(TOP).odb $(A1_TOP_BUILD)/$(TOP)_a1.sdc FORCE
	@$(call stamp,$@,$(A1_TOP_FINAL_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(FF_LIBS))

$(A1_TOP_BUILD)/final/$(TOP).odb $(A1_TOP_BUILD)/final/$(TOP).def &: $(A1_TOP_BUILD)/final/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) ROUTED_DB=$(A1_TOP_BUILD)/route_fix2/$(TOP).odb \
	  $(a1_top_views) SDC=$(A1_TOP_BUILD)/$(TOP)_a1.sdc FSC_MODE=func \
	  $(OPENROAD) flow/top/final.tcl,final)

# The A1 slice's layout is merged in
A1_TOP_GDS_IN := $(TOP_CELL_GDS) $(A1_SLICE_BUILD)/final/$(SLICE).gds

$(A1_TOP_BUILD)/final/$(TOP).gds: $(A1_TOP_BUILD)/final/$(TOP).def $(A1_TOP_GDS_IN)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $@)$(TOP).lyt --reference-dir $(dir $@) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(A1_SLICE_VIEWS)/$(SLICE).lef > $(dir $@)gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=$(dir $@)$(TOP).def -rd in_files="$(A1_TOP_GDS_IN)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(dir $@)$(TOP).lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(dir $@)gds.log 2>&1; status=$$?; \
	  tail -n 5 $(dir $@)gds.log; exit $$status
