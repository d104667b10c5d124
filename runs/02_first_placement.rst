First placement at one lane
===========================

The one-lane netlist was placed on the outline sized from it (core 317.1 x 211.4 um,
keep-out 42.3 um square, 63.0% utilization at the start), with the 28 macros in data-flow
columns, 16 scan chains of 1,365 to 1,366 flops and 21,842 flops swapped for scan flops.
Flow scripts as in commit e446656.

The placement script repaired slew and capacitance but not setup, so the worst paths are
badly sized rather than deep:

::

  u_weight.fill_word[0] -> u_weight.fill_word[7]    -158.3 ps  (NOR3xp33 and NAND2xp33 at 345 ps slew)
  g_branch[2].u_inbuf.buffer_head[0] -> u_sram0/wd_in[39]  -106.8 ps  (58 loads behind two buffers)

================  ==========
figure            value
================  ==========
instances placed  129,053
setup WNS / TNS   -158 ps / -3.6 ns (SS, ideal clocks)
hold WNS          -8 ps (before any hold repair)
utilization       63.8%
SLVT              12.3% of cells
banned cells      0
static IR (flow)  3.39% VDD, 1.89% VSS
================  ==========

The next placement adds setup repair. The drop on VDD is over the 3% limit with the bumps
as 16 um footprints, so the grid needs more metal on M7 to M9.
