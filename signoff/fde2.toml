# The top of the two-lane derivative, with the transform lane hardened in signoff/fde_lane.toml and
# placed twice, closed on the updated kit that make kit writes into build/kit. make writes the bump feeds
# ([power] sources) into build/signoff/fde2.power.toml from the top's grid.
include = ["signoff/fde2.limits.toml", "build/signoff/fde2.power.toml"]
design = "designs/fde2.json"
patience = 3

[vars]
layout = "build/fde2"
lane = "build/fde_lane"
kit = "build/kit"
synth = "build/fde2/synth/fde.v"

[files]
synth = "$synth"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

# the updated kit: Liberty without the removed cells, and M1 to M7 capacitance 8% higher in the rules
[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "$kit/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
  "$kit/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

[platform]
lef = [
  "$kit/lef/asap7_tech_1x_201209.lef",
  "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# the hardened lane, from its own layout and views
[[macro]]
name = "fde_lane"
lef = "$lane/views/fde_lane.lef"
gds = "$lane/fde_lane.gds"
lib = { slow = "$lane/views/fde_lane_slow.lib", typical = "$lane/views/fde_lane_typical.lib", fast = "$lane/views/fde_lane_fast.lib" }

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
reason = "the 16 scan chains are stitched by placement after the first global placement; chains 4 to 11 start in the lanes' chain segments, whose scan_in pins the RTL joins to those chains' scan_in ports, and go on from the lanes' scan_out pins through the top's flops"

# clock gating is part of the function, checked by a bench that binds to the kit clock gate
[[extra_bench]]
top = "fde_gating_tb"
files = ["tests/gating/fde_gating_tb.sv"]
plusargs = ["+test=rated", "+test=pause", "+test=reset"]

# the design's bench takes twelve runs at most, so the later runs of fde_tb stand here; ready_hold holds
# sym_ready low for the one-lane allowance, which exceeds the allowance at two lanes, and is left out, while
# ready_hold_two and ready_hold_two_over hold it for the two-lane allowance at the rated rate and one cycle more
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb.sv"]
plusargs = ["+test=timeout_pilot_late", "+test=timeout_steady", "+test=timeout_tie", "+test=ready_stop", "+test=ready_hold_two",
  "+test=ready_hold_two_over", "+test=ready_stop_shifted", "+test=burst"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so the two low address bits select nothing and are ignored, as the interface states"
