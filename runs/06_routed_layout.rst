Routed layout and its sign-off timing
=====================================

Run 11 of the layout flow (the scripts of commit 2cd9efa, ``make layout THREADS=4``, about
10 minutes from an empty build) routed the one-lane block with no overflow and no router
violation, and streamed a GDS. The sign-off command's timing groups were then run on it
(``signoff run signoff/fde.toml --only slack,electrical,clocks``):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
        note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_128x64 and 2 more are
        estimates: the timing views are typical only
  PASS  clocks       16 of 16 items passed

The same check on run 9 had failed two items, which led to the last fixes:

::

  hold/func/FF: u_spec.pending_data[17]$_DFFE_PP_/QN to u_spec.u_sram_b0_p0.u_macro/wd_in[17];
                1 of 45865 endpoints miss (-1.0 ps)
  port_buffers: 12 ports meet logic with no buffer or pad between: axi_rst_n, rst_n, ...

Every port now gets a buffer at placement, and hold repair on global routes aims at 10 ps
instead of 5.

===================================  =============  =============
figure (sign-off, extracted wires)   run 9          run 11
===================================  =============  =============
setup slack, clk at SS               +28.3 ps       +17.0 ps
hold slack, worst (FF)               -1.0 ps        +7.6 ps
clock arrival clk / axi_clk at SS    -              277.3 / 282.3 ps
clock skew / port skew               -              39.6 / 6.6 ps
clock slew at TT (limit 60 ps)       -              33.5 ps
instances                            134,813        135,599
utilization                          -              64.8%
SLVT share                           23.4%          17.7%
banned instances                     0              0
===================================  =============  =============

The flow's own IR estimate after routing reads 5.97% on VDD and 4.95% on VSS, at about
390 mW from the timer's default activity with both clock trees switching, against 85 mW at
placement. Sign-off's power and IR checks use the workload's activity instead; their result
is in the whole sign-off run's record.

The same layout was timed on the updated kit (``make kit-timing``: the Liberty without the
banned cells, wires extracted with M1 to M7 capacitance 8% higher) and, to calibrate the
script, on the stock kit with the same script:

==========================  ==============  ==============
figure                      stock kit       updated kit
==========================  ==============  ==============
setup slack at SS           +19.1 ps        +15.0 ps
hold slack over SS and FF   +8.1 ps         +8.8 ps
banned instances            0               0
==========================  ==============  ==============

A first version of the script timed the layout without its wires (the extracted parasitics
were not read back) and read the same figures for both kits (+47.6 / -35.5 ps); it now
writes the SPEF and reads it for both corners.
