# ----------------------------------------------------------------------
# Makefile
# Build, check and sign off Crayfish-FSC
# ----------------------------------------------------------------------

SHELL         := /bin/bash
FLOW_THREADS  ?= 8
SIGNOFF       ?= signoff

.PHONY: all ci ci-flow function bench model early-slice early-top signoff clean

all: ci

# ----------------------------------------------------------------------
# Flow fragments
# ----------------------------------------------------------------------

-include flow/common.mk
-include flow/slice.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/a1.mk

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

SIGNOFF_CORES ?= 6

# Bench, coverage and mutants on the RTL, with the lock compared
function:
	$(SIGNOFF) run signoff/fsc_top.toml -j $(SIGNOFF_CORES) \
	  --only lock,design,bench,coverage,mutants --out build/signoff/function

bench:
	$(SIGNOFF) run signoff/fsc_top.toml --only lock,design,bench --out build/signoff/bench

model:
	model/run.sh

# ----------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------

early-slice: slice-place
	$(SIGNOFF) run signoff/fsc_slice.toml --early build/fsc_slice/place/fsc_slice.odb \
	  --out build/signoff/fsc_slice.early

# CI places only the slice, so the top is judged on its netlist there,
# with the slice views that make top-slice-views last wrote
early-top: top-synth
	$(SIGNOFF) run signoff/fsc_top.toml --early build/fsc_top/synth/fsc_top.v \
	  -D slice_views=build/slice_views_cts --out build/signoff/fsc_top.early

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The function checks and the flow run side by side (make -j2 ci)
ci: function ci-flow

# The slice views for the top's early check come from the placed slice.
# Its clock is not yet buffered, so they serve only for the slice's pins.
ci-flow:
	$(MAKE) slice-place
	$(MAKE) early-slice check-floorplan
	$(MAKE) top-slice-views TOP_SLICE_DB=build/fsc_slice/place/fsc_slice.odb
	$(MAKE) early-top

# ----------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------

# Both levels from the RTL to GDS, then the sign-off command on each and
# the project's own checks, then the A1 ECOs with their sign-off, the A1
# cell mix and the hand-off views of both revisions. Every step runs even
# when an earlier check fails, and the target fails when any of them
# failed. It takes hours, so steps that need nothing from each other run
# side by side: the slice's sign-off and A1 ECO beside the top's flow, the
# top's sign-off, own checks and the A1 slice's sign-off beside the top's
# A1 ECO, and the A1 top's sign-off beside the hand-off views. A top's
# power and ir checks read its slice's sign-off report, so each top
# sign-off starts after its slice's. Each side step logs into
# build/signoff-STEP.log. A side make is told (-o) that the A0 slice it
# starts from is up to date, so that two makes never stamp the same stage
# at once. The top is built on the routed slice's hand-off views, which the
# top's sign-off configuration reads too.
signoff_step = ( $(1) ) > build/signoff-$(2).log 2>&1 || { echo "signoff: step $(2) failed" >> build/signoff-failed.txt; exit 1; }
a0_slice_held = $(foreach file,odb spef v gds,-o $(SLICE_BUILD)/final/$(SLICE).$(file))

signoff:
	$(MAKE) slice-gds slice-views
	@rm -f build/signoff-failed.txt; status=0; \
	  $(call signoff_step,$(SIGNOFF) run signoff/fsc_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_slice,fsc_slice) & side_slice=$$!; \
	  $(call signoff_step,$(MAKE) $(a0_slice_held) slice-a1-gds slice-a1-views,slice_a1) & side_a1=$$!; \
	  $(MAKE) top-gds || status=1; \
	  wait $$side_slice || status=1; wait $$side_a1 || status=1; \
	  $(call signoff_step,$(SIGNOFF) run signoff/fsc_top.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_top,fsc_top) & side_top=$$!; \
	  $(call signoff_step,$(MAKE) own-checks,own_checks) & side_checks=$$!; \
	  $(call signoff_step,$(SIGNOFF) run signoff/fsc_slice_a1.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_slice_a1,fsc_slice_a1) & side_slice_a1=$$!; \
	  $(MAKE) top-a1-gds || status=1; \
	  $(MAKE) slice-a1-changes top-a1-changes || status=1; \
	  $(call signoff_step,$(MAKE) check-cell-mix-a1,cell_mix_a1) || status=1; \
	  wait $$side_slice_a1 || status=1; \
	  $(call signoff_step,$(SIGNOFF) run signoff/fsc_top_a1.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_top_a1,fsc_top_a1) & side_top_a1=$$!; \
	  $(MAKE) handoff || status=1; \
	  $(MAKE) handoff HANDOFF_REVISION=a1 || status=1; \
	  for job in $$side_top $$side_checks $$side_top_a1; do wait $$job || status=1; done; \
	  $(call signoff_step,$(MAKE) -k check-top-drc check-top-drc-case check-top-drc-a1,top_drc) || status=1; \
	  tail -n 3 build/signoff-*.log; if [ -f build/signoff-failed.txt ]; then cat build/signoff-failed.txt; fi; \
	  exit $$status

clean:
	rm -rf build/fsc_slice build/fsc_top build/signoff build/checks

# ----------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------

# Cells are drawn only at a fine resolution, so the picture is made at
# 0.25 um a pixel and then reduced
pictures:
	DESIGN_DB=build/fsc_slice/place/fsc_slice.odb PICTURE=build/fsc_slice/place/picture.png \
	  RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
	convert build/fsc_slice/place/picture.png -resize 320x -colors 64 doc/pictures/fsc_slice_placed.png
	DESIGN_DB=build/fsc_slice/final/fsc_slice.odb PICTURE=build/fsc_slice/final/picture.png \
	  RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
	convert build/fsc_slice/final/picture.png -resize 320x -colors 64 doc/pictures/fsc_slice_routed.png
	DESIGN_DB=build/fsc_top/final/fsc_top.odb PICTURE=build/fsc_top/final/picture.png RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
	convert build/fsc_top/final/picture.png -resize 200x -colors 64 doc/pictures/fsc_top_routed.png
	convert build/fsc_top/pictures/fsc_top_cells.png -resize 300x -colors 64 doc/pictures/fsc_top_placed.png
	convert build/fsc_top/pictures/fsc_top_rudy.png -resize 300x -colors 64 doc/pictures/fsc_top_rudy.png
