# ============================================================================
# Makefile : build, checks and sign-off of mrt
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/mrt.toml

.PHONY: all ci bench mutants early checks model signoff clean

all: place

include flow/flow.mk

# ---------------------------------------------------------------- function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants

# ---------------------------------------------------------------- placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early build/mrt/3_place.odb -j $(THREADS)

checks: place
	sh scripts/check_all.sh

# ---------------------------------------------------------------- continuous integration
ci: mutants place early checks

# ---------------------------------------------------------------- protocol models, outside CI
model:
	sh model/run_models.sh

clean:
	rm -rf build/mrt build/platform build/signoff build/model
