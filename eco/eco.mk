# RELEASE 1.2 ECO
# The change of release 1.2 is a patch of a copy of the RTL and the testbench, and a scripted
# stage on the signed-off database of release 1.1. No stage of release 1.1 reruns.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
$(ECO_BUILD)/src.hash: FORCE
	$(call hash_stamp,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES))

$(ECO_SRC)/rtl/csr_block.sv: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

eco-sources: $(ECO_SRC)/rtl/csr_block.sv

# SYNTHESIS OF THE PATCHED RTL
# The same settings as release 1.1 on the patched copy. Its netlist is the equivalence
# reference of the ECO's sign-off and the source of the changed logic.
ECO_ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(subst WORK_HOME=$(ROOT)/$(ORFS_WORK),WORK_HOME=$(ROOT)/$(ECO_ORFS),$(ORFS_ARGS)) \
  VERILOG_FILES='$(addprefix $(ROOT)/$(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))'

$(ECO_FLOW)/synth.hash: FORCE
	$(call hash_stamp,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch flow/config.mk flow/synth.sdc,$(ORFS_ARGS))

$(ECO_FLOW)/1_2_yosys.v: $(ECO_FLOW)/synth.hash | $(ECO_SRC)/rtl/csr_block.sv
	$(ECO_ORFS_MAKE) clean_synth
	$(ECO_ORFS_MAKE) synth
	cp $(ECO_ORFS)/results/asap7/cotopaxi_jm/base/1_2_yosys.v $(ECO_ORFS)/reports/asap7/cotopaxi_jm/base/synth_stat.txt $(ECO_FLOW)/

eco-synth: $(ECO_FLOW)/1_2_yosys.v

# ECO STAGES ON THE RELEASED DATABASE
# The stages run in their own folder on the final database of release 1.1, read as it is.
ECO_ENV := FLOW_BUILD=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) FLOW_VT='$(FLOW_VT)'
ECO_START := $(FLOW_BUILD)/6_final

$(ECO_FLOW)/released.dump: $(FLOW_BUILD)/final.hash eco/dump_netlist.tcl | $(FLOW_BUILD)/6_final.odb
	DUMP_SOURCE=$(FLOW_BUILD)/6_final.odb DUMP_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) eco/dump_netlist.tcl

$(ECO_FLOW)/released_synth.dump: $(FLOW_BUILD)/synth.hash eco/dump_netlist.tcl | $(FLOW_BUILD)/1_synth.odb
	DUMP_SOURCE=$(FLOW_BUILD)/1_2_yosys.v DUMP_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) eco/dump_netlist.tcl

$(ECO_FLOW)/patched_synth.dump: $(ECO_FLOW)/1_2_yosys.v eco/dump_netlist.tcl
	DUMP_SOURCE=$< DUMP_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) eco/dump_netlist.tcl

$(ECO_FLOW)/patch_edits.tcl: $(ECO_FLOW)/released_synth.dump $(ECO_FLOW)/patched_synth.dump $(ECO_FLOW)/released.dump \
  eco/patch.py eco/registers.txt
	$(PYTHON) eco/patch.py --old $(ECO_FLOW)/released_synth.dump --new $(ECO_FLOW)/patched_synth.dump \
	  --db $(ECO_FLOW)/released.dump --registers eco/registers.txt --tcl $@ --report $(ECO_FLOW)/patch_report.txt

# FUNCTIONAL CHANGE
$(ECO_FLOW)/change.hash: $(FLOW_BUILD)/final.hash $(ECO_FLOW)/synth.hash FORCE
	$(call hash_stamp,$(FLOW_BUILD)/final.hash $(ECO_FLOW)/synth.hash eco/registers.txt eco/patch.py eco/dump_netlist.tcl \
	  eco/change.tcl flow/backend.tcl $(COMMON_TCL),$(ROUTE_THREADS))

$(ECO_FLOW)/5_change.odb: $(ECO_FLOW)/change.hash | $(ECO_FLOW)/patch_edits.tcl $(FLOW_BUILD)/6_final.odb
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_CHAINS=$(FLOW_BUILD)/scan_chains.txt ROUTE_THREADS=$(ROUTE_THREADS) \
	  openroad -no_splash -exit -threads $(ROUTE_THREADS) eco/change.tcl 2>&1 | tee $(ECO_FLOW)/change.log; exit $${PIPESTATUS[0]}

# TIMING REPAIR
# The release's ECO sessions, in the same order: functional, shift one corner a session, and a
# functional check after the shift repair. Each passes the database through when nothing fails.
ECO_REPAIR_ENV = $(ECO_ENV) ECO_REPAIR=$(ECO_REPAIR) ROUTE_THREADS=$(ROUTE_THREADS)

$(ECO_FLOW)/eco.hash: $(ECO_FLOW)/change.hash FORCE
	$(call hash_stamp,$< flow/eco.tcl flow/backend.tcl $(COMMON_TCL) constraints/cotopaxi_jm_shift.sdc,$(ROUTE_THREADS) $(ECO_REPAIR))

$(ECO_FLOW)/5_eco_shift.odb: $(ECO_FLOW)/eco.hash | $(ECO_FLOW)/5_change.odb
	$(ECO_REPAIR_ENV) ECO_MODE=func ECO_INPUT=5_change ECO_OUTPUT=5_eco $(ECO_OPENROAD) 2>&1 | tee $(ECO_FLOW)/eco.log; \
	  exit $${PIPESTATUS[0]}
	$(ECO_REPAIR_ENV) ECO_MODE=shift FLOW_CORNERS=fast ECO_INPUT=5_eco ECO_OUTPUT=5_eco_shift $(ECO_OPENROAD) 2>&1 \
	  | tee -a $(ECO_FLOW)/eco.log; exit $${PIPESTATUS[0]}
	$(ECO_REPAIR_ENV) ECO_MODE=shift FLOW_CORNERS=slow ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco_shift $(ECO_OPENROAD) 2>&1 \
	  | tee -a $(ECO_FLOW)/eco.log; exit $${PIPESTATUS[0]}
	$(ECO_REPAIR_ENV) ECO_MODE=func ECO_AFTER_SHIFT=1 ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco_shift $(ECO_OPENROAD) 2>&1 \
	  | tee -a $(ECO_FLOW)/eco.log; exit $${PIPESTATUS[0]}

# FILL, FINAL DATABASE AND GDS
$(ECO_FLOW)/final.hash: $(ECO_FLOW)/eco.hash FORCE
	$(call hash_stamp,$< flow/final.tcl flow/backend.tcl $(COMMON_TCL))

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/final.hash | $(ECO_FLOW)/5_eco_shift.odb
	$(ECO_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_FLOW)/final.log; exit $${PIPESTATUS[0]}

$(ECO_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(ECO_FLOW)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/klayout.lyt flow/check_gds.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cotopaxi_jm -rd in_def=$(ECO_FLOW)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(ECO_FLOW)/6_final_unchecked.gds \
	  -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(ECO_FLOW)/gds.log; exit $${PIPESTATUS[0]}
	klayout -zz -rd gds=$(ECO_FLOW)/6_final_unchecked.gds -rd def_file=$(ECO_FLOW)/6_final.def \
	  -rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef -r flow/check_gds.py 2>&1 | tee -a $(ECO_FLOW)/gds.log; \
	  exit $${PIPESTATUS[0]}
	mv $(ECO_FLOW)/6_final_unchecked.gds $@

.PHONY: eco-change eco-repair eco-final eco-gds
eco-change: $(ECO_FLOW)/5_change.odb
eco-repair: $(ECO_FLOW)/5_eco_shift.odb
eco-final: $(ECO_FLOW)/6_final.odb
eco-gds: $(ECO_FLOW)/6_final.gds

# SELF-TEST OF THE PATCH CHECK
# The register list is checked against the netlists, so a list that misses a changed register
# and one that names an unchanged register must each stop eco/patch.py.
ECO_SELFTEST := $(ECO_BUILD)/selftest
PATCH_INPUTS = --old $(ECO_FLOW)/released_synth.dump --new $(ECO_FLOW)/patched_synth.dump --db $(ECO_FLOW)/released.dump \
  --liberty $(PLATFORM_DIR)/lib/NLDM --tcl $(ECO_SELFTEST)/edits.tcl --report $(ECO_SELFTEST)/report.txt

.PHONY: eco-selftest
eco-selftest: $(ECO_FLOW)/released_synth.dump $(ECO_FLOW)/patched_synth.dump $(ECO_FLOW)/released.dump
	@mkdir -p $(ECO_SELFTEST) $(SELFTEST)
	$(call expect_fail,eco-missing,$(PYTHON) eco/patch.py $(PATCH_INPUTS) --registers tests/cases/eco_registers_missing.txt,not listed)
	$(call expect_fail,eco-extra,$(PYTHON) eco/patch.py $(PATCH_INPUTS) --registers tests/cases/eco_registers_extra.txt,keeps its next state)
	@echo "eco-selftest: PASS (the patch check failed on both bad lists)"
