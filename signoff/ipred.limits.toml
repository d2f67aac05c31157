# Mendozite-IPRED: the specification's limits for the level ipred.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 1.5    # each SRAM at full rate

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. The main clock runs in func and bist, the test clock in shift.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Ports. The entropy decoder sits across the core, the inverse transform is adjacent.
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["pix_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Test pins, and every port in shift, at 40% of their clock.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput, latency and BIST, from the testbench's FIGURE lines.
[[goal]]
figure = "bench_samples_per_cycle"   # 8K60 4:2:0 at 1.06 GHz
min = 2.817

[[goal]]
figure = "bench_cu64_cycles"
max = 512

[[goal]]
figure = "bench_dt_loop_cycles"
max = 11

[[goal]]
figure = "bench_bist_macros_passed"
min = 16

# Outline, frozen at RTL freeze: die 369.576 x 187.380 um around a 2:1 core of
# 364.176 x 181.980 um at 56% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 69252
