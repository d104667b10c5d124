ECO onto the updated kit and its sign-off
=========================================

Run E13 is the ECO of the closed layout R13 onto the updated kit, made by ``make eco
THREADS=6`` with the scripts of commit 806c4c0 in about one minute. It was signed off by one
whole run of the ECO's own configuration at commit dcb5d89, in a clean checkout of that
commit on copies of R13, E13 and the updated kit built by ``make kit``:

::

  signoff run signoff/fde_eco.toml -j 4 -D eco=build/eco -D start=build/fde -D kit=build/kit --record

It took 113 minutes and ended ``SIGNOFF PASS fde_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``.

The closed layout holds no cell that the update removes, and its own timing on the updated
kit was already met (+15.2 ps setup at SS, +6.9 ps hold, ``make kit-timing``). The ECO
therefore replaced nothing; hold repair under the updated capacitance added 87 buffers and
resized 7 cells, and the router connected the 183 touched nets (181 by the frozen check's count) with no violation. No cell
that kept its master moved, and the grid, the macros, the pins and the keep-out are as
closed.

===========================================  ===================  ===================
figure (sign-off)                            R13, installed kit   E13, updated kit
===========================================  ===================  ===================
setup slack at SS                            +15.7 ps             +12.0 ps
hold slack at FF (at SS)                     +5.5 ps (+22.4 ps)   +7.7 ps (+22.1 ps)
setup slack at FF                            +209.5 ps            +198.1 ps
slew, capacitance misses                     0, 0                 0, 0
worst capacitance (``hold19408/Y``)          14.95 fF             15.34 fF
clock skew                                   65.8 ps              68.7 ps
power at TT                                  189.2 mW             189.6 mW
static drop VDD / VSS                        1.73% / 1.53%        1.75% / 1.53%
placed cells, cell area                      134,485, 18,237 um2  134,572, 18,242 um2
wire length                                  930,510 um           930,581 um
SLVT share (cell report)                     19.7%                19.7%
banned instances                             0                    0
instances touched (frozen check)             \-                   94 (0.070%, at most 8%)
mutants, all and control                     28/30, 17/20         29/30, 17/20
===========================================  ===================  ===================

The 8% of M1 to M7 capacitance costs the worst setup path 3.7 ps. The ten worst setup
paths of R13 have 15 to 22 levels of logic and almost no wire (record 09), which is why
so little moves. The mutant figure differs because this run, unlike S13, includes the
gating bench (an extra bench), which catches the lane clock enable stuck at 1; the design
bench alone gives 28 of 30 in both runs.

The project's own checks on the routed netlist of E13 (``make own-checks-eco``) passed:
scan shift through all 16 chains (21,842 flops), the reset X check on the netlist, the cell
report (19.7% SLVT, no banned cell, utilization 62.9% at the start) and the floorplan
check on the ECO's DEF. ``make eco-timing`` reads +15.2 ps setup and +9.0 ps hold on the
updated kit, against +6.9 ps hold before the ECO.

Not covered: the ECO's replacement of removed cells never ran on the real layout, since it
holds none; ``make eco-replace-test`` plants eleven of every kind in a copy and checks each
(in CI).
