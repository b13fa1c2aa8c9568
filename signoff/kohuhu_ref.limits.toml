# kohuhu-ref: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_64x256 = 2.0 }

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = ["s_tile_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["s_axil_*", "irq", "axil_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# PORTS IN SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_tile_cycles_2pass"
max = 1024

[[goal]]
figure = "bench_tile_cycles_3pass"
max = 1536

# OUTLINE
# Fixed at RTL freeze: 56% starting utilization at 1.3:1, die 140.40 x 182.25 um.

[[goal]]
figure = "die_area_um2"
max = 25588
