# HYDRA-SME block: limits from the specification
kind = "block"
kit = "asap7"
# about 50,000 placed cells are planned; set at twice that, since synthesis
# settings alone move the count by half
cells = 100000

[limits]
# 3% per rail in all; 2% for the block's own grid, 1% for the level above
ir_drop_pct = 2.0

[routing]
# signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# estimates for static IR analysis
macro_mw = { fakeram_256x128 = 1.8, fakeram7_256x256 = 3.0, fakeregfile_128x64 = 1.0 }

# clocks: core 1066.7 MHz, AXI4-Lite 533.3 MHz (2:1 synchronous), scan shift 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# stream and sideband: 40% of the period inside the block on each side, so an abutted pair closes
[[timing.port]]
name = ["s_pix_*", "s_side_*", "m_pix_*", "m_side_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# AXI4 manager: the frame-store socket takes 65% of the period each way (609 ps)
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite and interrupt: 50% of the lite clock's period
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# measured by the testbench's sustained workload and latency runs
[[goal]]
figure = "bench_pixel_rate_mpix_s"
min = 266.6

[[goal]]
figure = "bench_max_passthrough_cycles"
max = 4

[[goal]]
figure = "bench_max_writeback_cycles"
max = 40000

# outline fixed at RTL freeze: die 289.818 x 181.980 um
[[goal]]
figure = "die_width_um"
min = 289.81
max = 289.82

[[goal]]
figure = "die_height_um"
min = 181.97
max = 181.99

[[goal]]
figure = "die_area_um2"
min = 52740
max = 52742
