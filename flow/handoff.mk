# ----------------------------------------------------------------------
# handoff.mk
# Views of both levels for chip integration
# ----------------------------------------------------------------------

# Revision of the views, empty for A0. Another revision reads its own
# build folders (build/fsc_slice_a1 and build/fsc_top_a1 for a1) and adds
# its constraints from constraints/REVISION/ to each level's SDC.
HANDOFF_REVISION ?=
handoff_suffix    = $(if $(HANDOFF_REVISION),_$(HANDOFF_REVISION))
HANDOFF_ROOT     := build/handoff
HANDOFF_MODES    := func capture shift
HANDOFF_LEVELS   := fsc_slice fsc_top
STA              := sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Routed level to hand off, from the revision's final stage
HANDOFF_FINAL_fsc_slice ?= build/fsc_slice$(handoff_suffix)/final
HANDOFF_FINAL_fsc_top   ?= build/fsc_top$(handoff_suffix)/final

# A revision's addition, read after the level's own SDC
HANDOFF_ADDITION_fsc_slice ?= $(if $(HANDOFF_REVISION),$(sort $(wildcard constraints/$(HANDOFF_REVISION)/fsc_slice*.sdc)))
HANDOFF_ADDITION_fsc_top   ?= $(if $(HANDOFF_REVISION),$(sort $(wildcard constraints/$(HANDOFF_REVISION)/fsc_top*.sdc)))

# The top is timed with the slice's own hand-off models
HANDOFF_PARTS_fsc_top := fsc_slice

HANDOFF_LIBS_ss   = $(SS_LIBS)
HANDOFF_LIBS_tt   = $(TT_LIBS)
HANDOFF_LIBS_ff   = $(FF_LIBS)

.PHONY: handoff handoff-slice handoff-top handoff-sdc-case

# ----------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------

# Use: $(call handoff_dir,LEVEL) and so on, CORNER being ss, tt or ff
handoff_dir      = $(HANDOFF_ROOT)/$(1)$(handoff_suffix)
handoff_final    = $(HANDOFF_FINAL_$(1))
handoff_sdc      = constraints/$(1).sdc $(HANDOFF_ADDITION_$(1))
handoff_parts    = $(foreach part,$(HANDOFF_PARTS_$(1)),$(call handoff_dir,$(part))/$(part)_$(2).lib)
handoff_libs     = $(HANDOFF_LIBS_$(2)) $(call handoff_parts,$(1),$(2))

# The kit has one extraction rule set, so one SPEF serves every corner.
# The top's final stage writes it under the slow corner's name.
handoff_spef     = $(firstword $(wildcard $(call handoff_final,$(1))/$(1)_ss.spef) \
                   $(call handoff_final,$(1))/$(1).spef)

# A revision without its constraints would be handed off as A0
handoff_revision = $(if $(HANDOFF_REVISION),test -n "$(HANDOFF_ADDITION_$(1))" \
                   || { echo "no constraints/$(HANDOFF_REVISION)/$(1)*.sdc for revision $(HANDOFF_REVISION)"; exit 1; },true)

# Each stamp names the final products by path. They are no prerequisites,
# so that make does not run the flow for them, and a missing one fails
# the stamp instead.
handoff_stamp    = $(call handoff_revision,$(1)) && $(call stamp,$(2),$(3),$(4))

# ----------------------------------------------------------------------
# Timing models and abstract
# ----------------------------------------------------------------------

# One session a corner, because with several corners loaded every model
# takes the slow clock-to-output. Use: $(call handoff_view,LEVEL,CORNER)
handoff_view     = DESIGN=$(1) FINAL_DB=$(call handoff_final,$(1))/$(1).odb SDC="$(call handoff_sdc,$(1))" \
                   FINAL_SPEF=$(call handoff_spef,$(1)) VIEW_DIR=$(call handoff_dir,$(1)) VIEW_CORNER=$(2) \
                   VIEW_LIBS="$(call handoff_libs,$(1),$(2))" FSC_MODE=func SIGNOFF_MODE=func \
                   $(OPENROAD) flow/common/views.tcl > $(call handoff_dir,$(1))/views_$(2).log 2>&1

HANDOFF_VIEW_IN := flow/common/views.tcl flow/common/latency.tcl flow/common/checks.tcl

# ----------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------

# Each mode is read as sign-off reads it and written out with its
# values. A plain timer then reads the file on the final netlist and
# parasitics, and it must do so without a message and repeat the slack.
# Use: $(call handoff_mode,LEVEL)
handoff_mode     = for mode in $(HANDOFF_MODES); do \
                     FSC_MODE=$$mode SIGNOFF_MODE=$$mode DESIGN=$(1) \
                       FINAL_DB=$(call handoff_final,$(1))/$(1).odb FINAL_SPEF=$(call handoff_spef,$(1)) \
                       SDC="$(call handoff_sdc,$(1))" VIEW_LIBS="$(call handoff_sdc_libs,$(1))" \
                       SDC_OUT=$(call handoff_dir,$(1))/$(1)_$$mode.sdc \
                       FIGURES=$(call handoff_dir,$(1))/$(1)_$$mode.figures \
                       $(OPENROAD) flow/common/resolve_sdc.tcl > $(call handoff_dir,$(1))/sdc_$$mode.log 2>&1 \
                       || { tail -n 20 $(call handoff_dir,$(1))/sdc_$$mode.log; exit 1; }; \
                     DESIGN=$(1) NETLIST=$(call handoff_final,$(1))/$(1).v SPEF=$(call handoff_spef,$(1)) \
                       VIEW_LIBS="$(call handoff_sdc_libs,$(1))" SDC_FILES=$(call handoff_dir,$(1))/$(1)_$$mode.sdc \
                       FIGURES=$(call handoff_dir,$(1))/$(1)_$$mode.figures \
                       $(STA) flow/common/readback_sdc.tcl > $(call handoff_dir,$(1))/readback_$$mode.log 2>&1; \
                     status=$$?; echo "$$mode:"; grep -E '^(PASS|FAIL)|Error' $(call handoff_dir,$(1))/readback_$$mode.log; \
                     if [ $$status -ne 0 ]; then mv $(call handoff_dir,$(1))/$(1)_$$mode.sdc $(call handoff_dir,$(1))/$(1)_$$mode.sdc.failed; exit 1; fi; \
                   done

HANDOFF_SDC_IN  := flow/common/resolve_sdc.tcl flow/common/readback_sdc.tcl flow/common/checks.tcl

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the gated registers would be left out of the mean arrival
# that the port delays count from. The constraint sessions therefore read
# copies of the sequential libraries without the condition on the gate's
# clock arc, as sign-off does.
HANDOFF_SEQ_LIBS  := $(foreach lib,$(SS_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
HANDOFF_GATE_LIBS := $(patsubst $(LIB_DIR)/%,$(HANDOFF_ROOT)/liberty/%,$(HANDOFF_SEQ_LIBS))
HANDOFF_SDC_LIBS  := $(foreach lib,$(SS_LIBS),$(if $(filter $(lib),$(HANDOFF_SEQ_LIBS)),$(HANDOFF_ROOT)/liberty/$(notdir $(lib)),$(lib)))
handoff_sdc_libs   = $(HANDOFF_SDC_LIBS) $(call handoff_parts,$(1),ss)

$(HANDOFF_ROOT)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@) && sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@ \
	  && test `grep -c 'when : "(ENA)' $<` -gt 0 && test `grep -c 'when : "(ENA)' $@` -eq 0 \
	  || { rm -f $@; echo "no gate clock condition removed from $<"; exit 1; }

# ----------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------

# Each stage notes its run time in seconds and leaves its exit code in
# status. Use: $(call handoff_timed,COMMAND,FILE)
handoff_timed    = start=$$SECONDS; ( $(1) ); status=$$?; echo $$((SECONDS - start)) > $(2)

# Use: $(eval $(call handoff_rules,LEVEL))
define handoff_rules
$(call handoff_dir,$(1))/views.md5: $(foreach corner,ss tt ff,$(call handoff_parts,$(1),$(corner))) FORCE
	@$$(call handoff_stamp,$(1),$$@,$$(call handoff_final,$(1))/$(1).odb $$(call handoff_spef,$(1)) \
	  $$(call handoff_sdc,$(1)) $(HANDOFF_VIEW_IN) $$(filter %.lib,$$^),$$(SS_LIBS) $$(TT_LIBS) $$(FF_LIBS))

$(foreach corner,ss tt ff,$(call handoff_dir,$(1))/$(1)_$(corner).lib) $(call handoff_dir,$(1))/$(1).lef &: \
  $(call handoff_dir,$(1))/views.md5
	@$$(call handoff_timed,$$(call handoff_view,$(1),ss) && $$(call handoff_view,$(1),tt) \
	  && $$(call handoff_view,$(1),ff),$(call handoff_dir,$(1))/views.runtime); \
	  grep -h -E 'worst slack|registers|ERROR' $(call handoff_dir,$(1))/views_*.log; exit $$$$status

$(call handoff_dir,$(1))/sdc.md5: $(call handoff_parts,$(1),ss) $(HANDOFF_GATE_LIBS) FORCE
	@$$(call handoff_stamp,$(1),$$@,$$(call handoff_final,$(1))/$(1).odb $$(call handoff_final,$(1))/$(1).v \
	  $$(call handoff_spef,$(1)) $$(call handoff_sdc,$(1)) $(HANDOFF_SDC_IN) $$(filter %.lib,$$^),$$(HANDOFF_SDC_LIBS))

$(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1)_$(mode).sdc) &: $(call handoff_dir,$(1))/sdc.md5
	@$$(call handoff_timed,$$(call handoff_mode,$(1)),$(call handoff_dir,$(1))/sdc.runtime); exit $$$$status

$(call handoff_dir,$(1))/files.md5: FORCE
	@$$(call handoff_stamp,$(1),$$@,$$(call handoff_final,$(1))/$(1).gds $$(call handoff_final,$(1))/$(1).v \
	  $$(call handoff_spef,$(1)),)

# GDS, netlist and one SPEF a corner, copied from the final stage
$(call handoff_dir,$(1))/$(1).gds $(call handoff_dir,$(1))/$(1).v \
$(foreach corner,ss tt ff,$(call handoff_dir,$(1))/$(1)_$(corner).spef) &: $(call handoff_dir,$(1))/files.md5
	@cp $$(call handoff_final,$(1))/$(1).gds $$(call handoff_final,$(1))/$(1).v $(call handoff_dir,$(1))/ \
	  && for corner in ss tt ff; do cp $$(call handoff_spef,$(1)) $(call handoff_dir,$(1))/$(1)_$$$$corner.spef || exit 1; done

handoff-$(1): $(foreach corner,ss tt ff,$(call handoff_dir,$(1))/$(1)_$(corner).lib $(call handoff_dir,$(1))/$(1)_$(corner).spef) \
  $(call handoff_dir,$(1))/$(1).lef $(call handoff_dir,$(1))/$(1).gds $(call handoff_dir,$(1))/$(1).v \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1)_$(mode).sdc)
	@ls -l $$^ | awk '{ printf "%12d  %s\n", $$$$5, $$$$9 }'
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

handoff-slice: handoff-fsc_slice
handoff-top:   handoff-fsc_top
handoff:       handoff-slice handoff-top handoff-sdc-case

# ----------------------------------------------------------------------
# Damaged constraints
# ----------------------------------------------------------------------

# Each case must fail the read-back for its own reason: a file that still
# calls the project's Tcl, one that names a missing port, and the written
# func SDC with a changed hold uncertainty, whose slack then differs.
# Use: $(call handoff_case,NAME,SDC FILES,EXPECTED LINE[,spef])
HANDOFF_CASE_DIR   = $(call handoff_dir,fsc_slice)
handoff_case       = DESIGN=fsc_slice NETLIST=$(call handoff_final,fsc_slice)/fsc_slice.v \
                     VIEW_LIBS="$(HANDOFF_SDC_LIBS)" FIGURES=$(HANDOFF_CASE_DIR)/fsc_slice_func.figures \
                     SDC_FILES="$(2)" $(if $(4),SPEF=$(call handoff_spef,fsc_slice)) \
                     $(STA) flow/common/readback_sdc.tcl > $(HANDOFF_CASE_DIR)/case_$(1).log 2>&1; \
                     if [ $$? -eq 0 ]; then echo "FAIL readback_sdc passed the $(1) case"; exit 1; fi; \
                     grep -E '$(3)' $(HANDOFF_CASE_DIR)/case_$(1).log \
                     || { echo "FAIL readback_sdc failed the $(1) case for another reason"; exit 1; }

handoff-sdc-case: $(HANDOFF_CASE_DIR)/fsc_slice_func.sdc
	@$(call handoff_case,unresolved,tests/cases/handoff_sdc_unresolved.sdc,^FAIL read .*at_mean_arrival)
	@$(call handoff_case,missing,tests/cases/handoff_sdc_missing.sdc,^FAIL read .*messages)
	@$(call handoff_case,changed,$(HANDOFF_CASE_DIR)/fsc_slice_func.sdc tests/cases/handoff_sdc_changed.sdc,^FAIL hold,spef)
