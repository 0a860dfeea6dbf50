# ----------------------------------------------------------------------
# checks.mk
# Project checks that sign-off does not make
# ----------------------------------------------------------------------

CHECKS            := build/checks
CHECK_THREADS     ?= 3

# The final databases by default. An earlier stage can stand in while
# working, for example make own-checks CHECK_SLICE_STAGE=cts.
CHECK_SLICE_STAGE ?= final
CHECK_TOP_STAGE   ?= final
CHECK_SLICE_DB    ?= build/fsc_slice/$(CHECK_SLICE_STAGE)/fsc_slice.odb
CHECK_TOP_DB      ?= build/fsc_top/$(CHECK_TOP_STAGE)/fsc_top.odb
CHECK_START_DB    ?= build/fsc_slice/floorplan/fsc_slice.odb

# The final stage writes its own netlist and SPEF. For an earlier stage
# the netlist is written here from its database, and there is no SPEF.
stage_netlist      = $(if $(filter final,$(2)),build/$(1)/final/$(1).v,$(CHECKS)/$(1)_$(2).v)
CHECK_SLICE_NETLIST ?= $(call stage_netlist,fsc_slice,$(CHECK_SLICE_STAGE))
CHECK_TOP_NETLIST   ?= $(call stage_netlist,fsc_top,$(CHECK_TOP_STAGE))
CHECK_SLICE_SPEF    ?= build/fsc_slice/final/fsc_slice.spef
# The top writes one SPEF a corner from a single extraction, so either serves
CHECK_TOP_SPEF      ?= build/fsc_top/final/fsc_top_ss.spef

CHECK_SLICE_CHAINS ?= build/fsc_slice/scan/chains.txt
CHECK_TOP_CHAINS   ?= build/fsc_top/scan/chains.txt

# Measured activity of sign-off's workload on the slice's final netlist
CHECK_SLICE_ACTIVITY ?= build/signoff/fsc_slice/activity/activity.tcl

CHECK_OPENROAD    := openroad -no_init -no_splash -threads 1 -exit

# The makefile that make was started on, which own-checks reads again
CHECK_MAKEFILE    := $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks check-scan-shift check-scan-shift-case check-scan-shift-top \
        check-four-state check-four-state-case flat-sta flat-sta-estimate flat-sta-case \
        check-hold-area check-slvt check-utilization check-cell-mix check-cell-mix-a1 check-cell-mix-case \
        check-channels check-ir-slice check-ir-slice-case check-ir-slice-activity-case \
        check-pin-uncertainty check-synth-cone-case

# One check at a time, so that no more than CHECK_THREADS threads run,
# and every check is run even when an earlier one fails. Before the
# final stage, flat-sta fails for want of parasitics and the estimate
# is run beside it.
own-checks:
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -j1 -k check-scan-shift check-scan-shift-case check-scan-shift-top \
	  check-four-state check-four-state-case flat-sta $(if $(filter final,$(CHECK_TOP_STAGE)),,flat-sta-estimate) flat-sta-case \
	  check-cell-mix check-cell-mix-case check-channels check-ir-slice check-ir-slice-case check-ir-slice-activity-case \
	  check-pin-uncertainty check-synth-cone-case

# ----------------------------------------------------------------------
# Netlists written from a database
# ----------------------------------------------------------------------

# No check names a flow product as a prerequisite, because make would
# then run the flow to bring it up to date. A missing database or
# netlist fails the check instead. Use: $(call write_netlist,DB,NETLIST[,CASE])
write_netlist = mkdir -p $(CHECKS) && test -f $(1) || { echo "FAIL missing database $(1)"; exit 1; }; \
                DESIGN_DB=$(1) NETLIST=$(2) $(if $(3),CHECK_CASE=$(3)) $(CHECK_OPENROAD) scripts/write_netlist.tcl \
                  > $(basename $(2)).log 2>&1 || { rm -f $(2); tail -n 5 $(basename $(2)).log; exit 1; }
stage_write    = $(if $(filter final,$(2)),true,$(call write_netlist,build/$(1)/$(2)/$(1).odb,$(CHECKS)/$(1)_$(2).v))

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN_MODELS := tb/macros/fakeram7_64x28.sv tb/macros/fakeram_256x128.sv scripts/asap7_icg.v
scan_shift   = python3 scripts/check_scan_shift.py --models $(SCAN_MODELS) --threads $(CHECK_THREADS)

# The chain list comes from the scan stage, so a database older than it
# belongs to an earlier stitching
check-scan-shift:
	@if [ $(CHECK_SLICE_CHAINS) -nt $(CHECK_SLICE_DB) ]; then \
	  echo "FAIL scan shift: $(CHECK_SLICE_CHAINS) is newer than $(CHECK_SLICE_DB)"; exit 1; fi
	@$(call stage_write,fsc_slice,$(CHECK_SLICE_STAGE))
	@$(scan_shift) --netlist $(CHECK_SLICE_NETLIST) --top fsc_slice --chains $(CHECK_SLICE_CHAINS) \
	  --clocks clk --set test_mode=1 scan_en=1 reset=0 --work $(CHECKS)/scan_shift_slice

# One flop of a chain bypassed, which must fail
check-scan-shift-case:
	@$(call write_netlist,$(CHECK_SLICE_DB),$(CHECKS)/fsc_slice_$(CHECK_SLICE_STAGE)_bad.v,tests/cases/check_scan_shift_bad.tcl)
	@if $(scan_shift) --netlist $(CHECKS)/fsc_slice_$(CHECK_SLICE_STAGE)_bad.v --top fsc_slice --chains $(CHECK_SLICE_CHAINS) \
	  --clocks clk --set test_mode=1 scan_en=1 reset=0 --work $(CHECKS)/scan_shift_slice_bad; \
	  then echo "FAIL check_scan_shift passed the broken chain"; exit 1; fi

# The top's chains run through the slices, and chain 55 shifts on pclk,
# so both clocks run in phase
# Port chain 6s + c runs through chain c of slice s, and the top's own
# chains follow from 48, so the lengths are merged from both stage lists.
check-scan-shift-top:
	@$(call stage_write,fsc_slice,$(CHECK_SLICE_STAGE))
	@$(call stage_write,fsc_top,$(CHECK_TOP_STAGE))
	@mkdir -p $(CHECKS) && awk 'FNR == 1 { file++ } $$1 ~ /^[0-9]+$$/ { \
	    if (file == 1) { for (s = 0; s < 8; s++) print 6 * s + $$1, $$2 } else print $$1, $$3 }' \
	  $(CHECK_SLICE_CHAINS) $(CHECK_TOP_CHAINS) | sort -n > $(CHECKS)/top_chains.txt
	@$(scan_shift) --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) --top fsc_top \
	  --chains $(CHECKS)/top_chains.txt --clocks clk pclk \
	  --set test_mode=1 scan_en=1 rst_n=1 presetn=1 --work $(CHECKS)/scan_shift_top

# ----------------------------------------------------------------------
# Four-state simulation of the RTL
# ----------------------------------------------------------------------

check-four-state:
	@python3 scripts/check_four_state.py --work $(CHECKS)/four_state

# Fill ready forced unknown, which must fail
check-four-state-case:
	@if python3 scripts/check_four_state.py --work $(CHECKS)/four_state_bad \
	  --case tests/cases/check_four_state_bad.sv; \
	  then echo "FAIL check_four_state passed the unknown output"; exit 1; fi

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

flat_sta = python3 scripts/flat_sta.py --top-netlist $(CHECK_TOP_NETLIST) \
             --slice-netlist $(CHECK_SLICE_NETLIST) --jobs $(CHECK_THREADS)

flat-sta:
	@$(call stage_write,fsc_slice,$(CHECK_SLICE_STAGE))
	@$(call stage_write,fsc_top,$(CHECK_TOP_STAGE))
	@$(flat_sta) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) --work $(CHECKS)/flat_sta

# Ideal clocks and no parasitics, for stages before the final one
flat-sta-estimate:
	@$(call stage_write,fsc_slice,$(CHECK_SLICE_STAGE))
	@$(call stage_write,fsc_top,$(CHECK_TOP_STAGE))
	@$(flat_sta) --estimate --work $(CHECKS)/flat_sta_estimate

# Half a period of setup uncertainty, in one session, and a missing
# SPEF must both fail
flat-sta-case:
	@$(call stage_write,fsc_slice,$(CHECK_SLICE_STAGE))
	@$(call stage_write,fsc_top,$(CHECK_TOP_STAGE))
	@if $(flat_sta) --estimate --modes func --corners ss --case tests/cases/flat_sta_bad.tcl \
	  --work $(CHECKS)/flat_sta_bad; \
	  then echo "FAIL flat_sta passed the damaged constraints"; exit 1; fi
	@if $(flat_sta) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECKS)/no_such.spef \
	  --work $(CHECKS)/flat_sta_bad; \
	  then echo "FAIL flat_sta passed without the slice's SPEF"; exit 1; fi

# ----------------------------------------------------------------------
# Hold buffers, SLVT share and utilization
# ----------------------------------------------------------------------

CHECK_SLICE_A1_DB ?= build/fsc_slice_a1/final/fsc_slice.odb
CHECK_TOP_A1_DB   ?= build/fsc_top_a1/final/fsc_top.odb

# Every level is judged even when an earlier one fails.
# Use: $(call cell_mix,LEVEL:DB ...)
cell_mix = mkdir -p $(CHECKS); status=0; \
           for level in $(1); do \
             echo "$${level%%:*} ($${level\#*:}):"; \
             LEVEL=$${level%%:*} DESIGN_DB=$${level\#*:} $(CHECK_OPENROAD) scripts/check_cell_mix.tcl \
               > $(CHECKS)/cell_mix_$${level%%:*}.log 2>&1 || status=1; \
             grep -E '^(PASS|FAIL)|check_cell_mix|ERROR' $(CHECKS)/cell_mix_$${level%%:*}.log; \
           done; exit $$status

check-cell-mix:
	@$(call cell_mix,start:$(CHECK_START_DB) slice:$(CHECK_SLICE_DB) top:$(CHECK_TOP_DB))

# The A1 databases exist only after the A1 ECOs, so make signoff runs
# this after them rather than with the other checks
check-cell-mix-a1:
	@$(call cell_mix,slice_a1:$(CHECK_SLICE_A1_DB) top_a1:$(CHECK_TOP_A1_DB))

# Delay cells under each name and master that the flow uses, and SLVT
# cells, each of which must fail on the final slice, and extra cell area,
# which must fail on the starting database
check-cell-mix-case:
	@mkdir -p $(CHECKS)
	@for run in resizer:slice port:slice a1:slice clock:slice master:slice slvt:slice area:start; do \
	  damage=$${run%%:*}; level=$${run#*:}; \
	  if [ $$level = start ]; then db=$(CHECK_START_DB); else db=$(CHECK_SLICE_DB); fi; \
	  LEVEL=$$level DESIGN_DB=$$db CHECK_CASE=tests/cases/check_cell_mix_bad.tcl CELL_MIX_DAMAGE=$$damage \
	    $(CHECK_OPENROAD) scripts/check_cell_mix.tcl > $(CHECKS)/cell_mix_bad_$${damage}_$$level.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL check_cell_mix passed the damaged case ($$damage, $$level)"; exit 1; fi; \
	  grep -E '^FAIL|check_cell_mix' $(CHECKS)/cell_mix_bad_$${damage}_$$level.log; \
	done

# Channels and strips stay as placed, so the top's floorplan check and
# its damaged case serve at every later stage. Its SLVT count takes in
# fillers, which check-cell-mix leaves out.
check-channels:
	@mkdir -p $(CHECKS)
	@DESIGN_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl > $(CHECKS)/top_floorplan.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^PASS (column|row|west|east)|check_top_floorplan' $(CHECKS)/top_floorplan.log; \
	  exit $$status
	@CHECK_CASE=tests/cases/check_top_floorplan_bad.tcl DESIGN_DB=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl > $(CHECKS)/top_floorplan_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL check_top_floorplan passed the damaged case"; exit 1; fi; \
	  grep -E '^FAIL (column|row|west|east)' $(CHECKS)/top_floorplan_bad.log

# ----------------------------------------------------------------------
# Static IR drop of the slice
# ----------------------------------------------------------------------

# Sign-off's own ir check stops on the tag SRAM's added power of zero,
# and so does its power check, which then leaves no instance power. The
# power is computed here at the typical corner from the activity of
# sign-off's workload, in a session of its own, because analyze_power_grid
# adds the power that OpenSTA finds to any power set on an instance. The
# slice is then solved with the same feed and resistances as sign-off's.
# The activity and SPEF must be newer than the database that is solved.
ir_slice = mkdir -p $(CHECKS)/$(1) && \
           test -f $(CHECK_SLICE_DB) || { echo "FAIL missing database $(CHECK_SLICE_DB)"; exit 1; }; \
           for input in $(CHECK_SLICE_SPEF) $(2); do \
             test -f $$input || { echo "FAIL missing input $$input"; exit 1; }; \
             if [ $(CHECK_SLICE_DB) -nt $$input ]; then \
               echo "FAIL ir drop: $$input is older than $(CHECK_SLICE_DB)"; exit 1; fi; \
           done; \
           rm -f $(CHECKS)/$(1)/instances.tsv; \
           DESIGN_DB=$(CHECK_SLICE_DB) LIBS="$(TT_LIBS)" SDC=$(SLICE_SDC) SPEF=$(CHECK_SLICE_SPEF) ACTIVITY=$(2) \
             TABLE=$(CHECKS)/$(1)/instances.tsv $(CHECK_OPENROAD) scripts/instance_power.tcl > $(CHECKS)/$(1).log 2>&1 && \
           DESIGN_DB=$(CHECK_SLICE_DB) INSTANCE_POWER=$(CHECKS)/$(1)/instances.tsv LIMITS=signoff/fsc_slice.limits.toml \
             WORK=$(CHECKS)/$(1) $(if $(3),CHECK_CASE=$(3)) $(CHECK_OPENROAD) scripts/ir_drop.tcl >> $(CHECKS)/$(1).log 2>&1

check-ir-slice:
	@$(call ir_slice,ir_slice,$(CHECK_SLICE_ACTIVITY)); status=$$?; \
	  grep -E '^(PASS|FAIL)|^(cell|total) power|instance_power|ir_drop|ERROR' $(CHECKS)/ir_slice.log; exit $$status

# Most M5 straps removed, which must fail on the drop itself
check-ir-slice-case:
	@$(call ir_slice,ir_slice_bad,$(CHECK_SLICE_ACTIVITY),tests/cases/ir_drop_bad.tcl); \
	  if [ $$? -eq 0 ]; then echo "FAIL ir_drop passed the damaged grid"; exit 1; fi; \
	  grep -E '^FAIL|ir_drop' $(CHECKS)/ir_slice_bad.log; \
	  grep -qE '^FAIL (VDD|VSS) static drop' $(CHECKS)/ir_slice_bad.log || \
	    { echo "FAIL ir_drop rejected the damaged grid for another reason"; exit 1; }

# An activity file with a broken line, which must fail before any solve.
# It is copied first, so that it is never older than the database.
check-ir-slice-activity-case:
	@mkdir -p $(CHECKS) && cp tests/cases/ir_drop_activity_bad.txt $(CHECKS)/ir_drop_activity_bad.txt; \
	  $(call ir_slice,ir_slice_activity_bad,$(CHECKS)/ir_drop_activity_bad.txt); \
	  if [ $$? -eq 0 ]; then echo "FAIL ir_drop passed a broken activity file"; exit 1; fi; \
	  grep -E '^FAIL|instance_power' $(CHECKS)/ir_slice_activity_bad.log; \
	  grep -qE '^FAIL unread line in .*ir_drop_activity_bad' $(CHECKS)/ir_slice_activity_bad.log || \
	    { echo "FAIL ir_drop rejected the activity file for another reason"; exit 1; }

# ----------------------------------------------------------------------
# The top's DRC markers against the SRAMs inside the slices
# ----------------------------------------------------------------------

# Reads sign-off's run of the top (CHECK_TOP_DRC_REVISION=a1 for the A1
# run), so it follows that run rather than joining own-checks. It stands
# in for sign-off's drc item only where every failed rule's markers lie
# inside the SRAMs that the slice's own DRC leaves to the black box
# (scripts/check_top_drc.py says why).
CHECK_TOP_DRC_REVISION ?= a0
top_drc_suffix = $(if $(filter a1,$(CHECK_TOP_DRC_REVISION)),_a1)
check_top_drc  = python3 scripts/check_top_drc.py build/signoff/fsc_top$(top_drc_suffix)/report.json \
                 build/signoff/fsc_top$(top_drc_suffix)/drc/violations.txt \
                 build/fsc_top$(top_drc_suffix)/final/fsc_top.def build/fsc_slice$(top_drc_suffix)/final/fsc_slice.def \
                 $(MACRO_LEFS)

.PHONY: check-top-drc check-top-drc-a1 check-top-drc-case

check-top-drc:
	@$(check_top_drc)

check-top-drc-a1:
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-top-drc CHECK_TOP_DRC_REVISION=a1

# Two markers of a failed rule outside the SRAMs, which must fail on them
check-top-drc-case:
	@mkdir -p $(CHECKS); $(check_top_drc) --case tests/cases/check_top_drc_bad.txt > $(CHECKS)/top_drc_bad.txt 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL check_top_drc passed the markers outside the SRAMs"; exit 1; fi; \
	  tail -n 2 $(CHECKS)/top_drc_bad.txt; \
	  grep -q '^check_top_drc: 2 markers of the case' $(CHECKS)/top_drc_bad.txt || \
	    { echo "FAIL check_top_drc rejected the case for another reason"; exit 1; }

# ----------------------------------------------------------------------
# Guards of the slice flow
# ----------------------------------------------------------------------

# The slice's hold repairs set the SDC's setup uncertainty on the pins
# that take extra hold uncertainty, and stop if a corner's total negative
# setup slack moves (flow/slice/tree_procs.tcl). On the final slice the
# guard passes, and with a setup figure of 0 ps it must stop.
check-pin-uncertainty:
	@mkdir -p $(CHECKS)
	@for input in $(CHECK_SLICE_DB) $(CHECK_SLICE_SPEF); do \
	  test -f $$input || { echo "FAIL missing input $$input"; exit 1; }; done
	@DESIGN_DB=$(CHECK_SLICE_DB) DESIGN_SPEF=$(CHECK_SLICE_SPEF) SDC=$(SLICE_SDC) \
	  $(CHECK_OPENROAD) scripts/check_pin_uncertainty.tcl > $(CHECKS)/pin_uncertainty.log 2>&1; \
	  status=$$?; grep -E 'check_pin_uncertainty|set_pin_hold_uncertainty' $(CHECKS)/pin_uncertainty.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL check_pin_uncertainty"; exit 1; fi
	@CHECK_CASE=tests/cases/pin_uncertainty_bad.tcl DESIGN_DB=$(CHECK_SLICE_DB) DESIGN_SPEF=$(CHECK_SLICE_SPEF) \
	  SDC=$(SLICE_SDC) $(CHECK_OPENROAD) scripts/check_pin_uncertainty.tcl > $(CHECKS)/pin_uncertainty_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL set_pin_hold_uncertainty passed the damaged case"; exit 1; fi; \
	  grep -E 'set_pin_hold_uncertainty' $(CHECKS)/pin_uncertainty_bad.log

# Slice synthesis stops on a delay cone that selects no gate
check-synth-cone-case:
	@mkdir -p $(CHECKS)/synth_cone_bad
	@DESIGN=$(SLICE) STAGE_DIR=$(CHECKS)/synth_cone_bad CLOCK_PERIOD=$(CORE_PERIOD) \
	  SYNTH_DELAY_CONES="$$(cat tests/cases/synth_cone_bad.txt)" RTL_FILES="$(SLICE_RTL)" \
	  $(YOSYS) -c flow/common/synth.tcl > $(CHECKS)/synth_cone_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL synth.tcl passed the damaged delay cone"; exit 1; fi; \
	  grep -o 'synth.tcl: the delay cone .*' $(CHECKS)/synth_cone_bad.log | head -n 1
