`timescale 1ns / 1ps

module sched_tb;
  import fde_pkg::*;

  localparam int RING = 1024;
  localparam int PERIOD = 2560 / LANES;
  localparam int TIMEOUT = 5120 / LANES;
  localparam int FRAME = 6144;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // stimulus signals
  logic        rst = 1'b1;
  logic        axi_rst_core = 1'b1;
  logic        drive_valid = 1'b0;
  logic        drive_sof = 1'b0;
  logic [23:0] drive_sample [4];
  settings_t   committed = SETTINGS_DEFAULT;
  logic        commit_toggle = 1'b0;

  logic smp_valid;
  logic smp_in_reset;
  assign smp_valid = drive_valid && !rst;
  assign smp_in_reset = drive_valid && rst;

  // device under test
  logic                  wr_valid;
  logic [9:0]            wr_index;
  logic                  commit_taken_toggle;
  logic [3:0]            rd_start;
  logic [3:0][9:0]       rd_base;
  logic [3:0]            rd_pilot;
  logic                  inv_rd_start;
  logic                  inv_rd_slot;
  logic [LANES-1:0][2:0] lane_sel;
  tag_t [LANES-1:0]      lane_tag;
  logic [LANES-1:0]      lane_out_valid;
  logic [LANES-1:0]      lane_out_first;
  tag_t [LANES-1:0]      lane_out_tag;
  logic                  wp_start;
  logic                  wp_bank;
  logic                  wp_wbank;
  logic                  wp_fresh;
  logic [2:0]            wp_avg_shift;
  logic [31:0]           wp_sigma2;
  logic                  wp_done = 1'b0;
  logic                  cb_start;
  logic                  cb_bank;
  logic                  cb_wbank;
  logic                  cb_slot;
  logic                  cb_done = 1'b0;
  logic                  np_info_valid;
  np_info_t              np_info;
  logic                  np_discard = 1'b0;
  logic [31:0]           stat_blocks;
  logic [31:0]           stat_drop_early;
  logic [31:0]           stat_sof_errors;
  logic [31:0]           stat_drop_window;
  logic [31:0]           stat_np_discards;
  logic [31:0]           stat_reset_drops;
  logic [31:0]           stat_pilot_max;
  logic [31:0]           stat_pilot_last;
  logic [31:0]           stat_err_power;
  logic [31:0]           stat_drop_idle;
  logic                  stat_weights_valid;
  logic                  stat_frame_running;

  fde_sched dut (
    .clk(clk),
    .rst(rst),
    .axi_rst_core(axi_rst_core),
    .smp_valid(smp_valid),
    .smp_sof(drive_sof),
    .smp_in_reset(smp_in_reset),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .committed(committed),
    .commit_toggle(commit_toggle),
    .commit_taken_toggle(commit_taken_toggle),
    .rd_start(rd_start),
    .rd_base(rd_base),
    .rd_pilot(rd_pilot),
    .inv_rd_start(inv_rd_start),
    .inv_rd_slot(inv_rd_slot),
    .lane_sel(lane_sel),
    .lane_tag(lane_tag),
    .lane_out_valid(lane_out_valid),
    .lane_out_first(lane_out_first),
    .lane_out_tag(lane_out_tag),
    .wp_start(wp_start),
    .wp_bank(wp_bank),
    .wp_wbank(wp_wbank),
    .wp_fresh(wp_fresh),
    .wp_avg_shift(wp_avg_shift),
    .wp_sigma2(wp_sigma2),
    .wp_done(wp_done),
    .cb_start(cb_start),
    .cb_bank(cb_bank),
    .cb_wbank(cb_wbank),
    .cb_slot(cb_slot),
    .cb_done(cb_done),
    .np_info_valid(np_info_valid),
    .np_info(np_info),
    .np_discard(np_discard),
    .np_errpow(32'd0),
    .np_errpow_valid(1'b0),
    .stat_blocks(stat_blocks),
    .stat_drop_early(stat_drop_early),
    .stat_sof_errors(stat_sof_errors),
    .stat_drop_window(stat_drop_window),
    .stat_np_discards(stat_np_discards),
    .stat_reset_drops(stat_reset_drops),
    .stat_pilot_max(stat_pilot_max),
    .stat_pilot_last(stat_pilot_last),
    .stat_err_power(stat_err_power),
    .stat_drop_idle(stat_drop_idle),
    .stat_weights_valid(stat_weights_valid),
    .stat_frame_running(stat_frame_running)
  );

  logic [3:0]       rd_valid;
  logic [3:0]       rd_first;
  logic [3:0][31:0] rd_data;

  for (genvar b = 0; b < 4; b++) begin : g_branch
    fde_inbuf u_inbuf (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .wr_valid(wr_valid),
      .wr_index(wr_index),
      .wr_sample(drive_sample[b]),
      .rd_start(rd_start[b]),
      .rd_base(rd_base[b]),
      .rd_pilot(rd_pilot[b]),
      .rd_valid(rd_valid[b]),
      .rd_first(rd_first[b]),
      .rd_data(rd_data[b])
    );
  end

  // combined-spectrum read stream model
  logic        inv_valid = 1'b0;
  logic        inv_first = 1'b0;
  logic [31:0] inv_data = '0;
  longint      inv_starts [$];
  logic        inv_slots [$];

  always @(posedge clk) begin
    if (rst) begin
      inv_starts.delete();
      inv_slots.delete();
      inv_valid <= 1'b0;
      inv_first <= 1'b0;
    end else begin
      longint k;
      if (inv_rd_start) begin
        inv_starts.push_back(cycle);
        inv_slots.push_back(inv_rd_slot);
      end
      inv_valid <= 1'b0;
      inv_first <= 1'b0;
      if (inv_starts.size() > 0) begin
        k = cycle + 1 - (inv_starts[0] + RD_LAT);
        if (k >= 0 && k < 512) begin
          inv_valid <= 1'b1;
          inv_first <= k == 0;
          inv_data <= {15'h5a5a, inv_slots[0], 7'd0, 9'(k)};
        end
        if (k == 511) begin
          void'(inv_starts.pop_front());
          void'(inv_slots.pop_front());
        end
      end
    end
  end

  // lane input multiplexers, as in the top
  logic [LANES-1:0]  in_valid;
  logic [LANES-1:0]  in_first;
  logic [31:0]       in_data [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_valid[l] = 1'b0;
      in_first[l] = 1'b0;
      in_data[l] = '0;
      if (lane_sel[l] < 3'd4) begin
        in_valid[l] = rd_valid[lane_sel[l][1:0]];
        in_first[l] = rd_first[lane_sel[l][1:0]];
        in_data[l] = rd_data[lane_sel[l][1:0]];
      end else if (lane_sel[l] == SEL_INVERSE) begin
        in_valid[l] = inv_valid;
        in_first[l] = inv_first;
        in_data[l] = inv_data;
      end
    end
  end

  // lane model: a fixed delay of valid, first, tag and the bench's frame id
  typedef struct packed {
    logic valid;
    logic first;
    tag_t tag;
  } lane_word_t;

  // the weight pass and the combine take two cycles a bin at one lane
  localparam int READ_CYCLES = LANES == 1 ? 1024 : 512;

  int         lane_delay = 552;
  int         wp_time = READ_CYCLES + 48;
  int         cb_time = READ_CYCLES + 40;
  lane_word_t lane_ring [LANES][RING];
  int         lane_ptr = 0;
  lane_word_t lane_out [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_out[l] <= '0;
        for (int k = 0; k < RING; k++) begin
          lane_ring[l][k] <= '0;
        end
      end else begin
        lane_out[l] <= lane_ring[l][(lane_ptr + RING - lane_delay + 1) % RING];
        lane_ring[l][lane_ptr] <= '{valid: in_valid[l], first: in_first[l], tag: lane_tag[l]};
      end
    end
    lane_ptr <= (lane_ptr + 1) % RING;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_out_valid[l] = lane_out[l].valid;
      lane_out_first[l] = lane_out[l].valid && lane_out[l].first;
      lane_out_tag[l] = lane_out[l].tag;
    end
  end

  // weight pass and combine models
  longint wp_done_at = -1;
  longint cb_done_at = -1;

  always @(posedge clk) begin
    if (rst) begin
      wp_done_at <= -1;
      cb_done_at <= -1;
      wp_done <= 1'b0;
      cb_done <= 1'b0;
    end else begin
      wp_done <= cycle + 1 == wp_done_at;
      cb_done <= cycle + 1 == cb_done_at;
      if (wp_start) begin
        if (wp_done_at > cycle) fail("weight pass started while one runs");
        wp_done_at <= cycle + wp_time;
      end
      if (cb_start) begin
        if (cb_done_at > cycle) fail("combine started while one runs");
        cb_done_at <= cycle + cb_time;
      end
    end
  end

  // sample history
  logic [23:0] history [4][65536];
  int          total_samples = 0;

  function automatic logic [23:0] sample_value(input int branch, input int number);
    int mix;
    mix = number * 2654435 + branch * 40503 + (number >> 5);
    return {12'(mix >> 7), 12'(mix ^ (number * 3 + branch))};
  endfunction

  // reference of the block flow
  typedef struct {
    bit      pilot;
    int      last_total;
    longint  last_cycle;
    int      local_number;
    bit      fresh;
    settings_t settings;
    longint  spectra_done;
    longint  pilot_first_out;
    longint  combine_done;
    longint  inverse_end;
    int      frame;
    int      index;
    bit      suppress;
  } block_t;

  typedef struct {
    bit inverse;
    int branch;
    int id;
  } frame_t;

  block_t blocks [int];
  int     next_id = 0;
  int     epoch_first_id = 0;
  frame_t expect_frames [$];
  int     expect_combines [$];
  int     expect_passes [$];
  int     expect_inverses [$];
  int     owed [$];

  int        ref_since_reset = 0;
  bit        ref_running = 0;
  int        ref_pos = 0;
  int        ref_block = 16;
  bit        ref_window_ok = 0;
  settings_t ref_copy = SETTINGS_DEFAULT;
  bit        ref_seen = 0;
  bit        ref_fresh = 1;
  longint    ref_last_accept = -100000;
  int        ref_accepted = 0;
  int        exp_blocks = 0;
  int        exp_early = 0;
  int        exp_sof = 0;
  int        exp_window = 0;
  int        exp_idle = 0;
  int        exp_reset_drops = 0;
  int        pilots_timed = 0;
  int        max_pilot = 0;
  int        current_pass = -1;
  longint    last_pass_done = -1;
  int        report_wait = 0;
  int        report_value = 0;
  int        ref_frame = 0;
  bit        exp_current = 0;
  bit        exp_written [2];
  int        switch_pilot = -1;
  int        switch_frame = 0;
  bit        switch_target = 0;

  longint accept_times [$];

  function automatic bit spacing_ok();
    if (LANES == 3) begin
      return cycle - accept_times[2] >= 853 && cycle - accept_times[0] >= 2560;
    end
    return cycle - accept_times[2] >= PERIOD;
  endfunction

  task automatic reference_reset();
    max_pilot = 0;
    current_pass = -1;
    report_wait = 0;
    exp_current = 0;
    exp_written[0] = 0;
    exp_written[1] = 0;
    switch_pilot = -1;
    ref_since_reset = 0;
    ref_running = 0;
    ref_pos = 0;
    ref_block = 16;
    ref_window_ok = 0;
    ref_copy = committed;
    ref_seen = commit_toggle;
    ref_fresh = 1;
    ref_last_accept = -100000;
    accept_times = '{-100000, -100000, -100000};
    ref_accepted = 0;
    exp_blocks = 0;
    exp_early = 0;
    exp_sof = 0;
    exp_window = 0;
    exp_idle = 0;
    epoch_first_id = next_id;
    expect_frames.delete();
    expect_combines.delete();
    expect_passes.delete();
    expect_inverses.delete();
    owed.delete();
  endtask

  function automatic int id_of(input logic [2:0] block);
    for (int k = next_id - 1; k >= epoch_first_id; k--) begin
      if (3'(blocks[k].local_number) == block) return k;
    end
    return -1;
  endfunction

  task automatic queue_inverse(input int id);
    expect_frames.push_back('{inverse: 1, branch: 0, id: id});
    expect_inverses.push_back(id);
  endtask

  task automatic reference_accept(input bit pilot);
    block_t entry;
    int id;
    id = next_id;
    next_id++;
    entry = '{default: 0};
    entry.pilot = pilot;
    entry.last_total = total_samples;
    entry.last_cycle = cycle;
    entry.local_number = ref_accepted;
    entry.settings = ref_copy;
    entry.spectra_done = -1;
    entry.pilot_first_out = -1;
    entry.combine_done = -1;
    entry.inverse_end = -1;
    entry.frame = ref_frame;
    entry.index = ref_block;
    if (pilot) begin
      entry.fresh = ref_fresh;
      ref_fresh = 0;
      expect_passes.push_back(id);
    end else begin
      expect_combines.push_back(id);
    end
    blocks[id] = entry;
    for (int b = 0; b < 4; b++) begin
      expect_frames.push_back('{inverse: 0, branch: b, id: id});
    end
    if (owed.size() == 2) begin
      if (owed[0] >= 0) queue_inverse(owed[0]);
      void'(owed.pop_front());
    end
    owed.push_back(pilot ? -1 : id);
    ref_accepted++;
    void'(accept_times.pop_front());
    accept_times.push_back(cycle);
    ref_last_accept = cycle;
    exp_blocks++;
  endtask

  always @(posedge clk) begin
    if (axi_rst_core) begin
      exp_reset_drops = 0;
    end else if (rst && drive_valid) begin
      exp_reset_drops++;
    end
    if (rst) begin
      reference_reset();
    end else begin
      bit accepted_now;
      accepted_now = 0;
      if (axi_rst_core) begin
        ref_seen = commit_toggle;
      end
      if (smp_valid) begin
        bit member;
        history[0][total_samples & 16'hffff] = drive_sample[0];
        history[1][total_samples & 16'hffff] = drive_sample[1];
        history[2][total_samples & 16'hffff] = drive_sample[2];
        history[3][total_samples & 16'hffff] = drive_sample[3];
        member = 0;
        if (drive_sof) begin
          if (ref_running && ref_block != 16) begin
            exp_sof++;
          end
          ref_running = 1;
          ref_pos = 0;
          ref_block = 0;
          ref_frame++;
          member = 1;
        end else if (ref_running && ref_block == 16) begin
          exp_sof++;
          ref_running = 0;
        end else if (ref_running) begin
          member = 1;
        end
        if (member) begin
          if (ref_pos == 0) begin
            if (!axi_rst_core && commit_toggle != ref_seen) begin
              ref_copy = committed;
              ref_seen = commit_toggle;
            end
            if (!ref_copy.enable) ref_fresh = 1;
            ref_window_ok = ref_since_reset >= 128;
          end
          if (ref_pos == 383) begin
            if (!ref_copy.enable) begin
              exp_idle++;
            end else if (!ref_window_ok) begin
              exp_window++;
            end else if (!spacing_ok()) begin
              exp_early++;
            end else begin
              reference_accept(ref_block == 0);
              accepted_now = 1;
            end
            ref_pos = 0;
            ref_block++;
          end else begin
            ref_pos++;
          end
        end
        ref_since_reset++;
        total_samples++;
      end
      if (!accepted_now && cycle - ref_last_accept >= TIMEOUT) begin
        while (owed.size() > 0) begin
          if (owed[0] >= 0) begin
            if (blocks[owed[0]].combine_done < 0 || blocks[owed[0]].combine_done >= cycle) break;
            queue_inverse(owed[0]);
          end
          void'(owed.pop_front());
        end
      end
    end
  end

  // issue order, lane occupancy and window data at the lane inputs
  int lane_frame_pos [LANES];
  int lane_frame_id [LANES];
  bit lane_frame_inverse [LANES];
  int lane_frame_branch [LANES];
  int frames_checked = 0;
  int inverses_checked = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        lane_frame_pos[l] = 512;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (in_valid[l] && in_first[l]) begin
          frame_t expected;
          if (lane_frame_pos[l] != 512) fail($sformatf("lane %0d got a frame after %0d samples", l, lane_frame_pos[l]));
          for (int m = 0; m < l; m++) begin
            if (!(in_valid[m] && !in_first[m])) fail($sformatf("lane %0d was free but lane %0d got the frame", m, l));
          end
          if (expect_frames.size() == 0) begin
            fail("frame issued that nothing owes");
          end else begin
            expected = expect_frames.pop_front();
            if (lane_tag[l].inverse != expected.inverse || (!expected.inverse && lane_tag[l].branch != 2'(expected.branch))
                || lane_tag[l].block != 3'(blocks[expected.id].local_number)
                || lane_tag[l].bank != 1'(blocks[expected.id].local_number)
                || lane_tag[l].pilot != (blocks[expected.id].pilot && !expected.inverse)) begin
              fail($sformatf("lane %0d frame tag %p, expected block %0d inverse %0d branch %0d", l, lane_tag[l],
                             blocks[expected.id].local_number, expected.inverse, expected.branch));
            end
            lane_frame_id[l] = expected.id;
            lane_frame_inverse[l] = expected.inverse;
            lane_frame_branch[l] = expected.branch;
          end
          lane_frame_pos[l] = 0;
          frames_checked++;
        end
        if (lane_frame_pos[l] < 512) begin
          if (!in_valid[l]) begin
            fail($sformatf("lane %0d stream broke at %0d", l, lane_frame_pos[l]));
            lane_frame_pos[l] = 512;
          end else begin
            logic [31:0] want;
            int p;
            p = lane_frame_pos[l];
            if (lane_frame_inverse[l]) begin
              want = {15'h5a5a, lane_tag[l].bank, 7'd0, 9'(p)};
            end else begin
              logic [23:0] s;
              s = history[lane_frame_branch[l]][(blocks[lane_frame_id[l]].last_total - 511 + p) & 16'hffff];
              want = {s[23:12], 4'd0, s[11:0], 4'd0};
              if (blocks[lane_frame_id[l]].pilot && (p < 96 || p > 415)) want = '0;
            end
            if (in_data[l] !== want) begin
              fail($sformatf("lane %0d frame of block %0d branch %0d inverse %0d position %0d: %h, expected %h", l,
                             lane_frame_id[l], lane_frame_branch[l], lane_frame_inverse[l], p, in_data[l], want));
            end
            lane_frame_pos[l]++;
          end
        end else if (in_valid[l]) begin
          fail($sformatf("lane %0d valid outside a frame", l));
        end
      end
    end
  end

  // lane outputs: spectra complete and pilot output start
  int out_pos [LANES];

  always @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) out_pos[l] = 0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_out[l].valid) begin
          int id;
          id = id_of(lane_out[l].tag.block);
          if (lane_out[l].first) out_pos[l] = 0;
          if (id >= 0 && !lane_out[l].tag.inverse && lane_out[l].tag.branch == 2'd3) begin
            if (out_pos[l] == 511) blocks[id].spectra_done = cycle;
            if (out_pos[l] == 0) blocks[id].pilot_first_out = cycle;
          end
          out_pos[l]++;
        end
      end
    end
  end

  // weight pass, combine and inverse commands
  int     pass_bank [int];

  always @(posedge clk) begin
    if (!rst) begin
      if (wp_start) begin
        if (expect_passes.size() == 0) begin
          fail("weight pass that no pilot owes");
        end else begin
          int id;
          id = expect_passes.pop_front();
          current_pass = id;
          if (blocks[id].pilot_first_out < 0) begin
            fail("weight pass before the pilot output");
          end else if (cycle - blocks[id].pilot_first_out < 32
                       || (cycle - blocks[id].pilot_first_out > 33 && last_pass_done < blocks[id].pilot_first_out + 30)) begin
            fail($sformatf("weight pass %0d cycles after the pilot output", cycle - blocks[id].pilot_first_out));
          end
          if (wp_bank != 1'(blocks[id].local_number)) fail("weight pass bank");
          if (wp_fresh != blocks[id].fresh) fail($sformatf("wp_fresh %0d, expected %0d", wp_fresh, blocks[id].fresh));
          if (wp_avg_shift != blocks[id].settings.avg_shift || wp_sigma2 != blocks[id].settings.sigma2) begin
            fail("weight pass settings");
          end
          pass_bank[id] = wp_wbank;
          if (wp_wbank == exp_current) fail("weight pass writes the current bank");
          switch_pilot = id;
          switch_frame = blocks[id].frame;
          switch_target = wp_wbank;
        end
      end
      if (wp_done) begin
        last_pass_done = cycle;
      end
      if (wp_done && current_pass >= 0) begin
        exp_written[pass_bank[current_pass]] = 1;
        report_value = int'(cycle - blocks[current_pass].last_cycle);
        report_wait = 4;
        if (report_value > max_pilot) max_pilot = report_value;
        pilots_timed++;
      end
      if (report_wait > 0) begin
        report_wait--;
        if (report_wait == 0 && stat_pilot_last != 32'(report_value)) begin
          fail($sformatf("PILOT_LAST %0d, expected %0d", stat_pilot_last, report_value));
        end
      end
      if (cb_start) begin
        if (expect_combines.size() == 0) begin
          fail("combine that no block owes");
        end else begin
          int id;
          int older;
          id = expect_combines.pop_front();
          older = -1;
          for (int k = id - 1; k >= epoch_first_id; k--) begin
            if (blocks[k].local_number == blocks[id].local_number - 2) older = k;
          end
          if (blocks[id].spectra_done < 0 || blocks[id].spectra_done >= cycle) fail("combine before the spectra");
          if (older >= 0 && !blocks[older].pilot && (blocks[older].inverse_end < 0 || blocks[older].inverse_end >= cycle)) begin
            fail("combine before the inverse two blocks earlier read its slot");
          end
          if (cb_bank != 1'(blocks[id].local_number) || cb_slot != 1'(blocks[id].local_number)) fail("combine bank or slot");
          if (switch_pilot >= 0 && id > switch_pilot
              && (blocks[id].frame != switch_frame || blocks[id].index >= 2)) begin
            exp_current = switch_target;
            switch_pilot = -1;
          end
          if (cb_wbank != exp_current) fail($sformatf("block %0d combined with bank %0d", blocks[id].local_number, cb_wbank));
          blocks[id].suppress = !exp_written[exp_current];
          blocks[id].combine_done = cycle + cb_time;
        end
      end
      if (np_info_valid) begin
        if (!inv_rd_start) fail("np_info without inverse read start");
        if (expect_inverses.size() == 0) begin
          fail("inverse that no block owes");
        end else begin
          int id;
          bit suppress;
          id = expect_inverses.pop_front();
          if (blocks[id].combine_done < 0 || blocks[id].combine_done > cycle) fail("inverse before its combine is done");
          suppress = blocks[id].suppress;
          if (np_info.suppress != suppress) fail($sformatf("block %0d suppress %0d", blocks[id].local_number, np_info.suppress));
          if (np_info.order != blocks[id].settings.order || np_info.tap1 != blocks[id].settings.tap1
              || np_info.tap2 != blocks[id].settings.tap2 || np_info.tap3 != blocks[id].settings.tap3) begin
            fail("np_info settings");
          end
          if (inv_rd_slot != 1'(blocks[id].local_number)) fail("inverse slot");
          blocks[id].inverse_end = cycle + RD_LAT + 511;
          inverses_checked++;
        end
      end
    end
  end

  // stimulus
  int  rate_num = 3 * LANES;
  int  rate_den = 20;
  int  rate_acc = 0;
  bit  irregular = 0;
  int  burst_left = 0;
  int  burst_percent = 30;
  int  gen_pos = 0;
  bit  skip_sof = 0;

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      drive_valid = 1'b0;
      drive_sof = 1'b0;
    end
  endtask

  task automatic send_one(input bit sof);
    bit go;
    go = 0;
    while (!go) begin
      @(negedge clk);
      drive_valid = 1'b0;
      drive_sof = 1'b0;
      if (irregular) begin
        if (burst_left == 0) begin
          burst_left = 20 + int'($urandom_range(300));
          burst_percent = int'($urandom_range(60));
          if (burst_percent < 10) burst_percent = 0;
          burst_percent = burst_percent * LANES / 2;
          if (burst_percent > 55) begin
            burst_percent = 100;
            burst_left = 10 + int'($urandom_range(30));
          end
        end
        burst_left--;
        go = int'($urandom_range(99)) < burst_percent;
      end else begin
        rate_acc += rate_num;
        if (rate_acc >= rate_den) begin
          rate_acc -= rate_den;
          go = 1;
        end
      end
    end
    drive_valid = 1'b1;
    drive_sof = sof;
    for (int b = 0; b < 4; b++) begin
      drive_sample[b] = sample_value(b, total_samples);
    end
  endtask

  // samples with br_sof at the start of every frame
  task automatic stream(input int count);
    repeat (count) begin
      send_one(gen_pos == 0 && !skip_sof);
      if (gen_pos == 0) skip_sof = 0;
      gen_pos = (gen_pos + 1) % FRAME;
    end
  endtask

  task automatic set_rate(input int num, input int den);
    irregular = 0;
    rate_num = num;
    rate_den = den;
    rate_acc = 0;
  endtask

  task automatic commit(input settings_t value);
    @(negedge clk);
    drive_valid = 1'b0;
    drive_sof = 1'b0;
    committed = value;
    if (commit_toggle == commit_taken_toggle) commit_toggle = !commit_toggle;
  endtask

  task automatic core_reset(input int count);
    @(negedge clk);
    rst = 1'b1;
    repeat (count) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic drain();
    idle(TIMEOUT + 2 * lane_delay + 3000);
    if (expect_frames.size() != 0) fail($sformatf("%0d frames never issued", expect_frames.size()));
    if (expect_combines.size() != 0) fail($sformatf("%0d combines never started", expect_combines.size()));
    if (expect_passes.size() != 0) fail($sformatf("%0d weight passes never started", expect_passes.size()));
    if (expect_inverses.size() != 0) fail($sformatf("%0d inverses never issued", expect_inverses.size()));
  endtask

  task automatic check_counters();
    idle(4);
    if (stat_blocks != 32'(exp_blocks)) fail($sformatf("BLOCKS %0d, expected %0d", stat_blocks, exp_blocks));
    if (stat_drop_early != 32'(exp_early)) fail($sformatf("DROP_EARLY %0d, expected %0d", stat_drop_early, exp_early));
    if (stat_sof_errors != 32'(exp_sof)) fail($sformatf("SOF_ERRORS %0d, expected %0d", stat_sof_errors, exp_sof));
    if (stat_drop_window != 32'(exp_window)) fail($sformatf("DROP_WINDOW %0d, expected %0d", stat_drop_window, exp_window));
    if (stat_drop_idle != 32'(exp_idle)) fail($sformatf("DROP_IDLE %0d, expected %0d", stat_drop_idle, exp_idle));
    if (stat_reset_drops != 32'(exp_reset_drops)) fail($sformatf("RESET_DROPS %0d, expected %0d", stat_reset_drops, exp_reset_drops));
    if (stat_pilot_max != 32'(max_pilot)) fail($sformatf("PILOT_MAX %0d, expected %0d", stat_pilot_max, max_pilot));
    $display("blocks %0d early %0d sof %0d window %0d idle %0d reset %0d pilot_max %0d frames %0d inverses %0d",
             stat_blocks, stat_drop_early, stat_sof_errors, stat_drop_window, stat_drop_idle, stat_reset_drops,
             stat_pilot_max, frames_checked, inverses_checked);
  endtask

  settings_t running_settings;
  string     test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "rated";
    if (!$value$plusargs("phase=%d", rate_acc)) rate_acc = 0;
    running_settings = SETTINGS_DEFAULT;
    running_settings.enable = 1'b1;
    running_settings.order = 2'd1;
    running_settings.avg_shift = 3'd3;
    running_settings.sigma2 = 32'd777;
    running_settings.tap1 = 10'sd12;
    running_settings.tap2 = -10'sd5;
    running_settings.tap3 = 10'sd3;
    for (int b = 0; b < 4; b++) drive_sample[b] = '0;

    repeat (5) @(negedge clk);
    axi_rst_core = 1'b0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    commit(running_settings);
    gen_pos = FRAME - 300;

    case (test)
      "rated": begin
        stream(2 * FRAME + 5000);
        drain();
        if (exp_early != 0 || exp_window != 0) fail("blocks dropped at the rated rate");
        if (max_pilot > 2 * PERIOD) fail($sformatf("pilot to weights %0d over %0d", max_pilot, 2 * PERIOD));
      end
      "slow": begin
        set_rate(3 * LANES, 24);
        stream(FRAME + 3000);
        set_rate(3 * LANES, 22);
        stream(3000);
        drain();
        if (exp_early != 0) fail("blocks dropped below the rated rate");
      end
      "irregular": begin
        irregular = 1;
        stream(FRAME + 4000);
        set_rate(3 * LANES, 20);
        stream(2000);
        irregular = 1;
        stream(3000);
        drain();
      end
      "fast": begin
        set_rate(384, PERIOD - 80);
        stream(FRAME + 2000);
        drain();
        if (exp_early == 0) fail("no block dropped at 1200 cycles a block");
      end
      "sof": begin
        stream(FRAME + 1000);
        gen_pos = 0;
        stream(2000);
        gen_pos = FRAME - 101;
        stream(1253);
        idle(600);
        stream(384);
        idle(300);
        skip_sof = 1;
        stream(FRAME - 1536 + 37);
        gen_pos = 0;
        stream(FRAME + 2000);
        stream(304);
        gen_pos = 0;
        stream(3000);
        drain();
        if (exp_sof != 4) fail($sformatf("%0d br_sof errors in the sequence, expected 4", exp_sof));
      end
      "tight": begin
        lane_delay = 512;
        cb_time = READ_CYCLES + 4;
        wp_time = READ_CYCLES + 12;
        stream(FRAME + 2000);
        irregular = 1;
        stream(3000);
        set_rate(3 * LANES, 20);
        stream(3000);
        drain();
      end
      "flush": begin
        stream(FRAME + 1100);
        drain();
        stream(3000);
        idle(TIMEOUT - 100);
        stream(2000);
        drain();
      end
      "reset": begin
        stream(FRAME + 900);
        fork
          stream(3000);
          begin
            repeat (1500) @(negedge clk);
            core_reset(60);
          end
        join
        check_counters();
        if (exp_reset_drops == 0) fail("no sample arrived during the core reset");
        idle(200);
        core_reset(10);
        gen_pos = FRAME - 100;
        stream(FRAME + 2000);
        drain();
        if (exp_window == 0) fail("no block dropped for its window");
      end
      "settings": begin
        settings_t other;
        other = running_settings;
        other.enable = 1'b0;
        commit(other);
        stream(3000);
        other = running_settings;
        other.order = 2'd3;
        other.tap1 = -10'sd100;
        other.sigma2 = 32'd99;
        commit(other);
        stream(FRAME);
        other.enable = 1'b0;
        commit(other);
        stream(1500);
        other.enable = 1'b1;
        other.avg_shift = 3'd6;
        commit(other);
        stream(FRAME + 2000);
        @(negedge clk);
        drive_valid = 1'b0;
        axi_rst_core = 1'b1;
        committed = SETTINGS_DEFAULT;
        commit_toggle = !commit_toggle;
        repeat (3) @(negedge clk);
        axi_rst_core = 1'b0;
        stream(2000);
        drain();
        if (exp_idle == 0) fail("no block dropped while disabled");
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase

    check_counters();
    if (frames_checked == 0) fail("no frame issued");
    if (pilots_timed > 0 && !stat_weights_valid) fail("no weight bank marked written");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
