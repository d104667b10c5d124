Window guard and reset copies
=============================

Two faults of the RTL, present in both releases and at every lane count, were mended and
both products laid out and signed off again. Run names: R and E for the one-lane closed
layout and its ECO on the updated kit, L and T for the lane and the top of the derivative,
B for a layout build of both derivative levels, M for one ``make signoff``.

Accepted windows overwritten
----------------------------

The input buffer keeps 1024 samples a branch and overwrites the oldest word of a window 513
samples after its block. The acceptance rule limits how often blocks are accepted, not how
many samples arrive before a block's branch-3 forward has read its window, so input above the
rated rate overwrote accepted windows. After an accepted block A at one lane, 400 samples at
one a cycle and then the rated rate made the design's own assertion ``a_window_intact`` fire
at A's branch-3 issue, about 570 samples after A; with assertions off all 384 of A's symbols
left the port wrong, and no counter showed it.

The scheduler now holds a window guard for each of its four block records (commit 8645073).
A guard is set at acceptance over the block's 512 words and follows the branch-3 read from
the third cycle after its issue. A sample whose word a guard still covers is not written,
and an odd sample is also held where its even partner was held and is still covered. The
decision is registered from the guards one cycle early, which keeps one word more than the
read needs. A held sample clears the window count, so every block whose window holds it is
dropped under ``DROP_WINDOW`` (Parsnip-FDE specification, Frames and drops).

The run ``burst`` (extra bench of all four sign-off configurations, and the lane-count runs)
sends the 600 samples after block 3 of the first frame every other cycle at one lane and
every cycle at two and three, then pauses 3500 cycles.

===================================  ==========================  ==========================
``burst``                            ``fde_sched`` of 4e3cfa9    ``fde_sched`` of 8645073
===================================  ==========================  ==========================
one lane                             ``a_window_intact`` fails   BENCH PASS, 39 blocks
two lanes                            ``a_window_intact`` fails   BENCH PASS, 39 blocks
three lanes                          ``a_window_intact`` fails   BENCH PASS, 39 blocks
assertions off, one and two lanes    275 and 295 of block 3's    \-
                                     384 symbols wrong
===================================  ==========================  ==========================

Three more inputs of the same kind were played on both RTL versions outside the project
bench, with the blocks that the new RTL dropped marked in the model from its own run: a pause
of one time-out and then a block every 1706 or 1280 cycles at one lane, and a block 505 cycles
after an accepted one at two and three lanes. As written, none reaches the hazard: the
time-out flushes the owed inverses before the next block, so its branch 3 comes 1537 cycles
after acceptance, and at two and three lanes branch 3 comes 513 to 769 cycles after
acceptance, before sample 513 arrives. Each fails on the old RTL once its accepted block
lands one cycle after the time-out, where the owed inverses go first:

=================================  =================================  ===================================
probe, accepted block one cycle    old RTL                            new RTL
after the time-out
=================================  =================================  ===================================
1706 cycles a block, one lane      assertion; 83 words overwritten,   BENCH PASS; 83 samples held, one
                                   257 symbols wrong                  block dropped under ``DROP_WINDOW``
1280 cycles a block, one lane      assertion; 366 and 146 words of    BENCH PASS; 366 held, two blocks
                                   two blocks overwritten             under ``DROP_WINDOW``
505-cycle block, two lanes         assertion; 40 words overwritten,   BENCH PASS; 41 held, one block
                                   279 symbols wrong                  under ``DROP_WINDOW``
505-cycle block, three lanes       passes                             BENCH PASS, nothing held
=================================  =================================  ===================================

In every probe only blocks whose window holds a held sample were dropped, and every accepted
block came out exact. One of the 41 samples held at two lanes came in the cycle in which the
read passed its word: that is the one word of margin, and it dropped no further block. At one
lane a block every 1282 cycles, placed one cycle after a time-out, settles into a pattern in
which each late window drops the next two blocks and lets the next time-out fall due again:
16 blocks accepted, 10 early and 19 under ``DROP_WINDOW``, all exact, where the old RTL put
out every other block corrupt. That input is twice the one-lane rate and the rule allows the
drops, so it was left as it is.

Reset copies
------------

``fde_reset_sync`` cleared its output as soon as its input fell, and two of its copies were
read as data by logic that the reset does not clear: the core reset in the AXI4-Lite unit
(``core_busy``, ``core_abort``, ``ca_req``, the response registers, the request buffers' pops)
and the AXI reset in the scheduler's settings copy. An assertion between their sampling edges
could leave a cut access unanswered or answered twice, pop the write address and data buffers
on different edges, or give a block a settings copy with old and new fields. Both copies now
pass through ``fde_sync`` on ``axi_clk`` for both edges (commit 4e3cfa9), and the AXI unit's
commit registers take the AXI reset from the same copy as the scheduler. The reset-drops
counter, which outlives the core reset, takes its event two flops behind the asynchronously
asserted core reset. Each domain's own reset is as it was.

No simulation of the project shows the disagreement itself, because zero-delay simulation
switches every register together. ``make reset-copies`` (``tests/unit/reset_tb.sv``) checks
the cause: it drives ``rst_n`` 0.3 of an ``axi_clk`` period after an edge while a
``PILOT_REF`` read and then a write wait for the core, and ``axi_rst_n`` 0.3 of a ``clk``
period after an edge with a commit waiting, and reports any change of a copy away from its
reader's clock edge. On the RTL of a1a3e33 it fails with three such changes; on this RTL
``core_rst_axi`` changes 6 times and ``axi_rst_core`` 4 times, all at edges, each cut access
gets one SLVERR, and ``RESET_DROPS`` and ``CTRL`` read as the interface says. Forcing a copy
to x where it changes between edges caught nothing by itself on the old RTL, because every
register that reads a copy takes it in an ``if`` condition, which the simulator treats as
false when unknown.

Layout
------

The first layout of commit 4e3cfa9's RTL stitched the new synchronizers' first stages like
any flop, and the crossing check failed::

  FAIL  crossings    3 of 4 items passed, 99 s
          fail reset/rst_n: rst_n to u_reset_core_axi.stage1: stage 1 of 2 (u_reset_core_axi.stage1)
          must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_1, u_reset_core_axi.q

The stitch now puts each second stage right after its first (commit a4d3b7d), and the
crossing check passed on both levels. On that top the flat timing check failed on the skew out
of lane 0, lane minus top -14.5 to +68.6 ps at SS against 40, on the one scan path from the
lane's segment to ``u_axi.committed[36]``, an ``axi_clk`` flop that happened to lie nearest
the segment's ``scan_out`` pin. A chain that goes on from a lane segment now starts at the
nearest flop of the lane's clock (commit 870c1db). The equivalence check's planted fault at
the top found no inverter or buffer on the first net of its lane pin in the new netlist and
now takes the first net of the pin that one drives.

A CI dry run of commit ef293f8 then failed the gate on the routed layout: the router's timer
lists the D pins of the two new first stages as unconstrained endpoints, since the constraints
bound that wire with ``set_max_delay`` alone, which sign-off times. The gate now passes over a
first synchronizer stage's D pin and counts every other line (commit a70c135).

The one-lane layout and the lane are the same byte for byte (DEF, routed netlist, SPEF) at
a4d3b7d and at 870c1db, so R22 and E23 stand for both. The lane equals B6's in every figure
that its reports and views give. B8 is the derivative's build at 870c1db.

==================================  ======================  ======================  ======================
layout (flow's own extraction)      R22, one lane           B8 lane (= B6)          B8 top
==================================  ======================  ======================  ======================
commit                              a4d3b7d, 870c1db        870c1db                 870c1db
cells after synthesis               98,527 (93,789 before)  31,804                  87,492
registers                           18,774 (18,682 before)  5,909                   17,216
setup at SS, ps                     +17.1                   +8.8                    +16.7
hold at FF, ps                      +7.8                    +6.2                    +7.6
cells (routed netlist)              110,712                 34,830                  101,667
SLVT share                          16.3%                   17.1%                   26.1%
utilization at the start            63.6%                   63.4%                   62.9%
routing faults (flow's router)      0                       0                       0
==================================  ======================  ======================  ======================

Synthesis of the one-lane RTL gives 4,738 more cells than before (area 1.1% more), of which
92 are registers (the guards, the synchronizers and ``reset_drop``) and the rest small
combinational cells outside any named unit, which were not traced further. The ECO onto the
updated kit adds 109 hold buffers to R22 and changes nothing else (E23), against 82 on R20.
The layout moved the one-lane block's signal pins along their edges, so the pin map of the
integration notes is that of R22. Own checks on both products pass and fail on their bad
inputs as before, and the lane-count runs end ``57 passed, 0 failed, 6 skipped`` with
``burst`` at each lane count.

Whole runs
----------

M2 is the sign-off of both products from the build folder of the layouts above, at the
default six threads a step: ``make signoff`` of commit a4d3b7d, whose one-lane chain built and
checked R22 and E23 and ran their whole runs, and whose derivative chain stopped on the two
own checks above (flat timing and the planted equivalence fault); then ``make
signoff-derivative`` of commit 870c1db, which built B8's top, passed every own check over
both levels and ran the whole runs of the lane and the top through the same lock. Every run
used ``--record``.

=======================================  ==============  ==============  ==============  ==============
figure (sign-off, M2)                    R22, ``fde``    E23, ECO        L8, lane        T8, top
=======================================  ==============  ==============  ==============  ==============
verdict, checks passed                   PASS, 28        PASS, 29        PASS, 28        FAIL, 28
setup at SS / TT / FF, ps                +20.5 / +152.7  +15.4 / +151.3  +6.3 / +46.0    +23.3 / +129.2
                                         / +214.3        / +212.7        / +66.1         / +164.6
hold at SS / TT / FF, ps                 +26.0 / +14.9   +26.2 / +15.1   +10.0 / +7.4    +25.3 / +15.6
                                         / +7.6          / +7.8          / +8.0          / +6.9
drop VDD / VSS                           1.92% / 2.07%   1.93% / 2.07%   0.93% / 0.97%   1.66% / 1.86%
power at TT on the workload              190.5 mW        190.9 mW        56.2 mW         263.2 mW
mutants, all and control                 29/30, 18/20    29/30, 18/20    28/30, 16/20    29/30, 16/20
coverage, lines and branches             98.99, 98.28%   98.99, 98.28%   99.08, 99.46%   99.03, 98.22%
=======================================  ==============  ==============  ==============  ==============

T8 failed one item of the routing check, two markers of one rule where a top wire leaves lane
1's ``out_valid`` pin::

  FAIL  routing      4 of 5 items passed, 2572 s
          fail rules/Lef58EolKeepOut/M4: 2 in build/signoff/fde2/routing/violations.txt: _017538_ and
          inst:g_lane[1].u_lane at 172.014 71.280 um, _017538_ and inst:g_lane[1].u_lane at 172.014 71.304 um
  SIGNOFF FAIL fde2 (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The net runs on M4 from the pin's edge at x = 172.053 to a via at 172.188 and up on M5, and
the router, which reports no fault there, does not see the end-of-line keep-out of that stub
against the lane's shapes. B6 had no such marker. The item stands in ``signoff/pending`` as
``fde2:routing``; its mend is an ECO stage on the top's routed database that moves the pin's
access wire, and another whole run of the top. Neither was made. Every other check of T8
passed, among them ``levels``, ``drc``, ``ir`` and ``equiv``.

Lines from the reports::

  R22  SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  E23  PASS  frozen       4 of 4 items passed, 334 s
  E23  SIGNOFF PASS fde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  L8   SIGNOFF PASS fde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  T8   PASS  ir           2 of 2 items passed, 1251 s
  T8   PASS  levels       1 of 1 items passed, 0 s
  M2   PASS drop VDD: 0.93% (fde_lane) + 1.66% (fde2) = 2.59%, limit 3%
  M2   PASS drop VSS: 0.97% (fde_lane) + 1.86% (fde2) = 2.83%, limit 3%

* Times: R22 55 min and E23 55 min at four jobs, L8 15 min and T8 46 min at six jobs, one at a
  time. The two make calls took 127 and 128 min and overlapped for 82 min.
* Memory: at most 24.3 GB in use on the machine, sampled every 15 s.
* The survivors moved with the draw: the one-lane hold survivor is now mutant 98 (97 before)
  and the top's reader-term survivor mutant 109 (108 before), the same changes, and the
  pending rows carry the new numbers. The lane's draw is unchanged.
* L8 gives L5's figures, and R22 against R20: setup at SS +20.5 against +37.3 ps, hold at FF
  +7.6 against +8.4 ps, VSS drop 2.07% against 2.23%, 110,712 cells against 105,898.

Not run
-------

* The top's routing item (above) is open, so the top is not signed off on B8.
* The release bars (``--release``) were not run again on R22, E23, L8 and T8. They last passed
  on the layouts before the mends (records 13 and 15).
* No ``make signoff`` from a fresh clone and an empty build folder was made of these commits.
* No layout-specific ECO or metal patch exists in the flow: the ECO onto the updated kit is
  the script ``eco/eco.tcl``, which runs on each closed layout, so nothing was set aside.
* The scheduler's own unit bench (``tests/unit/run_sched.sh``), in no make target, fails
  ``irregular`` at two and three lanes and ``tight`` at two, with the RTL of 4e3cfa9 as with
  this one (Parsnip-FDE verification, What is not checked).
