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

# Views of the placed slice, written by make slice-views
SLICE_VIEWS    := build/fsc_slice/views
TOP_SLICE_LEF  ?= $(SLICE_VIEWS)/fsc_slice.lef
TOP_SLICE_LIB  ?= $(SLICE_VIEWS)/fsc_slice_ss.lib

TOP_COMMON     := flow/common.mk flow/top.mk flow/common/read_libs.tcl flow/common/checks.tcl flow/top/constraint_checks.tcl \
                  flow/common/reports.tcl $(TOP_SDC)

.PHONY: top-synth top-abstract top-floorplan top-place top-congestion top-check-floorplan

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
                    $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) flow/top/floorplan.tcl flow/top/pdn.tcl \
                    flow/common/scan_swap.tcl $(TOP_COMMON)

$(TOP_BUILD)/floorplan/inputs.md5: $(TOP_BUILD)/synth/$(TOP).v $(TOP_SLICE_LIB) FORCE
	@$(call stamp,$@,$(TOP_FLOORPLAN_IN),$(FLOW_THREADS))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/inputs.md5
	@$(call top_stage,DESIGN=$(TOP) STAGE_DIR=$(dir $@) \
	  NETLIST=$(TOP_BUILD)/synth/$(TOP).v SYNC_FLOPS=$(TOP_BUILD)/synth/sync_plain_flops.txt \
	  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_SDC) FSC_MODE=func \
	  $(OPENROAD) flow/top/floorplan.tcl,floorplan)

# ----------------------------------------------------------------------
# Placement and first global route
# ----------------------------------------------------------------------

TOP_PLACE_IN := $(TOP_BUILD)/floorplan/$(TOP).odb flow/top/place.tcl flow/top/units.tcl $(TOP_SLICE_LIB) $(TOP_COMMON)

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
	@PLACED_DB=$< CONGESTION_REPORT=$(TOP_BUILD)/place/congestion.rpt SUMMARY=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/top/congestion.tcl > $(TOP_BUILD)/place/congestion.log 2>&1; \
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
