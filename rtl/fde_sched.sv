module fde_sched
  import fde_pkg::*;
#(
  // lowest lane latency that the bank hold-back may rely on
  parameter int LANE_LATENCY = 512
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   axi_rst_core,

  input  logic                   smp_valid,
  input  logic                   smp_sof,
  input  logic                   smp_in_reset,
  output logic                   wr_valid,
  output logic [9:0]             wr_index,

  input  settings_t              committed,
  input  logic                   commit_toggle,
  output logic                   commit_taken_toggle,

  output logic [3:0]             rd_start,
  output logic [3:0][9:0]        rd_base,
  output logic [3:0]             rd_pilot,
  output logic                   inv_rd_start,
  output logic                   inv_rd_slot,
  output logic [LANES-1:0][2:0]  lane_sel,
  output tag_t [LANES-1:0]       lane_tag,

  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0]       lane_out_first,
  input  tag_t [LANES-1:0]       lane_out_tag,

  output logic                   wp_start,
  output logic                   wp_bank,
  output logic                   wp_wbank,
  output logic                   wp_fresh,
  output logic [2:0]             wp_avg_shift,
  output logic [31:0]            wp_sigma2,
  input  logic                   wp_done,

  output logic                   cb_start,
  output logic                   cb_bank,
  output logic                   cb_wbank,
  output logic                   cb_slot,
  input  logic                   cb_done,

  output logic                   np_info_valid,
  output np_info_t               np_info,
  input  logic                   np_discard,
  input  logic [31:0]            np_errpow,
  input  logic                   np_errpow_valid,

  output logic [31:0]            stat_blocks,
  output logic [31:0]            stat_drop_early,
  output logic [31:0]            stat_sof_errors,
  output logic [31:0]            stat_drop_window,
  output logic [31:0]            stat_np_discards,
  output logic [31:0]            stat_reset_drops,
  output logic [31:0]            stat_pilot_max,
  output logic [31:0]            stat_pilot_last,
  output logic [31:0]            stat_err_power,
  output logic [31:0]            stat_drop_idle,
  output logic                   stat_weights_valid,
  output logic                   stat_frame_running
);

  localparam int PERIOD = 2560 / LANES;
  localparam int TIMEOUT = 5120 / LANES;
  localparam int WP_DELAY = 32;
  localparam int QUEUE_DEPTH = 8;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  // A spectra bank may take the forwards of a new block once its reader has run this long.
  // The reader must be done within 576 cycles (512 bins and a 64-cycle pipeline) of its start,
  // or 1088 at one lane, where it takes two cycles a bin. The first write of a frame comes
  // RD_LAT + LANE_LATENCY after its issue. The one-lane hold of 573 lies beyond the 8-bit bank
  // age, so a forward there waits for the reader to finish.
  localparam int HOLD = (LANES == 1 ? 1024 : 512) + 64 - RD_LAT - LANE_LATENCY + 1;

  typedef struct packed {
    logic       inverse;
    logic       pilot;
    logic [2:0] block;
    logic [9:0] base;
  } entry_t;

  typedef struct packed {
    logic              fresh;
    logic              switch_ok;
    logic [2:0]        pilot_block;
    logic [1:0]        order;
    logic [2:0]        avg_shift;
    logic [31:0]       sigma2;
    logic signed [9:0] tap1;
    logic signed [9:0] tap2;
    logic signed [9:0] tap3;
  } block_rec_t;

  // input framing
  logic [9:0] sample_index;
  logic [7:0] warm_count;
  logic       frame_running;
  logic [8:0] block_pos;
  logic [4:0] frame_block;
  logic       window_ok;
  logic       hold_back;

  logic       expect_sof;
  logic       sof_error;
  logic       frame_lost;
  logic       in_block;
  logic [8:0] position;
  logic       block_first;
  logic       block_last;
  logic       block_pilot;

  always_comb begin
    expect_sof = frame_block[4];
    sof_error = smp_valid && smp_sof && frame_running && !expect_sof;
    frame_lost = smp_valid && !smp_sof && frame_running && expect_sof;
    in_block = smp_valid && (smp_sof || (frame_running && !expect_sof));
    position = smp_sof ? 9'd0 : block_pos;
    block_first = in_block && position == 9'd0;
    block_last = in_block && position == 9'd383;
    block_pilot = frame_block == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index <= '0;
      warm_count <= '0;
      frame_running <= 1'b0;
      block_pos <= '0;
      frame_block <= 5'd16;
      window_ok <= 1'b0;
    end else if (smp_valid) begin
      sample_index <= sample_index + 10'd1;
      if (hold_back) begin
        warm_count <= '0;
      end else if (!warm_count[7]) begin
        warm_count <= warm_count + 8'd1;
      end
      if (block_first) begin
        window_ok <= warm_count[7] && !hold_back;
      end else if (hold_back) begin
        window_ok <= 1'b0;
      end
      if (smp_sof) begin
        frame_running <= 1'b1;
        block_pos <= 9'd1;
        frame_block <= 5'd0;
      end else if (frame_lost) begin
        frame_running <= 1'b0;
      end else if (frame_running) begin
        if (block_pos == 9'd383) begin
          block_pos <= '0;
          frame_block <= frame_block + 5'd1;
        end else begin
          block_pos <= block_pos + 9'd1;
        end
      end
    end
  end

  assign wr_valid = smp_valid && !hold_back;
  assign wr_index = sample_index;

  // settings copy
  settings_t settings_copy;
  logic      commit_seen;
  logic      commit_pending;

  assign commit_pending = commit_toggle != commit_seen;
  assign commit_taken_toggle = commit_seen;

  // A core reset loads the committed set at once, which also takes a waiting commit.
  // An AXI reset drops a waiting commit and leaves the copy alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      settings_copy <= committed;
      commit_seen <= commit_toggle;
    end else if (axi_rst_core) begin
      commit_seen <= commit_toggle;
    end else if (block_first && commit_pending) begin
      settings_copy <= committed;
      commit_seen <= commit_toggle;
    end
  end

  // acceptance
  logic [12:0] since_accept;
  logic [2:0]  accept_block;
  logic [3:0]  queue_count;
  logic [3:0]  rec_busy;
  logic        spacing_ok;
  logic        room_ok;
  logic        window_whole;
  logic        accept;
  logic        drop_idle;
  logic        drop_window;
  logic        drop_early;
  logic        timed_out;
  logic        flush_older;
  logic        flush_newer;
  logic [1:0]  owed_valid;
  logic [2:0]  owed_block [2];
  logic [1:0]  slot_ready;
  logic [2:0]  slot_block [2];

  always_comb begin
    room_ok = queue_count <= 4'(QUEUE_DEPTH - 2) && !rec_busy[accept_block[1:0]];
    window_whole = window_ok && !hold_back;
    accept = block_last && settings_copy.enable && window_whole && spacing_ok && room_ok;
    drop_idle = block_last && !settings_copy.enable;
    drop_window = block_last && settings_copy.enable && !window_whole;
    drop_early = block_last && settings_copy.enable && window_whole && !(spacing_ok && room_ok);
  end

  // After the time-out an owed inverse is queued once its combine is done, so that it never
  // holds up the forwards of a block accepted in the meantime.
  always_comb begin
    timed_out = since_accept >= 13'(TIMEOUT) && !accept;
    flush_older = timed_out && owed_valid[1] && slot_ready[owed_block[1][0]] && slot_block[owed_block[1][0]] == owed_block[1];
    flush_newer = timed_out && owed_valid[0] && slot_ready[owed_block[0][0]] && slot_block[owed_block[0][0]] == owed_block[0]
                  && (!owed_valid[1] || flush_older);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_accept <= '1;
      accept_block <= '0;
    end else if (accept) begin
      since_accept <= 13'd1;
      accept_block <= accept_block + 3'd1;
    end else if (!(&since_accept)) begin
      since_accept <= since_accept + 13'd1;
    end
  end

  // Three lanes take three blocks in any 2560 cycles. At the rated rate this gives the
  // spacings 853, 853 and 854 in whatever order the rounding of the input puts them.
  if (LANES == 3) begin : g_spacing_three
    logic [12:0] since_second;
    logic [12:0] since_third;

    always_ff @(posedge clk) begin
      if (rst) begin
        since_second <= '1;
        since_third <= '1;
      end else if (accept) begin
        since_second <= &since_accept ? since_accept : since_accept + 13'd1;
        since_third <= &since_second ? since_second : since_second + 13'd1;
      end else begin
        if (!(&since_second)) begin
          since_second <= since_second + 13'd1;
        end
        if (!(&since_third)) begin
          since_third <= since_third + 13'd1;
        end
      end
    end

    assign spacing_ok = since_accept >= 13'd853 && since_third >= 13'd2560;
  end else begin : g_spacing
    assign spacing_ok = since_accept >= 13'(PERIOD);
  end

  // inverses owed by the last two accepted blocks
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_valid <= '0;
    end else if (accept) begin
      owed_valid <= {owed_valid[0], !block_pilot};
    end else begin
      owed_valid <= owed_valid & ~{flush_older, flush_newer};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      owed_block[1] <= owed_block[0];
      owed_block[0] <= accept_block;
    end
  end

  // block records
  block_rec_t block_rec [4];
  logic       fresh_pending;
  logic [2:0] latest_pilot;
  logic       pilot_frame_open;

  always_ff @(posedge clk) begin
    if (accept) begin
      block_rec[accept_block[1:0]] <= '{
        fresh: fresh_pending,
        switch_ok: !pilot_frame_open || frame_block >= 5'd2,
        pilot_block: latest_pilot,
        order: settings_copy.order,
        avg_shift: settings_copy.avg_shift,
        sigma2: settings_copy.sigma2,
        tap1: settings_copy.tap1,
        tap2: settings_copy.tap2,
        tap3: settings_copy.tap3
      };
    end
  end

  // New weights apply from the pilot frame's third block, or from any block of a later frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_frame_open <= 1'b0;
    end else if (accept && block_pilot) begin
      pilot_frame_open <= 1'b1;
    end else if (smp_valid && smp_sof) begin
      pilot_frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && block_pilot) begin
      latest_pilot <= accept_block;
    end
  end

  // the first pilot after a reset or after enable returns takes the new estimate outright
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_pending <= 1'b1;
    end else if (!settings_copy.enable) begin
      fresh_pending <= 1'b1;
    end else if (accept && block_pilot) begin
      fresh_pending <= 1'b0;
    end
  end

  // transform queue
  entry_t     queue [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [1:0] head_branch;
  entry_t     head;
  entry_t     push_first;
  entry_t     push_second;
  logic       push_first_valid;
  logic       push_second_valid;
  logic       pop;

  always_comb begin
    push_first = '{inverse: 1'b0, pilot: block_pilot, block: accept_block, base: sample_index + 10'd513};
    push_second = '{inverse: 1'b1, pilot: 1'b0, block: owed_block[1], base: '0};
    push_first_valid = 1'b0;
    push_second_valid = 1'b0;
    if (accept) begin
      push_first_valid = 1'b1;
      push_second_valid = owed_valid[1];
    end else if (flush_older || flush_newer) begin
      push_first_valid = 1'b1;
      push_first = '{inverse: 1'b1, pilot: 1'b0, block: flush_older ? owed_block[1] : owed_block[0], base: '0};
      push_second_valid = flush_older && flush_newer;
      push_second.block = owed_block[0];
    end
  end

  always_ff @(posedge clk) begin
    if (push_first_valid) begin
      queue[queue_tail] <= push_first;
    end
    if (push_second_valid) begin
      queue[queue_tail + 3'd1] <= push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + 3'(push_first_valid) + 3'(push_second_valid);
      queue_count <= queue_count + 4'(push_first_valid) + 4'(push_second_valid) - 4'(pop);
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  if (LANES == 1) begin : g_in_order
    assign head = queue[queue_head];
  end

  // issue to the first free lane
  logic [8:0] lane_left [LANES];
  logic       lane_any_free;
  logic [LANE_BITS-1:0] lane_pick;
  logic [1:0] bank_owned;
  logic [1:0] bank_reading;
  logic [7:0] bank_age [2];
  logic [1:0] bank_clear;
  logic [9:0] slot_count [2];
  logic       inv_port_free;
  logic       head_valid;
  logic       issue_fwd;
  logic       issue_inv;
  logic       issue_last_branch;
  tag_t       issue_tag;
  logic [2:0] issue_sel;

  always_comb begin
    lane_any_free = 1'b0;
    lane_pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_left[l] == '0) begin
        lane_any_free = 1'b1;
        lane_pick = LANE_BITS'(l);
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      bank_clear[x] = !bank_owned[x] && (!bank_reading[x] || int'(bank_age[x]) >= HOLD);
    end
    inv_port_free = slot_count[0] <= 10'(RD_LAT + 1) && slot_count[1] <= 10'(RD_LAT + 1);
    head_valid = queue_count != '0;
    issue_fwd = head_valid && !head.inverse && lane_any_free && (head_branch != 2'd0 || bank_clear[head.block[0]]);
    issue_inv = head_valid && head.inverse && lane_any_free && inv_port_free
                && slot_ready[head.block[0]] && slot_block[head.block[0]] == head.block;
    issue_last_branch = issue_fwd && head_branch == 2'd3;
    pop = issue_inv || issue_last_branch;
    issue_tag = '{
      inverse: head.inverse,
      pilot: head.pilot && !head.inverse,
      branch: head.inverse ? 2'd0 : head_branch,
      bank: head.block[0],
      block: head.block
    };
    issue_sel = head.inverse ? SEL_INVERSE : {1'b0, head_branch};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_branch <= '0;
    end else if (issue_fwd) begin
      head_branch <= head_branch + 2'd1;
    end
  end

  // window guards
  // A sample is held back from the ring where it would overwrite a word of an accepted window
  // that the block's branch-3 forward has not read yet (branch 3 reads last). Each record slot
  // guards the words from guard_start to guard_start + guard_left. Once branch 3 is issued,
  // its read passes one word a cycle from the third cycle on, and the guard follows it.
  logic [3:0] guard_valid;
  logic [3:0] guard_armed;
  logic [3:0] guard_reading;
  logic [9:0] guard_start [4];
  logic [8:0] guard_left [4];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        guard_valid[r] <= 1'b0;
        guard_armed[r] <= 1'b0;
        guard_reading[r] <= 1'b0;
      end else if (accept && accept_block[1:0] == 2'(r)) begin
        guard_valid[r] <= 1'b1;
        guard_armed[r] <= 1'b0;
        guard_reading[r] <= 1'b0;
      end else begin
        guard_armed[r] <= issue_last_branch && head.block[1:0] == 2'(r);
        if (guard_armed[r]) begin
          guard_reading[r] <= 1'b1;
        end else if (guard_reading[r] && guard_left[r] == '0) begin
          guard_reading[r] <= 1'b0;
          guard_valid[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (accept && accept_block[1:0] == 2'(r)) begin
        guard_start[r] <= sample_index + 10'd513;
        guard_left[r] <= 9'd511;
      end else if (guard_reading[r]) begin
        guard_start[r] <= guard_start[r] + 10'd1;
        guard_left[r] <= guard_left[r] - 9'd1;
      end
    end
  end

  // The decision for the next sample is registered. It reads the guards one cycle early, which
  // keeps one word more than needed, and a guard set by this cycle's acceptance cannot cover the
  // next sample. An odd sample also writes its even partner from the pair register, so it is
  // held back too where that partner was held back and its word is still guarded.
  logic [9:0] next_index;
  logic       partner_held;
  logic       pair_held_back;
  logic [3:0] next_guarded;
  logic [3:0] partner_guarded;

  assign next_index = sample_index + 10'(smp_valid);
  assign partner_held = smp_valid && !sample_index[0] ? hold_back : pair_held_back;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      next_guarded[r] = guard_valid[r] && 10'(next_index - guard_start[r]) <= 10'(guard_left[r]);
      partner_guarded[r] = guard_valid[r] && 10'(next_index - 10'd1 - guard_start[r]) <= 10'(guard_left[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_back <= 1'b0;
      pair_held_back <= 1'b0;
    end else begin
      hold_back <= |next_guarded || (next_index[0] && partner_held && |partner_guarded);
      pair_held_back <= partner_held;
    end
  end

  // With more than one lane a forward may take a free lane ahead of an older inverse that
  // cannot be issued yet, and each kind keeps its order. The kinds are queued apart, each
  // inverse counts the forwards queued ahead of it, and head is the entry offered this cycle.
  if (LANES > 1) begin : g_passing
    entry_t     forward_queue [QUEUE_DEPTH];
    logic [2:0] forward_head;
    logic [2:0] forward_tail;
    logic [3:0] forward_count;
    logic [2:0] inverse_block [QUEUE_DEPTH];
    logic [2:0] inverse_ahead [QUEUE_DEPTH];
    logic [2:0] inverse_head;
    logic [2:0] inverse_tail;
    logic [3:0] inverse_count;

    logic       forward_push;
    logic       forward_pop;
    logic [1:0] inverse_pushes;
    logic [2:0] pushed_ahead;
    logic [2:0] oldest_inverse;
    logic       inverse_first;
    logic       inverse_ready;
    logic       take_inverse;

    // the read port test of issue_inv is repeated here, so that head rests on registers alone
    always_comb begin
      oldest_inverse = inverse_block[inverse_head];
      inverse_first = inverse_count != '0 && inverse_ahead[inverse_head] == '0;
      inverse_ready = slot_count[0] <= 10'(RD_LAT + 1) && slot_count[1] <= 10'(RD_LAT + 1)
                      && slot_ready[oldest_inverse[0]] && slot_block[oldest_inverse[0]] == oldest_inverse;
      take_inverse = inverse_count != '0 && (forward_count == '0 || (inverse_first && inverse_ready));
      if (take_inverse) begin
        head = '{inverse: 1'b1, pilot: 1'b0, block: oldest_inverse, base: '0};
      end else begin
        head = forward_queue[forward_head];
      end
    end

    always_comb begin
      forward_push = push_first_valid && !push_first.inverse;
      forward_pop = issue_fwd && head_branch == 2'd3;
      inverse_pushes = 2'(push_first_valid && push_first.inverse) + 2'(push_second_valid);
      pushed_ahead = 3'(forward_count + 4'(forward_push) - 4'(forward_pop));
    end

    // push_second is always an inverse, behind push_first
    always_ff @(posedge clk) begin
      if (forward_push) begin
        forward_queue[forward_tail] <= push_first;
      end
      if (push_first_valid && push_first.inverse) begin
        inverse_block[inverse_tail] <= push_first.block;
        if (push_second_valid) begin
          inverse_block[inverse_tail + 3'd1] <= push_second.block;
        end
      end else if (push_second_valid) begin
        inverse_block[inverse_tail] <= push_second.block;
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (inverse_pushes != '0 && 3'(e) == inverse_tail) begin
          inverse_ahead[e] <= pushed_ahead;
        end else if (inverse_pushes == 2'd2 && 3'(e) == inverse_tail + 3'd1) begin
          inverse_ahead[e] <= pushed_ahead;
        end else if (forward_pop && inverse_ahead[e] != '0) begin
          inverse_ahead[e] <= inverse_ahead[e] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        forward_head <= '0;
        forward_tail <= '0;
        forward_count <= '0;
        inverse_head <= '0;
        inverse_tail <= '0;
        inverse_count <= '0;
      end else begin
        forward_tail <= forward_tail + 3'(forward_push);
        forward_head <= forward_head + 3'(forward_pop);
        forward_count <= forward_count + 4'(forward_push) - 4'(forward_pop);
        inverse_tail <= inverse_tail + 3'(inverse_pushes);
        inverse_head <= inverse_head + 3'(issue_inv);
        inverse_count <= inverse_count + 4'(inverse_pushes) - 4'(issue_inv);
      end
    end

    // Checks start one edge late, because the first edge can come before the reset synchronizer
    // has cleared, while registers still hold their start state.
    a_kinds_count: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> forward_count + inverse_count == queue_count);
    a_inverse_behind: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> !(issue_inv && inverse_ahead[inverse_head] != '0));
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_left[l] <= '0;
      end else if ((issue_fwd || issue_inv) && lane_pick == LANE_BITS'(l)) begin
        lane_left[l] <= 9'd511;
      end else if (lane_left[l] != '0) begin
        lane_left[l] <= lane_left[l] - 9'd1;
      end
    end
  end

  // read starts
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_start <= '0;
      inv_rd_start <= 1'b0;
      np_info_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rd_start[b] <= issue_fwd && head_branch == 2'(b);
      end
      inv_rd_start <= issue_inv;
      np_info_valid <= issue_inv;
    end
  end

  np_info_t slot_info [2];

  always_ff @(posedge clk) begin
    if (issue_fwd) begin
      rd_base[head_branch] <= head.base;
      rd_pilot[head_branch] <= head.pilot;
    end
    if (issue_inv) begin
      inv_rd_slot <= head.block[0];
      np_info <= slot_info[head.block[0]];
    end
  end

  // lane selection, delayed to the first cycle of the read stream
  logic [RD_LAT-1:0]    pipe_valid;
  logic [LANE_BITS-1:0] pipe_lane [RD_LAT];
  logic [2:0]           pipe_sel [RD_LAT];
  tag_t                 pipe_tag [RD_LAT];
  logic [8:0]           stream_left [LANES];
  logic [LANES-1:0]     frame_arrives;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[RD_LAT-2:0], issue_fwd || issue_inv};
    end
  end

  always_ff @(posedge clk) begin
    pipe_lane[0] <= lane_pick;
    pipe_sel[0] <= issue_sel;
    pipe_tag[0] <= issue_tag;
    for (int k = 1; k < RD_LAT; k++) begin
      pipe_lane[k] <= pipe_lane[k-1];
      pipe_sel[k] <= pipe_sel[k-1];
      pipe_tag[k] <= pipe_tag[k-1];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      frame_arrives[l] = pipe_valid[RD_LAT-1] && pipe_lane[RD_LAT-1] == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_sel[l] <= SEL_IDLE;
        lane_tag[l] <= '0;
        stream_left[l] <= '0;
      end else if (frame_arrives[l]) begin
        lane_sel[l] <= pipe_sel[RD_LAT-1];
        lane_tag[l] <= pipe_tag[RD_LAT-1];
        stream_left[l] <= 9'd511;
      end else if (stream_left[l] != '0) begin
        stream_left[l] <= stream_left[l] - 9'd1;
      end else begin
        lane_sel[l] <= SEL_IDLE;
      end
    end
  end

  // lane outputs
  logic [8:0] out_pos [LANES];
  logic [8:0] out_now [LANES];
  logic       spectra_hit;
  tag_t       spectra_tag;
  logic       pilot_hit;
  tag_t       pilot_tag;

  always_comb begin
    spectra_hit = 1'b0;
    spectra_tag = lane_out_tag[0];
    pilot_hit = 1'b0;
    pilot_tag = lane_out_tag[0];
    for (int l = 0; l < LANES; l++) begin
      out_now[l] = lane_out_first[l] ? 9'd0 : out_pos[l];
      if (lane_out_valid[l] && !lane_out_tag[l].inverse && lane_out_tag[l].branch == 2'd3) begin
        if (!lane_out_tag[l].pilot && out_now[l] == 9'd511) begin
          spectra_hit = 1'b1;
          spectra_tag = lane_out_tag[l];
        end
        if (lane_out_tag[l].pilot && lane_out_first[l]) begin
          pilot_hit = 1'b1;
          pilot_tag = lane_out_tag[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        out_pos[l] <= '0;
      end else if (lane_out_valid[l]) begin
        out_pos[l] <= out_now[l] + 9'd1;
      end
    end
  end

  // weight pass
  logic       wp_counting;
  logic [4:0] wp_count;
  logic       wp_waiting;
  logic       wp_req_bank;
  logic [2:0] wp_req_block;
  logic       wp_due;
  logic       wp_go;
  logic       wp_active;
  logic       wp_cur_bank;
  logic       wp_cur_wbank;
  logic       cb_go;
  logic       current_wbank;
  logic [1:0] bank_written;
  logic       switch_pending;
  logic       switch_bank;
  logic [2:0] switch_pilot;

  always_comb begin
    wp_due = wp_counting && wp_count == '0;
    wp_go = (wp_due || wp_waiting) && !wp_active && !cb_go;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wp_counting <= 1'b0;
      wp_waiting <= 1'b0;
    end else begin
      if (pilot_hit) begin
        wp_counting <= 1'b1;
      end else if (wp_due) begin
        wp_counting <= 1'b0;
      end
      if (wp_go) begin
        wp_waiting <= 1'b0;
      end else if (wp_due) begin
        wp_waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_hit) begin
      wp_count <= 5'(WP_DELAY - 2);
      wp_req_bank <= pilot_tag.bank;
      wp_req_block <= pilot_tag.block;
    end else if (wp_counting) begin
      wp_count <= wp_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wp_start <= 1'b0;
      wp_active <= 1'b0;
    end else begin
      wp_start <= wp_go;
      if (wp_go) begin
        wp_active <= 1'b1;
      end else if (wp_done) begin
        wp_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wp_go) begin
      wp_bank <= wp_req_bank;
      wp_wbank <= !current_wbank;
      wp_fresh <= block_rec[wp_req_block[1:0]].fresh;
      wp_avg_shift <= block_rec[wp_req_block[1:0]].avg_shift;
      wp_sigma2 <= block_rec[wp_req_block[1:0]].sigma2;
      wp_cur_bank <= wp_req_bank;
      wp_cur_wbank <= !current_wbank;
    end
  end

  // combine
  logic [1:0] cb_pend;
  logic [2:0] cb_pend_block [2];
  logic       cb_older;
  logic       cb_valid;
  logic       cb_pick;
  logic [2:0] cb_block;
  logic       cb_switch;
  logic       cb_new_wbank;
  logic       cb_active;
  logic       cb_cur_slot;
  logic [1:0] slot_busy;

  always_comb begin
    cb_valid = cb_pend != 2'b00;
    cb_pick = cb_pend == 2'b11 ? cb_older : cb_pend[1];
    cb_block = cb_pend_block[cb_pick];
    cb_switch = switch_pending && block_rec[cb_block[1:0]].switch_ok && block_rec[cb_block[1:0]].pilot_block == switch_pilot;
    cb_new_wbank = cb_switch ? switch_bank : current_wbank;
    cb_go = cb_valid && !cb_active && !slot_busy[cb_pick] && !(cb_switch && wp_active);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_pend <= '0;
      cb_older <= 1'b0;
      cb_start <= 1'b0;
      cb_active <= 1'b0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (spectra_hit && spectra_tag.bank == 1'(x)) begin
          cb_pend[x] <= 1'b1;
        end else if (cb_go && cb_pick == 1'(x)) begin
          cb_pend[x] <= 1'b0;
        end
      end
      if (spectra_hit) begin
        if (!cb_pend[!spectra_tag.bank] || (cb_go && cb_pick != spectra_tag.bank)) begin
          cb_older <= spectra_tag.bank;
        end
      end else if (cb_go) begin
        cb_older <= !cb_pick;
      end
      cb_start <= cb_go;
      if (cb_go) begin
        cb_active <= 1'b1;
      end else if (cb_done) begin
        cb_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spectra_hit) begin
      cb_pend_block[spectra_tag.bank] <= spectra_tag.block;
    end
    if (cb_go) begin
      slot_block[cb_pick] <= cb_block;
      cb_bank <= cb_pick;
      cb_slot <= cb_pick;
      cb_wbank <= cb_new_wbank;
      cb_cur_slot <= cb_pick;
      slot_info[cb_pick] <= '{
        suppress: !bank_written[cb_new_wbank],
        order: block_rec[cb_block[1:0]].order,
        tap1: block_rec[cb_block[1:0]].tap1,
        tap2: block_rec[cb_block[1:0]].tap2,
        tap3: block_rec[cb_block[1:0]].tap3
      };
    end
  end

  // weight banks
  always_ff @(posedge clk) begin
    if (rst) begin
      current_wbank <= 1'b0;
      bank_written <= '0;
      switch_pending <= 1'b0;
    end else begin
      if (cb_go) begin
        current_wbank <= cb_new_wbank;
      end
      if (wp_done) begin
        bank_written[wp_cur_wbank] <= 1'b1;
      end
      if (wp_go) begin
        switch_pending <= 1'b1;
      end else if (cb_go && cb_switch) begin
        switch_pending <= 1'b0;
      end
    end
  end

  // a later pilot writes the same bank and takes over the switch
  always_ff @(posedge clk) begin
    if (wp_go) begin
      switch_bank <= !current_wbank;
      switch_pilot <= wp_req_block;
    end
  end

  // spectra banks and combined-spectrum slots
  logic [2:0] bank_reader_block [2];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        bank_owned[x] <= 1'b0;
        bank_reading[x] <= 1'b0;
        bank_age[x] <= '0;
      end else begin
        if (issue_fwd && head_branch == 2'd0 && head.block[0] == 1'(x)) begin
          bank_owned[x] <= 1'b1;
        end else if ((cb_go && cb_pick == 1'(x)) || (wp_go && wp_req_bank == 1'(x))) begin
          bank_owned[x] <= 1'b0;
        end
        if ((cb_go && cb_pick == 1'(x)) || (wp_go && wp_req_bank == 1'(x))) begin
          bank_reading[x] <= 1'b1;
          bank_age[x] <= 8'd1;
        end else begin
          if ((cb_done && cb_cur_slot == 1'(x)) || (wp_done && wp_cur_bank == 1'(x))) begin
            bank_reading[x] <= 1'b0;
          end
          if (!(&bank_age[x])) begin
            bank_age[x] <= bank_age[x] + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cb_go) begin
      bank_reader_block[cb_pick] <= cb_block;
    end else if (wp_go) begin
      bank_reader_block[wp_req_bank] <= wp_req_block;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        slot_busy[x] <= 1'b0;
        slot_ready[x] <= 1'b0;
        slot_count[x] <= '0;
      end else begin
        if (cb_go && cb_pick == 1'(x)) begin
          slot_busy[x] <= 1'b1;
        end else if (slot_count[x] == 10'd1) begin
          slot_busy[x] <= 1'b0;
        end
        if (cb_done && cb_cur_slot == 1'(x)) begin
          slot_ready[x] <= 1'b1;
        end else if (issue_inv && head.block[0] == 1'(x)) begin
          slot_ready[x] <= 1'b0;
        end
        if (issue_inv && head.block[0] == 1'(x)) begin
          slot_count[x] <= 10'(512 + RD_LAT);
        end else if (slot_count[x] != '0) begin
          slot_count[x] <= slot_count[x] - 10'd1;
        end
      end
    end
  end

  // record slots free once the block has its reader
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        rec_busy[r] <= 1'b0;
      end else if (accept && accept_block[1:0] == 2'(r)) begin
        rec_busy[r] <= 1'b1;
      end else if ((cb_go && cb_block[1:0] == 2'(r)) || (wp_go && wp_req_block[1:0] == 2'(r))) begin
        rec_busy[r] <= 1'b0;
      end
    end
  end

  // pilot to weights
  logic [15:0] pilot_timer [2];
  logic [1:0]  pilot_timing;
  logic        pilot_report;
  logic [15:0] pilot_cycles;
  logic [15:0] pilot_last;
  logic [15:0] pilot_max;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        pilot_timing[x] <= 1'b0;
      end else if (accept && block_pilot && accept_block[0] == 1'(x)) begin
        pilot_timing[x] <= 1'b1;
      end else if (wp_done && wp_cur_bank == 1'(x)) begin
        pilot_timing[x] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (accept && block_pilot && accept_block[0] == 1'(x)) begin
        pilot_timer[x] <= 16'd1;
      end else if (pilot_timing[x] && !(&pilot_timer[x])) begin
        pilot_timer[x] <= pilot_timer[x] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_report <= 1'b0;
      pilot_last <= '0;
      pilot_max <= '0;
    end else begin
      pilot_report <= wp_done && pilot_timing[wp_cur_bank];
      if (pilot_report) begin
        pilot_last <= pilot_cycles;
        if (pilot_cycles > pilot_max) begin
          pilot_max <= pilot_cycles;
        end
      end
    end
  end

  assign stat_pilot_last = {16'd0, pilot_last};
  assign stat_pilot_max = {16'd0, pilot_max};

  always_ff @(posedge clk) begin
    pilot_cycles <= pilot_timer[wp_cur_bank];
  end

  // status
  fde_sched_counter u_count_blocks (.clk, .rst, .event_in(accept), .count(stat_blocks));
  fde_sched_counter u_count_early (.clk, .rst, .event_in(drop_early), .count(stat_drop_early));
  fde_sched_counter u_count_sof (.clk, .rst, .event_in(sof_error || frame_lost), .count(stat_sof_errors));
  fde_sched_counter u_count_window (.clk, .rst, .event_in(drop_window), .count(stat_drop_window));
  fde_sched_counter u_count_discards (.clk, .rst, .event_in(np_discard), .count(stat_np_discards));
  fde_sched_counter u_count_idle (.clk, .rst, .event_in(drop_idle), .count(stat_drop_idle));

  // counts while the core is in reset, so it runs on the AXI reset
  fde_sched_counter u_count_reset (.clk, .rst(axi_rst_core), .event_in(smp_in_reset), .count(stat_reset_drops));

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_err_power <= '0;
    end else if (np_errpow_valid) begin
      stat_err_power <= np_errpow;
    end
  end

  assign stat_weights_valid = bank_written != 2'b00;
  assign stat_frame_running = frame_running;

  // checks
  logic shared_stream;
  logic foreign_write;

  always_comb begin
    shared_stream = 1'b0;
    foreign_write = 1'b0;
    for (int a = 0; a < LANES; a++) begin
      for (int b = a + 1; b < LANES; b++) begin
        if (lane_sel[a] == lane_sel[b] && lane_sel[a] != SEL_IDLE) begin
          shared_stream = 1'b1;
        end
      end
      if (lane_out_valid[a] && !lane_out_tag[a].inverse && bank_reading[lane_out_tag[a].bank]
          && bank_reader_block[lane_out_tag[a].bank] != lane_out_tag[a].block) begin
        foreign_write = 1'b1;
      end
    end
  end

  // no sample written to a word that a guard still covers
  logic written_guarded;

  always_comb begin
    written_guarded = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (wr_valid && guard_valid[r] && 10'(sample_index - guard_start[r]) <= 10'(guard_left[r])) begin
        written_guarded = 1'b1;
      end
    end
  end

  a_window_intact: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> !written_guarded);
  a_one_reader: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> !shared_stream);
  a_bank_read_first: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> !foreign_write);
  a_queue_room: assert property (@(posedge clk) disable iff (rst) 1'b1 |=>
    int'(queue_count) + int'(push_first_valid) + int'(push_second_valid) <= QUEUE_DEPTH);
  a_one_pilot: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> !(pilot_hit && (wp_counting || wp_waiting)));
  a_one_combine: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> !(spectra_hit && cb_pend[spectra_tag.bank]));

  for (genvar l = 0; l < LANES; l++) begin : g_check
    a_frame_whole: assert property (@(posedge clk) disable iff (rst) 1'b1 |=> !(frame_arrives[l] && stream_left[l] != '0));
  end

endmodule
