Parsnip-FDE units
=================

This document fixes the internal units of ``fde``, their instance names and the signals
between them. The function and every number are in the specification (Parsnip-FDE
specification); this document only says where each part of it lives. What the two-lane
derivative adds is given at the end (Two-lane derivative).

Conventions
-----------

* One module per file, ``rtl/NAME.sv``. ``fde_pkg`` holds ``LANES``, ``RD_LAT``,
  ``settings_t`` and ``tag_t``.
* ``clk`` domain units take ``rst`` (active high, synchronous, from the core reset
  synchronizer) and ``scan_en`` (to the test enable of their clock gates). The AXI unit runs
  on ``axi_clk``.
* A complex sample on a bus is ``{q, i}``, I in the low half.
* Only control and valid registers have a reset. Datapath registers have none.
* SRAMs and register files only through ``fde_sram_256x64``, ``fde_sram_256x128``,
  ``fde_rf_128x64``, ``fde_rf_64x64`` and ``fde_rf_32x46``. Read data is valid in the
  cycle after the read, and only then. A register file is never read and written at the
  same word in one cycle (the model returns X). An SRAM write returns no read data.
* Clock gates only through ``fde_clock_gate`` (``test_enable`` on ``scan_en``),
  synchronizers through ``fde_sync`` and ``fde_reset_sync``.
* Every macro wrapper instance is named ``u_sram...`` or ``u_rf...``; the floorplan finds
  macros by these names under the unit instance names below.

Instances in ``fde``
--------------------

=========================  ==================  ===============================================
instance                   module              macros
=========================  ==================  ===============================================
``u_axi``                  ``fde_axi``         none
``u_sched``                ``fde_sched``       none
``g_branch[b].u_inbuf``    ``fde_inbuf``       2 x 256x64 each (``u_sram0``, ``u_sram1``)
``g_lane[l].u_lane``       ``fde_lane``        ``u_rf256`` (128x64), ``u_rf128``, ``u_rf64``
                                               (64x64), ``u_rf32`` (32x46)
``u_spec``                 ``fde_spec_store``  4 x 256x128 (``u_sram_b{bank}_p{pair}``)
``u_weight``               ``fde_weight``      4 x 256x64 estimates, 1 x 256x64 pilot
                                               reference, 4 x 256x128 weights
``u_combine``              ``fde_combine``     1 x 256x128 combined spectrum
``u_np``                   ``fde_np``          2 x 256x64 predictor buffers
=========================  ==================  ===============================================

The top also holds the four reset synchronizers, the branch port registers and the lane
input multiplexers. ``fde_reset_sync`` gives each domain its own reset (``rst`` on ``clk``,
``axi_rst`` on ``axi_clk``), asserted at once. ``fde_sync`` on ``axi_clk`` gives the copies
that the other side reads as data, asserted and released on an ``axi_clk`` edge:
``core_rst_axi`` for ``u_axi`` and ``axi_rst_core`` for ``u_sched`` and the commit registers
of ``u_axi``.

Streams
-------

A stream is ``valid``, ``first``, ``data[31:0]`` and, for lanes, a ``tag_t``. A frame is
exactly 512 cycles of ``valid`` with ``first`` on the first; frames may follow with no gap.

* Read streams (input buffer window, combined spectrum) start exactly ``RD_LAT`` cycles
  after their ``rd_start`` pulse and never stall.
* A lane's output frame starts exactly ``fde_lane::LATENCY`` cycles after its input frame
  (a parameter of the lane, 512 + p with p at most 64), for any gap between frames. It is
  544 at one lane and 545 at two lanes and above, where the lane registers its inputs at
  its pins.
  ``out_tag`` equals the tag given with ``in_first`` and is held through the frame.

``tag_t``: ``inverse`` (1 for an inverse transform), ``pilot``, ``branch``, ``bank``
(spectra-store bank of a forward frame, combined-spectrum slot of an inverse frame) and
``block`` (block number modulo 8, for checks).

Signals between units
---------------------

Input buffers (``fde_inbuf``)
  In: ``wr_valid``, ``wr_index[9:0]`` (sample number modulo 1024, from the scheduler),
  ``wr_sample[23:0]`` (``{q, i}`` 12-bit, from the branch port registers).
  ``rd_start``, ``rd_base[9:0]`` (sample number of window position 0, odd where ``br_sof`` came at an odd
  sample),
  ``rd_pilot`` (zero positions outside 96 to 415).
  Out: ``rd_valid``, ``rd_first``, ``rd_data[31:0]`` (16-bit I/Q, sample times 16).
  Samples are packed two to a word, the word of sample ``s`` is ``s[9:1]``, in ``u_sram0``
  for ``s[9] = 0``. Reads have priority; writes wait in a small buffer.

Scheduler (``fde_sched``)
  In: ``smp_valid``, ``smp_sof`` (branch port registers), the datapath settings copy
  request (below), ``wp_done``, ``cb_done``, ``np_discard``.
  Out: ``wr_valid``/``wr_index`` to all input buffers; per branch ``rd_start``, ``rd_base``,
  ``rd_pilot``; ``inv_rd_start``, ``inv_rd_slot``; per lane ``lane_sel[l][2:0]`` (0 to 3
  a branch, 4 the combined spectrum) and ``lane_tag[l]``, both aligned with the read
  stream's first cycle and held through the frame; ``wp_*`` and ``cb_*`` commands;
  ``np_info``; the status counters.

  A branch-0 forward may take a spectra bank only when no forward of another block owns it
  and its reader (a combine or a weight pass) has finished or has run for ``HOLD`` cycles.
  A reader is done within 576 cycles of its start at two and three lanes and within 1088 at
  one lane, and the first lane write of a forward comes ``RD_LAT + 512`` cycles or more after
  its issue, so ``HOLD`` is 61 at two and three lanes and 573 at one lane. The bank age
  stops at 255, so at one lane the forward waits for the reader to finish. At one lane the
  hold is never reached: the next forward into a bank that is read belongs to the block two
  later, and the lane takes it only after the five transforms of the block in between.
  Measured over the lane-count runs (Parsnip-FDE verification, Other lane counts), the
  closest such forward comes 1500 cycles after its reader started at one lane and 471 at
  two. At one lane none is issued while the bank is read. At two lanes one forward in each of
  ``timeout_data`` and ``timeout_pilot_late`` is, 471 cycles after its reader started and
  long after the hold. At three lanes the forward often comes while the bank is read, but
  never sooner than 129 cycles after the reader started, 68 cycles beyond the hold. The hold
  is reached in no run at any lane count.

  ``wr_valid`` is ``smp_valid`` unless the sample is held back (``hold_back``). Each of the
  four block records has a window guard, set at acceptance over the block's 512 words and
  shortened by one word a cycle from the third cycle after the block's branch-3 forward is
  issued, which is where that read passes. ``hold_back`` is registered and decided one
  cycle ahead from the guards of the current cycle, which keeps one word more than the read
  needs. A held sample clears ``warm_count`` and ``window_ok``, so every block whose window
  holds it is counted in ``stat_drop_window`` (Parsnip-FDE specification, Frames and drops).
  An odd sample is also held where its even partner was held and is still guarded, because
  its write carries the partner's word from the pair register.

  At one lane the queue is issued strictly in order. At ``LANES`` of 2 and above a waiting
  inverse never holds back a forward: in a cycle with a free lane the scheduler takes the
  older of the oldest queued inverse and the oldest queued forward, and the forward when
  the inverse cannot be issued (``slot_ready`` of its slot low, or ``inv_port_free`` low).
  Forwards keep their order and inverses theirs, and an inverse never passes a forward. The
  queue keeps its eight entries and the room rule of acceptance (``room_ok``, Parsnip-FDE
  specification, Frames and drops).

  The time-out (``timed_out``) falls due when ``since_accept`` reaches ``5120 / LANES`` in a
  cycle with no acceptance, and holds until the next acceptance. While it holds, an owed
  inverse is queued in the cycle in which its combine is done (``flush_older`` and
  ``flush_newer``). An acceptance queues the inverse owed by the block two before it, and
  the other owed inverse stays owed.

Transform lane (``fde_lane``)
  In: ``in_valid``, ``in_first``, ``in_data``, ``in_tag``. Out: ``out_valid``,
  ``out_first``, ``out_data``, ``out_tag``. The output is in bit-reversed order, ``out_data``
  16-bit I/Q. ``in_tag.inverse`` selects the I/Q swap at input and output. The chain ports
  ``scan_in[3:0]`` and ``scan_out[3:0]`` are declared at every lane count, with
  ``scan_out`` tied to 0 and the segments stitched in the layout. ``fde`` leaves them open
  (Lane ports).

  The lane's clock gate (``u_clock_gate``) is open while the lane takes a reset or an input
  word, while a frame is in its pipeline (``running``) and while ``out_valid`` is high, and
  shut otherwise. At one lane it is enabled from the pins and passes every clock edge at
  which ``rst`` or ``in_valid`` is high there. With ``rst`` high at the edges ``c`` to
  ``c + d - 1`` and no frame in the lane, it passes exactly those edges and is shut from
  ``c + d`` on. At two lanes and above it is enabled from the port registers (Lane ports),
  which take the pins on the free clock, so it opens and shuts one edge later: it passes the
  edges ``c + 1`` to ``c + d`` and is shut from ``c + d + 1`` on. The first edge after
  ``rst`` falls is therefore the last on which the lane takes the reset, and a frame opens
  the gate one edge after ``in_valid`` rises. The lane takes the reset on ``d`` edges at
  every lane count. The port registers have no reset, so at two lanes the gate is unknown
  at the first edge after power-up.

Frequency-domain units (``fde_spec_store``, ``fde_weight``, ``fde_combine``)
  From every lane: the output stream; frames with ``inverse = 0`` are written to the
  spectra store at bank ``tag.bank``, branch ``tag.branch``.
  Weight pass: ``wp_start`` (pulse), ``wp_bank`` (spectra bank of the pilot),
  ``wp_wbank`` (weight bank to write), ``wp_fresh`` (take ``Hn`` outright),
  ``wp_avg_shift[2:0]``, ``wp_sigma2[31:0]``; ``wp_done`` pulses when the last weight word
  is written.
  Combine: ``cb_start`` (pulse), ``cb_bank``, ``cb_wbank``, ``cb_slot`` (combined-spectrum
  slot); ``cb_done`` pulses when the last combined word is written.
  Inverse read: ``inv_rd_start``, ``inv_rd_slot`` in; ``inv_valid``, ``inv_first``,
  ``inv_data`` out, natural bin order, 16-bit I/Q.
  Core access from the AXI unit (``clk`` domain, four-phase): ``ca_req`` (held until
  ``ca_ack``), ``ca_we``, ``ca_sel`` (0 pilot reference, 1 channel estimates),
  ``ca_addr[10:0]`` (bin ``k`` for the pilot reference, ``{branch, k}`` for estimates),
  ``ca_wdata[31:0]``, ``ca_wstrb[3:0]``; ``ca_ack`` (raised when done, dropped after
  ``ca_req`` falls), ``ca_rdata[31:0]``. Bin ``k`` is stored at lane output position
  ``bitrev9(k)``. The datapath has priority: an access waits while the weight pass uses
  the same macro.

  In the spectra store a lane write wins a macro over the weight pass and the combine. A lane
  never writes a bank while the combine reads it, so the combine read of the other macro of
  the pair is never displaced. The forwards of a block write their bank before its combine
  starts (the combine waits for all four spectra), and the scheduler's bank rule above holds
  the first write of a later block until after the reader's last read. The
  closest lane write after a combine read of the same bank, over the lane-count runs, is 1030
  cycles at one lane, 516 at two and 174 at three.

  At two and three lanes the weight engine and the combiner each take one bin a cycle. At one
  lane both are half as wide (``NARROW`` in each module) and take two cycles a bin, with the
  macros, ports and arithmetic unchanged.

  The narrowed weight engine issues the eight half-bins of a step of four bins (one spectra
  word of each branch) on consecutive cycles, starting on an even cycle. The first half of a
  bin carries branches 0 and 1 and the second branches 2 and 3, through two estimate updates
  (``g_branch[0..1]``), the four squares of two estimates and two weight scalings
  (``g_scale[0..1]``). The energy unit adds ``sigma2 + 1`` to the first half's powers, adds
  the second half's, and holds ``E`` for two cycles, so the reciprocal, which still takes one
  input a cycle, gives both halves the same ``r1`` and ``p``. The pilot reference word of
  bins 0 and 1 of a step is read as the first half of bin 3 of the step before issues (or as
  the pass starts), and that of bins 2 and 3 as the first half of bin 1 issues, so the pass
  reads that macro at most once in four cycles and a core access waits at most one cycle for
  it. The four estimate macros are read together on even cycles and written together on odd
  ones. Weight macro ``p`` of the bank being written takes the word of branch ``p`` as the
  first half of bin 3 leaves the engine and that of branch ``p + 2`` in the next cycle. A
  pass takes 1052 cycles from ``wp_start`` to ``wp_done``, with 38 cycles from the last
  spectra read to the last weight write.

  The narrowed combiner never requests a spectra word in the cycle after a grant, so it reads
  a word and its weight word at most every other cycle. It multiplies the two lower bins of
  the word in the first cycle and the two upper bins in the second, the upper half waiting a
  cycle in a register. The halves take turns in a pair of accumulators, each adding its
  products to the same half's sum of the branch before, from 8192 at branch 0. After branch
  3's upper half all four bins enter the transpose tile together, and from there on the
  writes of the combined spectrum, the inverse read and the rule that a write waits for a
  cycle with no inverse read are as at two and three lanes. A combine takes 1033 cycles from
  ``cb_start`` to ``cb_done``, with 9 cycles from the last read to the last write, against
  521 and 8 at two and three lanes.

Noise predictor (``fde_np``)
  From every lane: the output stream, at two lanes and above through two more register
  stages than the spectra store sees (below); frames with ``inverse = 1`` are taken.
  ``np_info_valid`` with ``np_info`` (``suppress``, ``order``, ``tap1..3``), one for each
  inverse in issue order, given no later than that inverse's ``inv_rd_start``.
  Out: ``sym_valid``, ``sym_data``, ``sym_last`` (port registers, with ``sym_ready``
  steering their load directly), ``np_discard`` (pulse), ``np_errpow[31:0]`` with
  ``np_errpow_valid``.

AXI unit (``fde_axi``)
  AXI4-Lite ports, the writable settings, the committed set and commit toggle (to the
  ``clk`` domain, where the scheduler copies the set at a block boundary), the status read
  multiplexer (``clk`` domain counters are read directly, the clocks being related), and the
  core access bridge above. It takes the core reset as seen on ``axi_clk`` to answer SLVERR.

Settings and status
-------------------

``u_axi`` holds the committed set ``committed`` (``settings_t``, ``axi_clk`` domain) and
toggles ``commit_toggle`` at each commit. ``u_sched`` copies ``committed`` at the first
block boundary after the toggle changes and in every cycle of a core reset. It sets
``commit_taken_toggle`` to ``commit_toggle`` whenever it copies the set, and on an AXI
reset, which drops a waiting commit. The copy travels with each block: ``wp_*`` carry the
pilot's ``avg_shift`` and ``sigma2`` and ``np_info`` the block's ``order`` and taps.

The status counters live in ``u_sched`` as ``stat_blocks``, ``stat_drop_early``,
``stat_sof_errors``, ``stat_drop_window``, ``stat_np_discards``, ``stat_reset_drops``,
``stat_pilot_max``, ``stat_pilot_last``, ``stat_err_power``, ``stat_drop_idle`` (32 bits
each) and the flags ``stat_weights_valid`` and ``stat_frame_running``. ``u_np`` reports a
discard by ``np_discard`` and a block's error power by ``np_errpow``/``np_errpow_valid``.

``stat_reset_drops`` counts in the ``clk`` domain on the AXI reset (``axi_rst_core``),
since it counts while the core is in reset. The branch port registers have no reset, so the
counter sees ``br_valid`` during a core reset. Its event is registered in the top
(``reset_drop``) and again in the counter, so the asynchronous assertion of ``rst`` reaches
the count through two flops. ``u_axi`` takes ``axi_rst``, ``core_rst_axi`` and
``commit_rst`` (``axi_rst_core``, for the committed set, the commit toggle and a held
commit), all active high.

Two-lane derivative
-------------------

At two lanes the block is built as two levels (Parsnip-FDE specification, Two-lane
derivative). ``fde_lane`` is hardened alone, with the modules below it, and ``fde2`` is
``fde`` built at ``LANES`` = 2 with ``g_lane[0].u_lane`` and ``g_lane[1].u_lane`` as
instances of the hardened lane, with no parameter override. The registers below exist only
at ``LANES`` of 2 and above, in the generate blocks ``g_port`` of ``fde_lane`` and
``g_run`` of ``fde``. At one lane the blocks ``g_pin`` and ``g_flat`` connect the same
signals straight through, and the one-lane netlist is byte for byte that of release
1.1 (commit 03aca2f), the one-lane product and the only size that sign-off builds. These
registers and the issue rule at two lanes (Scheduler above) belong to the derivative and lie
outside the one-lane product's sign-off.

Lane ports
~~~~~~~~~~

Each input of ``fde_lane`` except ``clk``, ``scan_en`` and ``scan_in`` goes straight to a
port register on ``clk``, ahead of the lane's clock gate. The lane works from these
registers as it works from its pins at one lane, one cycle later, which makes
``LATENCY`` 545.

=============  ===  =====  ==============  ===============================================
port           dir  width  register        at the port
=============  ===  =====  ==============  ===============================================
``clk``        in   1                      port registers and the clock gate
``rst``        in   1      ``port_rst``
``scan_en``    in   1                      test enable of the clock gate, and every scan
                                           flop once the layout has swapped them
``scan_in``    in   4                      no load until the layout stitches the segments
``scan_out``   out  4                      tied to 0 until the layout stitches the segments
``in_valid``   in   1      ``port_valid``
``in_first``   in   1      ``port_first``
``in_data``    in   32     ``port_data``   ahead of ``in_sample``, which stays behind the
                                           clock gate
``in_tag``     in   8      ``port_tag``
``out_*``      out  42     ``out_valid``,  behind the clock gate, as at one lane
                           ``out_first``,
                           ``out_data``,
                           ``out_tag``
=============  ===  =====  ==============  ===============================================

The port registers have no reset, so that each pin drives exactly one flop. The clock gate
is enabled from ``port_rst`` and ``port_valid``, which sets its timing (Transform lane
above).

The layout cuts the lane's scan flops into four bands, west to east, and stitches segment
``k`` from ``scan_in[k]`` to ``scan_out[k]``, taking the tie off ``scan_out`` as it does for
the block's chains. At one lane ``fde`` leaves the segment inputs open, so they leave no cell
in the flat netlist. At two lanes and more it joins the four ``scan_in`` pins of lane ``l`` to
the top's ``scan_in`` ports ``4 + 4l`` to ``7 + 4l``, so lane 0 starts chains 4 to 7 and lane 1
chains 8 to 11, and the layout continues each of these chains from the lane's ``scan_out`` pin.
Every input pin of a hardened lane is then driven alike in the RTL, the synthesized netlist and
the layout.

Top stages
~~~~~~~~~~

The pipeline registers of the long runs follow the rule of the block: the valid, first and
selection bits take the core reset, and data, tags and the reset copies have none.

============================================  ======  ============================================
registers                                     stages  signals
============================================  ======  ============================================
``g_run.read_valid_stage``,                   3       ``rd_valid``, ``rd_first`` and ``rd_data``
``read_first_stage``, ``read_data_stage``             of the four input buffers, to the lane
                                                      multiplexers (``mux_rd_*``)
``g_run.inverse_valid_stage``,                3       ``inv_valid``, ``inv_first`` and
``inverse_first_stage``,                              ``inv_data`` from ``u_combine``, to the
``inverse_data_stage``                                lane multiplexers (``mux_inv_*``)
``g_lane[l].g_run.select_stage``,             3       ``lane_sel[l]`` (reset to ``SEL_IDLE``),
``tag_stage``, ``rst_stage``                          ``lane_tag[l]`` and ``rst``, to the
                                                      multiplexer and the pins of lane ``l``
``g_lane[l].g_run.output_valid_stage``,       2       valid, first, data and ``tag.inverse`` of
``output_first_stage``,                               lane ``l``, to ``u_np`` (``np_lane_*``)
``output_data_stage``,
``output_inverse_stage``
``g_run.quiet_count``                                 ``lane_quiet``, loaded with 5 by ``rst``
============================================  ======  ============================================

At two lanes these are 725 registers: 408 on the read streams, 102 on the combined spectrum,
66 on the selections and tags, 6 reset copies, 140 on the outputs to the noise predictor and
the 3 of ``quiet_count``. Each lane adds 43 port registers.

A lane multiplexer selects from the delayed streams with the delayed selection, so it works
as at one lane, three cycles later. The spectra store and the scheduler take the lane
outputs at the lane pins, in the same cycle (``lane_out_*``), and the noise predictor takes
them two cycles later (``np_lane_*``, whose tag carries only ``inverse``). A frame therefore
reaches the spectra store 548 cycles after its read stream starts, against 544 at one lane,
and the noise predictor 550. The scheduler's lane selections, its time-outs and the bank hold
are unchanged, since every frame is delayed alike.

The lanes enter and leave the core reset four cycles after the rest of the core (three
stages and their own port register). A frame in a lane therefore runs on for up to four
cycles into a reset, and after a reset shorter than four cycles it would still deliver
words to units that have already left it. ``fde`` holds ``lane_quiet`` high while ``rst``
is high and for five cycles after it falls. The spectra store, the scheduler and the stages
to the noise predictor take the lanes' ``valid`` and ``first`` bits as low while it is high.
No frame is issued in that time, since a block needs 128 samples after the reset.

The mask acts at the lane pins (``lane_out_valid`` and ``lane_out_first``), ahead of the two
stages to the noise predictor, and those stages take ``rst`` themselves. A lane's output
registers clear at the end of the fourth cycle after ``rst`` rises, so with ``rst`` high for
``d`` cycles a stale word can reach the pins in the first five cycles, while the mask holds
for ``d + 5``. Every consumer therefore has ``d`` cycles to spare, and the core reset
synchronizer makes ``d`` two at least.
