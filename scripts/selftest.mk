SELFTEST := $(BUILD)/selftest

.PHONY: check-selftest

# SELF-TEST OF THE PROJECT'S OWN CHECKS
# Each own check is run once on a bad input and must fail with its FAIL line. A case that
# passes, or fails without that line, fails the self-test.
#   gray-bus      bit limit tightened to 20 ps, which no crossing wire meets
#   clock-report  the placed database, which has no clock tree
#   vt-share      SLVT limit tightened to 5%
#   scan-shift    a chain list with one flop moved to the next chain
#   floorplan     the floorplan database, before the flops are swapped for scan flops
#   fourstate     an RTL copy whose write-response valid is left out of the reset
#   macro-enable  an RTL copy whose capture macro enable is stuck at 1
define expect_fail
	@echo "self-test: $(1)"
	@set -o pipefail; if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "self-test FAIL: $(1) passed on a bad input"; exit 1; fi
	@grep -q '$(3)' $(SELFTEST)/$(1).log || { echo "self-test FAIL: $(1) failed without '$(3)'"; exit 1; }
	@echo "self-test: $(1) fails on its bad input, as it should"
endef

check-selftest: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/6_final.odb $(SCAN_CHAINS)
	@mkdir -p $(SELFTEST)
	$(call expect_fail,gray-bus,GRAY_BUS_BIT_LIMIT=20 $(STAGE_ENV) CHECK_ODB=$(FLOW_BUILD)/6_final.odb CHECK_SPEF=$(FLOW_BUILD)/6_final.spef $(OPENROAD) scripts/gray_bus.tcl,gray_bus: FAIL)
	$(call expect_fail,clock-report,$(STAGE_ENV) CHECK_ODB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) scripts/clock_report.tcl,clock_report: FAIL)
	$(call expect_fail,vt-share,VT_SHARE_LIMIT=5 CHECK_ODB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) scripts/vt_share.tcl,vt_share: FAIL)
	$(PYTHON) scripts/move_chain_flop.py $(SCAN_CHAINS) $(SELFTEST)/scan_chains_moved.txt
	CHECK_ODB=$(FLOW_BUILD)/6_final.odb CHECK_NETLIST=$(SELFTEST)/scan_netlist.v $(OPENROAD) scripts/scan_shift/write_netlist.tcl
	$(call expect_fail,scan-shift,$(PYTHON) scripts/scan_shift/run.py --netlist $(SELFTEST)/scan_netlist.v --chains $(SELFTEST)/scan_chains_moved.txt --out $(SELFTEST)/scan_shift --threads $(SCAN_SHIFT_THREADS),FAIL)
	$(call expect_fail,floorplan,CHECK_ODB=$(FLOW_BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl,FAIL)
	rm -rf $(SELFTEST)/rtl && cp -r rtl $(SELFTEST)/rtl
	sed -i '0,/^      bvalid <= 1.b0;$$/s//      bvalid <= bvalid;/' $(SELFTEST)/rtl/axil_slave.sv
	grep -q '^      bvalid <= bvalid;$$' $(SELFTEST)/rtl/axil_slave.sv
	$(call expect_fail,fourstate,tests/fourstate/run.sh --rtl $(SELFTEST)/rtl --out $(SELFTEST)/fourstate,FOURSTATE FAIL)
	rm -rf $(SELFTEST)/macro_enable_rtl && cp -r rtl $(SELFTEST)/macro_enable_rtl
	sed -i 's/^  assign ram_enable = fft_rd_en | csr_rd_en | word_write;$$/  assign ram_enable = 1'\''b1 | word_write;/' $(SELFTEST)/macro_enable_rtl/capture_buf.sv
	grep -q "^  assign ram_enable = 1'b1 | word_write;$$" $(SELFTEST)/macro_enable_rtl/capture_buf.sv
	$(call expect_fail,macro-enable,scripts/macro_enable/run.sh --rtl $(SELFTEST)/macro_enable_rtl --out $(SELFTEST)/macro_enable,macro_enable: FAIL.*capture macro)
	@echo "check-selftest: PASS (every own check failed on its bad input)"
