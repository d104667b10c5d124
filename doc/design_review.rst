Parsnip-FDE design review
=========================

The plan was reviewed before design work against the requirements alone, and a second
time by reading the plan and the requirements after the first corrections. Each finding
below was worked through with a concrete case, fixed in the specification (Parsnip-FDE
specification) and given a test or run. Severity is high where symbols would be wrong or
lost in normal operation, medium where a fault or an unusual input is needed, and low for
a margin.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Forward spectra are bit-reversed, four to a word. A natural-order inverse needs one
       read of the combined spectrum per bin while the next combine writes the same
       single-port macro: 160 accesses in 128 cycles.
     - high
     - The combine reads four bin groups at a time and writes through a 4 x 4 transpose,
       so each combined word holds four consecutive bins and the inverse reads one word
       per four cycles. The combine of block b+2 waits for the inverse of block b.
     - RTL assertions on macro accesses and combined-word overwrite; bench run
       ``workload``.
   * - R2
     - A fixed slot plan breaks at 1344 cycles a block or with one late sample: the
       inverse of block b meets a lane still busy with block b+2.
     - high
     - The scheduler follows the input, with a flush time-out of two rated block periods.
     - Bench run ``rates`` (0.25 samples a cycle, random gaps, input stopping).
   * - R3
     - At 1200 cycles a block unread window samples are overwritten; a ``br_sof`` 100
       samples early cuts a short block into busy lanes.
     - high
     - A block less than ``2560/LANES`` cycles after the previous accepted one is dropped
       and counted; a misplaced or missing ``br_sof`` restarts or loses the frame and is
       counted.
     - Bench run ``drops``.
   * - R4
     - After a core reset the first pilot averages into unwritten estimates and block
       P0+1 is combined with an unwritten bank.
     - high
     - Estimates and banks are marked empty at reset, the first pilot takes ``Hn``
       outright, and nothing is sent before the first block combined with a written bank.
     - Bench runs ``startup`` and ``core_reset``; gate-level runs from random starts.
   * - R5
     - At three lanes a weight pass started after the last spectrum ends at 2176 cycles,
       against a limit of 1706.
     - high
     - The weight pass streams behind the pilot's last forward output; ``p + q < 160``.
     - ``FIGURE pilot_weights_cycles`` in ``workload``; short runs at ``LANES`` = 1 and 3.
   * - R6
     - A 2000-cycle ``sym_ready`` stall lets block b+2's inverse overwrite the predictor
       buffer that block b is still read from.
     - high
     - A buffer is busy until its last symbol has left; an inverse that finds it busy is
       discarded and counted.
     - Bench run ``stalls``.
   * - R7
     - An AXI reset pushes defaults into the datapath, and a block straddling a boundary
       is sliced under two orders.
     - medium
     - Settings take effect by commit at a block boundary and travel with the block; an
       AXI reset never touches the datapath copy.
     - Bench runs ``axi_reset`` and ``settings``.
   * - R8
     - A 12 x 12 multiply, its 24-bit add and a reset gate take about 720 ps at SS in LVT.
     - medium
     - Pipelining by logic depth, resets on control registers only, LVT registers.
     - Placed timing at SS with scan, clock gates and derates; SLVT share per placement.
   * - R9
     - Swapping SLVT flops and banned cells alone would exceed the 8% ECO limit.
     - medium
     - Synthesis and repair never use a banned cell.
     - Banned-instance count in the run table from the first synthesis.
   * - R10
     - Point feeds 50 um apart on thin M9 leave 2.7% drop at 1.6 W/mm2.
     - medium
     - Each bump is modelled as a 16 um footprint on the M9 straps.
     - IR drop at each placement and at sign-off.
   * - R11
     - 2 KB of pilot reference and 8 KB of estimates do not fit a 4 KB map.
     - medium
     - 14-bit byte addresses, a 16 KB map.
     - Bench run ``startup`` (whole reference written and read back, every estimate read).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The pilot's window starts with 128 data samples that the reference does not
       describe, an error only 4.8 dB below the estimate. After power-up they are
       unwritten words.
     - high
     - The pilot is a 256-symbol body between 64-symbol zero guards; its windows are
       zeroed outside positions 96 to 415, and the reference is computed from the same
       zero-padded sequence. A block whose window was not received since the core reset
       is dropped and counted.
     - Model error and symbol error rate on a multipath channel (Parsnip-FDE
       verification); bench runs ``workload`` and ``startup``.
   * - S2
     - MMSE weights advance a branch that arrives late. With outputs 128 to 511 kept, a
       branch 20 samples late wraps round in the last 20 symbols of every block.
     - high
     - Outputs 64 to 447 are kept and ``br_sof`` comes with the pilot's 65th symbol, so
       the equalizer may reach 64 samples either way.
     - Test channel with one branch 20 samples behind another in the generated cases;
       ``workload``.
   * - S3
     - With ``sym_ready`` registered before use, an accepted symbol is either offered
       twice or a symbol is lost; the same holds for ``s_axi_bready`` and
       ``s_axi_rready``.
     - high
     - The ready inputs steer the load of their output registers directly, with a small
       buffer behind them, within the port budgets.
     - Bench run ``stalls`` (random ready pattern); AXI runs with ready held low.
   * - S4
     - A pilot that arrives while software is still loading the reference makes the first
       estimate from an unknown reference and uses up the first-pilot rule.
     - high
     - The committed setting ``enable`` is 0 by default; blocks are dropped until it is
       set, and the first pilot after enabling takes ``Hn`` outright.
     - Bench run ``startup``.
   * - S5
     - After a core reset alone the datapath's settings are either defaults or unknown,
       while AXI still reads back the committed values.
     - medium
     - A committed set, kept apart from the writable registers and reset only by the AXI
       reset, is reloaded into the datapath after every core reset.
     - Bench run ``core_reset``.

Closure review
--------------

The third review read the first whole sign-off run (layout R11) and its records. Its
findings concern the layout, the checks and the records, not the function.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - C1
     - Static drop of 4.54% on VDD and 4.35% on VSS against 3%, at the lane's register
       files. A register file draws about 7.9 mW through a few M4 pins, and only two thin
       M5 straps of each rail crossed the smallest one.
     - high
     - Each register file has its own M5, M6 and M7 straps over its outline, tied into the
       core grid's M8 straps. The core grid elsewhere is unchanged.
     - Flow estimate at placement (runs, record 08) and the sign-off ``ir`` check of the
       closing run (record 09).
   * - C2
     - The flow's drop estimate (85 mW at placement, 390 mW after routing) did not predict
       sign-off's 189 mW, and missed the hot spot.
     - medium
     - The estimate takes the workload's power of the last sign-off power run
       (``flow/workload_power.csv``, macros by name and cells in 5 um bins) and adds the
       specified macro power.
     - Record 08: the estimate finds sign-off's hot spot and reads it a third higher;
       record 09 sets its figure beside sign-off's.
   * - C3
     - The bump feed points were derived by an awk program inside the Makefile, although
       they are the bump map that the chip follows.
     - low
     - ``flow/bumps.py`` writes them from the M9 straps and the flow's bump settings, for
       the estimate and for sign-off, and the layout flow's document describes the bump
       map (Power grid, Bump map).
     - Its points equal the awk program's on layout R12 (360 a rail); the ``ir`` check of
       the closing run reads them.
   * - C4
     - The whole run was made without ``--record``.
     - low
     - ``make signoff`` records both whole runs.
     - ``runs/signoff.csv``.
   * - C5
     - The open list held a row for the planned size, which states no miss.
     - low
     - The specification's Size section gives the one-lane size, and the locked cell count
       is the planned size that the size check applies. The row is removed.
     - Sign-off ``size`` check.
   * - C6
     - The weight engine was kept out of the mutant draw because the mutation front end
       misread its byte-strobe merge.
     - medium
     - The merge is written with a byte mask and constant selects, which changes no
       function, and the unit is back in the draw.
     - Unit bench of the frequency-domain units, the bench runs, ``equiv`` and ``rtl`` of
       the closing run; mutants 28 of 30 and 17 of 20 with the unit drawn.
   * - C7
     - Survivors of the mutant draw stood with reasons instead of tests.
     - medium
     - An extra bench binds a monitor to every kit clock gate and counts the edges each
       passes against the work seen at the ports; checkers bound into the scheduler and
       the spectra store run at one, two and three lanes and fail if the bank hold or a
       bank conflict is ever reached.
     - The lane clock enable stuck at 1 is caught (29 of 30); the four survivors that no
       input reaches stay listed with the checkers' margins (Parsnip-FDE verification).
   * - C8
     - The run records showed no worst paths, though the ECO adds 8% of capacitance to
       them.
     - low
     - The closing record lists the ten worst setup paths at SS and hold paths at FF with
       logic levels and wire share (``flow/worst_paths.tcl``).
     - Record 09.
   * - C9
     - The README's figures did not all name their run, the utilization at the start was
       given without where it was measured, and the picture was a wall of signal routing.
     - low
     - Every figure names its run and commit; the utilization row gives the floorplan's
       own cell report at placement beside sign-off's figure; the picture is a labelled
       floorplan, and the routed view stays in ``runs/``.
     - README.

Sign-off from make
------------------

The first ``make signoff`` from a clean checkout, after release 1.0, rebuilt both layouts
and passed the project's own checks, but both whole sign-off runs failed ``slack`` and
``clocks`` in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - M1
     - The layout's make include exported ``FDE_SCAN_EN_FREE=1`` to every recipe, and the
       functional constraints dropped the case analysis of ``scan_en`` when it was set. The
       sign-off runs of ``make signoff`` therefore timed ``scan_en`` as a functional input
       to 21,842 scan-enable pins (setup -1.24 ns at SS) and held every scan flop to the
       port-skew budget (58.9 ps against 35.7). The runs of release 1.0 were started
       outside make and did not see it.
     - high
     - The functional constraints hold ``scan_en`` low wherever they are read. The layout
       scripts release the case analysis after reading them (``release_scan_enable``), and
       nothing that the flow exports changes what the constraints say. The layout moved
       from the clock tree on and is recorded as run R14.
     - The whole runs of one ``make signoff`` from a clean checkout (runs, record 11).

Area recovery at one lane
-------------------------

The change that builds the weight engine and the combiner half as wide at one lane
(Parsnip-FDE specification, Unit widths) was reviewed twice before its RTL: once on the
plan, whose first draft took four cycles a bin (A1 to A5), and once on the changed
specification by a reviewer who had only the requirements and the specification (R11-1 to
R11-5). The runs named below were made on the narrowed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - A1
     - At four cycles a bin, a data block accepted one cycle after the time-out that queues
       the inverses of the two blocks before it had its combine run until 13,408, while the
       next time-out could queue its inverse at 12,801.
     - high
     - Two cycles a bin: in the same case the combine ends by 4703 cycles after the block,
       417 before its inverse can be queued. The scheduler also issues an inverse only
       after its combine has written its last word.
     - Run ``timeout_data`` at one lane, bit for bit. The combine checker's smallest
       margins at one lane are 2130 cycles to the inverse and 1029 to the next lane write
       of the bank (Parsnip-FDE verification, Other lane counts).
   * - A2
     - At four cycles a bin, a pilot accepted one cycle after a time-out had its last
       weight written 5223 cycles after its last sample, over two block periods.
     - high
     - Two cycles a bin, about 4200 cycles in the same case.
     - Run ``timeout_pilot``: the bound pilot checker measures 4194 cycles at one lane
       (limit 5120) and agrees with ``PILOT_LAST`` to the cycle.
   * - A3
     - The weight pass and the combine overlap, so they cannot share a multiplier.
     - medium
     - No sharing: each unit keeps its own multipliers.
     - The unit benches of the frequency-domain units at one, two and three lanes.
   * - A4
     - The spectra-bank hold assumed a reader done within 576 cycles of its start.
     - medium
     - ``HOLD`` is derived from the reader's length at each lane count: 573 at one lane,
       61 at two and three. At one lane it lies beyond the 8-bit bank age, so a forward
       waits there for the reader to end.
     - The hold and bank-conflict checkers at one, two and three lanes; the closest
       branch-0 forward after its reader started is 1500 cycles at one lane.
   * - A5
     - An access to the pilot reference or the estimates that meets a pass waits up to
       1024 + q cycles at one lane, twice as long as before.
     - low
     - The interface states the bound, and that a pilot reference access is served in a
       cycle the pass leaves free, with the outcome for each bin.
     - Run ``pass_access`` at one lane, and the unit bench's pilot reference writes during
       a pass (one bin before and one after the pass reads it).
   * - R11-1
     - The time-out case was worked only at one lane. At two lanes a pilot accepted one
       cycle after a time-out has its weights 2658 cycles after its last sample, over 2560,
       because the second owed inverse waits for the combined spectrum's read port at the
       head of the queue. At three lanes a reviewed case reaches about 1810 against 1706.
     - medium
     - None in the RTL: two and three lanes are outside sign-off. The specification states
       the miss, and the runs stay in as listed misses.
     - Run ``timeout_pilot`` fails at two lanes (``PILOT_MAX`` 2658 against 2560). Run
       ``timeout_pilot_late`` builds the three-lane case and measures 1636 cycles there
       (limit 1706), so the reviewed 1810 is not reached. It gives 2402 at two lanes and
       3682 at one (Parsnip-FDE verification, Runs).
   * - R11-2
     - The Size section and the outline did not reflect the narrowed units.
     - medium
     - The RTL is frozen again and the outline sized anew at 63% at the start.
     - Synthesis figures in the specification (Size); the floorplan check.
   * - R11-3
     - The stated reason for separate multipliers does not hold at one lane, where the pass
       and the combine are at least 456 cycles apart.
     - low
     - The specification gives the real reason: they overlap at two and three lanes, and
       sharing would put a multiplexer in front of every multiplier.
     - None needed.
   * - R11-4
     - The parity of a spectra bank was not defined. Read as the index in the frame, blocks
       2560 cycles apart at one lane would all use one bank.
     - low
     - The parity is that of the count of accepted blocks, as the scheduler keeps it.
     - Run ``sof``: with its 1200-cycle blocks at two lanes every other block is dropped,
       so consecutive accepted blocks share their index parity. It passes at one, two and
       three lanes.
   * - R11-5
     - The predictor buffers' allowance for ``sym_ready`` held low was given only at two and
       three lanes.
     - low
     - The specification gives 4213 cycles at one lane, and 2677 when the input stops.
     - Run ``ready_hold`` at one lane, with each stall from the first offered symbol of a
       block. 4212 cycles leave the inverse two blocks later 1 cycle to spare (allowance
       4213), 4214 cycles lose that block alone and ``NP_DISCARDS`` reads 1, and 2676
       cycles after the input stops leave 1 cycle (allowance 2677).
   * - R11-6
     - At two lanes, after a time-out, a branch-0 forward reaches the bank hold up to 60
       cycles after the combine of its bank started (``timeout_data``). The hold mutants
       of the scheduler therefore describe a reachable condition at two lanes.
     - low
     - None: the hold works as specified, the run passes with 101 cycles to the next lane
       write, and a copy of the RTL without the hold gives the same output with 41.
     - Run ``timeout_data`` at two lanes, in which the hold checker fails by design.

Two-lane derivative
-------------------

The plan of the two-lane derivative (Parsnip-FDE specification, Two-lane derivative) was
reviewed once before design work, against the requirements and the plan (D1 to D5). The
derivative's specification was reviewed once more before its RTL changes, by a reviewer who
had only the requirements and the changed documents: the specification, the units and the
interface (S1 to S10). The runs named below were made on the RTL with the lane boundary and
the issue rule of two lanes, and those at two and three lanes lie outside the one-lane
product's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - D1
     - At two lanes an inverse issued by the time-out could read a slot before its combine
       ended: a data block accepted one cycle after a time-out, and a steady input of one
       block every 2561 cycles repeats it.
     - medium
     - An inverse is issued only after its block's combine has written its last word.
     - Runs ``timeout_data`` and ``timeout_steady`` at two lanes, bit for bit. The combine
       margin to each inverse is never negative, 131 cycles at the least, and
       ``timeout_steady`` measures 2152 cycles pilot to weights (Parsnip-FDE verification,
       Runs and Other lane counts).
   * - D2
     - The derivative has no stock-kit closure and no ECO.
     - low
     - Not adopted: both levels are closed directly on the updated kit, and synthesis and
       repair never use a banned cell.
     - Not run: the derivative's sign-off runs on the updated kit's corners and the cell
       report over both levels.
   * - D3
     - The outline estimate missed 63% at the start, with the keep-out left out and the
       lanes sized at 60%.
     - medium
     - Both levels are sized at 63% from trial syntheses of each level with the keep-out
       subtracted, and again at the RTL freeze.
     - Not run: the utilization report of both levels at the start of placement.
   * - D4
     - Shared RTL changes could alter the one-lane product's frozen database.
     - high
     - The one-lane build stays bit for bit that of release 1.1: every change to a shared
       module applies only at two lanes and above.
     - The synthesized one-lane netlist is byte for byte release 1.1's after the lane
       boundary, after the issue rule and at commit 364fc71 (93,789 instances). A clean
       build of commit d219aa1, which holds all of them, gives the synthesized netlist and
       the DEF of every layout stage from the floorplan to ``fde.def`` byte for byte as the
       release build of commit 03aca2f.
   * - D5
     - Four whole sign-off runs may not fit one session.
     - medium
     - The chains of the two products run side by side at fixed shares of the cores, and
       ``make signoff`` must finish within five hours.
     - Not run.
   * - S1
     - The lane's 0.160 ns on ``out_*`` held 0.140 ns of flop, inverter, port buffer and
       uncertainty and left 0.020 ns for the lane's own clock insertion delay and the skew
       between the levels. With the budget referred to the ``clk`` pin, an output register
       80 um from the pin at SS fails by 0.03 to 0.13 ns.
     - medium
     - The lane's budgets count from its port registers' clock, so its insertion delay uses
       none of them. The top's tree is balanced at SS, and 0.040 ns of skew between the
       levels is allowed at either corner. The lane keeps 0.160 ns on its inputs (0.120
       needed) and 0.200 ns on ``out_*`` (0.180 needed), and the top 0.554 and 0.514 ns.
     - Not run: the lane sign-off's port budget report at SS on ``out_*``, and the flat
       timing script's skew between the levels and hold at FF.
   * - S2
     - The time-out rule for an owed inverse whose combine still runs had two readings. Under
       the one that queues it at the end of its combine after a later acceptance, three
       lanes take 1808 cycles pilot to weights (1870 at the budgets) against 1706.
     - medium
     - The specification states the reading that the scheduler implements: from the time-out
       to the next acceptance an owed inverse is queued when its combine ends, and otherwise
       with the acceptance of the second block after its own or by a later time-out. The
       three-lane case then takes 1640 and 1702 cycles.
     - Run ``timeout_pilot_late`` at three lanes (block one cycle after the time-out, pilot
       one block period later): 1640 cycles. ``timeout_steady`` at two lanes: the phase B
       inverses issued at 5122, the phase A inverses at 3073.
   * - S3
     - The ``sym_ready`` allowances of 1653 and 799 cycles at two and three lanes hold only
       for uninterrupted rated input. After the input stops, two inverses that share a
       buffer start 2048 cycles apart at two lanes and 1535 at three.
     - medium
     - The specification and the interface give both allowances: 1141 cycles at two lanes,
       628 at three and 2677 at one under any input, and 1653, 799 and 4213 at the rated
       rate. At one lane ``ready_hold`` already measured 4213 and 2677.
     - Run ``ready_stop`` at two lanes: a stall of 1141 cycles leaves the last inverse 0
       cycles to spare, and one of 1142 loses that block alone. It passes with no discard at
       one lane and loses the two blocks at three.
   * - S4
     - The time-out and the acceptance of a block 2560 cycles after the one before fall in
       the same cycle, and the plan did not order them. Taking the time-out would put the
       pilot's branch 3 at 1026 and pilot to weights at 2087 + p + q.
     - low
     - The scheduler takes the acceptance and not the time-out, and the specification says
       so. The bound 2086 + p + q (2152, 2214 at the budgets) holds.
     - Run ``timeout_tie``: 44 acceptances in the cycle of the time-out with the time-out not
       taken at one and two lanes, pilot to weights 1640 cycles at two lanes.
   * - S5
     - The reset mask of the lane outputs had no stated margin at the noise predictor, two
       stages behind the lane pins. Applied there, a one-cycle reset would let a stale word
       through.
     - low
     - None in the RTL: the mask acts at the lane pins, ahead of the two stages, which take
       the core reset themselves, so every consumer has as many cycles to spare as the
       reset is long, two at least. The units document and the specification state it.
     - A copy of the lane-count build with forced resets of one and two cycles, 1 to 4
       cycles before an inverse's first word reached the lane pins: no lane word after the
       reset, ``sym_valid`` low. With the mask held off, stale words and an inverse without
       its ``np_info`` at the noise predictor. A four-state simulation was not run.
   * - S6
     - The top's core was rounded down to 890 rows, 63.04% at the start.
     - low
     - 891 rows: a core of 360.882 x 240.570 um, a 48.114 um keep-out, 84,502 um2 usable and
       62.9%. The lane column still fits (240.00 of 240.57 um).
     - Not run: the floorplan check on utilization, and the locked outline at the
       derivative's freeze.
   * - S7
     - The one-lane schedule table did not follow the latency and pass offset of the two-lane
       rules, so its figures could not be checked.
     - low
     - The table follows the same rules, with q of the one-lane pass taken as its end less
       1024 cycles (30): 3172 cycles rated and 4195 after a time-out, 4261 at the budgets,
       against 5120. The limits hold, and release 1.1's figures are unchanged.
     - Runs ``workload`` and ``timeout_pilot`` at one lane: 3172 and 4194 cycles, as release
       1.1 measured.
   * - S8
     - Small errors: the phase B combine's end after the time-out (7 + p + q), the cycle of
       the phase B queueing (5122), the bank margin (510), the origin of the 548-cycle
       latency, the ``rst`` port text at one lane and the newer combine at three lanes
       (2057 + p + q).
     - low
     - Corrected in the specification.
     - The bench's printed figures; none needed beyond them.
   * - S9
     - The pass and combine overlap figures could not be reproduced.
     - low
     - Recomputed: about 150 cycles of overlap at three lanes, 21 cycles apart at two lanes
       (35 of overlap with the combine's q at its budget), 533 apart at one lane.
     - A probe of the pass and combine times in a copy of the lane-count build.
   * - S10
     - The issue rule referred to a room rule that the acceptance rules did not list.
     - low
     - Frames and drops states the rule (two free queue entries and a free block record,
       counted in ``DROP_EARLY``), which never binds in the cases worked.
     - The queue room check of the lane-count runs: at most 2 of 8 entries and 1 of 4
       records in use when a block completes, no block dropped for room.

The three-lane bound of the specification, 1575 + p + q (1641 cycles), stood against 1667
that ``axi_reset`` measures at three lanes. There the pilot's branch 1 still writes its
spectra bank when the weight pass starts, lane writes take the macro pair that the pass
reads, and the pass falls 27 cycles behind. The specification now gives that loss at three
lanes, with no bound, and the runs measure at most 1667 against 1706.

First pass of the derivative
----------------------------

The derivative's first pass (record 14: layout B5, the whole runs L4 of the lane and T3 of
the top, and the own checks over both levels) left five findings. Each was answered on the
closing layouts, B6 of commit 42d52a3 (record 15).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F1
     - The top's power limits gave power to the lane's three register files, which sign-off
       then looked for among the top's own macros. None stands there, since they are inside
       the hardened lane, so the power and ir checks of the top stopped in T2 and T3 and the
       top's drop was never measured.
     - high
     - The locked limits of ``fde2`` name only the top's own SRAMs (``fakeram_256x64`` and
       ``fakeram_256x128``, 2 mW each), and sign-off counts each lane copy at the power of
       the lane's own whole run. Counted so, the lanes were the top's worst points, and the
       top's bump lattice is moved 49 um east and 20 um north of the block's, which brings a
       bump of each rail within about 19 um of both lanes' middles.
     - The top's power and ir checks on B6: with each lane copy at L5's 56.2 mW, 262.4 mW
       in all. The block's bump lattice left VSS at 2.21% over lane 0 (P2). With the top's
       lattice moved over the lanes, T5 measured 1.66% on VDD and 1.86% on VSS, and
       ``make level-drop`` adds the levels to 2.59% and 2.83%.
   * - F2
     - The lanes' ``scan_in`` pins were open in the RTL and joined to the top's chains by the
       layout, so the top's functional equivalence compared a stitched pin with an open one
       and failed on 8 of 2,474 box inputs (T3).
     - medium
     - At two lanes and more the top's RTL joins each lane's four segment inputs to the
       ``scan_in`` ports of chains 4 to 7 (lane 0) and 8 to 11 (lane 1), and the stitch
       continues each chain from the lane's ``scan_out`` pin. The hold on the lane pins in
       ``[[inserted]]`` is gone. The lane's RTL and layout are unchanged.
     - equiv of the top in P1 and T5; the project's equivalence check of the routed top (2,474 box
       pins compared); the scan shift through the sixteen chains; the floorplan check, which
       now wants each lane segment entered straight from its chain's ``scan_in`` port. The
       one-lane build stays byte for byte release 1.1's (D5).
   * - F3
     - Six mutants of the lane (10, 12, 91, 93, 97 and 102) survived every bench, the lane's
       unit bench included, and six of the top.
     - medium
     - The top's mutant 91 is killed by the new run ``ready_stop_shifted``. The other eleven
       change a condition that no input reaches (a register-file read in a write cycle, two
       write cycles of a pair delay in a row, a count that runs without a start, a forward
       offered within the bank hold, two inverses pushed behind a queued one, both spectra
       readers on one bank). Each has a bound checker that fails on its condition, seen to
       fail on a planted copy of the RTL, and a row in ``signoff/pending``.
     - The lane-count runs (54 passed, 0 failed, 6 skipped) and the lane's unit bench at two
       lanes; the mutant checks of L6 and T5 (Parsnip-FDE verification, Mutants).
   * - F4
     - No run held ``sym_ready`` low at the rated rate for the two-lane allowance of 1653
       cycles. ``ready_hold`` is sized for one lane, and ``ready_stop`` holds it for 1141
       cycles only after the input stops.
     - medium
     - ``ready_hold_two`` holds ``sym_ready`` low for 1653 cycles and loses nothing, and
       ``ready_hold_two_over`` holds it for 1654 and loses exactly block 7, which
       ``NP_DISCARDS`` counts.
     - Both runs in the extra bench of ``fde2`` (T5) and in the lane-count runs at two lanes.
       With the lossless expected output, ``ready_hold_two_over`` fails at the missing block
       and at the count.
   * - F5
     - Flat setup was +1.3 ps on a path inside lane 0, against +6.3 ps in the lane's own run.
     - low
     - None to the design. The path (``u_twiddle4.coefficient[43]`` to a product register of
       ``u_twiddle4``) has +20.4 ps in the lane's own sign-off run. The 19.1 ps lie in its
       data path: flat timing reads the layout flow's extraction of the lane, which gives
       the path's nets 16 to 30% more wire capacitance than sign-off's own extraction, and
       three of its stages are each about 4.7 ps slower for it. The clock arrivals after the
       common point agree within 0.4 ps, and the derate on the top's tree, the lane pin's
       slew included, falls in the common part, which reconvergence pessimism removes
       (46.0 ps flat, 28.8 ps in the lane's run).
     - Flat timing on B6: setup +1.3 ps (the same path in lane 1), hold +7.2 ps at FF, skew
       between the levels -22.4 to +12.6 ps.
