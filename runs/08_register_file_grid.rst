Register-file grid and the workload drop estimate
=================================================

The first whole sign-off run failed the static drop at the lane's register files (4.54% on
VDD and 4.35% on VSS against 3%), while the flow's own estimate had read 1.36% at placement.
Two things were wrong: the grid over the register files, and the power that the estimate
used.

Run 12 is run 11 rebuilt from an empty build folder on the flow scripts of commit 934a4b2
(``make synth layout THREADS=6``, six minutes). Its sign-off power and drop
(``signoff run signoff/fde.toml --only power,ir -j 4``) repeat run 11's exactly:

::

  PASS  power        4 of 4 items passed, 1042 s
  OPEN  ir           0 of 2 items passed, 1772 s
        fail drop/VDD: 4.5371 % (at most 3), 31.8 mV at g_lane[0].u_lane.u_rf32.u_macro (120.008, 175.152)
        fail drop/VSS: 4.3501 % (at most 3), 30.5 mV at g_lane[0].u_lane.u_rf32.u_macro (120.008, 174.384)
  figures: power_mw=189.01

Power
-----

The power run's per-instance report (``power/instances.tsv``) gives 41.1 mW to the standard
cells and 95.9 mW to the macros from their Liberty views; the specified 2 mW for each SRAM
and 1 mW for each register file bring the total to sign-off's 189 mW. A register file draws
6.9 mW from its Liberty view alone, more than any SRAM (1.4 to 3.9 mW), on a footprint of
6.08 x 16.8 um for the smallest. The flow's estimate had given each register file 1 mW and
the cells the timer's default activity.

``scripts/power_map.py`` now writes the run's power into ``flow/workload_power.csv``: each
macro by name, and the standard cells summed in 5 um bins. The estimate shares each bin's
power among the cells placed in it by area and adds the specified macro power, at the
typical corner's 0.70 V.

Grid
----

Over ``u_rf32`` the VDD rail had two M5 straps of 0.12 um, and the nearest M7 strap stood
12.5 um away, so the macro's current spread sideways through M5 and M6. Each register file
now has an instance grid of its own (M5 at 1.2 um, M6 at 2.4 um, M7 at 3.0 um, tied into the
M8 straps), which replaces the core grid's M5 to M7 over its outline and halo. The core grid
elsewhere is unchanged, so signal routing keeps its tracks.

==================================================  ==============  ==============
drop, worst point (VDD / VSS)                       run 12          run 13
==================================================  ==============  ==============
flow estimate at placement, 1 mW register files     1.36% / 1.55%   \-
flow estimate at placement, workload map            not kept        2.24% / 1.51%
flow estimate after routing, workload map           6.02% / 6.23%   2.17% / 1.51%
sign-off                                            4.54% / 4.35%   record 09
==================================================  ==============  ==============

With the workload map the estimate finds the hot spot where sign-off does (``u_rf32``) and
reads it about a third higher. A grid idea is now judged in about ten seconds on a placed
database. With the register-file grid the worst points move to standard cells in the channel
west of the register files (VDD, at 87.6, 205.5) and to the weight engine's estimate SRAM
(VSS). The register files read 0.9% to 1.2% and no SRAM more than 1.1%. In run 13, 3.7 of
the map's 41.1 mW of cell power fell in bins that hold no cell of the new placement and was
left out.

Run 13 is the flow at commit be56a01, which also holds the weight engine's pilot reference
merge rewritten as a byte mask: 134,485 placed cells, 18,237 um2 of cells, SLVT 19.7%, no
banned cell, no overflow and no router violation. The flow's own timing after routing reads
+8.2 ps setup at SS and +22.2 ps hold (``make gate``). Sign-off of run 13 is record 09.
