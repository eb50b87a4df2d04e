# Ittiri-CFR fast speed grade sign-off limits, from the block implementation specification with
# the core clock raised to 1.2 GHz in the base's outline
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM models carry no power: the specification's 2 mW and 1 mW at 1.06 GHz, scaled with the access
# rate to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 2.27
macro_mw.fakeram7_256x32 = 1.14

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.0250]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Symbol input, west edge
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sample output, east edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, north edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan data, clocks and resets in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: the base's cycle budget, so that two iterations end within 31.5 us of the 35.7 us
# symbol period at 1.2 GHz
[[goal]]
figure = "bench_symbol_cycles"
max = 37800

# The base's outline, so that the top takes either grade: 21,734 um2 of cells after scan and SRAMs
# at 52% utilization gives a core of 41,796 um2, 258.6 x 161.6 um at 1.6:1; with a 2.16 um ring that
# is a die of 43,630 um2, and the bound leaves room to snap to the site and row grid.
[[goal]]
figure = "die_area_um2"
max = 43700
