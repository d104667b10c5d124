Trial synthesis and the choice of lanes
=======================================

The full RTL was synthesized at the slow corner at 0.714 ns with every register kept under
its own name and no cell that the kit update bans, once with two lanes and once with one
(same RTL as commit e446656, ``FDE_LANES`` set on the command line). The specification plans
about 85,000 placed instances.

=====  =========  ======  ======  =====================  =========  ======
lanes  instances  flops   macros  area (cells + macros)  SLVT       banned
=====  =========  ======  ======  =====================  =========  ======
2      154,220    28,071  32      44,410 um2             23.5%      0
1      121,013    21,850  28      38,996 um2             25.8%      0
=====  =========  ======  ======  =====================  =========  ======

One lane comes nearer the plan, so ``LANES`` is 1. Both counts lie well above it. The
weight engine alone has about 43,000 instances and the combiner 18,000, because their
16 x 16 products are built from 8 x 8 partial products with a register behind each. Of the
one-lane netlist, 18,664 instances are inverters and 12,291 are OAI22 cells; their causes
were not traced. The sign-off tool is known to fit about 110,000 synthesized cells on this
machine, so a whole sign-off run at 121,000 may run out of memory. Sharing the weight
engine's four complex multipliers with the combiner is the first candidate to reduce it.

Synthesis took 33 s elapsed at three threads and 1.0 GB. Its own layout estimate met
0.714 ns with 23 ps to spare; with ideal clocks and fan-out wires before repair the worst
path was -168 ps, in the first twiddle coefficient register of the lane.
