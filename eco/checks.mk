# Hand-off views and own checks on the ECO's final database, with the rules of release 1.1
# read for the ECO's build folder: make -f eco/checks.mk views own-checks
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build/eco
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(BUILD)/flow
FLOW_THREADS := 2
FLOW_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
STAGE_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_VT='$(FLOW_VT)'
OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: own-checks check-floorplan fourstate model

MACRO_ENABLE_SOURCES := --rtl $(BUILD)/src/rtl --tb $(BUILD)/src/tb --design eco/design.json

include flow/views.mk
include scripts/checks.mk

# The floorplan check counts the starting utilization from the released synthesis.
$(FLOW_BUILD)/1_synth.odb: build/flow/1_synth.odb
	cp $< $@

check-floorplan: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/1_synth.odb
	CHECK_ODB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

fourstate:
	tests/fourstate/run.sh --rtl $(BUILD)/src/rtl --out $(BUILD)/fourstate

model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# The own checks' self-test runs with release 1.1's checks, since the scripts are the same.
own-checks: model fourstate macro-enable gray-bus clock-report vt-share scan-shift check-floorplan check-views-selftest
