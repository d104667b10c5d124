Layout of the narrowed block
============================

Release 1.1 builds the weight engine and the combiner half as wide at one lane. Synthesis
gives 93,789 instances (12,289 um2 of cells), against 119,739 for release 1.0's RTL with the
same scripts, and ``make fde-outline`` sizes the new outline at 63% at the start: a core of
303.750 x 202.500 um and a die of 63,715 um2 (69,349 in release 1.0). The runs below were
made with ``THREADS=6`` on the RTL of commit 8498f77, with drafts of the layout scripts that
commit c8c738c holds in their final form (run R20). Each was judged at global route or after
routing by the flow's reports, and some of the routed ones by sign-off ``slack``,
``clocks`` and ``electrical`` (``--only``).

First placement on the new outline (R15)
----------------------------------------

Release 1.0's scripts on the new outline missed setup by 16.1 ps at global route (hold
-2.7 ps). The input buffers stood 8 um from the keep-out, the column above the keep-out
was wider than the keep-out, and the logic shares (lane 55%, combiner 30%, predictor 15%)
were those of the wider combiner. The input buffers now stand one halo (1.08 um) from the
keep-out, and the shares follow the routed unit areas: lane 57%, combiner 29%, predictor
14% of 87.69 um (R16, routed at +25.5 ps).

Clock skew
----------

Release 1.0.1's sign-off read 65.5 ps of skew (65.8 ps in R13) with no cause found. Per-sink
latencies on the new floorplan showed two causes:

* The macro clock buffers were hung on the built tree, on the net above the nearest leaf.
  One ``BUFx6f`` net carried the buffers of four SRAMs and 96 um of wire, and its registers
  came 25 to 30 ps after the mean (309.5 ps against 279.2). In R16 the eight register-file
  pins sat on one lane net and put 445 registers 18 to 21 ps late.
* Each lockup latch sat alone on a leaf, up to 20 ps either side of the mean.

Each macro now gets its buffer at its clock pins before the trees are built, so the tree
builder balances its input with the register pins, and each lockup latch takes the leaf of
its launching flop (R19) and stands beside that flop (R20). Run R18 is R19's floorplan with
release 1.0's clock-tree script, for comparison. A first try that shared one buffer between
the macros of a tree net reached 46 ps of skew after the tree and was not routed.

Sign-off times a lockup latch at its falling edge, and the tree is about 28 ps slower on
the fall, so the latches remain the latest sinks: sign-off reads 32.4 ps on R20, of which
the flops spread 23.4 ps. The flow's clock report counted rising-edge flops only and could
not show these sinks; it now counts the latches at the falling edge and gives 31.8 and 32.4
ps on sign-off's parasitics, sign-off's figures. The skew of R13 could not be split the same
way after the fact, since its database was not kept. The macro clock pins now arrive about
29 ps before the mean register latency at SS, where in release 1.0 they came about 16 ps
after it, which gains hold into the macros and costs setup out of them.

======================================  ============  ============
figure                                  R18 (before)  R20 (after)
======================================  ============  ============
register skew after the tree (flow)     44.8 ps       22.5 ps
sign-off skew, all sinks                not run       32.4 ps
sign-off skew, flops alone              not run       23.4 ps
======================================  ============  ============

Capture column
--------------

After the share change, 1,905 lane registers still sat west of the input buffers: the
middle of the transform (stages 6 and 7 and the third twiddle multiplier), so the lane
pipeline crossed the input-buffer column twice, on 521 nets. A soft blockage now covers the
column above the keep-out but an 8 um channel along the input buffers. With it 78 lane
registers stay west, 169 nets cross, and the wire length fell from 808,000 to 761,000 um. A
partial blockage (25% density) was tried first and failed the placement check, since taps
stand under it.

Router and sign-off setup
-------------------------

The router's final setup figure read 5 to 10 ps below sign-off's on every routed run, as it
did in release 1.0. On the worst path of R19 the router read +12.06 ps on its own parasitics
and +15.17 ps on sign-off's, and OpenROAD +12.03 and +15.15 ps, so the whole gap is in the
parasitics. The router's extraction counts wires more than one layer away and gives 8.8%
more net capacitance (M2 +23% per um, M3 to M5 about +8%, M6 +6%, M7 -4%); the data path
collects 4.6 ps of it, the clock paths about 1 ps. With a context depth of one layer the
capacitance came within 1.9% of sign-off's and the path read +15.78 ps. The flow keeps its
extraction.

Results
-------

=====  ==========================================  =========================  =========  ===========  =======
run    change                                      stage                      WNS ps     hold ps      cells
=====  ==========================================  =========================  =========  ===========  =======
R15    release 1.0 scripts on the new outline      global route               -16.1      -2.7         105,418
R16    halo clearance, new shares                  routed                     +25.5      +8.6         106,998
R17    macro buffers hung one per macro            routed, sign-off           +22.1      +7.0         107,071
R18    R19's floorplan, release 1.0 tree script    routed                     +18.8      +8.3         106,944
R19    soft blockage, macro buffers before the     routed, sign-off           +15.1      +8.3         105,926
       tree, lockups on the flop's leaf
R20    and lockups beside the flop                 routed, sign-off           +37.3      +8.4         105,898
=====  ==========================================  =========================  =========  ===========  =======

Global route had no overflow in any run (17 to 51 edges over the 25% reserve, all with
free tracks), and no routed run had a router violation. The WNS of the routed runs is the
flow's figure for R16 and R18 and sign-off's for the others. Run R20 on sign-off (``--only
slack,clocks,electrical`` and ``--only ir,power``, four jobs):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed

=====================  ==========  ==========  ==========
slack                  SS          TT          FF
=====================  ==========  ==========  ==========
setup                  +37.3 ps    +169.6 ps   +230.3 ps
hold                   +22.3 ps    +14.1 ps    +8.4 ps
=====================  ==========  ==========  ==========

Skew 32.4 ps, port skew 12.3 ps, clock-pin slew 40.1 ps, clock latency 313.8 ps, power
190.6 mW at TT on the workload, static drop 2.23% (15.6 mV, at most 3%), 105,898 placed
cells and 14,708 um2 of cell area (against 134,486 and 18,307 um2 in R14), 20.2% SLVT.
The CI gate passes. A rebuild gives the same DEF, netlist and SPEF.

Not run on R20: the whole sign-off run, the ECO and its sign-off, the hand-off views and the
release bars; the flow's drop estimate still reads the workload power map of release 1.0,
so it placed only 23.6 of 41.1 mW of cell power on the new placement.
