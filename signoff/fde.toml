# make writes the bump feeds ([power] sources) into build/signoff/fde.power.toml from the latest layout
include = ["signoff/fde.limits.toml", "build/signoff/fde.power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/fde"
synth = "build/synth/fde.v"

[files]
synth = "$synth"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

# the kit's register-file models have other ports, and its fakeram model ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the chains run through the synchronizer flops, and the tester holds both resets released"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "core and AXI resets are asynchronous. Each domain's own copy is asserted at once and released through fde_reset_sync; the copies read as data by the other side (core_rst_axi, axi_rst_core) are asserted and released through the two-stage fde_sync on axi_clk, at the second axi_clk edge after the pin changes, so their readers see one edge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch, clocked by the flop before it, stands where a scan chain changes clock, so shift holds across the clk and axi_clk trees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are stitched by placement after the first global placement"

# clock gating is part of the function, checked by a bench that binds to the kit clock gate
[[extra_bench]]
top = "fde_gating_tb"
files = ["tests/gating/fde_gating_tb.sv"]
plusargs = ["+test=rated", "+test=pause", "+test=reset"]

# the design's bench takes twelve runs at most, so the later runs of fde_tb stand here
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb.sv"]
plusargs = ["+test=timeout_pilot_late", "+test=ready_hold", "+test=timeout_steady", "+test=timeout_tie", "+test=ready_stop",
  "+test=burst"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so the two low address bits select nothing and are ignored, as the interface states"
