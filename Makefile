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

# Whole run on the routed block of the 900 MHz grade, then the project's
# own checks, then the whole run of the 1 GHz grade on the same database.
# Every step runs even when an earlier one fails, and the target then fails
# with the last failing status. RECORD=1 writes the runs' figures to
# runs/signoff.csv.
GRADE_1GHZ := signoff/$(TOP)_1ghz.toml
SIGNOFF_GRADE = signoff run $(1) -j $(THREADS) $(if $(RECORD),--record) \
	| tee build/logs/signoff_$(basename $(notdir $(1))).log || status=$$?;

signoff: gds
	mkdir -p build/logs
	set -o pipefail; status=0; \
	$(call SIGNOFF_GRADE,$(CONFIG)) \
	$(MAKE) checks || status=$$?; \
	$(call SIGNOFF_GRADE,$(GRADE_1GHZ)) \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

test:
	bash scripts/ci_test.sh

clean:
	rm -rf build/flow build/signoff build/platform
