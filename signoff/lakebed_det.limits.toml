# Lakebed-DET limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# SRAM power for IR drop
[power.macro_mw]
fakeram7_256x32 = 1.2
fakeram_256x64 = 2.0

# Crossings and asynchronous inputs settle within one channel period
[timing]
max_delay_ns = 1.0666

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Functional port budgets
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["rdb_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the workload run's FIGURE symbols_per_cycle line
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

# Frozen outline: die 181.170 x 118.800 um, set at RTL freeze from 53% starting utilization at about 1.5:1
[[goal]]
figure = "die_area_um2"
max = 21523.0
