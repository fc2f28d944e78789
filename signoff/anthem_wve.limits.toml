# Anthem-WVE, one level, flat: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0               # static drop per rail

[power]
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# clocks, functional mode: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_ck"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_dfi"]
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_fe"]
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_pt"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift: 200 MHz on clk_ck, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# port budgets, functional mode
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

# phy_sync runs at the clk_ck rate: the DFI ports' share of the period (667 of 1,667 ps), 333 ps
[[timing.port]]
name = ["phy_sync"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained throughput, clk_ck cycles per 64-byte line
[[goal]]
figure = "bench_read_cycles_per_line"
max = 16.0

[[goal]]
figure = "bench_mix_cycles_per_line"
max = 25.0

# outline at RTL freeze: 54% starting utilization, 1.3:1, die 129.20 x 167.96 um
[[goal]]
figure = "die_area_um2"
max = 21701.0
