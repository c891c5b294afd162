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

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

clean:
	rm -rf $(WORK_HOME)
