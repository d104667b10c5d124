# Parsnip-FDE two-lane derivative, top level, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 176000
related_clocks = [["clk", "axi_clk"]]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[[timing.port]]
name = ["br_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the top's share of the 3% static drop; the hardened lane holds the other 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# the top's own SRAMs; the register files stand inside the hardened lane, whose own run counts them
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 2.0

[[goal]]
figure = "lane_block_cycles"
value = "bench_block_cycles * bench_lanes"
max = 2560

[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 2
max = 2

[[goal]]
figure = "pilot_weights_over_cycles"
value = "bench_pilot_weights_cycles - 2 * bench_block_cycles"
max = 0

# the outline frozen with the derivative's RTL: die 365.202 x 244.890 um
[[goal]]
figure = "die_area_um2"
min = 89420
max = 89450
