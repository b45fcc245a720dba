# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Kallavesi-ISU
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
TOP     := kallavesi_isu
CONFIG  := signoff/$(TOP).toml
THREADS ?= 8

export THREADS

.PHONY: all test bench mutants model signoff clean

all: place

# ============================================================================
# Verification
# ============================================================================

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	$(MAKE) -C model

# ============================================================================
# Implementation
# ============================================================================

include flow/flow.mk
include flow/back.mk
include scripts/checks.mk

# ============================================================================
# Sign-off
# ============================================================================

# Whole run on the routed block, then the project's own checks. The own
# checks run even when the command fails, and the target then fails with
# the command's status. RECORD=1 writes the run's figures to
# runs/signoff.csv.
signoff: gds
	mkdir -p build/logs
	set -o pipefail; status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(if $(RECORD),--record) | tee build/logs/signoff.log || status=$$?; \
	$(MAKE) checks || status=$$?; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

test:
	bash scripts/ci_test.sh

clean:
	rm -rf build/flow build/signoff build/platform
