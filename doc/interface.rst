Parsnip-FDE interface
=====================

This document gives what is seen at the ports and registers of ``fde``. The function
behind them is in the specification (Parsnip-FDE specification).

Ports
-----

========================  =====  ========  ========================================================================
port                      dir    clock     function
========================  =====  ========  ========================================================================
``clk``                   in               core clock, 1.4 GHz
``axi_clk``               in               AXI4-Lite clock, 700 MHz, rising with every other rising edge of clk
``rst_n``                 in     async     core reset, active low
``axi_rst_n``             in     async     AXI reset, active low
``br_valid``              in     clk       one sample on all four branches
``br_sof``                in     clk       with br_valid: the sample is the pilot's 65th symbol and starts a frame
``br_i[47:0]``            in     clk       I of branch b in bits 12b+11 to 12b, two's complement
``br_q[47:0]``            in     clk       Q of branch b, likewise
``sym_valid``             out    clk       a symbol is offered
``sym_ready``             in     clk       the symbol is taken at a rising edge with sym_valid and sym_ready high
``sym_data[23:0]``        out    clk       I in 11:0, Q in 23:12, two's complement
``sym_last``              out    clk       with the 384th symbol of a block
``s_axi_awaddr[13:0]``    in     axi_clk   write address
``s_axi_awvalid``         in     axi_clk   write address valid
``s_axi_awready``         out    axi_clk   write address ready
``s_axi_wdata[31:0]``     in     axi_clk   write data
``s_axi_wstrb[3:0]``      in     axi_clk   write byte strobes
``s_axi_wvalid``          in     axi_clk   write data valid
``s_axi_wready``          out    axi_clk   write data ready
``s_axi_bresp[1:0]``      out    axi_clk   write response, OKAY (0) or SLVERR (2)
``s_axi_bvalid``          out    axi_clk   write response valid
``s_axi_bready``          in     axi_clk   write response ready
``s_axi_araddr[13:0]``    in     axi_clk   read address
``s_axi_arvalid``         in     axi_clk   read address valid
``s_axi_arready``         out    axi_clk   read address ready
``s_axi_rdata[31:0]``     out    axi_clk   read data
``s_axi_rresp[1:0]``      out    axi_clk   read response, OKAY (0) or SLVERR (2)
``s_axi_rvalid``          out    axi_clk   read data valid
``s_axi_rready``          in     axi_clk   read data ready
``scan_en``               in               shift enable, 0 in the functional mode
``scan_in[15:0]``         in               scan chain inputs
``scan_out[15:0]``        out              scan chain outputs
========================  =====  ========  ========================================================================

Register map
------------

Addresses are byte addresses of 32-bit words; the low two bits are ignored. Unmapped
addresses answer SLVERR and read 0. Byte strobes are honoured on every writable word.

==============  ===============  ====  ==========  ===========================================
address         name             type  reset       contents
==============  ===============  ====  ==========  ===========================================
0x0000          ``ID``           RO    0x46444531  block identity
0x0004          ``CTRL``         RW    0           bit 0 ``enable``; bit 31 written 1 commits the
                                                   settings, reads 1 while a commit waits for a
                                                   block boundary
0x0008          ``MODE``         RW    0x23        bits 1:0 ``order``, bits 6:4 ``avg_shift``
0x000C          ``SIGMA2``       RW    0x1000      ``sigma2``
0x0010          ``TAPS``         RW    0           bits 9:0 ``tap1``, 19:10 ``tap2``, 29:20 ``tap3``
0x0014          ``CONFIG``       RO    LANES       bits 1:0 the number of lanes
0x0020          ``STATUS``       RO                bit 0 core in reset, bit 1 a weight bank
                                                   written since the core reset, bit 2 a frame
                                                   is running
0x0024          ``BLOCKS``       RO    0 (core)    blocks accepted
0x0028          ``DROP_EARLY``   RO    0 (core)    blocks dropped for completing early
0x002C          ``SOF_ERRORS``   RO    0 (core)    misplaced or missing ``br_sof``
0x0030          ``DROP_WINDOW``  RO    0 (core)    blocks dropped because a sample of their
                                                   window was not written (Parsnip-FDE
                                                   specification, Frames and drops)
0x0034          ``NP_DISCARDS``  RO    0 (core)    blocks discarded at a busy predictor buffer
0x0038          ``RESET_DROPS``  RO    0 (AXI)     branch samples that arrived during a core
                                                   reset
0x003C          ``PILOT_MAX``    RO    0 (core)    largest pilot-to-weights time, in ``clk``
                                                   cycles from the pilot's last sample to the
                                                   last weight word written
0x0040          ``PILOT_LAST``   RO    0 (core)    the same, for the last pilot
0x0044          ``ERR_POWER``    RO    0 (core)    pass-2 error power of the last output
                                                   block that pass 2 has finished (up to
                                                   eleven of its symbols may not have been
                                                   taken yet)
0x0048          ``DROP_IDLE``    RO    0 (core)    blocks formed while not enabled
0x0800-0x0FFF   ``PILOT_REF``    RW                ``R(k)`` at 0x0800 + 4k, I in 15:0, Q in 31:16
0x2000-0x3FFF   ``ESTIMATE``     RO                ``H_b(k)`` at 0x2000 + 0x800 b + 4k
==============  ===============  ====  ==========  ===========================================

The settings (``CTRL.enable``, ``MODE``, ``SIGMA2``, ``TAPS``) take effect only through a
commit. Bits that hold no field read 0 and ignore writes. Writes to read-only registers are
ignored and answered with OKAY. "(core)" counters are cleared by the core reset, "(AXI)" by
the AXI reset. All count up and stop at their maximum. A dropped block is counted in only
one of ``DROP_IDLE``, ``DROP_WINDOW`` and ``DROP_EARLY`` (Parsnip-FDE specification, Frames
and drops).

Where requests meet
-------------------

The AXI4-Lite slave serves one transaction at a time. Each request channel has a buffer of
two entries. Its ready output (``s_axi_awready``, ``s_axi_wready`` or ``s_axi_arready``) is
high while the buffer is empty and low while it is full, and while it holds one entry the
ready is low in every other cycle. A write starts once both its address and its data have
arrived. A response is held until the master takes it, and the next transaction of the same
kind starts only after that, while one of the other kind may go ahead.

When a read and a complete write are both waiting, they are served in turn. The write goes
first unless the previous transaction was a write, and after an AXI reset the write goes
first. A read and a write of the same register that arrive together therefore return the
new value after a read and the old value after a write.

Accesses to ``PILOT_REF`` and ``ESTIMATE`` go through the core and take a few cycles more
than a register access. The weight pass has priority on the macros it uses. A ``PILOT_REF``
access is served in the first cycle in which the pass leaves the reference macro free, which
comes within two cycles. An ``ESTIMATE`` read that meets a pass waits for its end, at most
one pass: 512 + q cycles of ``clk`` at two and three lanes and 1024 + q at one lane, with q
at most 64. The port serves nothing else meanwhile. A write to ``ESTIMATE`` is answered with
OKAY and reaches no macro.

A ``PILOT_REF`` write that meets a pass changes one word of two bins. Where the pass has not
yet read that word, the pass uses the new values for both bins; otherwise it used the old
ones, and the next pilot uses the new ones. An ``ESTIMATE`` read never meets a pass, so it
returns the estimate of the last pilot whose pass has ended. Where no pass has ended since
the core reset, it returns an undefined value.

A commit copies the settings into the committed set at the ``axi_clk`` edge at which
``s_axi_bvalid`` rises for its write, and the datapath takes that set with the first block
whose first sample is taken at that edge or later. ``CTRL`` bit 31 reads 1 until the
datapath has taken it. A second commit written while bit 31 reads 1 is held, and once the
first has been taken it copies the settings as they are at that time. Software that wants
each commit to reach a block waits for bit 31 to read 0 before it writes the next.

During a core reset ``STATUS`` bit 0 reads 1, and every access to ``PILOT_REF`` or
``ESTIMATE`` completes at once with SLVERR, without touching the macros. The port sees the
reset from the second rising edge of ``axi_clk`` after ``rst_n`` falls (Parsnip-FDE
integration notes, Resets). Reads return 0.
An access that was already waiting for the core when the reset came also ends with SLVERR,
and a ``PILOT_REF`` write among them may or may not have been written. The settings, the
committed set and the status registers work as usual. The datapath takes the committed set
throughout the reset, so a waiting commit is taken when the reset begins, a held commit then
copies the settings and is taken too, and a commit written during the reset is taken at
once.

The core reset ends for the datapath at the second rising edge of ``clk`` after ``rst_n``
rises, and for the AXI4-Lite port at the second rising edge of ``axi_clk``. Branch samples
taken from that edge of ``clk`` on are used. Those taken earlier in the reset are dropped
and counted in ``RESET_DROPS``, and so is the one taken at the last rising edge before
``rst_n`` falls. A request taken at that edge of ``axi_clk`` or later is served normally,
and ``STATUS`` bit 0 reads 0 from then on.

An AXI reset drops ``s_axi_bvalid``, ``s_axi_rvalid`` and the three ready outputs, and ends
every transaction in progress without a response. It restores the defaults of the writable
settings and of the committed set and drops a commit that the datapath has not taken by
the second rising edge of ``axi_clk`` after ``axi_rst_n`` falls (Parsnip-FDE integration
notes, Resets). A core access that was already requested is still carried out, and its result is dropped.
The ready outputs rise at the third rising edge of ``axi_clk`` after ``axi_rst_n`` rises,
and a request presented earlier waits for them. A core access made right after the reset
waits until the interrupted one has finished on the core side.

Two-lane derivative
-------------------

The two-lane derivative (``fde2``, release 2.0) has the ports, the register map and the
behaviour given above, and ``CONFIG`` reads 2. It accepts a block that completes 1,280 cycles
or more after the previous accepted block, and ``DROP_EARLY`` counts the others.
``PILOT_MAX`` stays at or below 2,560 cycles under any input, and an ``ESTIMATE`` read that
meets a weight pass waits at most 512 + q cycles. Port budgets, clocks, resets and the
sixteen scan chains are those of ``fde`` (Parsnip-FDE integration notes).

``sym_ready`` may be held low for up to 1141 cycles at a time, counted from the first offer
of a block's first symbol, with no block lost under any input. Between two such holds,
``sym_ready`` must stay high while three blocks are sent. While the input runs at the
rated rate with no pause, the allowance is 1653 cycles. It is shorter after a pause because
the time-out then issues the last two inverses 512 cycles apart. A longer hold discards a
whole block and counts it in ``NP_DISCARDS``. The one-lane block allows 2677 and 4213
cycles, with the same spacing between holds.
