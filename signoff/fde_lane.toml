# The transform lane of the two-lane derivative, hardened once and placed twice in fde2, closed on the
# updated kit that make kit writes into build/kit
include = ["signoff/fde_lane.limits.toml"]
design = "designs/fde_lane.json"
patience = 2

[vars]
layout = "build/fde_lane"
kit = "build/kit"
synth = "build/fde_lane/synth/fde_lane.v"

[files]
synth = "$synth"
def = "$layout/fde_lane.def"
gds = "$layout/fde_lane.gds"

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

# the lane's sources stand in designs/fde_lane.json, and the rest of the design in its bench, whose
# fakeram macros need only their models here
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
sdc = ["constraints/fde_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_lane_shift.sdc"]

# port budgets: the top's share of the period, from the specification's lane boundary table
[[timing.port]]
name = ["in_*", "rst", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.020, 0.554]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.514]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# a segment ends on a lockup latch that opens at the falling edge, so scan_out leaves the top 0.100 ns
# to the next flop of its chain in the functional mode, and scan_in the share of the other inputs for the
# top's lockup latch ahead of it
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the lane's four chain segments ends on a DLLx1 lockup latch clocked with its last flop, so that the top may follow it with a flop on another tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chain segments are stitched by placement after the first global placement"

# clock gating is part of the function, and the gating bench plays the top around the lane, whose other
# sources it lists
[[extra_bench]]
top = "fde_gating_tb"
files = [
  "rtl/fde_axi.sv",
  "rtl/fde_axi_skid.sv",
  "rtl/fde_combine.sv",
  "rtl/fde_inbuf.sv",
  "rtl/fde_np.sv",
  "rtl/fde_np_axis.sv",
  "rtl/fde_np_power.sv",
  "rtl/fde_recip.sv",
  "rtl/fde_recip_seed.sv",
  "rtl/fde_reset_sync.sv",
  "rtl/fde_sched.sv",
  "rtl/fde_sched_counter.sv",
  "rtl/fde_spec_store.sv",
  "rtl/fde_sram_256x128.sv",
  "rtl/fde_sram_256x64.sv",
  "rtl/fde_sync.sv",
  "rtl/fde_weight.sv",
  "rtl/fde_weight_energy.sv",
  "rtl/fde_weight_estimate.sv",
  "rtl/fde_weight_scale.sv",
  "rtl/fde.sv",
  "tests/gating/fde_gating_tb.sv",
]
plusargs = ["+test=rated", "+test=pause", "+test=reset"]

# the design's bench takes twelve runs at most, so the later runs of fde_tb stand here; ready_hold holds
# sym_ready low for the one-lane allowance, which exceeds the allowance at two lanes, and is left out
[[extra_bench]]
top = "fde_tb"
files = [
  "rtl/fde_axi.sv",
  "rtl/fde_axi_skid.sv",
  "rtl/fde_combine.sv",
  "rtl/fde_inbuf.sv",
  "rtl/fde_np.sv",
  "rtl/fde_np_axis.sv",
  "rtl/fde_np_power.sv",
  "rtl/fde_recip.sv",
  "rtl/fde_recip_seed.sv",
  "rtl/fde_reset_sync.sv",
  "rtl/fde_sched.sv",
  "rtl/fde_sched_counter.sv",
  "rtl/fde_spec_store.sv",
  "rtl/fde_sram_256x128.sv",
  "rtl/fde_sram_256x64.sv",
  "rtl/fde_sync.sv",
  "rtl/fde_weight.sv",
  "rtl/fde_weight_energy.sv",
  "rtl/fde_weight_estimate.sv",
  "rtl/fde_weight_scale.sv",
  "rtl/fde.sv",
  "tb/fde_tb.sv",
]
plusargs = ["+test=timeout_pilot_late", "+test=timeout_steady", "+test=timeout_tie", "+test=ready_stop", "+test=burst"]
