# CLOCKS
# One tester clock drives all six clock pins during scan shift.
create_clock -name scan_clk -period 5000 [get_ports {clk_core clk_cfg rclk0 rclk1 rclk2 rclk3}]

set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset port deasserted while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n}]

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

# TESTER PORTS
source /opt/signoff/sdc.tcl
set tester_edge [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {lane* s_axi_* snap_strobe scan_in*}]
set_input_delay {*}$tester_edge -max 2000 $data_inputs
set_input_delay {*}$tester_edge -min 0 $data_inputs
set_output_delay {*}$tester_edge -max 2000 [all_outputs]
set_output_delay {*}$tester_edge -min 0 [all_outputs]

# CROSSINGS
# Each rclk domain meets clk_core only at the lane front end's synchronizers and at its read
# capture register. Every bit is bounded at 500 ps from launch to capture, whatever the trees'
# latencies, and none has a hold check, since the receiving side resolves the timing.
# In this mode all six pins carry scan_clk, so these paths lie inside one clock. They end on
# D pins of scan flops, and scan_en is held at 1 above, so each of those flops loads its SI
# pin and the D value is never captured while shifting: removing their hold checks cannot
# hide a shift failure. The scan shift simulation (make scan-shift) checks every chain.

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
