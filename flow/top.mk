# ----------------------------------------------------------------------
# top.mk
# Top-level flow from RTL through placement
# ----------------------------------------------------------------------

TOP            := fsc_top
TOP_BUILD      := build/$(TOP)
TOP_SDC        := constraints/fsc_top.sdc
TOP_PERIOD     := 889

# The slices stand in as black boxes, so their RTL is replaced by a port
# stub, which also feeds the provisional abstract.
ALL_RTL        := rtl/fsc_pkg.sv $(filter-out rtl/fsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL        := $(filter-out rtl/fsc_slice%,$(ALL_RTL))
SLICE_STUB     := $(TOP_BUILD)/synth/fsc_slice_ports.v

# Early views of the slice, from its tree or placement, written by make
# top-slice-views for the top's early sign-off
SLICE_VIEWS    := build/slice_views_cts
TOP_SLICE_DB   ?= build/fsc_slice/cts/fsc_slice.odb

# The top is built on the routed slice's hand-off views (make slice-views),
# the same that its sign-off reads
TOP_SLICE_VIEWS ?= build/fsc_slice/views
TOP_SLICE_LEF  ?= $(TOP_SLICE_VIEWS)/fsc_slice.lef
TOP_SLICE_LIB  ?= $(TOP_SLICE_VIEWS)/fsc_slice_ss.lib
TOP_SLICE_FF   ?= $(TOP_SLICE_VIEWS)/fsc_slice_ff.lib
TOP_SLICE_GDS  ?= build/fsc_slice/final/fsc_slice.gds

# Clock insertion in ps that the flow annotates at the slice's clk pins.
# The views are written with a propagated clock and carry the insertion in
# their arcs, so none is added.
TOP_SLICE_INSERTION_SS ?= 0
TOP_SLICE_INSERTION_FF ?= 0

# Mean clock arrival in ps from the slice's clk pin to its registers, the
# target of the top's register tree, as the views' *.latency files give it
slice_latency = $(shell awk '{ print $$6 }' $(TOP_SLICE_VIEWS)/fsc_slice_$(1).latency 2>/dev/null)
TOP_SLICE_LATENCY_SS   ?= $(call slice_latency,ss)
TOP_SLICE_LATENCY_FF   ?= $(call slice_latency,ff)

TOP_COMMON     := flow/common.mk flow/top.mk flow/common/read_libs.tcl flow/common/checks.tcl flow/top/constraint_checks.tcl \
                  flow/common/reports.tcl $(TOP_SDC)

.PHONY: top-power-sources top-slice-views top-synth top-abstract top-floorplan top-place top-congestion \
        top-global-congestion top-check-floorplan \
        top-scan top-cts top-tree-report top-global top-route top-eco top-final top-gds

top-synth:     $(TOP_BUILD)/synth/$(TOP).v
top-abstract:  $(TOP_BUILD)/abstract/fsc_slice.lib
top-floorplan: $(TOP_BUILD)/floorplan/$(TOP).odb
top-place:     $(TOP_BUILD)/place/$(TOP).odb

# Each stage logs into its folder and notes its run time in seconds
top_stage = start=$$SECONDS; \
            $(1) > $(dir $@)$(2).log 2>&1; status=$$?; \
            echo $$((SECONDS - start)) > $(dir $@)runtime.txt; \
            tail -n 25 $(dir $@)$(2).log; exit $$status

# ----------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------

# One session a corner, because with several corners loaded every model
# takes the slow clock-to-output
top_slice_view = DESIGN=fsc_slice TREE_DB=$(TOP_SLICE_DB) SDC=constraints/fsc_slice.sdc \
                 VIEW_DIR=$(SLICE_VIEWS) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
                 $(OPENROAD) flow/top/slice_views.tcl > $(SLICE_VIEWS)/views_$(1).log 2>&1

top-slice-views:
	@mkdir -p $(SLICE_VIEWS); start=$$SECONDS; \
	  $(call top_slice_view,ss,$(SS_LIBS)) && $(call top_slice_view,tt,$(TT_LIBS)) && \
	  $(call top_slice_view,ff,$(FF_LIBS)); status=$$?; \
	  echo $$((SECONDS - start)) > $(SLICE_VIEWS)/runtime.txt; \
	  grep -h -E 'worst slack|registers|ERROR' $(SLICE_VIEWS)/views_*.log; exit $$status

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(TOP_BUILD)/synth/stub.md5: FORCE
	@$(call stamp,$@,$(ALL_RTL) flow/top/slice_stub.tcl,)

$(SLICE_STUB): $(TOP_BUILD)/synth/stub.md5
	@RTL_FILES="$(ALL_RTL)" STUB=$@ $(YOSYS) -q -c flow/top/slice_stub.tcl

$(TOP_BUILD)/synth/inputs.md5: $(SLICE_STUB) FORCE
	@$(call stamp,$@,$(TOP_RTL) $(SLICE_STUB) flow/common/synth.tcl flow/common.mk flow/top.mk,$(DONT_USE) $(TOP_PERIOD))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) CLOCK_PERIOD=$(TOP_PERIOD) \
	  RTL_FILES="$(TOP_RTL) $(SLICE_STUB)" $(YOSYS) -c flow/common/synth.tcl,synth)

# The reset synchronizers use DFFASRHQN, which the scan swap never meets,
# so only the plain synchronizer flops are passed on to it
$(TOP_BUILD)/synth/sync_plain_flops.txt: $(TOP_BUILD)/synth/$(TOP).v
	@awk 'NR == FNR { if ($$1 ~ /^DFFHQN/) { name = $$2; sub(/^\\/, "", name); plain[name] = 1 }; next } \
	  { split($$0, path, "/"); if (path[2] in plain) print }' $< $(TOP_BUILD)/synth/sync_flops.txt > $@

# ----------------------------------------------------------------------
# Provisional slice abstract
# ----------------------------------------------------------------------

$(TOP_BUILD)/abstract/inputs.md5: $(SLICE_STUB) FORCE
	@$(call stamp,$@,$(SLICE_STUB) flow/top/slice_abstract.tcl,)

$(TOP_BUILD)/abstract/fsc_slice.lib: $(TOP_BUILD)/abstract/inputs.md5
	@$(call top_stage,OUT_DIR=$(dir $@) SLICE_PORTS=$(SLICE_STUB) \
	  $(OPENROAD) flow/top/slice_abstract.tcl,abstract)

$(TOP_BUILD)/abstract/fsc_slice.lef: $(TOP_BUILD)/abstract/fsc_slice.lib

# ----------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------

TOP_FLOORPLAN_IN := $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/synth/sync_plain_flops.txt \
                    $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/rail_feed.tcl \
                    flow/common/scan_swap.tcl $(TOP_COMMON)

$(TOP_BUILD)/floorplan/inputs.md5: $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/synth/sync_plain_flops.txt $(TOP_SLICE_LIB) FORCE
	@$(call stamp,$@,$(TOP_FLOORPLAN_IN),$(FLOW_THREADS))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) \
	  NETLIST=$(TOP_BUILD)/synth/$(TOP).v SYNC_FLOPS=$(TOP_BUILD)/synth/sync_plain_flops.txt \
	  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_SDC) FSC_MODE=func \
	  $(OPENROAD) flow/top/floorplan.tcl,floorplan)

# The top's sign-off reads the bump feed points that the grid script
# writes, from a committed copy. This target renews the copy.
top-power-sources: $(TOP_BUILD)/floorplan/$(TOP).odb
	@{ printf '%s\n' '# ----------------------------------------------------------------------' \
	    '# fsc_top.power.toml' '# Bump feed points, generated by flow/top/pdn.tcl (make top-power-sources)' \
	    '# ----------------------------------------------------------------------' ''; \
	  cat $(TOP_BUILD)/floorplan/power_sources.toml; } > signoff/fsc_top.power.toml
	@grep -c '"M9"' signoff/fsc_top.power.toml

# ----------------------------------------------------------------------
# Placement and first global route
# ----------------------------------------------------------------------

TOP_PLACE_IN := $(TOP_BUILD)/floorplan/$(TOP).odb flow/top/place.tcl flow/top/units.tcl flow/common/port_buffers.tcl flow/top/output_buffers.tcl $(TOP_SLICE_LIB) $(TOP_COMMON)

$(TOP_BUILD)/place/inputs.md5: $(TOP_BUILD)/floorplan/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_PLACE_IN),$(FLOW_THREADS))

$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/place/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) \
	  FLOORPLAN_DB=$(TOP_BUILD)/floorplan/$(TOP).odb SLICE_LIB=$(TOP_SLICE_LIB) \
	  SDC=$(TOP_SDC) FSC_MODE=func QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/top/place.tcl,place)

# ----------------------------------------------------------------------
# Congestion by place
# ----------------------------------------------------------------------

top-congestion: $(TOP_BUILD)/place/congestion.txt

$(TOP_BUILD)/place/congestion.txt: $(TOP_BUILD)/place/$(TOP).odb flow/top/congestion.tcl
	@DESIGN_DB=$< CONGESTION_REPORT=$(TOP_BUILD)/place/congestion.rpt SUMMARY=$@ \
	  PICTURE_DIR=$(TOP_BUILD)/pictures QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/top/congestion.tcl > $(TOP_BUILD)/place/congestion.log 2>&1; \
	  status=$$?; cat $@; exit $$status

# The same after the tree and the repair on global routes, with the
# demand per cut along the strips from the routes' guides. The overflow
# is the first global route's, since the incremental route after the
# repair writes no report.
top-global-congestion: $(TOP_BUILD)/global/congestion.txt

$(TOP_BUILD)/global/congestion.txt: $(TOP_BUILD)/global/$(TOP).odb flow/top/congestion.tcl
	@DESIGN_DB=$< CONGESTION_REPORT=$(TOP_BUILD)/global/congestion.rpt SUMMARY=$@ \
	  $(OPENROAD) flow/top/congestion.tcl > $(TOP_BUILD)/global/congestion.log 2>&1; \
	  status=$$?; cat $@; exit $$status

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------

# The damaged case must fail, which shows that the check can
top-check-floorplan: $(TOP_BUILD)/place/$(TOP).odb
	@DESIGN_DB=$< $(OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_BUILD)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_top_floorplan' $(TOP_BUILD)/place/check_floorplan.log; exit $$status
	@CHECK_CASE=tests/cases/check_top_floorplan_bad.tcl DESIGN_DB=$< \
	  $(OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_BUILD)/place/check_floorplan_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "check_top_floorplan passed the damaged case"; exit 1; fi; \
	  grep -E '^FAIL|check_top_floorplan' $(TOP_BUILD)/place/check_floorplan_bad.log

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

top-scan:  $(TOP_BUILD)/scan/$(TOP).odb
top-cts:   $(TOP_BUILD)/cts/$(TOP).odb
top-global: $(TOP_BUILD)/global/$(TOP).odb
top-route: $(TOP_BUILD)/route/$(TOP).odb
top-eco:   $(TOP_BUILD)/eco/$(TOP).odb
top-final: $(TOP_BUILD)/final/$(TOP).odb
top-gds:   $(TOP_BUILD)/final/$(TOP).gds

TOP_SCAN_IN := $(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/synth/sync_plain_flops.txt \
               flow/top/scan.tcl flow/top/clocks.tcl $(TOP_SLICE_LIB) $(TOP_COMMON)

$(TOP_BUILD)/scan/inputs.md5: $(TOP_BUILD)/place/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_SCAN_IN),$(FLOW_THREADS))

$(TOP_BUILD)/scan/$(TOP).odb: $(TOP_BUILD)/scan/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) \
	  PLACED_DB=$(TOP_BUILD)/place/$(TOP).odb SYNC_FLOPS=$(TOP_BUILD)/synth/sync_plain_flops.txt \
	  SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_SDC) FSC_MODE=func \
	  $(OPENROAD) flow/top/scan.tcl,scan)

# ----------------------------------------------------------------------
# Clock trunk, register trees and repair
# ----------------------------------------------------------------------

TOP_CORNERS := flow/top/corners.tcl $(TOP_SLICE_LIB) $(TOP_SLICE_FF)
TOP_CTS_IN  := $(TOP_BUILD)/scan/$(TOP).odb flow/top/cts.tcl flow/top/legal_procs.tcl flow/top/clocks.tcl $(TOP_CORNERS) $(TOP_COMMON)
TOP_INSERTION := $(TOP_SLICE_INSERTION_SS) $(TOP_SLICE_INSERTION_FF)
TOP_LATENCY   := $(TOP_SLICE_LATENCY_SS) $(TOP_SLICE_LATENCY_FF)
top_views    = SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FF=$(TOP_SLICE_FF) SLICE_INSERTION="$(TOP_INSERTION)" \
               SLICE_LATENCY="$(TOP_LATENCY)"

$(TOP_BUILD)/cts/inputs.md5: $(TOP_BUILD)/scan/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_CTS_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(TOP_LATENCY) $(FF_LIBS))

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_BUILD)/cts/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) SCAN_DB=$(TOP_BUILD)/scan/$(TOP).odb \
	  $(top_views) SDC=$(TOP_SDC) FSC_MODE=func \
	  $(OPENROAD) flow/top/cts.tcl,cts)

# Insertion, and the port registers' distance from the mean of the top
# flops, per corner on the tree stage and on the global routes. The
# unbuilt tree of the scan stage and a tree with one late port register
# (tests/cases/clock_tree_report_bad.tcl) must fail, which shows that the
# report can.
TOP_SKEW_LIMIT := 44.45
tree_report     = DESIGN_DB=$(1) CORNER=$(2) CORNER_LIBS="$(3)" SLICE_LIB=$(4) SLICE_LATENCY=$(5) \
                  REPORT=$(6) SDC=$(TOP_SDC) SKEW_LIMIT=$(TOP_SKEW_LIMIT) $(OPENROAD) scripts/clock_tree_report.tcl
tree_ss         = $(call tree_report,$(1),ss,$(SS_LVT_LIBS) $(SS_SLVT_LIBS),$(TOP_SLICE_LIB),$(TOP_SLICE_LATENCY_SS),$(2))
tree_ff         = $(call tree_report,$(1),ff,$(FF_LVT_LIBS) $(FF_SLVT_LIBS),$(TOP_SLICE_FF),$(TOP_SLICE_LATENCY_FF),$(2))

top-tree-report: $(TOP_BUILD)/global/$(TOP).odb
	@$(call tree_ss,$(TOP_BUILD)/scan/$(TOP).odb,$(TOP_BUILD)/cts/tree_unbuilt.rpt) > $(TOP_BUILD)/cts/tree_unbuilt.txt 2>&1; \
	  if [ $$? -eq 0 ]; then echo "clock_tree_report passed the unbuilt tree"; exit 1; fi; \
	  grep '^FAIL' $(TOP_BUILD)/cts/tree_unbuilt.txt
	@CHECK_CASE=tests/cases/clock_tree_report_bad.tcl \
	  $(call tree_ss,$(TOP_BUILD)/cts/$(TOP).odb,$(TOP_BUILD)/cts/tree_bad.rpt) > $(TOP_BUILD)/cts/tree_bad.txt 2>&1; \
	  if [ $$? -eq 0 ]; then echo "clock_tree_report passed the late port register"; exit 1; fi; \
	  grep '^FAIL' $(TOP_BUILD)/cts/tree_bad.txt
	@status=0; for stage in cts global; do \
	  $(call tree_ss,$(TOP_BUILD)/$$stage/$(TOP).odb,$(TOP_BUILD)/$$stage/tree_ss.rpt) > $(TOP_BUILD)/$$stage/tree_ss.txt 2>&1 || status=1; \
	  $(call tree_ff,$(TOP_BUILD)/$$stage/$(TOP).odb,$(TOP_BUILD)/$$stage/tree_ff.rpt) > $(TOP_BUILD)/$$stage/tree_ff.txt 2>&1 || status=1; \
	  grep -h -E '^(PASS|FAIL)|parasitics from' $(TOP_BUILD)/$$stage/tree_ss.txt $(TOP_BUILD)/$$stage/tree_ff.txt; \
	done; exit $$status

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

TOP_GLOBAL_IN := $(TOP_BUILD)/cts/$(TOP).odb flow/top/global.tcl flow/top/legal_procs.tcl flow/common/port_hold.tcl flow/top/clocks.tcl $(TOP_CORNERS) $(TOP_COMMON)

# Repair on global routes, 1 or 0, and whether its setup repair keeps the
# hold cells as they are (flow/top/global.tcl), 1 or 0
TOP_ROUTE_REPAIR     ?= 1
TOP_KEEP_HOLD_CELLS  ?= 0

$(TOP_BUILD)/global/inputs.md5: $(TOP_BUILD)/cts/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_GLOBAL_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(FF_LIBS) $(TOP_ROUTE_REPAIR) $(TOP_KEEP_HOLD_CELLS))

$(TOP_BUILD)/global/$(TOP).odb: $(TOP_BUILD)/global/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) CTS_DB=$(TOP_BUILD)/cts/$(TOP).odb \
	  $(top_views) SDC=$(TOP_SDC) FSC_MODE=func ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) \
	  KEEP_HOLD_CELLS=$(TOP_KEEP_HOLD_CELLS) $(OPENROAD) flow/top/global.tcl,global)

TOP_ROUTE_IN := $(TOP_BUILD)/global/$(TOP).odb flow/top/route.tcl $(TOP_CORNERS) $(TOP_COMMON)

$(TOP_BUILD)/route/inputs.md5: $(TOP_BUILD)/global/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_ROUTE_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(FF_LIBS))

$(TOP_BUILD)/route/$(TOP).odb: $(TOP_BUILD)/route/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) GLOBAL_DB=$(TOP_BUILD)/global/$(TOP).odb \
	  $(top_views) SDC=$(TOP_SDC) FSC_MODE=func \
	  $(OPENROAD) flow/top/route.tcl,route)

# The nets that the route stage leaves in violation are routed again in a
# stage of their own (flow/top/route_fix.tcl), so that the long route
# stage need not be repeated. With none left it passes the routes through.
TOP_FIX_LAST_PASS ?= 9
TOP_ROUTE_FIX_IN := $(TOP_BUILD)/route/$(TOP).odb $(TOP_BUILD)/route/route.drc flow/top/route_fix.tcl flow/common/checks.tcl

$(TOP_BUILD)/route_fix/inputs.md5: $(TOP_BUILD)/route/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_ROUTE_FIX_IN),$(FLOW_THREADS) $(TOP_FIX_LAST_PASS))

$(TOP_BUILD)/route_fix/$(TOP).odb: $(TOP_BUILD)/route_fix/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) ROUTED_DB=$(TOP_BUILD)/route/$(TOP).odb \
	  ROUTE_DRC=$(TOP_BUILD)/route/route.drc FIX_LAST_PASS=$(TOP_FIX_LAST_PASS) \
	  $(OPENROAD) flow/top/route_fix.tcl,route_fix)

# ----------------------------------------------------------------------
# Transition, setup and hold repair on the extracted routes
# ----------------------------------------------------------------------

# The ECO stage (make top-eco) repairs on the route stage's extraction and
# routes its changes again in detail, bounded to twenty passes, followed
# by its own route fix (make top-eco-fix). It is not in the chain: on run
# 87's routes (run 99) its 765 changed cells and 1,621 nets routed again
# left 199 markers after twenty passes, all in the west strip's crowded
# box beside request register 1 (x = 10 to 30 um, y = 240 to 280 um), and
# the route fix did not clear them, where run 88 routes clean
# (runs/top_route_eco.rst). The final stage reads the route-fix stage's
# routes.
TOP_ECO_IN := $(TOP_BUILD)/route/$(TOP).odb flow/top/eco.tcl flow/top/legal_procs.tcl flow/common/extract.tcl \
              flow/common/eco_route.tcl flow/common/port_hold.tcl flow/common/split_nets.tcl \
              $(TOP_CORNERS) $(TOP_COMMON)

$(TOP_BUILD)/eco/inputs.md5: $(TOP_BUILD)/route/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_ECO_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(FF_LIBS))

$(TOP_BUILD)/eco/$(TOP).odb: $(TOP_BUILD)/eco/inputs.md5
	@$(call top_stage,{ ROUTED_DB=$(TOP_BUILD)/route/$(TOP).odb SPEF=$(dir $@)routed.spef \
	  $(OPENROAD) flow/common/extract.tcl \
	  && DESIGN=$(TOP) STAGE_DIR=$(dir $@) ROUTED_DB=$(TOP_BUILD)/route/$(TOP).odb \
	  ROUTED_SPEF=$(dir $@)routed.spef $(top_views) SDC=$(TOP_SDC) FSC_MODE=func \
	  ECO_PLACED_DB=$(dir $@)placed.odb $(OPENROAD) flow/top/eco.tcl \
	  && export ECO_ROUTE_ARGS="-droute_end_iter 19" && $(call eco_route,$(TOP_BUILD)/eco,$(TOP)); },eco)

.PHONY: top-eco-fix
top-eco-fix: $(TOP_BUILD)/eco_fix/$(TOP).odb

$(TOP_BUILD)/eco_fix/inputs.md5: $(TOP_BUILD)/eco/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_BUILD)/eco/$(TOP).odb $(TOP_BUILD)/eco/eco.drc flow/top/route_fix.tcl flow/common/checks.tcl,$(FLOW_THREADS) $(TOP_FIX_LAST_PASS))

$(TOP_BUILD)/eco_fix/$(TOP).odb: $(TOP_BUILD)/eco_fix/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) ROUTED_DB=$(TOP_BUILD)/eco/$(TOP).odb \
	  ROUTE_DRC=$(TOP_BUILD)/eco/eco.drc FIX_LAST_PASS=$(TOP_FIX_LAST_PASS) \
	  $(OPENROAD) flow/top/route_fix.tcl,route_fix)

TOP_FINAL_IN := $(TOP_BUILD)/route_fix/$(TOP).odb flow/top/final.tcl flow/top/clocks.tcl $(TOP_CORNERS) $(TOP_COMMON)

$(TOP_BUILD)/final/inputs.md5: $(TOP_BUILD)/route_fix/$(TOP).odb FORCE
	@$(call stamp,$@,$(TOP_FINAL_IN),$(FLOW_THREADS) $(TOP_INSERTION) $(FF_LIBS))

$(TOP_BUILD)/final/$(TOP).odb $(TOP_BUILD)/final/$(TOP).def &: $(TOP_BUILD)/final/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) ROUTED_DB=$(TOP_BUILD)/route_fix/$(TOP).odb \
	  $(top_views) SDC=$(TOP_SDC) FSC_MODE=func \
	  $(OPENROAD) flow/top/final.tcl,final)

# The slice's layout is merged in once the slice has one. Until then the
# slice stays an empty cell, which the stream allows by name.
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_GDS_IN    = $(TOP_CELL_GDS) $(wildcard $(TOP_SLICE_GDS))

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/$(TOP).def $(TOP_GDS_IN)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $@)$(TOP).lyt --reference-dir $(dir $@) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEF) > $(dir $@)gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(if $(wildcard $(TOP_SLICE_GDS)),fakeram.*,fakeram.*|fsc_slice)' klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=$(dir $@)$(TOP).def -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(dir $@)$(TOP).lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(dir $@)gds.log 2>&1; status=$$?; \
	  tail -n 5 $(dir $@)gds.log; \
	  $(if $(wildcard $(TOP_SLICE_GDS)),,echo "no slice GDS at $(TOP_SLICE_GDS): fsc_slice is an empty cell";) exit $$status
