# ---------------------------------------------------------------------------
# mend.mk    Capture mend on a released routed database
# ---------------------------------------------------------------------------

ECO_DIR      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(ECO_DIR)))

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

NUM_CORES    ?= 4

# The release's final variant and flow settings, the mend's variant and its
# table of capture signals, given by the caller
RELEASE      ?=
DESIGN       ?=
VARIANT      ?=
TABLE        ?=
MEND_SRC     ?=

RELEASE_DIR  := $(PROJECT_ROOT)/build/flow/$(RELEASE)/results/asap7/rpe/$(RELEASE)
WORK_HOME    := $(PROJECT_ROOT)/build/flow/$(VARIANT)
RESULTS      := $(WORK_HOME)/results/asap7/rpe/$(VARIANT)

LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT_ROOT)/$(DESIGN) \
         WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RTL_DIR=$(PROJECT_ROOT)/$(MEND_SRC)/rtl \
         MEND_TAG=$(VARIANT) MEND_TABLE=$(ECO_DIR)/scripts/$(TABLE)

.PHONY: layout

# Gate patch and global routes on the released database; the touched nets
# routed in a scratch session from its DEF, with every other net held; their
# wires spliced back and checked. A round whose check finds markers on
# touched nets is followed by another that also routes the held nets of
# those markers. The final report, netlist and GDS are then written by the
# release's flow.
layout:
	test -n "$(RELEASE)" -a -n "$(DESIGN)" -a -n "$(VARIANT)" -a -n "$(TABLE)" -a -n "$(MEND_SRC)"
	test -f $(RELEASE_DIR)/6_final.odb
	rm -rf $(WORK_HOME)
	mkdir -p $(RESULTS)
	cp -a $(RELEASE_DIR)/. $(RESULTS)/
	rm -f $(RESULTS)/6_* $(RESULTS)/5_*eco* $(RESULTS)/eco*
	cp $(RELEASE_DIR)/6_final.odb $(RESULTS)/5_$(VARIANT)_start.odb
	cp $(RELEASE_DIR)/6_final.spef $(RESULTS)/6_$(VARIANT)_release.spef
	cp $(RELEASE_DIR)/6_final.def $(RESULTS)/6_$(VARIANT)_release.def
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/mend_capture.tcl RUN_LOG_NAME_STEM=6_0_$(VARIANT)
	for round in 1 2 3 4 5 6; do \
	  $(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_python.tcl RUN_LOG_NAME_STEM=6_0_$(VARIANT)_route_$$round \
	    METAL_SCRIPT=$(ECO_DIR)/scripts/mend_route.py || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_python.tcl RUN_LOG_NAME_STEM=6_0_$(VARIANT)_splice_$$round \
	    METAL_SCRIPT=$(ECO_DIR)/scripts/mend_splice.py || exit 1; \
	  [[ -f $(RESULTS)/6_1_fill.odb ]] && break; \
	done
	test -f $(RESULTS)/6_1_fill.odb
	cp $(RELEASE_DIR)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report do-gds
