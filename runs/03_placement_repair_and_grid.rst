Placement with setup repair, and the power grid
===============================================

The first placement (run record 2) repaired only slew and capacitance, so xp33 cells drove
large loads at 345 ps of slew and the worst path missed by 158 ps. Setup repair was added
after the first legalization, followed by a second repair and a second legalization,
because the first pass ended at +25.6 ps in the repair's terms but read -38.4 ps after
legalization (``u_weight.captured[3] -> u_weight.fill_asked[0]``, an AOI21xp5 at 205 ps
slew).

Repair also put ``CKINVDCx20`` cells behind scan flops, which broke the chain trace of the
floorplan check ("scan_in[0] reaches no scan output after 384 flops"). Clock inverters are
now kept out of data-path repair, and the check follows every buffer and inverter kind.

The static drop on VDD was 3.18% with each bump fed as its 16 um footprint. With M5 to M9
set to zero resistance the drop still read 2.0%, so most of it was in the M1/M2 rails
between via stacks, 4.5 um from the nearest M5 strap at the worst cell. The M5 strap pitch
went from 5.4 to 3.6 um and the M8/M9 straps from 1.6 um at 10 um to 1.8 um at 6 um.

=============================  ===============  =================
figure                         before (run 2)   after
=============================  ===============  =================
clk WNS at placement (SS)      -158 ps          0 (worst +25.6)
max slew violations            up to 345 ps     none
static IR, VDD / VSS           3.39% / 1.89%    1.18% / 1.01%
SLVT share                     12.3%            13.7%
instances                      129,053          128,495
=============================  ===============  =================

Figures from the flow's own reports at placement (ideal clocks), scripts as in the commit
that adds the clock tree and routing stages. The worst 30 paths after repair are 15 to 17
gates deep at about 570 ps of cell delay, in the combiner's final sums, the lane's twiddle
products, the noise predictor and the weight engine, so the RTL was left as it is.
