Clock tree
==========

Both clocks are built by the tree builder, and the SRAM and register-file clock pins hang
on the register tree rather than on a tree of their own.

Joined straight to their nearest leaf nets, the macro clock pins (25 fF each, about 40 flop
clock pins) raised the register skew at SS to 86 ps and leaf slews to 210 ps, and hold
repair needed 3,847 buffers. Each macro clock pin now has a BUFx6f of its own, fed from the
net above the nearest leaf buffer. A clock gate's input is no longer taken as a leaf, which
had put four weight-engine macros 186 ps early.

The tree of ``axi_clk`` is shorter than that of ``clk``, so its root gets delay buffers
until the mean arrival at its registers matches ``clk``. With the router's wire estimates
the match was 84 ps off once the wires were extracted (``clk`` 177 ps, ``axi_clk`` 261 ps)
and hold failed by 46 ps on ``clk`` to ``axi_clk`` paths. The estimates now follow the
kit's extraction rules.

=====================================  =====================  ======================
figure (SS unless stated)              first tree             as kept
=====================================  =====================  ======================
clk register arrival, mean (skew)      310 ps (86 ps)         278.8 ps (38.4 ps)
macro clock pins, mean                 -                      299.8 ps
axi_clk register arrival               255 ps                 284.4 ps
clk / axi_clk at FF                    -                      167.9 / 165.8 ps
hold buffers at the clock tree         3,847                  3,614
=====================================  =====================  ======================

Figures from the flow's clock report (``flow/clock_report.tcl``) after routing and
extraction, on the layout of run record 6.
