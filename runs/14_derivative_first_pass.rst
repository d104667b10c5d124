Two-lane derivative, first pass
===============================

Release 2.0 builds the block at two lanes as two levels (Parsnip-FDE specification,
Two-lane derivative): the transform lane ``fde_lane``, hardened once, and the top ``fde2``,
which places it twice. This record covers both levels' first syntheses and layouts on the
updated kit, the first whole sign-off runs of each level, the project's own checks over both
levels, the fixes they called for and the RTL freeze. Run names: L for a whole sign-off run
of the lane, T for one of the top, B for a layout build of both levels.

The work was first built as a series of commits that are not in the history; it stands in
commits 9263b89 to 90bcbc9 with the same content. Where this record says "earlier tree", the
run or build read one of those lost commits. B4 was built again from commit 90bcbc9 and came
out the same at both levels (worst slack, hold and cell counts below), and B5, L4 and T3 are
of the commits that they name.

Syntheses
---------

``make lane-synth top2-synth`` on an earlier tree whose RTL gives the frozen netlists, on the
updated kit (``make kit``):

============  ===========  =========  ===========  ============  ========================
level         instances    registers  clock gates  cells (um2)   trial synthesis (4af98b4)
============  ===========  =========  ===========  ============  ========================
``fde_lane``  31,808       5,909      1            4,113.8       31,348, 5,866, 4,112.0
``fde2``      88,440       17,127     8            11,577.2      88,230, 16,338, 11,352.4
============  ===========  =========  ===========  ============  ========================

The lane's count includes its 43 port registers, the top's its 722 stage registers and the
issue rule. The top is synthesized against the lane's slow timing view, with each lane one
cell. Both syntheses report the 0.714 ns clock met with 2 ps to spare on their own estimate.
The later RTL changes (assertions only) leave both netlists as they are. At commit 163847a the
lane's synthesis gives the same figures. The top is synthesized against the lane's slow
timing view, so its netlist follows the lane's layout: against the view of B5 (below) it has
87,381 instances, 17,127 registers, 8 clock gates and 11,496.3 um2 of cells.

Layouts
-------

Each level runs the one-lane block's stages with its own floorplan, grid and scan scripts
(``flow/levels``). The lane is 2 to 2.5 minutes to GDS at six threads, the top 6 minutes.
Placed timing at SS met on both levels (worst slack 0 after repair, with ideal clocks), and
at the clock tree both met setup with hold above +3 ps.

==================================  ================  ================  ================  ================
layout (flow's own extraction)      B1 lane / top     B2 lane / top     B3 lane / top     B4 lane / top
==================================  ================  ================  ================  ================
commit                              earlier tree      earlier tree      earlier tree      earlier tree,
                                                                                          90bcbc9
lane outline, um                    79.488 x 108.0    79.488 x 108.0    79.326 x 108.0    79.326 x 108.0
setup at SS, ps                     -1.3 / -5.4       +6.1 / +11.4      +9.7 / +18.0      +9.7 / +20.3
hold at FF, ps                      +8.1 / +8.7       +9.0 / +8.8       +5.2 / +9.0       +5.2 / +7.1
cells (routed netlist)              34,769 / 101,585  34,727 / 99,939   34,824 / 101,739  34,824 / 101,550
cell area, um2                      4,864 / 14,028    4,864 / 13,742    4,839 / 14,048    4,839 / 14,030
routing faults                      0 / 0             0 / 0             0 / 0             0 / 0
flat timing (own check)             fails: skew up    passes            fails: skew up    passes
                                    to -93 ps                           to +51 ps
==================================  ================  ================  ================  ================

B1 is the layout the first whole runs read. B2 carries the fixes of those runs and of the
flat timing below. B3 is the layout of the frozen RTL on the frozen outlines, and B4 the same
with the lanes' clock pins hung through delay buffers. B4's lane is B3's, byte for byte
(DEF and GDS), so the lane's run L3 stands for both. B4 was built again from commit 90bcbc9
with the same worst slack, hold and cell counts at both levels.

Whole runs
----------

================  ================  ==========  ========  ============================================
run               layout            wall time   peak      verdict
================  ================  ==========  ========  ============================================
L1, ``-j 4``      lane of an        29.4 min    5.1 GB    SIGNOFF FAIL, 24 passed; failed: gatesim,
                  earlier tree                            slack, electrical, record
L2, ``-j 4``      lane of B1        35.3 min    5.1 GB    SIGNOFF FAIL, 25 passed; failed: slack, clocks
L3, ``-j 4``      lane of B3        31.8 min    5.1 GB    SIGNOFF FAIL, 26 passed; failed: electrical
T1, ``-j 6``      top of B1         stopped     \-        stopped after 24 min when the disk filled
T2, ``-j 6``      top of B4         87.5 min    19.7 GB   SIGNOFF FAIL, 25 passed; failed: equiv,
                                                          power, ir, levels, record
L4, ``-j 4``      lane of B5        20.3 min    5.1 GB    SIGNOFF PASS, 27 passed
T3, ``-j 6``      top of B5         47.6 min    14.7 GB   SIGNOFF FAIL, 26 passed; failed: equiv;
                                                          open: power, ir
================  ================  ==========  ========  ============================================

L2 and L3 ran with ``--record``, and ``runs/signoff.csv`` holds L3's figures. The lane's runs
take about 30 minutes at four jobs, against 50 minutes at eight jobs for the one-lane block.

L1 failed by class:

* gatesim: from a random start (seed 2) an assertion of the noise predictor failed at the
  first clock edge. With a reset pin low from time 0 the reset synchronizer sees no falling
  edge and clears only at that edge, so every register still holds its start state there.
  Ten seeds on the lane's netlist showed the same in five of them, each in another assertion.
  Every assertion now holds from the edge after each sample (now in commit 9263b89). The
  testbench, which is locked, stays as it is.
* slack: setup -50.0 ps at SS on four twiddle-multiplier ends of ``u_twiddle2``, and hold
  -2.2 ps at SS and -3.4 ps at TT on input paths into the port registers.
* electrical: one slew of 0.337 ns against 0.32 on the same multiplier.
* record: the lane had no row in ``runs/signoff.csv``.

The first fixes gave routing 15 ps of setup margin and 20% of slew margin, and the lane's
inputs 0.020 ns of least delay (each is launched by a register of the top). A hold margin of
20 ps on every end had been tried first and added about 5,000 buffers. L2 ran with
``--record`` and passed gatesim (24 of 24 items) and electrical. It failed only by:

::

  fail setup/func/SS: -0.001785 ns (at least 0), scan_in[2] to u_twiddle3.g_out[1].g_three_stage.partial[75]$_DFF_P_/SI
  fail slew/func/TT: 78.055 ps (at most 60), u_twiddle2.g_out[0].g_term[1].g_chunk[1].g_byte[1].product[11]$_DFF_P_/CLK; 7 of 5913 pins over

Each chain segment now starts at the flop next to its ``scan_in`` pin, and the lane's tree
aims at 55 ps of slew (on an earlier tree). L3, on the frozen outline, passed slack and clocks
and failed only by one slew:

::

  fail slew/func/SS: 1 pins over; worst _36335_/D 0.3243 ns (at most 0.32)

=================================  =========================  =========================
figure (sign-off)                  L2                         L3
=================================  =========================  =========================
setup slack, worst corner          -1.8 ps (SS)               +9.5 ps
hold slack, worst corner           +8.0 ps (FF)               +7.5 ps
clock latency, skew                202.0 ps, 37.5 ps          201.2 ps, 26.1 ps
port skew                          14.3 ps                    11.0 ps
static drop                        0.99%                      0.97% (limit 1.0%)
power at TT on the workload        56.7 mW                    56.2 mW
cell area, die area                4,864 um2, 8,584.7 um2     4,839 um2, 8,567.2 um2
=================================  =========================  =========================

T1 read the top of B1. Before the disk filled it reported:

::

  FAIL  design       13 of 14 items passed, 109 s
          fail macros: 1 macros of the RTL are missing from "macros": fde_lane
  ERROR coverage     1 of 2 items passed, 211 s
          error run: run test=ready_hold of fde_tb does not pass: BENCH FAIL: 5 failed checks in run ready_hold
  PASS  crossings    4 of 4 items passed, 382 s
  PASS  gatesim      24 of 24 items passed, 1408 s

``ready_hold`` holds ``sym_ready`` low for the one-lane allowance (4213 cycles), which is
more than the 1141 cycles allowed at two lanes, so it must lose a block there. It was taken
out of both two-lane configurations, and the top's design file now names the lane among its
macros.

T2 read the top of B4 with the lane of L3 (B3 and B4 share the lane byte for byte), on an
earlier tree. Slack, clocks, electrical, routing, lvs, drc, gatesim, crossings, mutants and
the goals passed. Its fails by class:

::

  FAIL  equiv        5 of 6 items passed, 1602 s
          fail macros: 8 of 2474 macro inputs differ from the synthesised netlist: g_lane[1].u_lane/scan_in[0], ...
  ERROR power        0 of 1 items passed, 1618 s
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
  FAIL  levels       0 of 1 items passed, 0 s
          fail fde_lane: build/signoff/fde_lane/report.json says FAIL

* equiv: the lanes' ``scan_in`` pins are open in the RTL and in the synthesized netlist and
  are stitched in the layout. ``[[inserted]]`` names the top's scan ports, not the lanes'
  pins. Either the RTL ties them at two lanes, or the configuration lists the pins.
* power and ir: the locked limits of ``fde2`` give power to the three register files, which
  stand inside the lane and are macros of the lane's layout only. Both stand in
  ``signoff/pending`` with that reason. The top's drop is therefore not measured, and the
  drops of both levels are not added yet.
* levels: the lane's last run (L3) fails by one slew.
* record: the top's run was made without ``--record``.

=================================  =========================
figure (sign-off)                  T2
=================================  =========================
setup slack at SS                  +27.9 ps
hold slack at FF                   +4.6 ps
clock latency, skew (top's own)    362.8 ps, 49.3 ps
port skew                          21.6 ps
cell area, die area                14,030 um2, 89,434 um2
wire length                        841,230 um
cells over both levels             150,804
timed endpoints                    73,216
=================================  =========================

The top's mutant check passed with six survivors of the control set, five in the
scheduler's bank hold and issue queue and one in the spectra store's odd-macro select (the
one-lane block's survivors 4, 90 and 97 among them, renumbered), and 75% of the control set
by the design's own bench alone.

The lane's ECO stage, L4 and T3
-------------------------------

L3's one slew came from a delay cell (``HB1xp67``) that repair at global route had put in as a
slew buffer; detailed routing gave it 34 um of wire to a ``NAND5xp2`` input, read at 0.351 ns
by the flow's extraction and 0.324 ns by sign-off's. The flow's own final report had listed
it, since no stage repairs after routing. The lane now ends its routing with an ECO stage on
the routed database (``flow/levels/route_eco.tcl``, stage ``5_1_eco``): it extracts the
wires, repairs slew, capacitance and hold on them with 10% of slew margin, legalizes only new
and resized cells, reroutes only the touched nets, and finishing starts from it. On the lane
it added 6 cells, resized 7 and rerouted 23 nets: two slew misses to none, setup at SS from
+9.7 to +8.8 ps, hold at FF from +6.0 to +6.2 ps (the flow's extraction), no routing fault.

=================================  =====================  =====================
layout B5, commit 163847a          lane                   top
=================================  =====================  =====================
setup at SS, hold at FF (flow)     +8.8 ps, +6.2 ps       +14.1 ps, +8.4 ps
cells, cell area                   34,830, 4,840 um2      101,436, 13,967 um2
SLVT share, banned cells           17.1%, 0               26.2%, 0
routing faults                     0                      0
=================================  =====================  =====================

The top was laid out again on B5's lane views, from synthesis on. L4, the lane's whole run on
B5 with ``--record``, passed:

::

  SIGNOFF PASS fde_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

T3, the top's whole run on B5 with ``--record``, read L4's report for its levels check:

::

  FAIL  equiv        5 of 6 items passed, 709 s
          fail macros: 8 of 2474 macro inputs differ from the synthesised netlist: g_lane[1].u_lane/scan_in[0], ...
          note: compared only with scan_en = 0, g_lane*u_lane/scan_in* = 0
  OPEN  power        0 of 1 items passed, 937 s
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
  OPEN  ir           0 of 1 items passed, 937 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL fde2 (not signed off): 26 passed; failed: equiv; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Before T3, naming the lanes' pins under ``[[inserted]] ports`` stopped rtl and equiv at once,
since only the top's ports may stand there. Held at 0 under ``[[inserted]] hold``, as the
configuration now has them, the eight pins pass rtl, and equiv still compares them with the
synthesized netlist, where they are open and read 0; nothing else differs (``points.txt``).
``signoff/pending`` then gave equiv, power and ir of ``fde2`` as open rows. The project's
equivalence check of the routed top against its RTL (``make equiv-top2``, which cuts the lanes'
``scan_in`` pins) passes on B5 and fails on its planted fault, and stands in for equiv.
With the rows in place, ``signoff run signoff/fde2.toml --only equiv,power,ir`` on B5 at
commit 1afd93f read all three as open (SIGNOFF PARTIAL; open: equiv, power, ir), with the
same eight points.
Nothing stands in for the top's power and drop: a drop estimate from the flow's
``analyze_power_grid`` on the routed top, with each lane drawing L4's 56.2 mW, was tried and
set aside, since it takes each hardened lane as one current sink (one node 20% below the
supply, and the top's cells 4.1% at worst beside it), which says nothing of the grid over the
lanes. ``make level-drop`` therefore fails with no figure for ``fde2`` (VDD 0.93% and VSS
0.97% for the lane).

=================================  =========================  =========================
figure (sign-off)                  L4 (lane)                  T3 (top)
=================================  =========================  =========================
setup slack at SS                  +6.3 ps                    +20.8 ps
hold slack, worst corner           +7.4 ps (TT)               +6.6 ps (FF)
clock latency, skew                201.4 ps, 26.1 ps          350.9 ps, 47.3 ps (top's own)
port skew                          11.0 ps                    13.0 ps
static drop                        0.97% (limit 1.0%)         not measured (above)
power at TT on the workload        56.2 mW                    not measured (above)
cell area, die area                4,840 um2, 8,567.2 um2     13,967 um2, 89,434 um2
cells over both levels             \-                         150,323
mutants caught, all / control      93.3% / 80% (75% by the    96.7% / 75% (75% by the
                                   design's own bench)        design's own bench)
=================================  =========================  =========================

L4's six survivors are L3's (10, 12, 91, 93, 97 and 102). In a probe, the lane's unit bench
(a copy of ``lane_tb`` that judges the ports alone, since the mutant build keeps none of the
lane's inner names; 40 frames, seeds 1 and 2) was played as one more bench of the lane in sign-off's mutant check
(``--only bench,mutants``, separate folder): it passed on all six, so none of them falls to
it either, and the lane's configuration does not take it. T3's six, one of all modules and
five of the control set, lie as T2's do: five in the scheduler's bank hold and issue queue and
one in the spectra store's odd-macro select.

Run times set the core shares of ``make signoff`` for both products side by side (review
finding D5): the lane took 32 minutes (L3) and 20 minutes (L4) at four jobs and 5.1 GB, the
top 88 minutes (T2) and 48 minutes (T3, beside the last minutes of a CI run) at six jobs, with 19.7 and
14.7 GB, against 50 minutes at eight jobs for the one-lane block.

Mutants of the lane
-------------------

L2's mutant check passed, with seven survivors that the lane's bench (the design's twelve
runs at two lanes, as the lane stands in the top) did not kill: 10 (a register file's write
clock inverted), 12 (a register file's read enable stuck at 1), 91, 93 and 102 (the phase and
write address of the 128- and 256-word pair delays), 97 (bit 4 of a stage counter's reset
value) and 107 (the lane's clock enable stuck at 1). The lane's configuration now also plays
the gating bench and the later runs of the testbench, and in L3 107 died. The other six
survive, and the design's own bench alone kills 75% of the control mutants, below what a
release asks. They stand as weaknesses of the bench at this level.

Flat timing and own checks
--------------------------

The flat timing script reads both levels' routed netlists and parasitics as one design. It
passed on the first routed top (setup +10.6 ps at SS, hold +4.2 ps at FF, skew -21.5 to +37.2
ps) and failed on B1:

::

  FAIL func SS skew into g_lane[0].u_lane: lane minus top -87.7 to -49.5 ps over 176 pairs
  FAIL func SS skew out of g_lane[0].u_lane: lane minus top -93.0 to -58.7 ps over 217 pairs

The tap chosen for lane 0's clock pin on the placement estimate came out 34 ps early after
routing, and the top's registers 32 ps late. Each lane's buffer now tries the six taps
nearest its target at the tree and again on global-route wires (on an earlier tree). That
passed on B2 and left B3 up to 51 ps the other way, since the taps come 20 to 30 ps apart. From
B4 on, each lane hangs on the earliest tap through delay buffers, added one at a time
while each brings its pin closer to the target. On B2 and B4 the script passes in both modes
at both corners:

=====================  ===================  ===================  ===================  ===================
figure                 B2, func SS          B2, func FF          B4, func SS          B4, func FF
=====================  ===================  ===================  ===================  ===================
setup, all paths       +11.4 ps             +161.3 ps            +1.3 ps              +145.6 ps
hold, all paths        +21.5 ps             +6.8 ps              +21.4 ps             +8.5 ps
skew, lane 0           -21.9 to -3.6 ps     -15.7 to +4.2 ps     -22.4 to +14.1 ps    -14.1 to +18.5 ps
skew, lane 1           -9.4 to +9.8 ps      -4.8 to +19.9 ps     -9.3 to +28.2 ps     -1.9 to +30.7 ps
=====================  ===================  ===================  ===================  ===================

B4's worst setup path is inside lane 0 (the twiddle coefficient of ``u_twiddle4``), 8 ps
worse flat than in the lane's own run, where the lane's port registers see their own clock.

On B5 the script passes in both modes at both corners. The worst setup path is the same
(+1.3 ps, against +8.8 ps in the lane's own flow and +6.3 ps in L4), and the skew between
the levels stays within 34 ps:

=====================  ===================  ===================
figure                 B5, func SS          B5, func FF
=====================  ===================  ===================
setup, all paths       +1.3 ps              +149.5 ps
hold, all paths        +25.4 ps             +7.6 ps
skew, lane 0           -11.7 to +19.5 ps    -1.9 to +20.5 ps
skew, lane 1           +3.3 to +34.0 ps     +10.0 to +33.0 ps
=====================  ===================  ===================

The floorplan check of the top found 2,144 shapes of 248 top nets on M1 to M5 inside the
lanes, since the lane's abstract blocks only its own shapes. M1 to M5 are now blocked over
each lane but for 0.5 um at its west and east edges, where the pins are. A strip of 0.1 um
left 9 routing faults at the pins.

The one-lane build stayed byte for byte release 1.1's after each change to a shared file:
the synthesized netlist and the DEF of every stage were compared with the release build on
three earlier trees, and again at commit 163847a, after the lane's ECO stage changed
``flow/finish.tcl`` and ``flow/settings.tcl``: a build of commit 163847a and one of release
1.1's commit f76ab99, each in a folder of its own, gave the same synthesized netlist, the same
DEF at every stage, and the same routed netlist and SPEF, at four threads and again at six.

The other own checks over both levels pass on B4 and again on B5: scan shift through the
sixteen chains (28,937 flops, chains of 1,808 to 1,810, lane segments of 1,477 and 1,478), the
reset X check on both netlists at two lanes, the cell report (SLVT 22.1% over both levels on
B4, 22.5% on B5, no banned cell), utilization at the start (lane 63.4%, top 62.8%), the
floorplan checks of both levels, placed and routed, and the equivalence check of each level's routed netlist
against its RTL. On B5 each was seen failing on its bad input in the same run (``make -k``
of these checks and their bad inputs at commit 163847a, exit 0).

CI builds both levels through routing and views, runs the early sign-off of each, the
equivalence of each routed netlist with its RTL, and these checks. A clean run on an earlier
tree took 34 min 46 s and failed only the flat timing on B3's skew, which led to B4's clock
pins. A clean run of commit 163847a (``.ci/run`` with an empty home folder) passed in 21 min
31 s, beside the end of the whole run L4 and the start of T3.

Not run
-------

The drops of both levels are not added, since the top's drop is not measured (above), and
``make level-drop`` fails for want of the top's figure. No run was made with ``--release``.
``make signoff`` of both products side by side is left to the closure, as are the open rows
of ``fde2`` (equiv, power, ir) and the lane's six surviving mutants. The power and ir rows came
from the locked limits, which named the register files among the top's macros, and not from
the sign-off command; the closure answers all three (record 15).
