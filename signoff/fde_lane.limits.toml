# Parsnip-FDE transform lane, hardened once and placed twice in the two-lane derivative
kind = "block"
kit = "asap7"
cells = 66000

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

# the lane's share of the 3% static drop; the top holds the other 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 1.0
fakeregfile_32x46 = 1.0

# the outline frozen with the derivative's RTL: 79.326 x 108.000 um
[[goal]]
figure = "die_area_um2"
min = 8560
max = 8575
