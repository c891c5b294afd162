# ---------------------------------------------------------------------------
# metal.mk    Release 1.2 metal-only ECO on the routed 1.1 database
# ---------------------------------------------------------------------------

ECO_DIR      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(ECO_DIR)))

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

NUM_CORES    ?= 4

# The released 1.1 final database
RELEASE      ?= eco11
RELEASE_DIR  := $(PROJECT_ROOT)/build/flow/$(RELEASE)/results/asap7/rpe/$(RELEASE)

# Synthesis of the 1.2 RTL, the netlist that the gate patch must equal
SYNTH        := synth12
METAL_SRC    := $(PROJECT_ROOT)/build/eco12/src

VARIANT      := eco12
WORK_HOME    := $(PROJECT_ROOT)/build/flow/$(VARIANT)
RESULTS      := $(WORK_HOME)/results/asap7/rpe/$(VARIANT)

LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RTL_DIR=$(METAL_SRC)/rtl \
         RPE_SHIFT_SDC=$(ECO_DIR)/constraints/rpe_shift.sdc

.PHONY: synth layout

synth:
	$(MAKE) -C $(PROJECT_ROOT)/flow synth VARIANT=$(SYNTH) RTL_DIR=$(METAL_SRC)/rtl NUM_CORES=$(NUM_CORES)

# Gate patch and global routes on the released database; the touched nets
# routed in a scratch session from its DEF, with every other net held; their
# wires spliced back and checked. A round whose check finds markers on
# touched nets is followed by another with those places obstructed. The final report, netlist and GDS are then written as
# in the 1.0 flow, with the 1.1 constraints.
layout:
	test -f $(RELEASE_DIR)/6_final.odb
	rm -rf $(WORK_HOME)
	mkdir -p $(RESULTS)
	cp -a $(RELEASE_DIR)/. $(RESULTS)/
	rm -f $(RESULTS)/6_* $(RESULTS)/eco_* $(RESULTS)/eco11_* $(RESULTS)/5_eco11_*
	cp $(RELEASE_DIR)/6_final.odb $(RESULTS)/5_eco12_start.odb
	cp $(RELEASE_DIR)/6_final.spef $(RESULTS)/6_eco11.spef
	cp $(RELEASE_DIR)/6_final.def $(RESULTS)/6_eco11.def
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_1_2.tcl RUN_LOG_NAME_STEM=6_0_eco12
	for round in 1 2 3 4; do \
	  $(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_python.tcl RUN_LOG_NAME_STEM=6_0_eco12_route_$$round \
	    METAL_SCRIPT=$(ECO_DIR)/scripts/metal_route.py || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_python.tcl RUN_LOG_NAME_STEM=6_0_eco12_splice_$$round \
	    METAL_SCRIPT=$(ECO_DIR)/scripts/metal_splice.py || exit 1; \
	  [[ -f $(RESULTS)/6_1_fill.odb ]] && break; \
	done
	test -f $(RESULTS)/6_1_fill.odb
	cp $(RELEASE_DIR)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report do-gds
