# ----------------------------------------------------------------------
# slice.mk
# Slice flow from RTL through placement
# ----------------------------------------------------------------------

SLICE          := fsc_slice
SLICE_BUILD    := build/$(SLICE)
SLICE_SDC      := constraints/fsc_slice.sdc
SLICE_RTL      := rtl/fsc_pkg.sv rtl/fsc_clock_gate.sv rtl/fsc_sync.sv rtl/fsc_reset_sync.sv \
                  rtl/fsc_tag_ram.sv rtl/fsc_data_ram.sv $(sort $(wildcard rtl/fsc_slice*.sv))
CORE_PERIOD    := 889

SLICE_COMMON   := flow/common/read_libs.tcl flow/common/checks.tcl \
                  flow/common/reports.tcl flow/slice/settings.tcl $(SLICE_SDC)

# Settings that a stage reads from make rather than from its scripts
SLICE_SETTINGS  = $(DONT_USE) $(CORE_PERIOD) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SS_LIBS)

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-views \
        slice-check-floorplan check-floorplan

slice-synth:     $(SLICE_BUILD)/synth/$(SLICE).v
slice-floorplan: $(SLICE_BUILD)/floorplan/$(SLICE).odb
slice-place:     $(SLICE_BUILD)/place/$(SLICE).odb
slice-abstract:  $(SLICE_BUILD)/abstract/$(SLICE).lef
slice-views:     $(SLICE_BUILD)/views/$(SLICE)_ff.lib

# Each stage logs into its folder and notes its run time in seconds.
# Use: $(call run_stage,COMMAND,STAGE)
run_stage = start=$$SECONDS; \
            ( export STAGE_DIR=$(SLICE_BUILD)/$(2); $(1) ) > $(SLICE_BUILD)/$(2)/$(2).log 2>&1; status=$$?; \
            echo $$((SECONDS - start)) > $(SLICE_BUILD)/$(2)/runtime.txt; \
            tail -n 20 $(SLICE_BUILD)/$(2)/$(2).log; exit $$status

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SLICE_SYNTH_IN := $(SLICE_RTL) flow/common/synth.tcl flow/common/check_netlist.tcl \
                  flow/common/checks.tcl flow/common/read_libs.tcl $(SLICE_SDC)

# Cones mapped for delay ahead of the rest (flow/common/synth.tcl): the
# key compare and the tag compare start at the SRAMs' read data, the
# writer's row parity ends at their write data. A target of 100 ps lies
# below each cone's shortest depth, so each is mapped to that depth (+1.4%
# of cell area at synthesis; from the SRAMs' read data +68 ps of slack, to
# their inputs +104 ps, on ideal clocks without wires).
SLICE_DELAY_CONES := fsc_slice_key_compare.sv 100 fsc_slice_tag_compare.sv 100 fsc_slice_writer.sv 100

$(SLICE_BUILD)/synth/inputs.md5: FORCE
	@$(call stamp,$@,$(SLICE_SYNTH_IN),$(SLICE_SETTINGS) $(SLICE_DELAY_CONES))

# The netlist is read against the SDC at once, so that a constraint that
# matches nothing stops the flow here
$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) CLOCK_PERIOD=$(CORE_PERIOD) SYNTH_DELAY_CONES="$(SLICE_DELAY_CONES)" \
	  RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/common/synth.tcl \
	  && DESIGN=$(SLICE) NETLIST=$@ SDC=$(SLICE_SDC) $(OPENROAD) flow/common/check_netlist.tcl,synth)

# ----------------------------------------------------------------------
# Floorplan, scan flops, power grid and early abstract
# ----------------------------------------------------------------------

SLICE_FLOORPLAN_IN := $(SLICE_BUILD)/synth/$(SLICE).v $(SLICE_BUILD)/synth/sync_flops.txt \
                      flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/common/scan_swap.tcl \
                      $(SLICE_COMMON)

$(SLICE_BUILD)/floorplan/inputs.md5: $(SLICE_BUILD)/synth/$(SLICE).v FORCE
	@$(call stamp,$@,$(SLICE_FLOORPLAN_IN),$(SLICE_SETTINGS))

$(SLICE_BUILD)/floorplan/$(SLICE).odb $(SLICE_BUILD)/abstract/$(SLICE).lef &: $(SLICE_BUILD)/floorplan/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  NETLIST=$(SLICE_BUILD)/synth/$(SLICE).v SYNC_FLOPS=$(SLICE_BUILD)/synth/sync_flops.txt \
	  SDC=$(SLICE_SDC) ABSTRACT=$(SLICE_BUILD)/abstract/$(SLICE).lef \
	  $(OPENROAD) flow/slice/floorplan.tcl,floorplan)

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

SLICE_PLACE_IN := $(SLICE_BUILD)/floorplan/$(SLICE).odb flow/slice/place.tcl flow/common/port_buffers.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/place/inputs.md5: $(SLICE_BUILD)/floorplan/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_PLACE_IN),$(SLICE_SETTINGS))

$(SLICE_BUILD)/place/$(SLICE).odb: $(SLICE_BUILD)/place/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  FLOORPLAN_DB=$(SLICE_BUILD)/floorplan/$(SLICE).odb SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/place.tcl,place)

# ----------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------

# One session a corner, because with several corners loaded every model
# takes the slow clock-to-output. The kit has one extraction rule set, so
# one SPEF serves both corners.
TT_LIBS        := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(MACRO_LIBS)
SLICE_VIEWS_IN := $(SLICE_BUILD)/final/$(SLICE).odb $(SLICE_BUILD)/final/$(SLICE).spef \
                  $(SLICE_BUILD)/final/$(SLICE).v flow/common/views.tcl flow/common/latency.tcl $(SLICE_COMMON)
slice_view = DESIGN=$(SLICE) FINAL_DB=$(SLICE_BUILD)/final/$(SLICE).odb SDC=$(SLICE_SDC) \
             FINAL_SPEF=$(SLICE_BUILD)/final/$(SLICE).spef \
             VIEW_DIR=$(SLICE_BUILD)/views VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
             $(OPENROAD) flow/common/views.tcl > $(SLICE_BUILD)/views/views_$(1).log 2>&1

$(SLICE_BUILD)/views/inputs.md5: $(SLICE_BUILD)/final/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_VIEWS_IN),$(SLICE_SETTINGS) $(TT_LIBS) $(FF_LIBS))

$(SLICE_BUILD)/views/$(SLICE)_ss.lib $(SLICE_BUILD)/views/$(SLICE)_tt.lib \
$(SLICE_BUILD)/views/$(SLICE)_ff.lib $(SLICE_BUILD)/views/$(SLICE).lef &: $(SLICE_BUILD)/views/inputs.md5
	@start=$$SECONDS; \
	  $(call slice_view,ss,$(SS_LIBS)) && $(call slice_view,tt,$(TT_LIBS)) && \
	  $(call slice_view,ff,$(FF_LIBS)) && \
	  cp $(SLICE_BUILD)/final/$(SLICE).v $(SLICE_BUILD)/final/$(SLICE).spef $(SLICE_SDC) \
	    $(SLICE_BUILD)/views/; status=$$?; \
	  echo $$((SECONDS - start)) > $(SLICE_BUILD)/views/runtime.txt; \
	  grep -h -E 'worst slack|ERROR' $(SLICE_BUILD)/views/views_*.log; exit $$status

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------

# The damaged case must fail, which shows that the check can
slice-check-floorplan: $(SLICE_BUILD)/place/$(SLICE).odb
	@DESIGN_DB=$< SYNC_FLOPS=$(SLICE_BUILD)/synth/sync_flops.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE_BUILD)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(SLICE_BUILD)/place/check_floorplan.log; exit $$status
	@CHECK_CASE=tests/cases/check_floorplan_bad.tcl DESIGN_DB=$< \
	  SYNC_FLOPS=$(SLICE_BUILD)/synth/sync_flops.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE_BUILD)/place/check_floorplan_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "check_floorplan passed the damaged case"; exit 1; fi; \
	  grep -c '^FAIL' $(SLICE_BUILD)/place/check_floorplan_bad.log

check-floorplan: slice-check-floorplan

# ----------------------------------------------------------------------
# Scan chains, clock tree, routing and final layout
# ----------------------------------------------------------------------

.PHONY: slice-scan slice-cts slice-route slice-eco slice-final slice-gds

slice-scan:      $(SLICE_BUILD)/scan/$(SLICE).odb
slice-cts:       $(SLICE_BUILD)/cts/$(SLICE).odb
slice-route:     $(SLICE_BUILD)/route/$(SLICE).odb
slice-eco:       $(SLICE_BUILD)/eco/$(SLICE).odb
slice-final:     $(SLICE_BUILD)/final/$(SLICE).odb
slice-gds:       $(SLICE_BUILD)/final/$(SLICE).gds

SLICE_SCAN_IN  := $(SLICE_BUILD)/place/$(SLICE).odb flow/slice/scan.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/scan/inputs.md5: $(SLICE_BUILD)/place/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_SCAN_IN),$(SLICE_SETTINGS))

$(SLICE_BUILD)/scan/$(SLICE).odb: $(SLICE_BUILD)/scan/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  PLACED_DB=$(SLICE_BUILD)/place/$(SLICE).odb SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/scan.tcl,scan)

# Both corners are loaded from here on, so the FF views are stamped too
SLICE_CTS_IN   := $(SLICE_BUILD)/scan/$(SLICE).odb flow/slice/cts.tcl flow/slice/tree_procs.tcl \
                  $(SLICE_COMMON)

$(SLICE_BUILD)/cts/inputs.md5: $(SLICE_BUILD)/scan/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_CTS_IN),$(SLICE_SETTINGS) $(FF_LIBS))

$(SLICE_BUILD)/cts/$(SLICE).odb: $(SLICE_BUILD)/cts/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  SCAN_DB=$(SLICE_BUILD)/scan/$(SLICE).odb SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/cts.tcl,cts)

SLICE_ROUTE_IN := $(SLICE_BUILD)/cts/$(SLICE).odb flow/slice/route.tcl flow/slice/tree_procs.tcl \
                  $(SLICE_COMMON)

$(SLICE_BUILD)/route/inputs.md5: $(SLICE_BUILD)/cts/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_ROUTE_IN),$(SLICE_SETTINGS) $(FF_LIBS))

$(SLICE_BUILD)/route/$(SLICE).odb: $(SLICE_BUILD)/route/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  CTS_DB=$(SLICE_BUILD)/cts/$(SLICE).odb SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/route.tcl,route)

# KLayout reads the LEF paths of the layer properties relative to the DEF,
# and a DEF that misses them loses its vias with a warning only. The copy
# in the stage folder names every LEF by its absolute path.
SLICE_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
stream_gds      = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_LAYER_MAP) \
                    --output $(1)/$(SLICE).lyt --reference-dir / \
                    --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
                  && sed -i 's|<lef-files>|<lef-files>/|g' $(1)/$(SLICE).lyt \
                  && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(SLICE) \
                    -rd in_def=$(1)/$(SLICE).def -rd in_files="$(SLICE_CELL_GDS)" \
                    -rd seal_file= -rd layer_map= -rd out_file=$(1)/$(SLICE).gds \
                    -rd tech_file=$(1)/$(SLICE).lyt -r $(FLOW_HOME)/util/def2stream.py
SLICE_CELL_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# Hold and transition repair on the extracted routes, routed again in
# place
SLICE_ECO_IN    := $(SLICE_BUILD)/route/$(SLICE).odb flow/slice/eco.tcl flow/slice/tree_procs.tcl flow/common/port_hold.tcl \
                   flow/common/hold_trim.tcl \
                   flow/common/split_nets.tcl flow/common/extract.tcl flow/common/eco_route.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/eco/inputs.md5: $(SLICE_BUILD)/route/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_ECO_IN),$(SLICE_SETTINGS) $(FF_LIBS))

$(SLICE_BUILD)/eco/$(SLICE).odb: $(SLICE_BUILD)/eco/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  ROUTED_DB=$(SLICE_BUILD)/route/$(SLICE).odb SPEF=$(SLICE_BUILD)/eco/routed.spef \
	  $(OPENROAD) flow/common/extract.tcl \
	  && DESIGN=$(SLICE) ROUTED_DB=$(SLICE_BUILD)/route/$(SLICE).odb \
	  ROUTED_SPEF=$(SLICE_BUILD)/eco/routed.spef SDC=$(SLICE_SDC) \
	  ECO_PLACED_DB=$(SLICE_BUILD)/eco/placed.odb $(OPENROAD) flow/slice/eco.tcl \
	  && $(call eco_route,$(SLICE_BUILD)/eco,$(SLICE)),eco)

SLICE_FINAL_IN  := $(SLICE_BUILD)/eco/$(SLICE).odb flow/slice/final.tcl flow/slice/tree_procs.tcl \
                   $(SLICE_COMMON)

$(SLICE_BUILD)/final/inputs.md5: $(SLICE_BUILD)/eco/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_FINAL_IN),$(SLICE_SETTINGS) $(FF_LIBS) $(SLICE_LAYER_MAP) $(SLICE_CELL_GDS))

# The SRAMs have no layout, so they stay empty cells in the GDS
$(SLICE_BUILD)/final/$(SLICE).odb $(SLICE_BUILD)/final/$(SLICE).gds \
$(SLICE_BUILD)/final/$(SLICE).v $(SLICE_BUILD)/final/$(SLICE).spef &: $(SLICE_BUILD)/final/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  ROUTED_DB=$(SLICE_BUILD)/eco/$(SLICE).odb SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/final.tcl \
	  && $(call stream_gds,$(SLICE_BUILD)/final),final)
