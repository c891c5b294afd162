# ---------------------------------------------------------------------------
# Makefile    Release 3.0 flow: the 1.2 function at 1.1 GHz in the 1.0 outline
# ---------------------------------------------------------------------------

FAST_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FAST_DIR)))

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

from_root = $(if $(filter /%,$(1)),$(1),$(PROJECT_ROOT)/$(1))

VARIANT      ?= fast
NUM_CORES    ?= 4
RTL_DIR      ?= build/fast/src/rtl
WORK_HOME    := $(PROJECT_ROOT)/build/flow/$(VARIANT)
RESULTS      := $(WORK_HOME)/results/asap7/rpe/$(VARIANT)
LOGS         := $(WORK_HOME)/logs/asap7/rpe/$(VARIANT)
REPORTS      := $(WORK_HOME)/reports/asap7/rpe/$(VARIANT)

# As in the 1.0 flow: SDF cells stay out of synthesis and are free after it
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE    := $(PLATFORM_DONT_USE) SDF*
LAYOUT_DONT_USE   := $(PLATFORM_DONT_USE)

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FAST_DIR)/config.mk \
         WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
         RTL_DIR=$(call from_root,$(RTL_DIR))

.PHONY: synth floorplan place cts grt route eco check clean

# Each stage runs once its inputs are newer; ORFS's own checks are left out
# after synthesis, so that a stage repeats only when its inputs change
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/1_synth.odb: $(wildcard $(call from_root,$(RTL_DIR))/*.sv) $(FAST_DIR)/config.mk \
                        $(FAST_DIR)/constraints/rpe_func.sdc
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

FLOORPLAN_INPUTS := $(FAST_DIR)/scripts/outline.tcl

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FAST_DIR)/scripts/place_repair.tcl
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The closing ECO of release 2.0 on a copy of the routed results: shift-mode
# hold with the fast corner alone, then function mode with the new wires, in
# the release's own copy that first moves the spare flops' clock leaves
COMPACT_DIR  := $(PROJECT_ROOT)/compact
ECO_VARIANT  := $(VARIANT)_eco
ECO_HOME     := $(PROJECT_ROOT)/build/flow/$(ECO_VARIANT)
ECO_RESULTS  := $(ECO_HOME)/results/asap7/rpe/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(FAST_DIR)/config.mk \
             WORK_HOME=$(ECO_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
             DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RTL_DIR=$(call from_root,$(RTL_DIR))

eco: $(RESULTS)/5_route.odb
	rm -rf $(ECO_HOME)
	mkdir -p $(ECO_RESULTS)
	cp -a $(RESULTS)/. $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS_ECO) run CORNERS=fast RUN_SCRIPT=$(COMPACT_DIR)/scripts/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	$(ORFS_ECO) run RUN_SCRIPT=$(FAST_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_ECO) do-6_report do-gds

clean:
	rm -rf $(WORK_HOME) $(ECO_HOME)

# Outline, floorplan, region and scan targets of a database
CHECK_ODB ?= $(RESULTS)/3_place.odb
check:
	mkdir -p $(LOGS)
	layer=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p'); \
	CHECK_ODB=$(call from_root,$(CHECK_ODB)) SYNTH_ODB=$(RESULTS)/1_synth.odb MAX_ROUTING_LAYER=$$layer \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(FAST_DIR)/scripts/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan.log
