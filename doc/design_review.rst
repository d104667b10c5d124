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
