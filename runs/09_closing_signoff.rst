Closing sign-off of the closed layout
=====================================

Run 13 (the layout flow at commit be56a01, ``make synth layout THREADS=6``, about seven
minutes from an empty build) was signed off by one whole run of the sign-off command at
commit 7174a1a, on copies of its DEF, GDS and netlists in a clean checkout of that commit:

::

  signoff run signoff/fde.toml -j 4 --record

It took 113 minutes and ended ``SIGNOFF PASS fde: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Later commits rebuild run 13 bit for bit
(``fde.def`` and ``fde.v`` compared after a rebuild from the floorplan on).

============  =====  ==============================================================  =======
check         state  items                                                           seconds
============  =====  ==============================================================  =======
lock          PASS   2 of 2                                                          0
size          PASS   119,190 cells, buffers and ties aside (at most 225,000)         71
design        PASS   14 of 14                                                        109
structure     PASS   7 of 7                                                          116
bench         PASS   13 of 13                                                        184
placement     PASS   4 of 4, farthest cell from a tap 12.4 um                        231
crossings     PASS   4 of 4                                                          292
coverage      PASS   99.05% of lines, 98.23% of branches                             336
grid          PASS   7 of 7                                                          386
equiv         PASS   21,857 of 21,857 registers proved                               906
lvs           PASS   7 of 7                                                          1053
electrical    PASS   no slew or capacitance miss at SS, TT or FF                     2375
parasitics    PASS   3 of 3                                                          2387
slack         PASS   42 of 42                                                        2396
corners       PASS   11 of 11                                                        2401
power         PASS   189.2 mW at TT on the workload run                              2926
macros        PASS   23 of 23                                                        3750
ir            PASS   1.73% on VDD, 1.53% on VSS (at most 3%)                         3815
exceptions    PASS   3 of 3                                                          3824
constrained   PASS   19 of 19                                                        3825
clocks        PASS   16 of 16, skew 65.8 ps, clock-pin slew 33.9 ps                  3825
sdc           PASS   21 of 21                                                        3826
gatesim       PASS   18 of 18                                                        4798
rtl           PASS   7 of 7 (3,933 of 68,918 compare points on random runs)          4819
routing       PASS   no open, short or rule violation                                5745
mutants       PASS   28 of 30 (bar 26), 17 of 20 in control logic (bar 14)           6755
drc           PASS   258 rules, no violation                                         6757
goals         PASS   4 of 4                                                          \-
============  =====  ==============================================================  =======

The run's figures are recorded in ``runs/signoff.csv``. The ones the README quotes:

======================================  ==================
figure                                  run 13, sign-off
======================================  ==================
setup slack, SS                         +15.7 ps
hold slack, FF (SS)                     +5.5 ps (+22.4 ps)
clock latency, clk at SS                291.5 ps
clock skew                              65.8 ps
placed cells, cell area                 134,485, 18,237 um2
utilisation (cells, taps, macros)       63.5%
die area                                69,349 um2
wire length                             930,510 um
power at TT, workload                   189.2 mW
static drop, VDD / VSS                  1.73% / 1.53%
======================================  ==================

Static drop
-----------

Sign-off's worst points are a clock buffer beside the register files on VDD
(``clkbuf_4_7__f__024203_`` at 95.4, 186.6; 12.1 mV) and the pins of ``u_rf32`` on VSS
(10.7 mV). Before the register-file grid the same check read 4.54% and 4.35% at ``u_rf32``
(record 08). The flow's estimate of run 13, with the workload map of run 12, read 2.24% and
1.51% at placement and 2.17% and 1.51% after routing, so it stays on the safe side of
sign-off by about 0.4 points on VDD and meets it on VSS.

Worst paths
-----------

The ten worst setup paths at SS and hold paths at FF, timed in one session a corner
(``flow/worst_paths.tcl``) with sign-off's own parasitics of this run, which gives the same
worst slack as sign-off (+15.7 ps and +5.5 ps). Levels count the cells from the launching
register's output to the capturing pin, with the logic gates among them; the wire share is
the wire delay over the path's delay after the launching register. The setup paths are the
weight engine's reciprocal scaling, the lanes' twiddle products and the noise predictor's
filter, all with 15 to 22 levels and almost no wire, so the updated kit's 8% of M1 to M7
capacitance moves them little (+15.2 ps on the updated kit, record 10). The hold paths end
at SRAM data pins or run straight from a scan output to the next flop's scan input.

   ==========  ===================================================  =======================================================================================  =============  ==========
   slack (ps)  start                                                end                                                                                      levels         wire share
   ==========  ===================================================  =======================================================================================  =============  ==========
   15.7        u_weight.u_recip.recip[1]$_DFF_P_                    u_weight.g_scale[1].u_scale.part_i_1[31]$_DFF_P_                                         15 (14 logic)  1%
   17.5        g_lane[0].u_lane.u_twiddle3.coefficient[31]$_DFF_P_  g_lane[0].u_lane.u_twiddle3.g_out[1].g_term[0].g_chunk[1].g_byte[1].product[15]$_DFF_P_  15 (13 logic)  1%
   17.5        g_lane[0].u_lane.u_twiddle3.coefficient[31]$_DFF_P_  g_lane[0].u_lane.u_twiddle3.g_out[1].g_term[0].g_chunk[1].g_byte[1].product[17]$_DFF_P_  15 (13 logic)  1%
   17.5        g_lane[0].u_lane.u_twiddle3.coefficient[31]$_DFF_P_  g_lane[0].u_lane.u_twiddle3.g_out[1].g_term[0].g_chunk[1].g_byte[1].product[16]$_DFF_P_  15 (13 logic)  1%
   18.1        g_lane[0].u_lane.u_twiddle2.coefficient[42]$_DFF_P_  g_lane[0].u_lane.u_twiddle2.g_out[0].g_term[1].g_chunk[1].g_byte[1].product[15]$_DFF_P_  18 (16 logic)  1%
   18.2        u_np.u_axis_q.history[3][9]$_DFFE_PP_                u_np.u_axis_q.part_lh[3][15]$_DFF_P_                                                     18 (16 logic)  0%
   18.2        g_lane[0].u_lane.u_twiddle3.coefficient[42]$_DFF_P_  g_lane[0].u_lane.u_twiddle3.g_out[0].g_term[1].g_chunk[0].g_byte[1].product[17]$_DFF_P_  20 (17 logic)  1%
   18.2        g_lane[0].u_lane.u_twiddle3.coefficient[42]$_DFF_P_  g_lane[0].u_lane.u_twiddle3.g_out[0].g_term[1].g_chunk[0].g_byte[1].product[16]$_DFF_P_  20 (17 logic)  1%
   18.2        u_weight.g_branch[2].u_estimate.estimate[9]$_DFF_P_  u_weight.u_energy.square_1[223]$_DFF_P_                                                  22 (19 logic)  0%
   18.2        g_lane[0].u_lane.u_twiddle2.coefficient[42]$_DFF_P_  g_lane[0].u_lane.u_twiddle2.g_out[0].g_term[1].g_chunk[1].g_byte[1].product[17]$_DFF_P_  18 (16 logic)  1%
   ==========  ===================================================  =======================================================================================  =============  ==========

   ==========  =======================================================  =======================================================  ===========  ==========
   slack (ps)  start                                                    end                                                      levels       wire share
   ==========  =======================================================  =======================================================  ===========  ==========
   5.5         u_weight.g_scale[0].u_scale.weight[15]$_DFF_P_           u_weight.u_sram_wt_b0_p0.u_macro                         3 (1 logic)  10%
   6.8         u_weight.access_merged[56]$_DFFE_PP_                     u_weight.u_sram_ref.u_macro                              1 (0 logic)  11%
   6.9         u_combine.tile[218]$_DFFE_PP_                            u_combine.u_sram.u_macro                                 2 (1 logic)  40%
   7.6         u_weight.access_merged[4]$_DFFE_PP_                      u_weight.u_sram_ref.u_macro                              1 (0 logic)  16%
   7.6         u_weight.g_scale[0].u_scale.weight[1]$_DFF_P_            u_weight.u_sram_wt_b0_p0.u_macro                         3 (1 logic)  15%
   7.8         g_branch[1].u_inbuf.buffer_data[1][16]$_DFFE_PP_         g_branch[1].u_inbuf.buffer_data[0][16]$_DFFE_PP_         0 (0 logic)  100%
   8.1         u_spec.pending_data[114]$_DFFE_PP_                       u_spec.u_sram_b0_p1.u_macro                              1 (0 logic)  71%
   8.1         u_weight.weight_delay[3][41]$_DFF_P_                     u_weight.u_sram_wt_b0_p1.u_macro                         3 (1 logic)  9%
   8.4         u_weight.g_branch[2].u_estimate.real_imag_1[59]$_DFF_P_  u_weight.g_branch[2].u_estimate.imag_real_1[61]$_DFF_P_  0 (0 logic)  100%
   8.6         u_weight.g_branch[2].u_estimate.imag_real_1[52]$_DFF_P_  u_weight.g_branch[2].u_estimate.imag_real_1[28]$_DFF_P_  0 (0 logic)  100%
   ==========  =======================================================  =======================================================  ===========  ==========

Noted and left
--------------

* ``rtl`` proves 18,288 of 22,221 register next states and rests the rest (3,933 compare
  points, all in the twiddle products) on 20,000 random cycles, as its note says.
* The run was made at commit 7174a1a, before the gating bench was added as an extra bench,
  so its mutant figure is the design bench's own (28 of 30). The lane clock enable mutant is
  caught by the gating bench in the ECO's run (record 10).
* DRC reports 135,851 markers in 16 rules that stock blocks break too, which the check does
  not judge.
