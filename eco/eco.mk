# RELEASE 1.2 ECO
# The change of release 1.2 is a patch of a copy of the RTL and the testbench, and a scripted
# stage on the signed-off database of release 1.1. No stage of release 1.1 reruns.
CHANGE_BUILD := $(BUILD)/eco
CHANGE_SRC := $(CHANGE_BUILD)/src
CHANGE_FLOW := $(CHANGE_BUILD)/flow
CHANGE_ORFS := $(CHANGE_BUILD)/orfs
CHANGE_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
$(CHANGE_BUILD)/src.hash: FORCE
	$(call hash_stamp,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv)) $(CHANGE_PATCHES))

$(CHANGE_SRC)/rtl/csr_block.sv: $(CHANGE_BUILD)/src.hash
	rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)
	cp -r rtl tb $(CHANGE_SRC)/
	for patch in $(CHANGE_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(CHANGE_SRC) < $$patch || exit 1; done

eco-sources: $(CHANGE_SRC)/rtl/csr_block.sv

# SYNTHESIS OF THE PATCHED RTL
# The same settings as release 1.1 on the patched copy. Its netlist is the equivalence
# reference of the ECO's sign-off and the source of the changed logic.
CHANGE_ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(subst WORK_HOME=$(ROOT)/$(ORFS_WORK),WORK_HOME=$(ROOT)/$(CHANGE_ORFS),$(ORFS_ARGS)) \
  VERILOG_FILES='$(addprefix $(ROOT)/$(CHANGE_SRC)/,$(sort $(wildcard rtl/*.sv)))'

$(CHANGE_FLOW)/synth.hash: FORCE
	$(call hash_stamp,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch flow/config.mk flow/synth.sdc,$(ORFS_ARGS))

$(CHANGE_FLOW)/1_2_yosys.v: $(CHANGE_FLOW)/synth.hash | $(CHANGE_SRC)/rtl/csr_block.sv
	$(CHANGE_ORFS_MAKE) clean_synth
	$(CHANGE_ORFS_MAKE) synth
	cp $(CHANGE_ORFS)/results/asap7/cotopaxi_jm/base/1_2_yosys.v $(CHANGE_ORFS)/reports/asap7/cotopaxi_jm/base/synth_stat.txt $(CHANGE_FLOW)/

eco-synth: $(CHANGE_FLOW)/1_2_yosys.v

# ECO STAGES ON THE RELEASED DATABASE
# The stages run in their own folder on the final database of release 1.1, read as it is.
CHANGE_ENV := FLOW_BUILD=$(CHANGE_FLOW) FLOW_HOME=$(FLOW_HOME) FLOW_VT='$(FLOW_VT)'
CHANGE_START := $(FLOW_BUILD)/6_final

$(CHANGE_FLOW)/released.dump: $(FLOW_BUILD)/final.hash eco/dump_netlist.tcl | $(FLOW_BUILD)/6_final.odb
	DUMP_SOURCE=$(FLOW_BUILD)/6_final.odb DUMP_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) eco/dump_netlist.tcl

$(CHANGE_FLOW)/released_synth.dump: $(FLOW_BUILD)/synth.hash eco/dump_netlist.tcl | $(FLOW_BUILD)/1_synth.odb
	DUMP_SOURCE=$(FLOW_BUILD)/1_2_yosys.v DUMP_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) eco/dump_netlist.tcl

$(CHANGE_FLOW)/patched_synth.dump: $(CHANGE_FLOW)/1_2_yosys.v eco/dump_netlist.tcl
	DUMP_SOURCE=$< DUMP_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) eco/dump_netlist.tcl

$(CHANGE_FLOW)/patch_edits.tcl: $(CHANGE_FLOW)/released_synth.dump $(CHANGE_FLOW)/patched_synth.dump $(CHANGE_FLOW)/released.dump \
  eco/patch.py eco/registers.txt
	$(PYTHON) eco/patch.py --old $(CHANGE_FLOW)/released_synth.dump --new $(CHANGE_FLOW)/patched_synth.dump \
	  --db $(CHANGE_FLOW)/released.dump --registers eco/registers.txt --liberty $(PLATFORM_DIR)/lib/NLDM \
	  --tcl $@ --report $(CHANGE_FLOW)/patch_report.txt

# FUNCTIONAL CHANGE
# Every route of the ECO is the held-wire route: the nets that a stage unrouted are routed with
# every other wire held as it is.
HELD_ROUTE := eco/held_route.tcl eco/held_route_session.tcl eco/held_route.py
$(CHANGE_FLOW)/change.hash: $(FLOW_BUILD)/final.hash $(CHANGE_FLOW)/synth.hash FORCE
	$(call hash_stamp,$(FLOW_BUILD)/final.hash $(CHANGE_FLOW)/synth.hash eco/registers.txt eco/patch.py eco/dump_netlist.tcl \
	  eco/change.tcl $(HELD_ROUTE) flow/backend.tcl $(COMMON_TCL),$(ROUTE_THREADS))

$(CHANGE_FLOW)/5_change.odb: $(CHANGE_FLOW)/change.hash | $(CHANGE_FLOW)/patch_edits.tcl $(FLOW_BUILD)/6_final.odb
	$(CHANGE_ENV) ECO_START=$(CHANGE_START) ECO_CHAINS=$(FLOW_BUILD)/scan_chains.txt ROUTE_THREADS=$(ROUTE_THREADS) \
	  openroad -no_splash -exit -threads $(ROUTE_THREADS) eco/change.tcl 2>&1 | tee $(CHANGE_FLOW)/change.log; exit $${PIPESTATUS[0]}

# TIMING REPAIR
# The release's ECO sessions, in the same order: functional, shift one corner a session, and a
# functional check after the shift repair. Each passes the database through when nothing fails.
# eco/repair.tcl runs release 1.1's flow/eco.tcl with the held-wire route as its router.
CHANGE_REPAIR_ENV = $(CHANGE_ENV) ECO_REPAIR=$(ECO_REPAIR) ROUTE_THREADS=$(ROUTE_THREADS)
CHANGE_REPAIR_OPENROAD = openroad -no_splash -exit -threads $(ROUTE_THREADS) eco/repair.tcl

$(CHANGE_FLOW)/eco.hash: $(CHANGE_FLOW)/change.hash FORCE
	$(call hash_stamp,$< eco/repair.tcl $(HELD_ROUTE) flow/eco.tcl flow/backend.tcl $(COMMON_TCL) constraints/cotopaxi_jm_shift.sdc,$(ROUTE_THREADS) $(ECO_REPAIR))

$(CHANGE_FLOW)/5_eco_shift.odb: $(CHANGE_FLOW)/eco.hash | $(CHANGE_FLOW)/5_change.odb
	$(CHANGE_REPAIR_ENV) ECO_MODE=func ECO_INPUT=5_change ECO_OUTPUT=5_eco $(CHANGE_REPAIR_OPENROAD) 2>&1 | tee $(CHANGE_FLOW)/eco.log; \
	  exit $${PIPESTATUS[0]}
	$(CHANGE_REPAIR_ENV) ECO_MODE=shift FLOW_CORNERS=fast ECO_INPUT=5_eco ECO_OUTPUT=5_eco_shift $(CHANGE_REPAIR_OPENROAD) 2>&1 \
	  | tee -a $(CHANGE_FLOW)/eco.log; exit $${PIPESTATUS[0]}
	$(CHANGE_REPAIR_ENV) ECO_MODE=shift FLOW_CORNERS=slow ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco_shift $(CHANGE_REPAIR_OPENROAD) 2>&1 \
	  | tee -a $(CHANGE_FLOW)/eco.log; exit $${PIPESTATUS[0]}
	$(CHANGE_REPAIR_ENV) ECO_MODE=func ECO_AFTER_SHIFT=1 ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco_shift $(CHANGE_REPAIR_OPENROAD) 2>&1 \
	  | tee -a $(CHANGE_FLOW)/eco.log; exit $${PIPESTATUS[0]}

# FILL, FINAL DATABASE AND GDS
$(CHANGE_FLOW)/final.hash: $(CHANGE_FLOW)/eco.hash FORCE
	$(call hash_stamp,$< flow/final.tcl flow/backend.tcl $(COMMON_TCL))

$(CHANGE_FLOW)/6_final.odb: $(CHANGE_FLOW)/final.hash | $(CHANGE_FLOW)/5_eco_shift.odb
	$(CHANGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(CHANGE_FLOW)/final.log; exit $${PIPESTATUS[0]}

$(CHANGE_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(CHANGE_FLOW)

$(CHANGE_FLOW)/6_final.gds: $(CHANGE_FLOW)/6_final.odb $(CHANGE_FLOW)/klayout.lyt flow/check_gds.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cotopaxi_jm -rd in_def=$(CHANGE_FLOW)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(CHANGE_FLOW)/6_final_unchecked.gds \
	  -rd tech_file=$(CHANGE_FLOW)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(CHANGE_FLOW)/gds.log; exit $${PIPESTATUS[0]}
	klayout -zz -rd gds=$(CHANGE_FLOW)/6_final_unchecked.gds -rd def_file=$(CHANGE_FLOW)/6_final.def \
	  -rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef -r flow/check_gds.py 2>&1 | tee -a $(CHANGE_FLOW)/gds.log; \
	  exit $${PIPESTATUS[0]}
	mv $(CHANGE_FLOW)/6_final_unchecked.gds $@

.PHONY: eco-change eco-repair eco-final eco-gds
eco-change: $(CHANGE_FLOW)/5_change.odb
eco-repair: $(CHANGE_FLOW)/5_eco_shift.odb
eco-final: $(CHANGE_FLOW)/6_final.odb
eco-gds: $(CHANGE_FLOW)/6_final.gds

# SELF-TEST OF THE PATCH CHECK
# The register list is checked against the netlists, so a list that misses a changed register
# and one that names an unchanged register must each stop eco/patch.py.
CHANGE_SELFTEST := $(CHANGE_BUILD)/selftest
PATCH_INPUTS = --old $(CHANGE_FLOW)/released_synth.dump --new $(CHANGE_FLOW)/patched_synth.dump --db $(CHANGE_FLOW)/released.dump \
  --liberty $(PLATFORM_DIR)/lib/NLDM --tcl $(CHANGE_SELFTEST)/edits.tcl --report $(CHANGE_SELFTEST)/report.txt

.PHONY: eco-selftest
eco-selftest: $(CHANGE_FLOW)/released_synth.dump $(CHANGE_FLOW)/patched_synth.dump $(CHANGE_FLOW)/released.dump
	@mkdir -p $(CHANGE_SELFTEST) $(SELFTEST)
	$(call expect_fail,eco-missing,$(PYTHON) eco/patch.py $(PATCH_INPUTS) --registers tests/cases/eco_registers_missing.txt,not listed)
	$(call expect_fail,eco-extra,$(PYTHON) eco/patch.py $(PATCH_INPUTS) --registers tests/cases/eco_registers_extra.txt,keeps its next state)
	$(MAKE) --no-print-directory held-route-selftest
	@echo "eco-selftest: PASS (the patch check failed on both bad lists, the held-wire route's reader on its bad inputs)"

# SELF-TEST OF THE HELD-WIRE ROUTE'S DEF STEPS
# A small block in tests/cases/held_route: the good case must pass both steps; a wiring token
# that the reader does not handle must stop the hold step, and a routed shape outside the
# metal that the router saw must stop the splice.
HELD_CASES := tests/cases/held_route
HELD_ARGS = --route $(HELD_CASES)/nets.txt --technology $(HELD_CASES)/technology.txt

.PHONY: held-route-selftest
held-route-selftest:
	@mkdir -p $(CHANGE_SELFTEST) $(SELFTEST)
	$(PYTHON) eco/held_route.py hold --def-in $(HELD_CASES)/block.def --def-out $(CHANGE_SELFTEST)/held.def \
	  --guides-in $(HELD_CASES)/guides.txt --guides-out $(CHANGE_SELFTEST)/held.guides $(HELD_ARGS)
	$(PYTHON) eco/held_route.py splice --def-in $(HELD_CASES)/routed.def --guides $(CHANGE_SELFTEST)/held.guides \
	  --tcl $(CHANGE_SELFTEST)/wires.tcl $(HELD_ARGS)
	$(call expect_fail,held-route-token,$(PYTHON) eco/held_route.py hold --def-in $(HELD_CASES)/block_mask.def \
	  --def-out $(CHANGE_SELFTEST)/held_mask.def --guides-in $(HELD_CASES)/guides.txt \
	  --guides-out $(CHANGE_SELFTEST)/held_mask.guides $(HELD_ARGS),MASK is not handled)
	$(call expect_fail,held-route-outside,$(PYTHON) eco/held_route.py splice --def-in $(HELD_CASES)/routed_outside.def \
	  --guides $(CHANGE_SELFTEST)/held.guides --tcl $(CHANGE_SELFTEST)/wires_outside.tcl $(HELD_ARGS),did not see all the held metal)
