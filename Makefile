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
# the project's own checks, then the A1 ECOs with their sign-off and the
# hand-off views of both revisions. Every step runs even when an earlier check
# fails, and the target fails when any of them failed. It takes hours.
# The top is built on the routed slice's hand-off views, which the top's
# sign-off configuration reads too.
signoff:
	$(MAKE) slice-gds slice-views
	$(MAKE) top-gds
	@status=0; \
	  $(SIGNOFF) run signoff/fsc_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_slice || status=1; \
	  $(SIGNOFF) run signoff/fsc_top.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_top || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) a1 || status=1; \
	  $(SIGNOFF) run signoff/fsc_slice_a1.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_slice_a1 || status=1; \
	  $(SIGNOFF) run signoff/fsc_top_a1.toml -j $(SIGNOFF_CORES) --out build/signoff/fsc_top_a1 || status=1; \
	  $(MAKE) handoff || status=1; \
	  $(MAKE) handoff HANDOFF_REVISION=a1 || status=1; \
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
	DESIGN_DB=build/fsc_top/final/fsc_top.odb PICTURE=build/fsc_top/final/picture.png RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
	convert build/fsc_top/final/picture.png -resize 200x -colors 64 doc/pictures/fsc_top_routed.png
	convert build/fsc_top/pictures/fsc_top_cells.png -resize 300x -colors 64 doc/pictures/fsc_top_placed.png
	convert build/fsc_top/pictures/fsc_top_rudy.png -resize 300x -colors 64 doc/pictures/fsc_top_rudy.png
