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
# routed in a scratch session from its DEF with every other net held, and
# their wires spliced back and checked, as in release 1.2. The router checks
# no corner spacing against the held nets' special wiring, so touched nets
# that the check finds in markers are routed again by the flow's detailed
# router in the spliced database, with every other net regular, for the two
# iterations in which it leaves routed nets alone. Up to four such rounds
# run, each also with the routed nets of the earlier rounds' markers, since
# the router keeps a routed net's wires even where a new wire meets them at
# a pin of the same cell (3.1, round 2). No router marker may stay on a net
# of the mend, and every other net must be wired as released. The final
# report, netlist and GDS are then written by the release's flow.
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
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_python.tcl RUN_LOG_NAME_STEM=6_0_$(VARIANT)_scratch \
	  METAL_SCRIPT=$(ECO_DIR)/scripts/mend_route.py
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_python.tcl RUN_LOG_NAME_STEM=6_0_$(VARIANT)_splice \
	  METAL_SCRIPT=$(ECO_DIR)/scripts/mend_splice.py
	for round in 1 2 3 4; do \
	  if [[ -f $(RESULTS)/6_1_fill.odb ]]; then break; fi; \
	  $(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/mend_route_full.tcl RUN_LOG_NAME_STEM=6_0_$(VARIANT)_route_$$round \
	    MEND_ROUND=$$round || exit 1; \
	  if [[ -f $(RESULTS)/$(VARIANT)_route_clean ]]; then \
	    $(ORFS) run RUN_SCRIPT=$(ECO_DIR)/scripts/metal_python.tcl RUN_LOG_NAME_STEM=6_0_$(VARIANT)_compare \
	      METAL_SCRIPT=$(ECO_DIR)/scripts/mend_route_compare.py || exit 1; \
	  fi; \
	done
	test -f $(RESULTS)/6_1_fill.odb
	cp $(RELEASE_DIR)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report do-gds
