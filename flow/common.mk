# ----------------------------------------------------------------------
# common.mk
# Platform paths, libraries and tools for both levels
# ----------------------------------------------------------------------

SHELL          := /bin/bash
FLOW_THREADS   ?= 6
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        := $(PLATFORM_DIR)/lef

TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS      := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_NAMES    := fakeram7_64x28 fakeram_256x128
MACRO_LEFS     := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
MACRO_LIBS     := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
RC_SETTINGS    := $(PLATFORM_DIR)/setRC.tcl

# Liberty by corner and flavour, LVT first
CELL_GROUPS    := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz \
                  SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
cell_libs       = $(foreach g,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(1)_$(2)_nldm,$(g)))
SS_LVT_LIBS    := $(call cell_libs,LVT,SS)
SS_SLVT_LIBS   := $(call cell_libs,SLVT,SS)
FF_LVT_LIBS    := $(call cell_libs,LVT,FF)
FF_SLVT_LIBS   := $(call cell_libs,SLVT,FF)
SS_LIBS        := $(SS_LVT_LIBS) $(SS_SLVT_LIBS) $(MACRO_LIBS)
FF_LIBS        := $(FF_LVT_LIBS) $(FF_SLVT_LIBS) $(MACRO_LIBS)
SS_SEQ_LIB     := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and scan
# flops and clock gates come only from the scan swap and the RTL wrapper.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

YOSYS          := yosys
OPENROAD       := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Exported for the Tcl scripts
export FLOW_HOME PDK_ROOT PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export SS_LIBS FF_LIBS SS_LVT_LIBS SS_SLVT_LIBS SS_SEQ_LIB MACRO_LIBS
export RC_SETTINGS DONT_USE FLOW_THREADS

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the md5 of every input and setting of a stage, and is
# rewritten only when that changes, so make redoes a stage on content
# rather than dates. Use: $(call stamp,FILE,INPUT FILES,SETTINGS)
stamp = mkdir -p $(dir $(1)) && \
        md5sum $(2) > $(1).new && echo '$(3)' >> $(1).new && \
        if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Detailed route of an ECO stage's legalised database (STAGE/placed.odb)
# into STAGE/DESIGN.odb, started again at most five times while the
# router stops on pins without an access point (DRT-1231): each attempt
# adds the pins that the last one named to STAGE/access_pins.txt, whose
# nets are then routed again too.
# Use: $(call eco_route,STAGE_DIR,DESIGN)
eco_route = ( rm -f $(1)/access_pins.txt; \
            for attempt in 1 2 3 4 5 6; do \
              STAGE_DIR=$(1) ECO_PLACED_DB=$(1)/placed.odb ECO_DB=$(1)/$(2).odb ECO_ACCESS_PINS=$(1)/access_pins.txt \
                $(OPENROAD) flow/common/eco_route.tcl > $(1)/eco_route_$$attempt.log 2>&1 && break; \
              sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
                $(1)/eco_route_$$attempt.log > $(1)/new_pins.txt; \
              tail -n 20 $(1)/eco_route_$$attempt.log; \
              if [ ! -s $(1)/new_pins.txt ] || [ $$attempt = 6 ]; then exit 1; fi; \
              echo "eco_route: attempt $$attempt stopped on `cat $(1)/new_pins.txt | tr '\n' ' '`"; \
              cat $(1)/new_pins.txt >> $(1)/access_pins.txt; \
            done; \
            tail -n 20 $(1)/eco_route_$$attempt.log )

.PHONY: FORCE
FORCE:
