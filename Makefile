# Cotopaxi-JM build and check targets (see README.md)

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
SIGNOFF_CONFIG := signoff/cotopaxi_jm.toml
THREADS ?= 8
PYTHON ?= python3

.PHONY: all lint model vectors bench mutants coverage function fourstate ci signoff own-checks clean

all: lint bench

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Irtl --top-module cotopaxi_jm rtl/*.sv models/*.v

# REFERENCE MODEL
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

vectors:
	$(PYTHON) model/gen_vectors.py

# SIGN-OFF GROUPS USED WHILE WORKING
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# FOUR-STATE RESET CHECK (ICARUS)
fourstate:
	tests/fourstate/run.sh --out $(BUILD)/fourstate

-include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include scripts/checks.mk
-include scripts/selftest.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# The bench with mutants and coverage, the reference model and the four-state run go side by
# side with the flow through placement, the floorplan and scan check and scan stitching, which
# is the longer branch. The early sign-off on the stitched database, whose scan ports the
# constraints name, follows.
.PHONY: ci-function ci-flow
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_stitch.odb -j $(THREADS) --out $(BUILD)/signoff/ci_early

ci-function: model fourstate
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_function

ci-flow:
	$(MAKE) -j 1 report-place check-floorplan stitch

# SIGN-OFF FROM A CLEAN CHECKOUT
# The block is built to GDS, then the sign-off command runs in full with its record in
# runs/signoff.csv beside the hand-off views and their read-back, and the own checks follow.
# Every check runs even when another fails; the target fails if any did.
signoff: gds
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 & \
	full=$$!; \
	$(MAKE) -k views || status=1; \
	wait $$full || status=1; \
	tail -n 40 $(BUILD)/signoff/full.log; \
	$(MAKE) -k own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL (see above)"; fi; exit $$status

own-checks: model fourstate macro-enable gray-bus clock-report vt-share scan-shift check-floorplan check-selftest \
  check-views-selftest
