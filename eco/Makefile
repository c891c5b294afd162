# ---------------------------------------------------------------------------
# Makefile    Release 1.1 ECO on the routed 1.0 database
# ---------------------------------------------------------------------------

ECO_DIR      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(ECO_DIR)))

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

NUM_CORES    ?= 4

# The released final database, from the 1.0 flow's ECO variant
RELEASE      ?= base_eco
RELEASE_DIR  := $(PROJECT_ROOT)/build/flow/$(RELEASE)/results/asap7/rpe/$(RELEASE)

# Synthesis of the patched RTL, the netlist that the gate patch must equal
SYNTH        := synth11
ECO_SRC      := $(PROJECT_ROOT)/build/eco11/src

# The ECO's own variant
VARIANT      := eco11
WORK_HOME    := $(PROJECT_ROOT)/build/flow/$(VARIANT)
RESULTS      := $(WORK_HOME)/results/asap7/rpe/$(VARIANT)

# The lists of the 1.0 layout stages, given on make's command line because
# the platform overwrites DONT_USE_CELLS
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RTL_DIR=$(ECO_SRC)/rtl \
         RPE_SHIFT_SDC=$(ECO_DIR)/constraints/rpe_shift.sdc

.PHONY: synth layout

synth:
	$(MAKE) -C $(PROJECT_ROOT)/flow synth VARIANT=$(SYNTH) RTL_DIR=$(ECO_SRC)/rtl NUM_CORES=$(NUM_CORES)

# Three sessions on a copy of the released results: cells, placement and
# routing; shift-mode hold; repair rounds and fill. The final report,
# netlist and GDS are then written as in the 1.0 flow.
layout:
	test -f $(RELEASE_DIR)/6_final.odb
	rm -rf $(WORK_HOME)
	mkdir -p $(RESULTS)
	cp -a $(RELEASE_DIR)/. $(RESULTS)/
	rm -f $(RESULTS)/6_* $(RESULTS)/eco_*
	cp $(RELEASE_DIR)/6_final.odb $(RESULTS)/5_eco11_start.odb
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/eco_1_1.tcl RUN_LOG_NAME_STEM=6_0_eco11
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/eco_1_1_shift.tcl RUN_LOG_NAME_STEM=6_0_eco11_shift
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/eco_1_1_route.tcl RUN_LOG_NAME_STEM=6_0_eco11_route
	$(ORFS) do-6_report do-gds
