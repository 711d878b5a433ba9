# CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_cfg -period 1777.778 [get_ports clk_cfg]
foreach lane {0 1 2 3} {
  create_clock -name rclk$lane -period 1140 [get_ports rclk$lane]
}

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 53.4 [get_clocks clk_cfg]
set_clock_uncertainty -setup 34.2 [get_clocks {rclk0 rclk1 rclk2 rclk3}]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Clock gates and scan flops see a functional enable in this mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM macros have a typical view only, so they carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# LANE PORTS
# Lane words are timed at the rclk pin, as the receiver launches them.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports lane${lane}_*]
  set_input_delay -clock rclk$lane -max 570 $lane_inputs
  set_input_delay -clock rclk$lane -min 300 $lane_inputs
}

# CONTROL PORT
source /opt/signoff/sdc.tcl
set cfg_edge [at_mean_arrival clk_cfg]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$cfg_edge -max 710 $axi_inputs
set_input_delay {*}$cfg_edge -min 0 $axi_inputs
set_output_delay {*}$cfg_edge -max 710 $axi_outputs
set_output_delay {*}$cfg_edge -min 0 $axi_outputs

# STROBE AND ALARMS
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 400 [get_ports snap_strobe]
set_input_delay {*}$core_edge -min 0 [get_ports snap_strobe]
set_output_delay {*}$core_edge -max 400 [get_ports alarm*]
set_output_delay {*}$core_edge -min 0 [get_ports alarm*]

# SCAN DATA PORTS
# In this mode scan_en is held at 0, so no flop loads its SI pin and scan_out carries no data
# that the chip uses. The stitched chains still join these ports to flops of every domain, so
# each bit keeps a bound, as an asynchronous input or output, instead of a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# No flop captures scan_in in this mode, so it has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# scan_out is read only by the tester in shift mode, so it has no hold requirement here.
set_false_path -hold -to [get_ports scan_out*]

# RESETS
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n}]
# Raw resets assert asynchronously at their synchronizers, so they get a bound instead of a clock.
set_max_delay 500 -ignore_clock_latency -from $reset_ports
# Release is resynchronized, so the raw reset has no hold requirement.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Each rclk domain meets clk_core only at the lane front end's synchronizers and at its read
# capture register. Every bit is bounded at 500 ps from launch to capture, whatever the trees'
# latencies, and none has a hold check, since the receiving side resolves the timing.

# Gray write pointer into clk_core, all bits of every lane.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_lane*/u_sync_wr_ptr.sync_meta*/D]
# Gray write pointer needs no hold check across the crossing.
set_false_path -hold -to [get_pins u_lane*/u_sync_wr_ptr.sync_meta*/D]

# Gray read pointer back into each rclk domain.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_lane*/u_sync_rd_ptr.sync_meta*/D]
# Gray read pointer needs no hold check across the crossing.
set_false_path -hold -to [get_pins u_lane*/u_sync_rd_ptr.sync_meta*/D]

# Lane side reset request and acknowledge into clk_core.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_lane*/u_sync_lane_hs.sync_meta*/D]
# Lane side handshake needs no hold check across the crossing.
set_false_path -hold -to [get_pins u_lane*/u_sync_lane_hs.sync_meta*/D]

# Core side reset request and acknowledge into each rclk domain.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_lane*/u_sync_core_hs.sync_meta*/D]
# Core side handshake needs no hold check across the crossing.
set_false_path -hold -to [get_pins u_lane*/u_sync_core_hs.sync_meta*/D]

# Snapshot toggle from clk_core into each rclk domain.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_lane*/u_sync_snap.sync_meta*/D]
# Snapshot toggle needs no hold check across the crossing.
set_false_path -hold -to [get_pins u_lane*/u_sync_snap.sync_meta*/D]

# Buffer words reach the clk_core read capture register through the read mux. The register
# is named after the pop_word port that it drives.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_lane*/buffer_word*] -to [get_pins u_lane*/pop_word*/D]
# An entry holds its word until the pointer that covers it has crossed, so there is no hold check.
set_false_path -hold -from [get_cells u_lane*/buffer_word*] -to [get_pins u_lane*/pop_word*/D]
