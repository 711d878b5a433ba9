.PHONY: stitch cts shift-hold global-route route eco final gds views backend

backend: gds views

# Detailed routing takes twelve threads at most, which leaves three cores for checks beside it.
ROUTE_THREADS ?= 12
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LEFS := $(foreach master,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)

# SCAN STITCHING
$(FLOW_BUILD)/stitch.hash: $(FLOW_BUILD)/place.hash FORCE
	$(call hash_stamp,$< flow/scan_stitch.tcl $(COMMON_TCL))

$(FLOW_BUILD)/3_stitch.odb: $(FLOW_BUILD)/stitch.hash | $(FLOW_BUILD)/3_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_BUILD)/stitch.log; exit $${PIPESTATUS[0]}

# CLOCK TREE
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/stitch.hash FORCE
	$(call hash_stamp,$< flow/cts.tcl flow/backend.tcl $(COMMON_TCL))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.hash | $(FLOW_BUILD)/3_stitch.odb
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/cts.log; exit $${PIPESTATUS[0]}

# SHIFT-MODE HOLD
# One session a corner, fast first, as sign-off times it.
$(FLOW_BUILD)/shift.hash: $(FLOW_BUILD)/cts.hash FORCE
	$(call hash_stamp,$< flow/shift_hold.tcl flow/backend.tcl $(COMMON_TCL) constraints/cotopaxi_jm_shift.sdc)

$(FLOW_BUILD)/4_shift.odb: $(FLOW_BUILD)/shift.hash | $(FLOW_BUILD)/4_cts.odb
	$(STAGE_ENV) FLOW_CORNERS=fast SHIFT_INPUT=4_cts $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(FLOW_BUILD)/shift.log; exit $${PIPESTATUS[0]}
	$(STAGE_ENV) FLOW_CORNERS=slow SHIFT_INPUT=4_shift $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee -a $(FLOW_BUILD)/shift.log; exit $${PIPESTATUS[0]}

# GLOBAL ROUTE AND REPAIR
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/shift.hash FORCE
	$(call hash_stamp,$< flow/global_route.tcl flow/backend.tcl $(COMMON_TCL))

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/global_route.hash | $(FLOW_BUILD)/4_shift.odb
	$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/global_route.log; exit $${PIPESTATUS[0]}

# DETAILED ROUTE
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/global_route.hash FORCE
	$(call hash_stamp,$< flow/route.tcl flow/backend.tcl $(COMMON_TCL),$(ROUTE_THREADS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.hash | $(FLOW_BUILD)/5_1_global_route.odb
	$(STAGE_ENV) ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/route.log; exit $${PIPESTATUS[0]}

# TIMING ECO ON THE ROUTED DATABASE
# The functional ECO repairs slew, setup and hold with the func constraints at both corners.
# The shift ECO then repairs hold with the shift constraints, one session a corner, and a last
# functional session at both corners checks that no shift repair broke a functional budget.
# Each reroutes only the nets that it touched, and passes the database through when nothing
# fails.
# ECO_REPAIR=0 passes it through unrepaired.
ECO_REPAIR ?= 1
ECO_ENV = $(STAGE_ENV) ECO_REPAIR=$(ECO_REPAIR) ROUTE_THREADS=$(ROUTE_THREADS)
ECO_OPENROAD = openroad -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl

$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route.hash FORCE
	$(call hash_stamp,$< flow/eco.tcl flow/backend.tcl $(COMMON_TCL),$(ROUTE_THREADS) $(ECO_REPAIR))

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco.hash | $(FLOW_BUILD)/5_route.odb
	$(ECO_ENV) ECO_MODE=func ECO_INPUT=5_route ECO_OUTPUT=5_eco $(ECO_OPENROAD) 2>&1 | tee $(FLOW_BUILD)/eco.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/eco_shift.hash: $(FLOW_BUILD)/eco.hash FORCE
	$(call hash_stamp,$< flow/eco.tcl flow/backend.tcl $(COMMON_TCL) constraints/cotopaxi_jm_shift.sdc,$(ROUTE_THREADS) $(ECO_REPAIR))

$(FLOW_BUILD)/5_eco_shift.odb: $(FLOW_BUILD)/eco_shift.hash | $(FLOW_BUILD)/5_eco.odb
	$(ECO_ENV) ECO_MODE=shift FLOW_CORNERS=fast ECO_INPUT=5_eco ECO_OUTPUT=5_eco_shift $(ECO_OPENROAD) 2>&1 \
	  | tee $(FLOW_BUILD)/eco_shift.log; exit $${PIPESTATUS[0]}
	$(ECO_ENV) ECO_MODE=shift FLOW_CORNERS=slow ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco_shift $(ECO_OPENROAD) 2>&1 \
	  | tee -a $(FLOW_BUILD)/eco_shift.log; exit $${PIPESTATUS[0]}
	$(ECO_ENV) ECO_MODE=func ECO_AFTER_SHIFT=1 ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco_shift $(ECO_OPENROAD) 2>&1 \
	  | tee -a $(FLOW_BUILD)/eco_shift.log; exit $${PIPESTATUS[0]}

# FILL AND FINAL DATABASE
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/eco_shift.hash FORCE
	$(call hash_stamp,$< flow/final.tcl flow/backend.tcl $(COMMON_TCL))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.hash | $(FLOW_BUILD)/5_eco_shift.odb
	$(STAGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/final.log; exit $${PIPESTATUS[0]}

# GDS
# KLayout reads the LEF paths of a .lyt relative to the DEF's folder, so the technology file is
# generated for build/flow. From anywhere else the signal vias are lost with only a warning.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt flow/check_gds.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cotopaxi_jm -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(FLOW_BUILD)/6_final_unchecked.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(FLOW_BUILD)/gds.log; exit $${PIPESTATUS[0]}
	klayout -zz -rd gds=$(FLOW_BUILD)/6_final_unchecked.gds -rd def_file=$(FLOW_BUILD)/6_final.def \
	  -rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef -r flow/check_gds.py 2>&1 | tee -a $(FLOW_BUILD)/gds.log; exit $${PIPESTATUS[0]}
	mv $(FLOW_BUILD)/6_final_unchecked.gds $@

stitch: $(FLOW_BUILD)/3_stitch.odb
cts: $(FLOW_BUILD)/4_cts.odb
shift-hold: $(FLOW_BUILD)/4_shift.odb
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco_shift.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# Files written beside a stage's database.
$(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	@test -f $@ || { echo "$@ is missing although $< exists: rerun the final stage"; exit 1; }
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/3_stitch.odb
	@test -f $@ || { echo "$@ is missing although $< exists: rerun the stitch stage"; exit 1; }
