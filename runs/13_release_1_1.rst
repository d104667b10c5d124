Release 1.1 by make signoff
===========================

Release 1.1 builds the weight engine and the combiner half as wide at one lane and gives the
block a new outline (record 12). Before the whole run the lock was copied again (the die
area now the frozen outline, 63,700 to 63,730 um2), the workload power map of the flow's
drop estimate was made again from the sign-off power run on layout R20, and two runs were
added: ``ready_hold`` (``sym_ready`` held low at the predictor buffers' allowance at one
lane, review finding R11-5) and ``timeout_pilot_late`` (a pilot one block period after a
data block accepted one cycle after a time-out, R11-1).

Power map
---------

The map of release 1.0 placed 23.6 of 41.1 mW of cell power on the new placement. Made
again from the sign-off power run on R20 (``make power-map``), it places all of it:

::

  ir: workload map workload_power.csv, 42.7 of 42.7 mW of cell power placed on cells
  ir: VDD 1.83% (12.8 mV) at g_lane\[0\].u_lane.u_stage3.u_bf.g_part\[0\].g_full.feedback_part\[15\]$_DFF_P_ (98.5, 187.1), 360 source points
  ir: VSS 2.36% (16.5 mV) at g_lane\[0\].u_lane.u_twiddle2.g_out\[0\].g_three_stage.partial\[112\]$_DFF_P_ (98.5, 197.6), 270 source points

The map feeds only the flow's drop reports, so the layout did not change: the release build
gives the ``fde.def`` and ``fde.v`` of run R20 byte for byte, and the same ECO database as a
separate build of commit 4af98b4. The closed layout of release 1.1 is therefore run R20, and
its ECO is recorded as run E20.

Bench runs
----------

Sign-off's bench takes twelve runs at most, and the design's list is full, so both new runs
stand in an extra bench of the same testbench in both sign-off configurations. Sign-off
plays them in its coverage and mutant checks, but not in its bench check, and a release
does not count them. ``tests/lanes/run_lanes.sh`` plays them at every lane count.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - one lane
     - two and three lanes
   * - ``ready_hold``
     - 4212 cycles low: no loss, 1 cycle to spare. 4214 cycles: exactly one block
       discarded and counted. 2676 cycles after the input stops: 1 cycle to spare.
     - skipped, since its stalls exceed the allowance there
   * - ``timeout_pilot_late``
     - pilot to weights 3682 cycles (limit 5120)
     - two lanes: 2402 cycles with the bank hold reached (a listed miss); three lanes:
       1636 cycles (limit 1706)

The specification's allowances are 4213 and 2677 cycles. The review had estimated about
1810 cycles at three lanes for the second run's case, which the run does not reach, since
the time-out queues only the older owed inverse there.

Whole run
---------

One ``make signoff`` (``SIGNOFF_JOBS`` 4, ``THREADS`` 6) in a clean checkout of commit
03aca2f with an empty build folder, and no other command in between, rebuilt synthesis, the
closed layout, the updated kit and the ECO, passed the project's own checks on both routed
netlists and ran both whole sign-off runs with ``--record``. It took 3 h 50 min and exited
0, with at most 15.9 GB in one process. The closed run ended::

  SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the ECO run::

  SIGNOFF PASS fde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines from the reports that decided something::

  PASS  slack        42 of 42 items passed, 1396 s
  PASS  drc          3 of 3 items passed, 6263 s
          note: 125727 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 6315 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  rtl          7 of 7 items passed, 4584 s
          note: not a full proof: 2614 of 59042 compare points rest on 20000 random cycles
  PASS  frozen       4 of 4 items passed, 948 s   (ECO run)

=================================  =========================  =========================
figure (sign-off)                  R20, installed kit         E20, updated kit
=================================  =========================  =========================
setup slack at SS / TT / FF        +37.3 / +169.6 / +230.3    +33.5 / +166.8 / +228.2
hold slack at SS / TT / FF         +22.3 / +14.1 / +8.4       +22.0 / +14.0 / +8.6
clock latency, skew (SS)           313.8 ps, 32.4 ps          318.3 ps, 32.4 ps
port skew                          12.3 ps                    13.5 ps
power at TT on the workload        190.6 mW                   191.0 mW
static drop VDD / VSS              1.88% / 2.23%              1.89% / 2.23%
placed cells, cell area            105,898, 14,708 um2        105,980, 14,713 um2
utilization (sign-off)             63.5%                      63.5%
wire length                        761,346 um                 761,411 um
mutants, all and control           29/30, 18/20               29/30, 18/20
coverage, lines and branches       99.06%, 98.33%             99.06%, 98.33%
pilot to weights (workload)        3172 cycles                3172 cycles
die area                           63,715 um2                 63,715 um2
=================================  =========================  =========================

Slack is in ps. The ECO found no banned cell, added 82 hold buffers (59 before scan inputs,
11 before flop data inputs, 12 before SRAM write-data pins), resized and moved nothing and
rerouted 164 nets. Its ``frozen`` check found no change of logic, pins, pin order or
outline, and 82 instances touched (0.077%, at most 8%).

The project's own checks passed on both routed netlists: scan shift through all 16 chains
(18,674 flops and 10 lockup latches, 1,167 to 1,168 flops a chain), the reset X check on the
RTL and the netlists, the cell report (20.2% SLVT, no banned cell, utilization 62.9% at the
start) and the floorplan check, each also failing on its bad input.

Against release 1.0.1
---------------------

===================================  =====================  =====================
figure                               R14 / E14 (1.0.1)      R20 / E20 (1.1)
===================================  =====================  =====================
instances after synthesis            119,739                93,789
placed cells, closed / ECO           134,486 / 134,568      105,898 / 105,980
cell area, closed                    18,307 um2             14,708 um2
die area                             69,349 um2             63,715 um2
utilization at the start (own)       62.9%                  62.9%
power at TT on the workload          189.6 / 189.9 mW       190.6 / 191.0 mW
setup at SS, closed / ECO            +19.4 / +16.0 ps       +37.3 / +33.5 ps
hold at FF, closed / ECO             +6.3 / +7.9 ps         +8.4 / +8.6 ps
hold at SS, closed / ECO             +22.0 / +25.4 ps       +22.3 / +22.0 ps
register clock skew, closed / ECO    65.5 / 69.0 ps         32.4 / 32.4 ps
static drop VDD / VSS, closed        1.74% / 1.53%          1.88% / 2.23%
SLVT share                           22.5%                  20.2%
pilot to weights, workload           2660 cycles            3172 cycles
pilot to weights, any run, one lane  not measured           4194 cycles (RTL)
instances touched by the ECO         92 (0.068%)            82 (0.077%)
===================================  =====================  =====================

The power hardly falls, since the macros and their specified power (148 mW of 190.6) are
unchanged. The VSS drop rose because the shorter die leaves out the VSS bump row at 200 um,
so 18 VSS bumps feed the grid against 24 (Parsnip-FDE flow notes). The workload's pilot
figure grew by the half-width weight pass, within the limit of 5120.

Hand-off views
--------------

``make eco handoff`` in a clean build of commit 4af98b4, whose layout and ECO the release
build matches byte for byte, wrote the views of both databases and passed their check (15
items each: every view present, LEF and both Liberty files with all 272 ports, each Liberty
named for its corner). The closed hand-off took 79.5 s and the ECO hand-off 80.5 s, each
under 2 GB. Parsnip-FDE integration notes describe release 1.1 from these views.

Release bars
------------

After the ``make signoff``, and with nothing else running, ``signoff run signoff/fde.toml
--release -j 8 -D layout=build/fde`` in the same checkout and build ran every check on the
closed layout with the release bars, in which only the design's own bench counts for
mutants and coverage, and compared the figures with ``runs/signoff.csv``. It took 50 min at
eight jobs, with at most 12.5 GB in one process, and ended::

  PASS  mutants      2 of 2 items passed, 2662 s
  PASS  drc          3 of 3 items passed, 3000 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release bar was missed, so nothing was added to ``signoff/pending``. The release run was
not made on the ECO's configuration.

Not run
-------

The drop and power figures
of the integration notes are the flow's estimates, and those above are sign-off's.
