First whole sign-off run
========================

The whole sign-off run was made on layout R11 (flow scripts of commit 2cd9efa, the frozen
RTL at one lane), with copies of its DEF, GDS and netlists so that later layout runs could
not change them underneath it:

::

  signoff run signoff/fde.toml -j 4 -D layout=build/so1/layout -D synth=build/so1/synth/fde.v

Checks and their results, in the order they finished (seconds from the start):

============  =====  ==========================================  ========
check         state  items                                       seconds
============  =====  ==========================================  ========
lock          PASS   2 of 2 items passed                         0
rebuilt       N/A    no [[rebuilt]] view is listed               -
frozen        N/A    the configuration freezes nothing           -
design        PASS   14 of 14 items passed                       93
size          PASS   2 of 2 items passed                         100
structure     FAIL   6 of 7 items passed                         126
antenna       N/A    the kit has no antenna rules                -
bench         PASS   13 of 13 items passed                       211
coverage      PASS   3 of 3 items passed                         337
crossings     PASS   4 of 4 items passed                         351
placement     PASS   4 of 4 items passed                         964
lvs           PASS   7 of 7 items passed                         1870
equiv         PASS   6 of 6 items passed                         2218
grid          PASS   7 of 7 items passed                         2286
power         PASS   4 of 4 items passed                         2540
electrical    PASS   13 of 13 items passed                       2576
parasitics    PASS   3 of 3 items passed                         2579
slack         PASS   42 of 42 items passed                       2587
corners       PASS   11 of 11 items passed                       2589
ir            FAIL   0 of 2 items passed                         3536
rtl           PASS   7 of 7 items passed                         3602
exceptions    PASS   3 of 3 items passed                         4260
constrained   PASS   19 of 19 items passed                       4262
clocks        PASS   16 of 16 items passed                       4262
sdc           PASS   21 of 21 items passed                       4262
gatesim       PASS   18 of 18 items passed                       4908
macros        PASS   23 of 23 items passed                       5006
routing       PASS   5 of 5 items passed                         5512
mutants       PASS   3 of 3 items passed                         6599
drc           PASS   3 of 3 items passed                         6822
levels        N/A    no macro is a hardened block                -
goals         PASS   2 of 2 items passed                         -
faults        N/A    no [[fault]] is listed for this run         -
record        ERROR  0 of 1 items passed                         -
============  =====  ==========================================  ========

The run took 114 minutes at four jobs and ended ``SIGNOFF FAIL fde (not signed off): 26
passed; failed: structure, ir, record``. Its main figures: 135,599 placed cells, 18,231 um2
of cells, utilization 63.5%, die 69,349 um2, 959,005 um of signal wire, 189 mW, setup slack
+17.0 ps, hold slack +7.6 ps, clock skew 39.6 ps, ``lane_block_cycles`` 2560 and
``pilot_weights_over_cycles`` -2460.

Three checks failed. ``record`` found no ``runs/signoff.csv``, since a run must be made with
``--record`` to write it; the next whole run is. The other two:

::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
        s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.5371 % (at most 3), 31.8 mV at g_lane[0].u_lane.u_rf32.u_macro (120.008, 175.152)
        fail drop/VSS: 4.3501 % (at most 3), 30.5 mV at g_lane[0].u_lane.u_rf32.u_macro (120.008, 174.384)

The low two address bits select nothing, since every register and memory word is 32 bits
wide, and the interface says they are ignored; they are now listed with that reason.

The drop is a fault of the grid around the lane's register files. At the workload's power
(189 mW at TT, each 256-word SRAM at 2 mW and each register file at 1 mW) the worst points
are the supply pins of ``u_rf32`` (4.54%), ``u_rf64`` (3.96%) and ``u_rf128`` (2.95%),
while no standard cell sees more than 2.1%. Over ``u_rf32`` the VDD rail has two M5 straps
of 0.12 um and no M7 strap, so the macro's current spreads sideways through M5 and M6 to the
nearest M7 strap 12.5 um away. The flow's own estimate at placement (1.36% on VDD) was made
at 85 mW with ideal clocks and did not show it. The next grid gives the register-file column M5 to M7 straps of
its own; both rails stand in ``signoff/pending`` until then.
