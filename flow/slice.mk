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

.PHONY: slice-synth slice-floorplan slice-place slice-abstract \
        slice-check-floorplan check-floorplan

slice-synth:     $(SLICE_BUILD)/synth/$(SLICE).v
slice-floorplan: $(SLICE_BUILD)/floorplan/$(SLICE).odb
slice-place:     $(SLICE_BUILD)/place/$(SLICE).odb
slice-abstract:  $(SLICE_BUILD)/abstract/$(SLICE).lef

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

$(SLICE_BUILD)/synth/inputs.md5: FORCE
	@$(call stamp,$@,$(SLICE_SYNTH_IN),$(SLICE_SETTINGS))

# The netlist is read against the SDC at once, so that a constraint that
# matches nothing stops the flow here
$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) CLOCK_PERIOD=$(CORE_PERIOD) \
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

SLICE_PLACE_IN := $(SLICE_BUILD)/floorplan/$(SLICE).odb flow/slice/place.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/place/inputs.md5: $(SLICE_BUILD)/floorplan/$(SLICE).odb FORCE
	@$(call stamp,$@,$(SLICE_PLACE_IN),$(SLICE_SETTINGS))

$(SLICE_BUILD)/place/$(SLICE).odb: $(SLICE_BUILD)/place/inputs.md5
	@$(call run_stage,DESIGN=$(SLICE) \
	  FLOORPLAN_DB=$(SLICE_BUILD)/floorplan/$(SLICE).odb SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/place.tcl,place)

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
