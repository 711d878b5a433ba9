CHECKS := $(BUILD)/checks

.PHONY: gray-bus clock-report vt-share scan-shift

# DATABASES UNDER CHECK
# The stitch stage writes the chain list beside its database, so the final database implies it.
GRAY_BUS_ODB ?= $(FLOW_BUILD)/6_final.odb
GRAY_BUS_SPEF ?= $(FLOW_BUILD)/6_final.spef
CLOCK_REPORT_ODB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_REPORT_SPEF ?= $(FLOW_BUILD)/6_final.spef
VT_SHARE_ODB ?= $(FLOW_BUILD)/6_final.odb
SCAN_SHIFT_ODB ?= $(FLOW_BUILD)/6_final.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_SHIFT_THREADS ?= 2

# GRAY BUSES AND BUFFER READ DATA
gray-bus: $(GRAY_BUS_ODB) $(GRAY_BUS_SPEF)
	@mkdir -p $(CHECKS)
	set -o pipefail; $(STAGE_ENV) CHECK_ODB=$(GRAY_BUS_ODB) CHECK_SPEF=$(GRAY_BUS_SPEF) $(OPENROAD) scripts/gray_bus.tcl \
	  | grep -v -E 'STA-1111|STA-1212|STA-1140' | tee $(CHECKS)/gray_bus.rpt || { echo "gray_bus: FAIL"; exit 1; }

# CLOCK SKEW AND INSERTION
clock-report: $(CLOCK_REPORT_ODB) $(CLOCK_REPORT_SPEF)
	@mkdir -p $(CHECKS)
	set -o pipefail; $(STAGE_ENV) CHECK_ODB=$(CLOCK_REPORT_ODB) CHECK_SPEF=$(CLOCK_REPORT_SPEF) $(OPENROAD) scripts/clock_report.tcl \
	  | grep -v -E 'STA-1111|STA-1212|STA-1140' | tee $(CHECKS)/clock_report.rpt || { echo "clock_report: FAIL"; exit 1; }

# THRESHOLD VOLTAGE SHARE
vt-share: $(VT_SHARE_ODB)
	@mkdir -p $(CHECKS)
	set -o pipefail; CHECK_ODB=$(VT_SHARE_ODB) $(OPENROAD) scripts/vt_share.tcl | tee $(CHECKS)/vt_share.rpt \
	  || { echo "vt_share: FAIL"; exit 1; }

# SCAN SHIFT SIMULATION
scan-shift: $(SCAN_SHIFT_ODB)
	@mkdir -p $(CHECKS)/scan_shift
	CHECK_ODB=$(SCAN_SHIFT_ODB) CHECK_NETLIST=$(CHECKS)/scan_shift/netlist.v $(OPENROAD) scripts/scan_shift/write_netlist.tcl \
	  || { echo "scan_shift: FAIL"; exit 1; }
	set -o pipefail; $(PYTHON) scripts/scan_shift/run.py --netlist $(CHECKS)/scan_shift/netlist.v --chains $(SCAN_CHAINS) \
	  --out $(CHECKS)/scan_shift --threads $(SCAN_SHIFT_THREADS) | tee $(CHECKS)/scan_shift.rpt

# CAPTURE MACRO ENABLES
# The RTL testbench with its check on the capture macros' ce_in, which sign-off cannot build.
MACRO_ENABLE_SOURCES ?= --rtl rtl
.PHONY: macro-enable
macro-enable:
	@mkdir -p $(CHECKS)/macro_enable
	set -o pipefail; scripts/macro_enable/run.sh $(MACRO_ENABLE_SOURCES) --out $(CHECKS)/macro_enable \
	  | tee $(CHECKS)/macro_enable/macro_enable.rpt
