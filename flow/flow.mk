FLOW_BUILD := $(BUILD)/flow
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cotopaxi_jm/base
FLOW_HOME ?= /opt/orfs/flow

.PHONY: flow synth floorplan scan place report-place check-floorplan FORCE

flow: report-place check-floorplan

# THREADS
# The stages up to the clock tree run on a fixed thread count, so that a rebuild repeats them
# exactly whatever THREADS the sign-off runs are given. Placement took 15 minutes on 8 threads
# and 16 on 2, so more threads buy little here. Detailed routing has its own count.
FLOW_THREADS := 2

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4 has
# no scan twin.
ORFS_ARGS := DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS)

# A stamp holds the hash of its stage's inputs and is rewritten only when the hash changes, so
# a stage reruns on a change of content, never of date.
define hash_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1) | sha256sum; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.sdc
$(FLOW_BUILD)/synth.hash: FORCE
	$(call hash_stamp,$(SYNTH_INPUTS),$(ORFS_ARGS))

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth.hash
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_WORK)/reports/asap7/cotopaxi_jm/base/synth_stat.txt $(FLOW_BUILD)/

synth: $(FLOW_BUILD)/1_synth.odb

# OWN STAGES
FLOW_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
STAGE_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_VT='$(FLOW_VT)'
OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)
# The stages read the functional constraints only; the shift ECO adds the shift constraints.
COMMON_TCL := flow/common.tcl constraints/cotopaxi_jm_func.sdc

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.hash FORCE
	$(call hash_stamp,$< flow/floorplan.tcl flow/pdn.tcl $(COMMON_TCL))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash | $(FLOW_BUILD)/1_synth.odb
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/floorplan.hash FORCE
	$(call hash_stamp,$< flow/scan_swap.tcl $(COMMON_TCL))

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/scan.hash | $(FLOW_BUILD)/2_floorplan.odb
	$(STAGE_ENV) $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(FLOW_BUILD)/scan.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/scan.hash FORCE
	$(call hash_stamp,$< flow/place.tcl $(COMMON_TCL))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.hash | $(FLOW_BUILD)/2_scan.odb
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/place.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/report.hash: $(FLOW_BUILD)/place.hash FORCE
	$(call hash_stamp,$< flow/report_place.tcl $(COMMON_TCL))

$(FLOW_BUILD)/reports/place_timing.rpt: $(FLOW_BUILD)/report.hash | $(FLOW_BUILD)/3_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(FLOW_BUILD)/report_place.log; exit $${PIPESTATUS[0]}

floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
place: $(FLOW_BUILD)/3_place.odb
report-place: $(FLOW_BUILD)/reports/place_timing.rpt

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_ODB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
