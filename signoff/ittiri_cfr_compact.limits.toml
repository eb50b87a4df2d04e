# Ittiri-CFR compact derivative sign-off limits, from the block implementation specification with
# the smaller outline of the area-recovery derivative
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM models carry no power
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.0283]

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

# Throughput: two iterations within the symbol period
[[goal]]
figure = "bench_symbol_cycles"
max = 37800

# Compact outline: the frozen netlist's 21,734 um2 of cells after scan and SRAMs at 62% utilization gives
# a core of 35,055 um2, 236.8 x 148.0 um at 1.6:1; with a 2.16 um ring that is a die of 36,736 um2, and
# the bound leaves room to snap to the site and row grid.
[[goal]]
figure = "die_area_um2"
max = 36800

# Area recovery: standard cells within 0.5% of the base revision's 10,843 um2 at release 1.3, which
# leaves room for the revision 2 flag and ID logic that the derivative synthesizes
[[goal]]
figure = "cell_area_um2"
max = 10900
