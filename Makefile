# ---------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of rpe
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

NUM_CORES    ?= 4
VARIANT      ?= base
PYTHON       ?= python3
RESULTS      := build/flow/$(VARIANT)/results/asap7/rpe/$(VARIANT)
CONFIG       := signoff/rpe.toml

.PHONY: all cases check-cases model-test unit bench mutants verify synth floorplan place \
        cts grt route finish check-floorplan early ci ci-tests ci-releases ci-flow clean picture

all: place

# ---------------------------------------------------------------------------
# Model, cases and unit tests
# ---------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model

# The lane clock self-test runs the RTL too, and its damaged copy
unit:
	bash tests/unit/run.sh
	bash tests/unit/lanes.sh
	bash tests/unit/lane_clock.sh --self-test

# ---------------------------------------------------------------------------
# Bench and mutants on the RTL
# ---------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/mutants

# Bench, coverage and mutants from one build of the bench
verify:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/verify

# ---------------------------------------------------------------------------
# Implementation flow
# ---------------------------------------------------------------------------

synth floorplan place cts grt route finish:
	$(MAKE) -C flow $@ VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

check-floorplan:
	$(MAKE) -C flow check VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# ---------------------------------------------------------------------------
# Four-state simulation and coverage
# ---------------------------------------------------------------------------

.PHONY: fourstate coverage

# The self-test runs the RTL too, and both damaged copies
fourstate:
	bash tests/fourstate/run.sh --self-test

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(NUM_CORES) --out build/signoff/coverage

# ---------------------------------------------------------------------------
# Sign-off: the flow to GDS with the ECO stage, the command and own checks
# ---------------------------------------------------------------------------

FINAL := build/flow/$(VARIANT)_eco/results/asap7/rpe/$(VARIANT)_eco

.PHONY: eco signoff signoff-all full-signoff own-checks

eco:
	$(MAKE) -C flow eco VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
full-signoff:
	signoff run $(CONFIG) -D variant=$(VARIANT) -D final=$(VARIANT)_eco -j $(NUM_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/full

own-checks:
	bash tests/own/run.sh $(FINAL) build/own

# Release 1.0 and 1.1 are rebuilt and held to the committed digests, then
# the 1.2 change is applied and signed off. The views come first, since the
# command compares them with the committed ones. Every part runs whatever the
# others give, and any failing fails.
signoff: eco
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) eco-synth eco-layout || status=1; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) release-check || status=1; \
	$(MAKE) metal-signoff || status=1; \
	exit $$status

# Adds the sign-off runs and own checks of releases 1.0 and 1.1
signoff-all:
	status=0; \
	$(MAKE) signoff || status=1; \
	$(MAKE) full-signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-full-signoff || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-paths || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views of the final layout
# ---------------------------------------------------------------------------

# The threads are fixed, so that a rebuild writes the same files
HANDOFF         ?= build/handoff
HANDOFF_RUN     := openroad -exit -no_init -no_splash -threads 4
HANDOFF_ENV      = HANDOFF_ODB=$(FINAL)/6_final.odb \
                   HANDOFF_SPEF_SLOW=$(HANDOFF)/rpe_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF)/rpe_fast.spef
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/,rpe.gds rpe.v rpe.lef rpe_slow.spef rpe_fast.spef \
                     rpe_slow.lib rpe_fast.lib rpe_func.sdc rpe_shift.sdc)

# Each session writes its log beside the views and shows its end on failure
handoff_session = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: handoff handoff-update clock-table clock-picture

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/rpe.gds: $(FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rpe.v: $(FINAL)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rpe.lef: $(FINAL)/6_final.odb flow/scripts/handoff_lef.tcl
	mkdir -p $(@D)
	$(call handoff_session,$(HANDOFF_ENV) HANDOFF_LEF=$@ $(HANDOFF_RUN) flow/scripts/handoff_lef.tcl,$(HANDOFF)/rpe_lef.log)

$(HANDOFF)/rpe_slow.spef $(HANDOFF)/rpe_fast.spef &: $(FINAL)/6_final.odb flow/scripts/handoff_spef.tcl
	mkdir -p $(@D)
	$(call handoff_session,$(HANDOFF_ENV) $(HANDOFF_RUN) flow/scripts/handoff_spef.tcl,$(HANDOFF)/rpe_spef.log)

$(HANDOFF)/rpe_%.lib: $(HANDOFF)/rpe_%.spef flow/scripts/handoff_model.tcl \
                      flow/constraints/rpe_views.sdc flow/constraints/rpe_func.sdc
	$(call handoff_session,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=flow/constraints/rpe_views.sdc \
	  HANDOFF_LIB=$@ $(HANDOFF_RUN) flow/scripts/handoff_model.tcl,$(HANDOFF)/rpe_$*_lib.log)

# Each mode's SDC, which a release may give from its own folder
FUNC_SDC  ?= flow/constraints/rpe_func.sdc
SHIFT_SDC ?= flow/constraints/rpe_shift.sdc

$(HANDOFF)/rpe_func.sdc: $(FUNC_SDC) $(HANDOFF)/rpe_slow.spef flow/scripts/handoff_sdc.tcl
	$(call handoff_session,$(HANDOFF_ENV) HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_RUN) flow/scripts/handoff_sdc.tcl,$(HANDOFF)/rpe_func_sdc.log)

$(HANDOFF)/rpe_shift.sdc: $(SHIFT_SDC) $(HANDOFF)/rpe_slow.spef flow/scripts/handoff_sdc.tcl
	$(call handoff_session,$(HANDOFF_ENV) HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_RUN) flow/scripts/handoff_sdc.tcl,$(HANDOFF)/rpe_shift_sdc.log)

# The committed abstract and models, renewed from the last build
handoff-update: handoff
	cp $(HANDOFF)/rpe.lef $(HANDOFF)/rpe_slow.lib $(HANDOFF)/rpe_fast.lib handoff/

# ---------------------------------------------------------------------------
# Clock-arrival table of a run
# ---------------------------------------------------------------------------

CLOCK_RUN   ?= $(VARIANT)
CLOCK_BUILD ?= build/clock_table

# A table whose figures miss the limits is still written; a check that could
# not run stops the target
clock-table:
	mkdir -p $(CLOCK_BUILD)
	for corner in slow fast; do \
	  rm -f $(CLOCK_BUILD)/$$corner.rpt; \
	  CHECK_ODB=$(FINAL)/6_final.odb CHECK_SPEF=$(FINAL)/6_final.spef CHECK_CORNER=$$corner \
	  CHECK_SDC=flow/constraints/rpe_func.sdc REPORT=$(CLOCK_BUILD)/$$corner.rpt \
	    $(HANDOFF_RUN) flow/scripts/clock_arrival.tcl > $(CLOCK_BUILD)/$$corner.log 2>&1; \
	  grep -Eq '^(PASS|FAIL) clock_arrival insertion=' $(CLOCK_BUILD)/$$corner.rpt || exit 1; \
	done
	{ printf '%s\n' "# clock_arrival_$(CLOCK_RUN).rpt    Clock arrival of run $(CLOCK_RUN) at SS and FF" \
	    "# Generated by flow/scripts/clock_arrival.tcl (make clock-table CLOCK_RUN=$(CLOCK_RUN))." \
	    "# Do not edit." ""; \
	  cat $(CLOCK_BUILD)/slow.rpt; echo; cat $(CLOCK_BUILD)/fast.rpt; } > runs/clock_arrival_$(CLOCK_RUN).rpt

# ---------------------------------------------------------------------------
# Release 1.1: the ECO's sources, a patched copy of the RTL and bench
# ---------------------------------------------------------------------------

ECO_SRC     := build/eco11/src
ECO_PATCHES := eco/rpe_1_1_rtl.patch eco/rpe_1_1_bench.patch
ECO_CONFIG  := signoff/rpe_eco.toml

.PHONY: eco-source eco-bench eco-verify

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/eco_bench

eco-verify: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/eco_verify

# The gate patch, placement, routing and repair on the 1.0 final database,
# which must be built first (make eco)
ECO_FINAL := build/flow/eco11/results/asap7/rpe/eco11

.PHONY: eco-synth eco-layout eco-handoff eco-handoff-update eco-full-signoff eco-own-checks eco-paths eco-signoff \
        eco-picture

eco-synth: eco-source
	$(MAKE) -C eco synth NUM_CORES=$(NUM_CORES)

eco-layout: eco-source
	$(MAKE) -C eco layout NUM_CORES=$(NUM_CORES)

eco-handoff:
	$(MAKE) handoff FINAL=$(ECO_FINAL) HANDOFF=build/handoff11 SHIFT_SDC=eco/constraints/rpe_shift.sdc

eco-handoff-update: eco-handoff
	mkdir -p handoff/1.1
	cp build/handoff11/rpe.lef build/handoff11/rpe_slow.lib build/handoff11/rpe_fast.lib handoff/1.1/

eco-full-signoff: eco-source
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/eco11

eco-own-checks: eco-source
	RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl bash tests/own/run.sh $(ECO_FINAL) build/own11

# Worst paths through the new logic in both modes at SS and FF
eco-paths:
	mkdir -p build/eco_paths
	for mode in func shift; do \
	  sdc=flow/constraints/rpe_func.sdc; \
	  [[ $$mode == shift ]] && sdc=eco/constraints/rpe_shift.sdc; \
	  for corner in slow fast; do \
	    CHECK_ODB=$(ECO_FINAL)/6_final.odb CHECK_SPEF=$(ECO_FINAL)/6_final.spef CHECK_CORNER=$$corner \
	    CHECK_SDC=$$sdc REPORT=build/eco_paths/$${mode}_$$corner.rpt \
	      $(HANDOFF_RUN) eco/scripts/eco_paths.tcl > build/eco_paths/$${mode}_$$corner.log 2>&1; \
	    grep -Eq '^(PASS|FAIL) eco_paths' build/eco_paths/$${mode}_$$corner.rpt || exit 1; \
	  done; \
	done

eco-signoff: eco-synth eco-layout
	status=0; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) eco-full-signoff || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-paths || status=1; \
	exit $$status

# Layout picture with the ECO logic and spare cells marked. Cells missing from
# the 1.0 cell list beside the database count as ECO logic with the named ones.
ECO_PICTURE_ODB   ?= $(ECO_FINAL)/6_final.odb
ECO_PICTURE_WIRES ?= cells
ECO_PICTURE_LIST   = $(wildcard $(dir $(ECO_PICTURE_ODB))eco11_start_cells.txt)
ECO_PICTURE_FLAGS  = $(ECO_PICTURE_WIRES) $(if $(ECO_PICTURE_LIST),--released $(ECO_PICTURE_LIST))
eco-picture:
	mkdir -p build/picture11
	PICTURE_ODB=$(ECO_PICTURE_ODB) PICTURE_DEF=build/picture11/layout.def \
	  openroad -no_init -exit flow/scripts/write_def.tcl > build/picture11/write_def.log
	$${PYTHON_EXE:-python3} eco/scripts/eco_picture.py build/picture11/layout.def runs/layout_eco11.png 1600 1000 $(ECO_PICTURE_FLAGS)
	$${PYTHON_EXE:-python3} eco/scripts/eco_picture.py build/picture11/layout.def runs/layout_eco11_small.png 640 400 $(ECO_PICTURE_FLAGS)

# ---------------------------------------------------------------------------
# Release 1.2: the metal-only ECO's sources, after the 1.1 patches
# ---------------------------------------------------------------------------

METAL_SRC     := build/eco12/src
METAL_PATCHES := $(ECO_PATCHES) eco/rpe_1_2_rtl.patch eco/rpe_1_2_bench.patch
METAL_CONFIG  := signoff/rpe_metal.toml

.PHONY: metal-source metal-bench metal-verify

metal-source:
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -a rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done

metal-bench: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/metal_bench

metal-verify: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/metal_verify

# Spare-cell patch, routing of the touched nets and views on the 1.1 final
# database, which must be built first (make eco-layout)
METAL_FINAL := build/flow/eco12/results/asap7/rpe/eco12

.PHONY: metal-synth metal-layout metal-handoff metal-handoff-update metal-full-signoff metal-own-checks \
        metal-paths metal-endpoints metal-route-check metal-signoff release-check release-checksums

metal-synth: metal-source
	$(MAKE) -C eco -f metal.mk synth NUM_CORES=$(NUM_CORES)

metal-layout: metal-source
	$(MAKE) -C eco -f metal.mk layout NUM_CORES=$(NUM_CORES)

metal-handoff:
	$(MAKE) handoff FINAL=$(METAL_FINAL) HANDOFF=build/handoff12 SHIFT_SDC=eco/constraints/rpe_shift.sdc

metal-handoff-update: metal-handoff
	mkdir -p handoff/1.2
	cp build/handoff12/rpe.lef build/handoff12/rpe_slow.lib build/handoff12/rpe_fast.lib handoff/1.2/

metal-full-signoff: metal-source
	signoff run $(METAL_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/eco12

metal-own-checks: metal-source
	RTL_DIR=$(CURDIR)/$(METAL_SRC)/rtl bash tests/own/run.sh $(METAL_FINAL) build/own12

# Worst paths through the reused spares in both modes at SS and FF
metal-paths:
	mkdir -p build/metal_paths
	for mode in func shift; do \
	  sdc=flow/constraints/rpe_func.sdc; \
	  [[ $$mode == shift ]] && sdc=eco/constraints/rpe_shift.sdc; \
	  for corner in slow fast; do \
	    CHECK_ODB=$(METAL_FINAL)/6_final.odb CHECK_SPEF=$(METAL_FINAL)/6_final.spef CHECK_CORNER=$$corner \
	    CHECK_SDC=$$sdc METAL_MAP=$(METAL_FINAL)/eco12_spare_map.txt REPORT=build/metal_paths/$${mode}_$$corner.rpt \
	      $(HANDOFF_RUN) eco/scripts/metal_paths.tcl > build/metal_paths/$${mode}_$$corner.log 2>&1; \
	    grep -Eq '^(PASS|FAIL) metal_paths' build/metal_paths/$${mode}_$$corner.rpt || exit 1; \
	  done; \
	done
	! grep -h '^FAIL' build/metal_paths/*.rpt

# Slack at the changed registers on the 1.1 and 1.2 databases, in both modes
# at SS and FF
metal-endpoints:
	mkdir -p build/metal_endpoints
	for release in 1.1:$(ECO_FINAL) 1.2:$(METAL_FINAL); do \
	  name=$${release%%:*}; final=$${release#*:}; \
	  for mode in func shift; do \
	    sdc=flow/constraints/rpe_func.sdc; \
	    [[ $$mode == shift ]] && sdc=eco/constraints/rpe_shift.sdc; \
	    for corner in slow fast; do \
	      report=build/metal_endpoints/$${name}_$${mode}_$$corner.rpt; \
	      CHECK_ODB=$$final/6_final.odb CHECK_SPEF=$$final/6_final.spef CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	      REPORT=$$report $(HANDOFF_RUN) eco/scripts/metal_endpoints.tcl > $${report%.rpt}.log 2>&1; \
	      grep -q '^PASS metal_endpoints' $$report || exit 1; \
	    done; \
	  done; \
	done

# Every net whose wiring differs from the 1.1 layout must be one that the
# change touched (review finding M2)
metal-route-check:
	mkdir -p build/metal_route
	CHECK_START=$(ECO_FINAL)/6_final.def CHECK_FINAL=$(METAL_FINAL)/6_final.def \
	  CHECK_TOUCHED=$(METAL_FINAL)/eco12_touched_nets.txt REPORT=build/metal_route/route_check.rpt \
	  $(PYTHON) eco/scripts/metal_route_check.py > build/metal_route/route_check.log 2>&1 \
	  || { tail -20 build/metal_route/route_check.log; exit 1; }

# The rebuilt 1.0 and 1.1 databases and views against the committed digests
release-check:
	$(PYTHON) tests/release/checksums.py check tests/release/checksums.txt

release-checksums:
	$(PYTHON) tests/release/checksums.py write tests/release/checksums.txt --run $(CHECKSUM_RUN)

# The own checks run beside the command, which leaves cores idle in its
# longer checks
metal-signoff: metal-synth metal-layout
	status=0; \
	$(MAKE) metal-handoff || status=1; \
	$(MAKE) -k -j4 --output-sync=target metal-full-signoff metal-own-checks metal-paths metal-route-check \
	  || status=1; \
	exit $$status

# Layout picture with the reused spares as ECO logic and the other spares
# marked
.PHONY: metal-picture
metal-picture:
	mkdir -p build/picture12
	awk 'NR > 1 && $$1 ~ /^spare_/ {print $$1}' $(METAL_FINAL)/eco12_spare_map.txt | sort -u > build/picture12/used.txt
	awk '$$1 ~ /^spare_/ {print $$1}' $(METAL_FINAL)/eco12_start_cells.txt | grep -vxFf build/picture12/used.txt \
	  > build/picture12/unused.txt
	for size in "1600 1000 runs/layout_eco12.png" "640 400 runs/layout_eco12_small.png"; do \
	  set -- $$size; \
	  $${PYTHON_EXE:-python3} eco/scripts/eco_picture.py $(METAL_FINAL)/6_final.def $$3 $$1 $$2 cells \
	    --title "rpe 1.2" --eco-label reused --eco-colour ff3030 --eco-on-top \
	    $$(sed 's/^/--eco /' build/picture12/used.txt) $$(sed 's/^/--spare /' build/picture12/unused.txt) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The 1.0 tests, the 1.1 and 1.2 sets and the flow run side by side
# (make -j3 ci). Global placement leaves most cores idle, so the release
# sets use them; each branch's own steps follow one another.
CI_TEST_CORES ?= 4
ci: ci-tests ci-releases ci-flow

ci-tests:
	$(MAKE) check-cases model-test unit fourstate
	$(MAKE) verify NUM_CORES=$(CI_TEST_CORES)

ci-releases:
	$(MAKE) eco-verify NUM_CORES=$(CI_TEST_CORES)
	$(MAKE) metal-verify NUM_CORES=$(CI_TEST_CORES)

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

clean:
	rm -rf build/flow build/signoff

# ---------------------------------------------------------------------------
# Layout picture of the placed design
# ---------------------------------------------------------------------------

PICTURE_ODB  ?= $(RESULTS)/3_place.odb
PICTURE_NAME ?= place
PICTURE_WIRES ?= cells
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=build/picture/layout.def \
	  openroad -no_init -exit flow/scripts/write_def.tcl > build/picture/write_def.log
	$${PYTHON_EXE:-python3} flow/scripts/picture.py build/picture/layout.def runs/layout_$(PICTURE_NAME).png 1600 1000 $(PICTURE_WIRES)
	$${PYTHON_EXE:-python3} flow/scripts/picture.py build/picture/layout.def runs/layout_$(PICTURE_NAME)_small.png 640 400 $(PICTURE_WIRES)

# ---------------------------------------------------------------------------
# Clock-tree picture of the final database at SS
# ---------------------------------------------------------------------------

clock-picture:
	mkdir -p build/picture
	CHECK_ODB=$(FINAL)/6_final.odb CHECK_SPEF=$(FINAL)/6_final.spef CHECK_CORNER=slow \
	  CHECK_SDC=flow/constraints/rpe_func.sdc PICTURE_PNG=runs/clock_tree_$(CLOCK_RUN).png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash -threads 4 \
	  flow/scripts/clock_picture.tcl > build/picture/clock_picture.log 2>&1 \
	  || { tail -20 build/picture/clock_picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Release 2.0: the 1.2 function in the compact outline
# ---------------------------------------------------------------------------

# Nothing above this section changes for 2.0, and tests/release/inputs.txt
# holds the digests of every file that the 1.x builds read, this Makefile's
# text above this section among them.
COMPACT_FINAL   := build/flow/compact_eco/results/asap7/rpe/compact_eco
COMPACT_RESULTS := build/flow/compact/results/asap7/rpe/compact
COMPACT_CONFIG  := signoff/rpe_compact.toml
COMPACT_HANDOFF := build/handoff20

.PHONY: compact-source compact-place compact-layout compact-check compact-early compact-bare compact-unit-area \
        compact-handoff compact-handoff-update compact-full-signoff compact-own-checks compact-picture \
        compact-clock-table signoff-compact release-inputs release-inputs-update ci-compact ci-compact-releases \
        ci-2

# The 1.2 source copy, rewritten only where its content changes, so that a
# finished stage stays current
compact-source:
	rm -rf build/compact/src
	mkdir -p build/compact/src $(METAL_SRC)
	cp -a rtl tb build/compact/src/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d build/compact/src < $$patch || exit 1; done
	rsync -rc --delete build/compact/src/ $(METAL_SRC)/

compact-place: compact-source
	$(MAKE) -C compact place NUM_CORES=$(NUM_CORES)

compact-layout: compact-source
	$(MAKE) -C compact eco NUM_CORES=$(NUM_CORES)

compact-check:
	$(MAKE) -C compact check NUM_CORES=$(NUM_CORES)

compact-early:
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/compact_early

# The bare floorplan with its taps, before any placement (review finding C1)
compact-bare:
	$(MAKE) -C compact floorplan NUM_CORES=$(NUM_CORES)
	mkdir -p build/compact
	CHECK_ODB=$(COMPACT_RESULTS)/2_floorplan.odb openroad -exit -no_init -no_splash \
	  compact/scripts/check_bare.tcl > build/compact/check_bare.log 2>&1 || { tail -20 build/compact/check_bare.log; exit 1; }
	grep 'FLW-1220' build/compact/check_bare.log
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_RESULTS)/2_floorplan.odb -j $(NUM_CORES) --out build/signoff/compact_bare

# Per-unit area of the 1.2 source, from a synthesis that keeps the hierarchy
compact-unit-area: compact-source
	$(MAKE) -C flow synth VARIANT=synth12h RTL_DIR=$(METAL_SRC)/rtl NUM_CORES=$(NUM_CORES) \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	$(MAKE) -C flow synth VARIANT=synth12 RTL_DIR=$(METAL_SRC)/rtl NUM_CORES=$(NUM_CORES)
	$(PYTHON) compact/scripts/unit_area.py build/flow/synth12h/reports/asap7/rpe/synth12h/synth_stat.txt \
	  build/flow/synth12/reports/asap7/rpe/synth12/synth_stat.txt compact/unit_area.rpt

# Views of the final layout. The SDC views come from the derivative's own
# script, which writes them in a stable line order.
compact-handoff:
	$(MAKE) $(addprefix $(COMPACT_HANDOFF)/,rpe.gds rpe.v rpe.lef rpe_slow.spef rpe_fast.spef rpe_slow.lib rpe_fast.lib) \
	  FINAL=$(COMPACT_FINAL) HANDOFF=$(COMPACT_HANDOFF)
	$(MAKE) $(COMPACT_HANDOFF)/rpe_func.sdc $(COMPACT_HANDOFF)/rpe_shift.sdc

$(COMPACT_HANDOFF)/rpe_%.sdc: $(COMPACT_HANDOFF)/rpe_slow.spef compact/scripts/handoff_sdc.tcl
	sdc=flow/constraints/rpe_$*.sdc; [[ $* == shift ]] && sdc=eco/constraints/rpe_shift.sdc; \
	$(call handoff_session,HANDOFF_ODB=$(COMPACT_FINAL)/6_final.odb HANDOFF_SPEF_SLOW=$(COMPACT_HANDOFF)/rpe_slow.spef \
	  HANDOFF_SPEF_FAST=$(COMPACT_HANDOFF)/rpe_fast.spef HANDOFF_SDC=$$sdc HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_RUN) compact/scripts/handoff_sdc.tcl,$(COMPACT_HANDOFF)/rpe_$*_sdc.log)

compact-handoff-update: compact-handoff
	mkdir -p handoff/2.0
	cp $(COMPACT_HANDOFF)/rpe.lef $(COMPACT_HANDOFF)/rpe_slow.lib $(COMPACT_HANDOFF)/rpe_fast.lib handoff/2.0/

compact-full-signoff: compact-source
	signoff run $(COMPACT_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/compact

compact-own-checks:
	RTL_DIR=$(CURDIR)/$(METAL_SRC)/rtl bash compact/own_checks.sh $(COMPACT_FINAL) build/own20

compact-clock-table:
	$(MAKE) clock-table FINAL=$(COMPACT_FINAL) CLOCK_RUN=$(CLOCK_RUN) CLOCK_BUILD=build/clock_table20

compact-picture:
	$(MAKE) picture PICTURE_ODB=$(or $(PICTURE_ODB),$(COMPACT_RESULTS)/3_place.odb) PICTURE_NAME=$(or $(PICTURE_NAME),compact_place)

# Release 2.0 from a clean checkout to GDS, views and sign-off, with every
# own check on its database
signoff-compact: compact-layout
	status=0; \
	$(MAKE) compact-handoff || status=1; \
	$(MAKE) -k -j2 --output-sync=target compact-full-signoff compact-own-checks || status=1; \
	exit $$status

# Digests of every input of the 1.x builds
release-inputs:
	$(PYTHON) tests/release/inputs.py check tests/release/inputs.txt

release-inputs-update:
	$(PYTHON) tests/release/inputs.py write tests/release/inputs.txt

# The 2.0 flow through placement, its early sign-off and the floorplan check
ci-compact:
	$(MAKE) compact-bare
	$(MAKE) -C compact place NUM_CORES=$(NUM_CORES)
	$(MAKE) compact-check
	$(MAKE) compact-early

# The 1.2 set reads the source copy that the 2.0 flow synthesizes, so it is
# made once, before both start
ci-compact-releases:
	$(MAKE) eco-verify NUM_CORES=$(CI_TEST_CORES)
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_TEST_CORES) \
	  --out build/signoff/metal_verify

# The test command: the 1.0 tests, the 1.1 and 1.2 sets and the 2.0 flow
# side by side, then the input digests (make ci-2)
ci-2:
	$(MAKE) compact-source
	$(MAKE) -j3 --output-sync=recurse ci-tests ci-compact-releases ci-compact
	$(MAKE) release-inputs

# ---------------------------------------------------------------------------
# Release 3.0: the 1.2 function at 1.1 GHz in the 1.0 outline
# ---------------------------------------------------------------------------

# Nothing above this section changes for 3.0. tests/release/inputs.txt holds
# the digests of every file that the 1.x and 2.0 builds read, this
# Makefile's text above this section among them.
FAST_SRC     := build/fast/src
FAST_PATCHES := $(sort $(wildcard fast/rtl/*.patch))
FAST_CONFIG  := signoff/rpe_fast.toml
FAST_RESULTS := build/flow/fast/results/asap7/rpe/fast
FAST_FINAL   := build/flow/fast_eco/results/asap7/rpe/fast_eco
FAST_HANDOFF := build/handoff30

.PHONY: fast-source fast-bench fast-verify fast-synth fast-place

# The 3.0 sources: the 1.2 source copy with the 3.0 changes, one patch a
# unit, each with its reason. The copy is rewritten only where its content
# changes, so that a finished stage stays current.
fast-source:
	rm -rf build/fast/new
	mkdir -p build/fast/new $(FAST_SRC)
	cp -a rtl tb build/fast/new/
	for patch in $(METAL_PATCHES) $(FAST_PATCHES); do patch -s -p1 -d build/fast/new < $$patch || exit 1; done
	rsync -rc --delete build/fast/new/ $(FAST_SRC)/
	rm -rf build/fast/new

fast-bench: fast-source
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/fast_bench

fast-verify: fast-source
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/fast_verify

fast-synth: fast-source
	$(MAKE) -C fast synth NUM_CORES=$(NUM_CORES)

fast-place: fast-source
	$(MAKE) -C fast place NUM_CORES=$(NUM_CORES)

fast-check:
	$(MAKE) -C fast check NUM_CORES=$(NUM_CORES)

fast-early:
	signoff run $(FAST_CONFIG) --early $(FAST_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/fast_early

# The 3.0 unit tests, each on the 3.0 sources and on its damaged copies
fast-unit: fast-source
	bash fast/tests/unit/run.sh --self-test
	bash fast/tests/stages/run.sh --self-test

# ---------------------------------------------------------------------------
# Continuous integration of release 3.0
# ---------------------------------------------------------------------------

.PHONY: fast-check fast-early fast-unit ci-fast-flow ci-fast-tests ci-3

# The 3.0 flow through placement, its floorplan check and early sign-off
ci-fast-flow:
	$(MAKE) -C fast place NUM_CORES=$(NUM_CORES)
	$(MAKE) fast-check
	$(MAKE) fast-early

ci-fast-tests:
	$(MAKE) fast-unit
	$(MAKE) fast-verify NUM_CORES=$(CI_TEST_CORES)

# The test command: the 1.0 model, unit and four-state tests, the 3.0 set and
# the 3.0 flow side by side, then the digests of the released inputs. The
# 1.1, 1.2 and 2.0 sets, whose inputs the digests hold, ran at their
# sign-off and are left out here (make ci-2 still runs them).
ci-3:
	$(MAKE) fast-source
	$(MAKE) -j3 --output-sync=recurse ci-fast-flow ci-fast-tests ci-base-tests
	$(MAKE) release-inputs

ci-base-tests:
	$(MAKE) check-cases model-test unit fourstate

# ---------------------------------------------------------------------------
# Release 3.0 layout, views and sign-off
# ---------------------------------------------------------------------------

.PHONY: fast-layout fast-handoff fast-handoff-update fast-full-signoff fast-own-checks fast-clock-table \
        fast-picture signoff-fast

fast-layout: fast-source
	$(MAKE) -C fast eco NUM_CORES=$(NUM_CORES)

# The layout views come from the 1.0 rules. The timing views and SDC views
# have rules of their own below, made in a second call that leaves HANDOFF
# alone, so that the 1.0 rules do not match them. The SDC views come from
# the 2.0 script, which writes them in a stable line order.
fast-handoff:
	$(MAKE) $(addprefix $(FAST_HANDOFF)/,rpe.gds rpe.v rpe.lef rpe_slow.spef rpe_fast.spef) \
	  FINAL=$(FAST_FINAL) HANDOFF=$(FAST_HANDOFF)
	$(MAKE) $(addprefix $(FAST_HANDOFF)/,rpe_slow.lib rpe_fast.lib rpe_func.sdc rpe_shift.sdc)

$(FAST_HANDOFF)/rpe_%.sdc: $(FAST_HANDOFF)/rpe_slow.spef compact/scripts/handoff_sdc.tcl
	sdc=fast/constraints/rpe_$*.sdc; [[ $* == shift ]] && sdc=eco/constraints/rpe_shift.sdc; \
	$(call handoff_session,$(FAST_HANDOFF_ENV) HANDOFF_SDC=$$sdc HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_RUN) compact/scripts/handoff_sdc.tcl,$(FAST_HANDOFF)/rpe_$*_sdc.log)

# The timing views read the 3.0 function-mode SDC through the views SDC
# beside it
FAST_HANDOFF_ENV := HANDOFF_ODB=$(FAST_FINAL)/6_final.odb HANDOFF_SPEF_SLOW=$(FAST_HANDOFF)/rpe_slow.spef \
                    HANDOFF_SPEF_FAST=$(FAST_HANDOFF)/rpe_fast.spef

$(FAST_HANDOFF)/rpe_%.lib: $(FAST_HANDOFF)/rpe_%.spef flow/scripts/handoff_model.tcl \
                           fast/constraints/rpe_views.sdc fast/constraints/rpe_func.sdc
	$(call handoff_session,$(FAST_HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=fast/constraints/rpe_views.sdc \
	  HANDOFF_LIB=$@ $(HANDOFF_RUN) flow/scripts/handoff_model.tcl,$(FAST_HANDOFF)/rpe_$*_lib.log)

fast-handoff-update: fast-handoff
	mkdir -p handoff/3.0
	cp $(FAST_HANDOFF)/rpe.lef $(FAST_HANDOFF)/rpe_slow.lib $(FAST_HANDOFF)/rpe_fast.lib handoff/3.0/

fast-full-signoff: fast-source
	signoff run $(FAST_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fast

fast-own-checks:
	RTL_DIR=$(CURDIR)/$(FAST_SRC)/rtl bash fast/own_checks.sh $(FAST_FINAL) build/own30

# Clock-arrival table of the 3.0 database at SS and FF, at the 3.0 clock
fast-clock-table:
	mkdir -p build/clock_table30
	for corner in slow fast; do \
	  rm -f build/clock_table30/$$corner.rpt; \
	  CHECK_ODB=$(FAST_FINAL)/6_final.odb CHECK_SPEF=$(FAST_FINAL)/6_final.spef CHECK_CORNER=$$corner \
	  CHECK_SDC=fast/constraints/rpe_func.sdc REPORT=build/clock_table30/$$corner.rpt \
	    $(HANDOFF_RUN) flow/scripts/clock_arrival.tcl > build/clock_table30/$$corner.log 2>&1; \
	  grep -Eq '^(PASS|FAIL) clock_arrival insertion=' build/clock_table30/$$corner.rpt || exit 1; \
	done
	{ printf '%s\n' "# clock_arrival_$(CLOCK_RUN).rpt    Clock arrival of run $(CLOCK_RUN) at SS and FF" \
	    "# Generated by flow/scripts/clock_arrival.tcl (make fast-clock-table CLOCK_RUN=$(CLOCK_RUN))." \
	    "# Do not edit." ""; \
	  cat build/clock_table30/slow.rpt; echo; cat build/clock_table30/fast.rpt; } > runs/clock_arrival_$(CLOCK_RUN).rpt

# PICTURE_NAME has a default above, so the 3.0 picture takes a name of its own
FAST_PICTURE_ODB  ?= $(FAST_RESULTS)/3_place.odb
FAST_PICTURE_NAME ?= fast_place
fast-picture:
	$(MAKE) picture PICTURE_ODB=$(FAST_PICTURE_ODB) PICTURE_NAME=$(FAST_PICTURE_NAME)

# Release 3.0 from a clean checkout to GDS, views and sign-off, with every
# own check on its database
signoff-fast: fast-layout
	status=0; \
	$(MAKE) fast-handoff || status=1; \
	$(MAKE) -k -j2 --output-sync=target fast-full-signoff fast-own-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Releases 1.3, 2.1 and 3.1: the capture mend on the released layouts
# ---------------------------------------------------------------------------

# One RTL patch and one bench patch serve all three. Releases 1.3 and 2.1
# take them on the 1.2 copy, release 3.1 on the 3.0 copy.
MEND_PATCHES := eco/rpe_capture_rtl.patch eco/rpe_capture_bench.patch
MEND12_SRC   := build/eco13/src
MEND30_SRC   := build/fast31/src
MEND13_CONFIG := signoff/rpe_1_3.toml
MEND31_CONFIG := signoff/rpe_3_1.toml

.PHONY: mend-source mend-bench mend-verify

# Each copy is rewritten only where its content changes
mend-source:
	rm -rf build/mend/new12 build/mend/new30
	mkdir -p build/mend/new12 build/mend/new30 $(MEND12_SRC) $(MEND30_SRC)
	cp -a rtl tb build/mend/new12/
	for patch in $(METAL_PATCHES) $(MEND_PATCHES); do patch -s -p1 -d build/mend/new12 < $$patch || exit 1; done
	cp -a rtl tb build/mend/new30/
	for patch in $(METAL_PATCHES) $(FAST_PATCHES) $(MEND_PATCHES); do \
	  patch -s -p1 -d build/mend/new30 < $$patch || exit 1; \
	done
	rsync -rc --delete build/mend/new12/ $(MEND12_SRC)/
	rsync -rc --delete build/mend/new30/ $(MEND30_SRC)/
	rm -rf build/mend/new12 build/mend/new30

mend-bench: mend-source
	signoff run $(MEND13_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/mend13_bench
	signoff run $(MEND31_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/mend31_bench

mend-verify: mend-source
	signoff run $(MEND13_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/mend13_verify
	signoff run $(MEND31_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/mend31_verify

# ---------------------------------------------------------------------------
# Capture mend layouts, views and sign-off
# ---------------------------------------------------------------------------

.PHONY: mend-synth13 mend-synth31 mend13-layout mend21-layout mend31-layout mend13-handoff mend21-handoff \
        mend31-handoff mend13-handoff-update mend21-handoff-update mend31-handoff-update mend13-full-signoff mend21-full-signoff mend31-full-signoff mend13-own-checks \
        mend21-own-checks mend31-own-checks signoff-1-3 signoff-2-1 signoff-3-1 mend-picture ci-4 ci-mend-tests

MEND13_FINAL := build/flow/eco13/results/asap7/rpe/eco13
MEND21_FINAL := build/flow/compact21/results/asap7/rpe/compact21
MEND31_FINAL := build/flow/fast31/results/asap7/rpe/fast31
MEND21_CONFIG := signoff/rpe_2_1.toml

# Synthesis of the mended RTL, the netlist that each gate patch must equal
mend-synth13: mend-source
	$(MAKE) -C flow synth VARIANT=synth13 RTL_DIR=$(MEND12_SRC)/rtl NUM_CORES=$(NUM_CORES)

mend-synth31: mend-source
	$(MAKE) -C fast synth VARIANT=synth31 RTL_DIR=$(MEND30_SRC)/rtl NUM_CORES=$(NUM_CORES)

# Gate patches on the released layouts, which must be built first
MEND_LAYOUT = $(MAKE) -C eco -f mend.mk layout NUM_CORES=$(NUM_CORES)

mend13-layout: mend-source
	$(MEND_LAYOUT) RELEASE=eco12 DESIGN=flow/config.mk VARIANT=eco13 TABLE=mend_1_3.tcl MEND_SRC=$(MEND12_SRC)

mend21-layout: mend-source
	$(MEND_LAYOUT) RELEASE=compact_eco DESIGN=compact/config.mk VARIANT=compact21 TABLE=mend_2_1.tcl \
	  MEND_SRC=$(MEND12_SRC)

mend31-layout: mend-source
	$(MEND_LAYOUT) RELEASE=fast_eco DESIGN=fast/config.mk VARIANT=fast31 TABLE=mend_3_1.tcl MEND_SRC=$(MEND30_SRC)

# Views, by the rules of the release that each mend starts from
mend13-handoff:
	$(MAKE) handoff FINAL=$(MEND13_FINAL) HANDOFF=build/handoff13 SHIFT_SDC=eco/constraints/rpe_shift.sdc

mend21-handoff:
	$(MAKE) compact-handoff COMPACT_FINAL=$(MEND21_FINAL) COMPACT_HANDOFF=build/handoff21

mend31-handoff:
	$(MAKE) fast-handoff FAST_FINAL=$(MEND31_FINAL) FAST_HANDOFF=build/handoff31

mend13-handoff-update: mend13-handoff
	mkdir -p handoff/1.3
	cp build/handoff13/rpe.lef build/handoff13/rpe_slow.lib build/handoff13/rpe_fast.lib handoff/1.3/

mend21-handoff-update: mend21-handoff
	mkdir -p handoff/2.1
	cp build/handoff21/rpe.lef build/handoff21/rpe_slow.lib build/handoff21/rpe_fast.lib handoff/2.1/

mend31-handoff-update: mend31-handoff
	mkdir -p handoff/3.1
	cp build/handoff31/rpe.lef build/handoff31/rpe_slow.lib build/handoff31/rpe_fast.lib handoff/3.1/

mend13-full-signoff: mend-source
	signoff run $(MEND13_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/eco13

mend21-full-signoff: mend-source
	signoff run $(MEND21_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/compact21

mend31-full-signoff: mend-source
	signoff run $(MEND31_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fast31

mend13-own-checks: mend-source
	RTL_DIR=$(CURDIR)/$(MEND12_SRC)/rtl bash tests/own/run.sh $(MEND13_FINAL) build/own13

mend21-own-checks: mend-source
	RTL_DIR=$(CURDIR)/$(MEND12_SRC)/rtl bash compact/own_checks.sh $(MEND21_FINAL) build/own21

mend31-own-checks: mend-source
	RTL_DIR=$(CURDIR)/$(MEND30_SRC)/rtl bash fast/own_checks.sh $(MEND31_FINAL) build/own31

# Each mended release from a clean checkout: the released layout, the mend,
# its views and sign-off, with every own check on its database
signoff-1-3: eco
	status=0; \
	$(MAKE) eco-synth eco-layout || status=1; \
	$(MAKE) metal-synth metal-layout || status=1; \
	$(MAKE) mend-synth13 mend13-layout || status=1; \
	$(MAKE) mend13-handoff || status=1; \
	$(MAKE) -k -j2 --output-sync=target mend13-full-signoff mend13-own-checks || status=1; \
	exit $$status

signoff-2-1: compact-layout
	status=0; \
	$(MAKE) mend-synth13 mend21-layout || status=1; \
	$(MAKE) mend21-handoff || status=1; \
	$(MAKE) -k -j2 --output-sync=target mend21-full-signoff mend21-own-checks || status=1; \
	exit $$status

signoff-3-1: fast-layout
	status=0; \
	$(MAKE) mend-synth31 mend31-layout || status=1; \
	$(MAKE) mend31-handoff || status=1; \
	$(MAKE) -k -j2 --output-sync=target mend31-full-signoff mend31-own-checks || status=1; \
	exit $$status

# Picture of a mended layout, reused spares in red and spares left in green
# (MEND_NAME is eco13, compact21 or fast31; MEND_TITLE as it should read)
MEND_NAME  ?= compact21
MEND_TITLE ?= rpe 2.1
mend-picture:
	mkdir -p build/picture_$(MEND_NAME)
	final=build/flow/$(MEND_NAME)/results/asap7/rpe/$(MEND_NAME); \
	awk 'NR > 1 && $$1 ~ /^spare_/ {print $$1}' $$final/$(MEND_NAME)_spare_map.txt | sort -u \
	  > build/picture_$(MEND_NAME)/used.txt; \
	awk '$$1 ~ /^spare_/ {print $$1}' $$final/$(MEND_NAME)_start_cells.txt | grep -vxFf build/picture_$(MEND_NAME)/used.txt \
	  > build/picture_$(MEND_NAME)/unused.txt; \
	for size in "1600 1000 runs/layout_$(MEND_NAME).png" "640 400 runs/layout_$(MEND_NAME)_small.png"; do \
	  set -- $$size; \
	  $${PYTHON_EXE:-python3} eco/scripts/eco_picture.py $$final/6_final.def $$3 $$1 $$2 cells \
	    --title "$(MEND_TITLE)" --eco-label reused --eco-colour ff3030 --eco-on-top \
	    $$(sed 's/^/--eco /' build/picture_$(MEND_NAME)/used.txt) \
	    $$(sed 's/^/--spare /' build/picture_$(MEND_NAME)/unused.txt) || exit 1; \
	done

# The test command: the 3.0 set and flow and the 1.0 model, unit and
# four-state tests as in make ci-3, with the 1.3 and 3.1 sets beside them,
# then the digests of the released inputs
ci-4:
	$(MAKE) fast-source
	$(MAKE) mend-source
	$(MAKE) -j4 --output-sync=recurse ci-fast-flow ci-fast-tests ci-base-tests ci-mend-tests
	$(MAKE) release-inputs

ci-mend-tests:
	$(MAKE) mend-verify NUM_CORES=$(CI_TEST_CORES)
