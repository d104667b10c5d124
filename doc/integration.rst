Parsnip-FDE integration notes
=============================

``fde`` is handed to the modem chip as a hard block, and the chip places two copies of it,
one per carrier. A hand-off is the set of views written from one routed database: GDS, a
LEF abstract, the Verilog netlist, a Liberty timing model and a SPEF file at each of the
slow and fast corners, and the SDC of the functional and shift modes. The closed hand-off
comes from the database closed on the installed ASAP7 kit, and the ECO hand-off from the
ECO database on the updated kit. Ports and registers are specified in Parsnip-FDE
interface, and function, resets and clocking in Parsnip-FDE specification.

Figures are from two runs. Run R13 is the layout flow at commit be56a01, and its views
make up the closed hand-off. Run E13 is the ECO of run R13 with the scripts of commit
806c4c0, and its views make up the ECO hand-off. Both were built and written on six
threads. A figure is measured by the session that writes the view, unless a table names
another source, and figures without a run are from run R13. Times are in ps, capacitances
in fF and lengths in um.

These are release 1.0's runs. Release 1.0.1 (runs R14 and E14) has the same floorplan,
pins, power grid and bump map, since its layout is identical to R13 through placement. Its
clock tree, repair and routing differ slightly, and its sign-off figures are in the run
record of release 1.0.1. Its views were not measured again here. Release 1.1 has a new
outline, and these notes do not yet describe it.

Views
-----

``make handoff`` writes the views of the closed database into ``build/handoff/closed``
and, where an ECO database exists, those of the ECO database into ``build/handoff/eco``.
``make handoff-eco`` builds the second set alone. ``HANDOFF_LAYOUT`` and
``HANDOFF_ECO_LAYOUT`` point the targets at other databases and ``HANDOFF_ECO_KIT`` at
another updated kit. The views are written again when the database, the kit, the
scripts or the constraints change.

==================  ==============================================  ==========================
file                contents                                        written by
==================  ==============================================  ==========================
``fde.gds``         layout as streamed by the layout flow           copied from the database
``fde.v``           netlist without taps and fillers                copied from the database
``fde.lef``         abstract with outline, pins and obstructions    slow-corner session
``fde_slow.lib``    timing model at the slow corner                 slow-corner session
``fde_fast.lib``    timing model at the fast corner                 fast-corner session
``fde_slow.spef``   extracted wires                                 slow-corner session
``fde_fast.spef``   extracted wires                                 fast-corner session
``fde_func.sdc``    functional constraints as timed after the tree  functional-mode session
``fde_shift.sdc``   shift constraints as timed after the tree       shift-mode session
``reports/``        insertion delay, skew and slack between clocks  each session
==================  ==============================================  ==========================

Each timing model is written in a session that has only its own corner loaded. With both
corners loaded, a fast model gets the slow clock-to-output, which hides hold misses at the
top. The models are written from a copy of the functional constraints without
``set_driving_cell``, because the model would otherwise count the driver's delay into every
arc. The kit has one set of extraction rules, so both SPEF files carry the same resistance
and capacitance. The mode sessions load both corners and their SPEF, so that the port
budgets of the written SDC count from one reference register for both corners.

``scripts/check_handoff.py`` runs after the views are written and fails unless every view
exists and is not empty, the LEF has every port of the netlist, and each Liberty has every
port and is named for its corner (``fde_slow``, ``fde_fast``). ``make handoff-check-bad``
passes only if the check fails on ``tests/cases/handoff_bad`` and names each fault planted
there. Written on six threads, the closed hand-off of run R13 took 122 s in four sessions
of at most 2.2 GB each, and the ECO hand-off of run E13 took 73 s with at most 2.1 GB.

Outline and orientation
-----------------------

The abstract is a rectangle of class ``BLOCK`` with its origin at the southwest corner of
the die, and the block is delivered in orientation N. Every coordinate in this document is
in the block's own frame with that origin.

==================================  ============================================
figure                              value
==================================  ============================================
die (LEF ``SIZE``)                  321.462 x 215.730
core                                317.142 x 211.410, 2.16 inside each die edge
macros                              28, in orientation N or FN
signal and clock wiring             M1 to M7
signal pins                         M4 (west and east edges), M5 (north, south)
supply pins                         M9 straps
==================================  ============================================

Pin map
-------

Signal pins are 0.024 wide and 0.084 deep, at the die edge. The table is written by
``scripts/pin_map.py`` from the routed DEF of run R13. Positions run along the edge from
the southwest corner (y on the west and east edges, x on the north and south edges) and
are the centers of the first and last pin of the port.

.. pin map and bump columns generated by scripts/pin_map.py from build/fde/fde.def

=================  ====  =====  =====  =========  =======
port               bits  edge   layer  from (um)  to (um)
=================  ====  =====  =====  =========  =======
``s_axi_awaddr``   13:0  north  M5     125.772    193.932
``s_axi_araddr``   13:0  north  M5     125.964    187.884
``clk``                  north  M5     131.244    131.244
``rst_n``                north  M5     180.972    180.972
``axi_rst_n``            north  M5     184.332    184.332
``axi_clk``              north  M5     185.484    185.484
``s_axi_arready``        north  M5     185.580    185.580
``s_axi_rdata``    31:0  north  M5     185.676    192.684
``s_axi_arvalid``        north  M5     186.060    186.060
``s_axi_wstrb``    3:0   north  M5     186.444    188.460
``s_axi_wvalid``         north  M5     186.540    186.540
``s_axi_awvalid``        north  M5     188.748    188.748
``s_axi_wready``         north  M5     188.940    188.940
``s_axi_rresp``    1:0   north  M5     189.036    189.132
``s_axi_rready``         north  M5     189.228    189.228
``s_axi_awready``        north  M5     189.612    189.612
``s_axi_rvalid``         north  M5     189.708    189.708
``s_axi_wdata``    31:0  north  M5     189.900    195.660
``s_axi_bready``         north  M5     190.572    190.572
``s_axi_bvalid``         north  M5     190.764    190.764
``s_axi_bresp``    1:0   north  M5     190.860    190.956
``sym_data``       23:0  east   M4     43.212     60.780
``sym_last``             east   M4     61.548     61.548
``sym_valid``            east   M4     61.740     61.740
``sym_ready``            east   M4     61.836     61.836
``scan_in``        15:0  south  M5     52.524     302.700
``scan_en``              south  M5     57.516     57.516
``scan_out``       15:0  south  M5     66.348     307.212
``br_q``           47:0  west   M4     80.076     161.772
``br_i``           47:0  west   M4     81.804     156.012
``br_valid``             west   M4     133.260    133.260
``br_sof``               west   M4     139.788    139.788
=================  ====  =====  =====  =========  =======

The bits of a port are not in order along the edge, because the pin placer ordered the
pins within each edge's region. The scan pins take one slot for each chain's input and
output, from chain 0 in the west to chain 15 in the east, and ``scan_en`` shares the slot of
chain 0.

Keep-out
--------

The square from (2.16, 2.16) to (44.442, 44.442), a fifth of the core height on a side, is
kept for the chip's process monitor. It holds no cell or macro of the block and no block
wiring on M1 to M3. The block's power grid crosses it on M5 to M9, and block signal wires
may cross it on M4 to M7.

The abstract writes the keep-out's M1 to M3 routing blockages as obstructions and merges
them with those of the cells around it, so the LEF blocks M1 to M3 over the whole keep-out.
A chip that places its monitor there must take those obstructions off the keep-out in the
copy of the LEF that its tools read.

Supply and bumps
----------------

``VDD`` and ``VSS`` are pins on the block's M9 straps, each 1.8 wide and running from
y 2.151 to 213.579. The VDD straps are centered at x = 7.66 + 6k (52 straps, to 313.66) and
the VSS straps at x = 4.66 + 6k (53 straps, to 316.66). M8 runs under them at the same
pitch in the other direction.

The chip feeds each rail from bumps 50 apart in both directions, VDD from (25, 25) and VSS
from (50, 50), so the two rails are half a pitch apart. The chip's bump map follows the
block's straps. A bump column stands on the strap of its rail nearest its nominal column,
and its pad, 16 on a side, covers three straps of that rail. Each rail has 24 bumps on the block, in
the columns below (same generated block as the pin map).

====  ==============  ===========  ============================  =================
rail  nominal x (um)  bump x (um)  M9 straps under the pad (um)  rows y (um)
====  ==============  ===========  ============================  =================
VDD   25              25.66        19.66, 25.66, 31.66           25, 75, 125, 175
VDD   75              73.66        67.66, 73.66, 79.66           25, 75, 125, 175
VDD   125             127.66       121.66, 127.66, 133.66        25, 75, 125, 175
VDD   175             175.66       169.66, 175.66, 181.66        25, 75, 125, 175
VDD   225             223.66       217.66, 223.66, 229.66        25, 75, 125, 175
VDD   275             277.66       271.66, 277.66, 283.66        25, 75, 125, 175
VSS   50              52.66        46.66, 52.66, 58.66           50, 100, 150, 200
VSS   100             100.66       94.66, 100.66, 106.66         50, 100, 150, 200
VSS   150             148.66       142.66, 148.66, 154.66        50, 100, 150, 200
VSS   200             202.66       196.66, 202.66, 208.66        50, 100, 150, 200
VSS   250             250.66       244.66, 250.66, 256.66        50, 100, 150, 200
VSS   300             298.66       292.66, 298.66, 304.66        50, 100, 150, 200
====  ==============  ===========  ============================  =================

The block's share of the static drop is counted from these bumps to its cells, with each
256-word SRAM at 2 mW and each register file at 1 mW. The chip's drop from its supply to
the bumps comes on top.

====  =======================  ========================
rail  limit                    block's drop
====  =======================  ========================
VDD   3% of 0.63 V (18.9 mV)   see runs/ (closing run)
VSS   3% of 0.63 V (18.9 mV)   see runs/ (closing run)
====  =======================  ========================

Clocks
------

``clk`` runs at 1.4 GHz (714 ps). ``axi_clk`` runs at 700 MHz and is divided from ``clk``
by the chip's clock unit, with its rising edges on every other rising edge of ``clk``. Both
are created at phase 0 on their own ports and timed together as related clocks, so the
chip must bring their rising edges to the ports together. No clock is generated inside the
block. Each clock has its own tree from its port, and ``axi_clk`` carries buffers at its
root that match its latency to that of ``clk``.

The table gives insertion delay and skew from each port with an ideal edge at the port,
measured one corner a session (run R13). A sink's latency is the middle of its early and
late arrival with the constraints' derates.

=======  ======  =========  ======  =====  =====  =====  =====
clock    corner  sinks      count   mean   min    max    skew
=======  ======  =========  ======  =====  =====  =====  =====
clk      SS      registers  21,419  276.1  269.5  335.5  66.0
clk      SS      macros     28      300.6  282.1  342.1  60.0
axi_clk  SS      registers  431     276.3  275.1  277.5  2.4
clk      FF      registers  21,419  169.9  160.2  205.6  45.4
clk      FF      macros     28      182.7  169.0  211.4  42.4
axi_clk  FF      registers  431     165.6  164.2  168.1  3.8
=======  ======  =========  ======  =====  =====  =====  =====

With the ``BUFx2`` driver of the constraints on each clock port, as the block was closed,
the register means read 291.7 (``clk``) and 282.8 (``axi_clk``) at SS and 177.2 and 168.6
at FF. The ``clk`` port loads its driver with 2.74 fF at SS against 0.89 fF for
``axi_clk``, so the chip's own drivers set part of the phase between the two trees.

The paths between the two clocks bound how far ``axi_clk`` may stray from ``clk`` at the
ports. Their worst slack with ideal edges at both ports, uncertainty included (run R13):

================  ======  =====  =====
paths             check   SS     FF
================  ======  =====  =====
clk to axi_clk    setup   216.8  260.5
clk to axi_clk    hold    80.5   30.7
axi_clk to clk    setup   76.2   360.8
axi_clk to clk    hold    66.2   21.5
================  ======  =====  =====

A rising edge of ``axi_clk`` may therefore reach its port at most 30.7 ps after the
matching edge of ``clk`` (hold of ``clk`` to ``axi_clk`` at FF) and at most 21.5 ps before
it (hold of ``axi_clk`` to ``clk`` at FF).

In the shift mode both clocks run at 10 ns, in phase.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are active low,
asserted asynchronously and released through two-stage synchronizers, one for each reset
in each clock domain, so their release needs no timing at the ports. The wire from each
reset port to its synchronizers is bounded to 714 ps in both modes. Every other register
takes its reset synchronously from its domain's synchronizer, so both clocks must run
while a reset is released. At power-up both resets are asserted.

==============  ========================================  ========================================
reset alone     at the ports while asserted               at the ports after release
==============  ========================================  ========================================
``rst_n``       ``sym_valid`` low. Branch samples are     The datapath takes the committed
                dropped and counted (``RESET_DROPS``).    settings before it accepts a block.
                The AXI4-Lite port works on with          ``sym_valid`` stays low until the first
                settings and status kept, but an access   block combined with weights learnt since
                to ``PILOT_REF`` or ``ESTIMATE`` ends at  the reset.
                once with SLVERR and reads 0. ``STATUS``
                bit 0 reads 1.
``axi_rst_n``   ``s_axi_bvalid``, ``s_axi_rvalid``,       The three ready outputs rise at the
                ``s_axi_awready``, ``s_axi_wready`` and   third rising edge of ``axi_clk`` after
                ``s_axi_arready`` low, and a transaction  ``axi_rst_n`` rises. Writable settings
                in progress ends without a response. The  and the committed set are at their
                datapath and the symbol port run on.      defaults and a pending commit is gone.
==============  ========================================  ========================================

Scan
----

Every register except the reset synchronizers is a scan flop (LVT ``SDFHx1`` to
``SDFHx3``) on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched by location after the first global placement, each over one slice of the block
from west to east, and ``axi_clk`` flops join a chain in one run with a ``DLLx1`` lockup
latch at each change of clock. The scan flops have an inverting output only, so each
chain inverts or not by its count of inversions. Counts are from ``tests/scan/chains.py``
on the routed netlist of run R13, and the netlist of run E13 gives the same chains.

==================  ======  ==============  ======================
chains              flops   lockup latches  scan_in to scan_out
==================  ======  ==============  ======================
0 to 6, 11 to 14    1,365   0               inverting
7, 15               1,366   0               not inverting
8, 9, 10            1,365   2 each          inverting
==================  ======  ==============  ======================

The chains hold 21,842 scan flops. ``scan_en`` high selects shift, with both clocks at
10 ns in phase, and reaches the flops and the test enables of the clock gates through a
buffer tree. In the functional mode ``scan_en`` must be held low. The functional
constraints hold it there by case analysis, so the timing models have no arc on
``scan_en``, and shift is timed from ``fde_shift.sdc`` with the netlist and SPEF.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers on the built tree,
which the written SDC gives as a ``-reference_pin``. Every input is driven by a
``BUFx2_ASAP7_75t_R`` in the constraints, and each port has a buffer of its own in the
block.

============================================  ===========  =========  ==========  =========
ports                                         clock        input max  output max  load (fF)
============================================  ===========  =========  ==========  =========
``br_valid``, ``br_sof``, ``br_i``, ``br_q``  ``clk``      250
``sym_ready``                                 ``clk``      285
``sym_valid``, ``sym_data``, ``sym_last``     ``clk``                 285         4
``s_axi_*`` inputs                            ``axi_clk``  785
``s_axi_*`` outputs                           ``axi_clk``             785         8
``scan_en``, ``scan_in``                      ``clk``      250
``scan_out``                                  ``clk``                 250         4
============================================  ===========  =========  ==========  =========

Minimum delays are 0 on every port. ``rst_n`` and ``axi_rst_n`` have no budget, only the
714 ps bound inside the block. In the shift mode every port has 3000 ps each way against
the 10 ns clock.

Timing models
-------------

==================  ======  ==================================  ==============
model               corner  cell libraries                      conditions
==================  ======  ==================================  ==============
``fde_slow.lib``    slow    ASAP7 SS NLDM, RVT, LVT and SLVT    0.63 V, 100 C
``fde_fast.lib``    fast    ASAP7 FF NLDM, RVT, LVT and SLVT    0.77 V, 0 C
==================  ======  ==================================  ==============

Each model holds the setup and hold checks of the inputs against their clock, the
clock-to-output arcs, the delay of each clock tree from its port, the minimum period and
pulse width, and pin capacitances and limits, all with the functional constraints' derates
(5% on cells and wires, 10% on the macros). The SRAM and register-file macros have one
typical view, which serves both corners, so every figure through a macro is an estimate.

Figures of the models (run R13):

====================================  ==============  ==============
figure                                fde_slow.lib    fde_fast.lib
====================================  ==============  ==============
``clk`` tree, early to late           259.3 to 346.8  156.7 to 214.3
``axi_clk`` tree, early to late       255.6 to 283.0  155.0 to 170.7
``clk`` minimum period                705.8           500.6
``axi_clk`` minimum period            1150.8          562.0
``clk`` pin capacitance (fF)          2.74            3.20
``axi_clk`` pin capacitance (fF)      0.89            0.97
====================================  ==============  ==============

The tree delays are for a rising edge with an ideal transition at the port. The chip
balances its clock to each copy from them.

The two hand-offs
-----------------

The ECO moves no macro, pin or keep-out, so the outline, pin map, keep-out, supply pins and
bump map above hold for both hand-offs. Netlist, GDS, timing models, SPEF and SDC differ.

================================  ===========================  ==================================
item                              closed hand-off              ECO hand-off
================================  ===========================  ==================================
database                          layout flow (``build/fde``)  ECO (``build/eco``)
cell libraries                    installed ASAP7 kit          updated kit (``build/kit/lib``),
                                                               banned cells removed
extraction rules                  installed kit                updated kit, M1 to M7
                                                               capacitance 8% higher
macro views                       installed kit                installed kit
views                             ``build/handoff/closed``     ``build/handoff/eco``
================================  ===========================  ==================================

A chip that is built on the updated kit takes the ECO hand-off whole, because the closed
models and SPEF are timed with cells and wire capacitances that the update changes. Pin
map, bump columns and scan chains are the same in both. The clock trees and the models
differ as below, each hand-off measured as in the sections above (runs R13 and E13).

=======================================  ==============  ==============  ============
figure                                   closed (R13)    ECO (E13)       difference
=======================================  ==============  ==============  ============
``clk`` register mean, SS                276.1           282.7           +6.6
``clk`` register skew, SS                66.0            69.0            +3.0
``clk`` macro mean, SS                   300.6           307.5           +6.9
``axi_clk`` register mean, SS            276.3           277.6           +1.3
``clk`` register mean, FF                169.9           173.8           +3.9
``clk`` register skew, FF                45.4            47.4            +2.0
``clk`` macro mean, FF                   182.7           186.9           +4.2
``axi_clk`` register mean, FF            165.6           166.2           +0.6
register means with ``BUFx2``, SS        291.7, 282.8    298.5, 284.2    +6.8, +1.4
register means with ``BUFx2``, FF        177.2, 168.6    181.1, 169.3    +3.9, +0.7
``clk`` to ``axi_clk`` setup, SS         216.8           199.5           -17.3
``clk`` to ``axi_clk`` hold, FF          30.7            33.5            +2.8
``axi_clk`` to ``clk`` setup, SS         76.2            64.2            -12.0
``axi_clk`` to ``clk`` hold, FF          21.5            21.4            -0.1
slow model ``clk`` tree                  259.3 to 346.8  265.4 to 356.3  +6.1, +9.5
fast model ``clk`` tree                  156.7 to 214.3  160.6 to 220.3  +3.9, +6.0
slow model ``axi_clk`` tree              255.6 to 283.0  256.8 to 284.2  +1.2, +1.2
fast model ``axi_clk`` tree              155.0 to 170.7  155.6 to 171.3  +0.6, +0.6
``clk`` minimum period, slow, fast       705.8, 500.6    710.1, 511.8    +4.3, +11.2
``axi_clk`` minimum period, slow, fast   1150.8, 562.0   1173.5, 572.1   +22.7, +10.1
``clk`` pin capacitance, slow, fast      2.74, 3.20      2.78, 3.24      +0.04, +0.04
``axi_clk`` pin capacitance, slow, fast  0.89, 0.97      0.92, 1.00      +0.03, +0.03
=======================================  ==============  ==============  ============

The ``axi_clk`` root buffers match the two trees on the installed kit only. On the updated
kit the ``clk`` registers are reached 5.1 ps later than the ``axi_clk`` registers at SS
and 7.6 ps later at FF. The other crossing slacks of run E13 are 255.2 (``clk`` to
``axi_clk`` setup, FF), 86.7 (``clk`` to ``axi_clk`` hold, SS), 354.3 (``axi_clk`` to
``clk`` setup, FF) and 66.1 (``axi_clk`` to ``clk`` hold, SS). With the ECO hand-off a
rising edge of ``axi_clk`` may reach its port at most 33.5 ps after the matching edge of
``clk`` and at most 21.4 ps before it.

Two copies on the chip
----------------------

The chip instantiates ``fde`` twice, and each copy is the same hand-off. Flat timing of the
chip reads each copy's SPEF for its own instance. Placing two copies needs the following.

* Orientation. Both copies stand in orientation N. A mirrored copy (FN) would have its
  keep-out in the southeast corner, its branch and symbol pins on the other edges, and its
  VDD and VSS straps interleaved the other way, so its bump columns and drop would have to
  be worked out again and its pins put on the chip's tracks at the mirrored positions.
* Spacing. The origins of the two copies are a whole number of bump pitches apart (50 in
  x and in y), so that the chip's bumps fall on each copy as in the bump table. The
  nearest such placements are 350 apart side by side, which leaves 28.538 between the
  copies, or 250 apart one above the other, which leaves 34.270. The gap must also carry
  the chip's wiring to the pins that face it (symbols of the west copy and branches of the
  east copy side by side, or AXI4-Lite, clock and reset pins of the south copy and scan
  pins of the north copy stacked).
* Keep-out. Each copy brings its own keep-out in its southwest corner, with the LEF
  obstructions there to be lifted wherever the chip places a monitor.
* Supply. Each copy is fed by its own 24 bumps a rail, and the drop limit holds for each
  copy with the chip's drop on top. The two grids meet only through the chip's bumps.
* Clocks. Each copy takes ``clk`` and ``axi_clk`` from the chip's clock unit, with
  ``axi_clk`` from 21.5 ps early to 30.7 ps late against ``clk`` at that copy's ports (21.4
  and 33.5 with the ECO hand-off). No path runs between the copies, so skew between them
  matters only to chip logic that serves both, which is timed against each copy's own
  model.
* Resets. Each copy has its own ``rst_n`` and ``axi_rst_n``, so one carrier's core can be
  reset while the other runs. Each reset needs a clean asynchronous edge at its port and
  running clocks at its release.
* Scan. The chip's test controller sees 32 chains, 16 a copy, with the lengths and
  polarities of the scan table, and shifts both copies with all four clocks at 10 ns in
  phase.
