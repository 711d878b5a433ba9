kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.5
fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 1.140
uncertainty_ns = [0.008, 0.0342]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.300, 0.570]
against = "pin"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

[[timing.port]]
name = "snap_strobe"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "alarm*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_fft_cycles"
max = 2999

# Outline of RTL freeze: 53% starting utilization in a 2:1 rectangle (die 266.22 x 133.11 um)
[[goal]]
figure = "die_area_um2"
min = 35400
max = 35437

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
