# ---------------------------------------------------------------------------
# Makefile    Release 2.0 flow in the compact outline
# ---------------------------------------------------------------------------

COMPACT_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(COMPACT_DIR)))

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

from_root = $(if $(filter /%,$(1)),$(1),$(PROJECT_ROOT)/$(1))

VARIANT      ?= compact
NUM_CORES    ?= 4
WORK_HOME    := $(PROJECT_ROOT)/build/flow/$(VARIANT)
RESULTS      := $(WORK_HOME)/results/asap7/rpe/$(VARIANT)
LOGS         := $(WORK_HOME)/logs/asap7/rpe/$(VARIANT)
REPORTS      := $(WORK_HOME)/reports/asap7/rpe/$(VARIANT)

# The 1.2 synthesis, which equiv also takes as its reference
SYNTH        := synth12
METAL_SRC    := $(PROJECT_ROOT)/build/eco12/src
SYNTH_DIR    := $(PROJECT_ROOT)/build/flow/$(SYNTH)/results/asap7/rpe/$(SYNTH)

LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(COMPACT_DIR)/config.mk \
         WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RTL_DIR=$(METAL_SRC)/rtl

.PHONY: synth floorplan place cts grt route eco check clean

# The 1.2 netlist is copied where its content differs, so that a stage
# after it runs again only when the netlist changes
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(wildcard $(METAL_SRC)/rtl/*.sv) $(PROJECT_ROOT)/flow/config.mk
	$(MAKE) -C $(PROJECT_ROOT)/flow synth VARIANT=$(SYNTH) RTL_DIR=$(METAL_SRC)/rtl NUM_CORES=$(NUM_CORES)
	mkdir -p $(RESULTS)
	for file in 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc clock_period.txt mem.json \
	            1_synth.sdc 1_synth.odb; do \
	  cmp -s $(SYNTH_DIR)/$$file $(RESULTS)/$$file || cp $(SYNTH_DIR)/$$file $(RESULTS)/$$file || exit 1; \
	done

# Each stage runs without ORFS's own dependency checks, which would take the
# copied netlist for stale and synthesize it again
FLOORPLAN_INPUTS := $(addprefix $(COMPACT_DIR)/,config.mk scripts/outline.tcl scripts/floorplan.tcl scripts/io.tcl scripts/pdn.tcl)

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(COMPACT_DIR)/scripts/spares.tcl $(COMPACT_DIR)/scripts/scan_stitch.tcl
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The closing ECO works on a copy of the routed results in a variant of its
# own, as in the 1.0 flow
ECO_VARIANT  := $(VARIANT)_eco
ECO_HOME     := $(PROJECT_ROOT)/build/flow/$(ECO_VARIANT)
ECO_RESULTS  := $(ECO_HOME)/results/asap7/rpe/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(COMPACT_DIR)/config.mk \
             WORK_HOME=$(ECO_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
             DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RTL_DIR=$(METAL_SRC)/rtl

eco: $(RESULTS)/5_route.odb
	rm -rf $(ECO_HOME)
	mkdir -p $(ECO_RESULTS)
	cp -a $(RESULTS)/. $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS_ECO) run CORNERS=fast RUN_SCRIPT=$(COMPACT_DIR)/scripts/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	$(ORFS_ECO) run RUN_SCRIPT=$(COMPACT_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_ECO) do-6_report do-gds

# Floorplan, region and scan targets of a database
CHECK_ODB ?= $(RESULTS)/3_place.odb
check:
	mkdir -p $(LOGS)
	layer=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p'); \
	CHECK_ODB=$(call from_root,$(CHECK_ODB)) SYNTH_ODB=$(SYNTH_DIR)/1_synth.odb MAX_ROUTING_LAYER=$$layer \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(COMPACT_DIR)/scripts/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan.log

clean:
	rm -rf $(WORK_HOME) $(ECO_HOME)
