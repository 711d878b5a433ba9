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
-include eco/eco.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# The bench with mutants and coverage, on release 1.1's RTL and on the patched RTL of release
# 1.2, the reference model and the four-state run go side by side with the flow through
# placement, the floorplan and scan check and scan stitching, which is the longer branch. The early sign-off on the stitched database, whose scan ports the
# constraints name, follows.
.PHONY: ci-function ci-flow
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_stitch.odb -j $(THREADS) --out $(BUILD)/signoff/ci_early

ci-function: model fourstate eco-sources held-route-selftest
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_function
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_eco_function

ci-flow:
	$(MAKE) -j 1 report-place check-floorplan stitch

# SIGN-OFF FROM A CLEAN CHECKOUT
# Release 1.1 is built to GDS, with the patched RTL of release 1.2 synthesized beside it. The
# ECO of release 1.2 then runs on release 1.1's final database while release 1.1 is signed off
# and its own checks run, since neither waits for the other. Once the ECO's GDS is written, its
# sign-off runs beside its hand-off views, their read-back and its own checks. Every check runs
# even when another fails; the target fails if any did.
ECO_CONFIG := signoff/cotopaxi_jm_eco.toml
RELEASE_SIGNOFF_JOBS ?= 2
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) -j 2 gds eco-synth
	@mkdir -p $(BUILD)/signoff $(BUILD)/eco
	status=0; \
	$(MAKE) eco-gds > $(BUILD)/eco/stages.log 2>&1 & \
	eco=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(RELEASE_SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 \
	  || status=1; \
	tail -n 40 $(BUILD)/signoff/full.log; \
	$(MAKE) -k own-checks || status=1; \
	if ! wait $$eco; then tail -n 40 $(BUILD)/eco/stages.log; echo "make signoff: the ECO stages failed"; exit 1; fi; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/eco > $(BUILD)/signoff/eco.log 2>&1 & \
	release12=$$!; \
	$(MAKE) -k -f eco/checks.mk views own-checks || status=1; \
	$(MAKE) eco-selftest || status=1; \
	wait $$release12 || status=1; \
	tail -n 40 $(BUILD)/signoff/eco.log; \
	for name in cotopaxi_jm cotopaxi_jm_eco; do \
	  grep -q "^$$name," runs/signoff.csv || { echo "runs/signoff.csv has no figures of $$name"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL (see above)"; fi; exit $$status

# The read-back self-test runs on the hand-off views, which come from the ECO's database.
own-checks: model fourstate macro-enable gray-bus clock-report vt-share scan-shift check-floorplan check-selftest
