# The closed layout after the ECO onto the updated kit. Included files cannot override one another, so
# this file does not include signoff/fde.toml, whose [vars] and [files] name the closed layout, and
# repeats its macro models, modes, crossings and listed cases instead. Keep the two alike.
include = ["signoff/fde.limits.toml", "build/signoff/fde.power.toml"]
design = "design.json"
patience = 3

# make kit writes the updated kit into build/kit, and make eco the layout into build/eco
[vars]
eco = "build/eco"
start = "build/fde"
kit = "build/kit"
synth = "build/synth/fde.v"

[files]
synth = "$synth"
def = "$eco/fde.def"
gds = "$eco/fde.gds"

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

[frozen]
start = "$start/fde.def"
keep = ["logic", "pins", "pin_order", "outline"]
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

# clock gating is part of the function: the gates must shut whenever the block is idle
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

[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 8
