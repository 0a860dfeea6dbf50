# ----------------------------------------------------------------------
# Makefile
# Build, check and sign off Crayfish-FSC
# ----------------------------------------------------------------------

SHELL         := /bin/bash
FLOW_THREADS  ?= 8
SIGNOFF       ?= signoff

.PHONY: all ci bench model early-slice early-top check-floorplan signoff clean

all: ci

# ----------------------------------------------------------------------
# Flow fragments
# ----------------------------------------------------------------------

-include flow/common.mk
-include flow/slice.mk
-include flow/top.mk

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/fsc_top.toml --only lock,design,bench --out build/signoff/bench

model:
	model/run.sh

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: bench slice-place early-slice early-top check-floorplan

early-slice: slice-place
	$(SIGNOFF) run signoff/fsc_slice.toml --early build/fsc_slice/place/fsc_slice.odb --out build/signoff/fsc_slice.early

early-top: top-synth
	$(SIGNOFF) run signoff/fsc_top.toml --early build/fsc_top/synth/fsc_top.v --out build/signoff/fsc_top.early

clean:
	rm -rf build/fsc_slice build/fsc_top build/signoff
