kind = "block"
kit = "asap7"
cells = 146000                 # ceiling: twice the 73,000 estimated after trial synthesis at one parser lane

related_clocks = [["clk_core", "clk_lite"]]   # clk_lite is a synchronous divide-by-two of the same source

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_out_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_seq_per_cycle"
min = 1.0

# OUTLINE
# Fixed at RTL freeze: die 341.28 x 263.52 um (1.30:1), core at 50% utilization.
[[goal]]
figure = "die_area_um2"
max = 89935.0
