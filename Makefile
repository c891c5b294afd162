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
        cts grt route finish check-floorplan early ci clean picture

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

unit:
	bash tests/unit/run.sh
	bash tests/unit/lanes.sh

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

.PHONY: eco signoff full-signoff own-checks

eco:
	$(MAKE) -C flow eco VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
full-signoff:
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full

own-checks:
	bash tests/own/run.sh $(FINAL) build/own

# Both halves run whatever the other gives, and either failing fails
signoff: eco
	status=0; \
	$(MAKE) full-signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: check-cases model-test unit fourstate verify place check-floorplan early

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
