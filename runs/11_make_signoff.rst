Sign-off by make from a clean checkout
======================================

The first ``make signoff`` from a clean checkout, at commit e7dede8 with an empty build
folder, rebuilt both layouts and passed the project's own checks, but both whole sign-off
runs failed two checks in the functional mode:

::

  FAIL  slack        39 of 42 items passed
          fail setup/func/SS: -1.2436 ns (at least 0), scan_en to u_weight.estimate_delay[2][123]$_DFF_P_/SE; 21601 of 67716 endpoints miss
  FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.058872 ns (at most 0.0357), u_weight.sigma2[11]$_DFFE_PP_/CLK at 0.3504, mean 0.2915; 14 of 21415 port registers over
  SIGNOFF FAIL fde (not signed off): 26 passed; failed: slack, clocks
  SIGNOFF FAIL fde_eco (not signed off): 27 passed; failed: slack, clocks

The layout's make include exported ``FDE_SCAN_EN_FREE=1``, which make passes to every
recipe, the sign-off runs of ``make signoff`` included. The functional constraints dropped
``set_case_analysis 0`` on ``scan_en`` when it was set, so sign-off timed ``scan_en`` as a
functional input to all 21,842 scan-enable pins and held every scan flop to the port-skew
budget. The whole runs of release 1.0 (S13 and SE13) had been started by hand outside make
and never saw the variable. Release 1.0 as built by ``make signoff`` was therefore not
signed off.

Fix (commit 440b82a): the functional constraints hold ``scan_en`` low wherever they are
read. The layout scripts release the case analysis after reading them and cut the setup
check from ``scan_en`` as before, so placement, the tree and repair still see the shift
paths, and nothing that the flow exports changes what the constraints say.

Rebuilt layout
--------------

Synthesis, the floorplan and placement rebuild bit for bit, and the constraints that the
layout times are the same (``write_sdc`` after the tree gives the same file with the case
analysis held and released as with ``scan_en`` never held). The repair after the clock tree
first differs at its second step, 373 failing endpoints against 374, and the layout differs
from run R13 from there on. It is recorded as run R14 (closed) and E14 (its ECO). A
``make synth layout THREADS=6`` of the fixed commit and the layout of the whole run below
give the same ``fde.def`` and ``fde.v``.

Whole run
---------

One ``make signoff`` (``SIGNOFF_JOBS`` 4, ``THREADS`` 6) in a clean checkout of commit
440b82a with an empty build folder, and no other command in between, rebuilt synthesis, the
closed layout, the updated kit and the ECO, passed the project's own checks on both routed
netlists and ran both whole sign-off runs with ``--record``. The closed run ended::

  SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the ECO run::

  SIGNOFF PASS fde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ========================  ========================
figure (sign-off)                 R14, installed kit        E14, updated kit
================================  ========================  ========================
setup slack at SS                 +19.4 ps                  +16.0 ps
hold slack at FF (at SS)          +6.3 ps (+22.0 ps)        +7.9 ps (+25.4 ps)
clock latency, skew (clk, SS)     292.1 ps, 65.5 ps         298.8 ps, 69.0 ps
power at TT on the workload       189.6 mW                  189.9 mW
static drop VDD / VSS             1.74% / 1.53%             1.76% / 1.53%
placed cells, cell area           134,486, 18,307 um2       134,568, 18,312 um2
utilization (sign-off)            63.6%                     63.7%
wire length                       929,630 um                929,695 um
mutants, all and control          29/30, 17/20              29/30, 17/20
coverage, lines and branches      99.05%, 98.23%            99.05%, 98.23%
die area                          69,349 um2                69,349 um2
================================  ========================  ========================

Against run R13 the closed layout gains 3.7 ps of setup and 0.8 ps of hold, and has one
placed cell more and 70 um2 more cell area. The worst setup path runs from the reciprocal
to a weight scaling (``u_weight.u_recip.recip[2]`` to ``u_weight.g_scale[2].u_scale``),
and the worst hold path at FF runs into a weight macro's data input
(``u_weight.weight_delay[1][65]`` to ``u_sram_wt_b0_p0``). At SS the worst hold path is a
scan connection (``u_weight.sigma2[14]`` to ``u_weight.sigma2[30]/SI``), which the layout
repairs because it releases ``scan_en``. The mutant figure includes the gating bench, which the whole
run of R13 predated.

The project's own checks passed on both routed netlists: scan shift through all 16 chains
(21,842 flops), the reset X check on the RTL and the netlists, the cell report (22.5% SLVT
against 19.7% in R13, no banned cell, utilization 62.9% at the start) and the floorplan
check, each also failing on its bad input. The ECO found no banned cell, added 82 hold
buffers, resized 10 cells and rerouted 177 nets.

The ECO run's ``frozen`` check found no change of logic, pins, pin order or outline, and
92 instances touched (0.068%, at most 8%). The whole ``make signoff`` took 4 h 05 min
and exited 0, with at most 18.2 GB in one process.
