// The scheduler's bank hold, and the ownership of a bank by another block's forwards, keep a
// branch-0 forward waiting. Where the schedule never reaches them (REACHABLE = 0) either one
// fails the run. Where it may, each wait is printed and counted, and the bank reader check
// judges the outcome.
module fde_sched_hold_check #(
  parameter int HOLD = 61,
  parameter bit REACHABLE = 1'b0
) (
  input logic       clk,
  input logic       rst,
  input logic       head_valid,
  input logic       head_inverse,
  input logic [1:0] head_branch,
  input logic       head_bank,
  input logic [2:0] head_block,
  input logic       lane_any_free,
  input logic [1:0] bank_owned,
  input logic [1:0] bank_reading,
  input logic [7:0] bank_age0,
  input logic [7:0] bank_age1,
  input logic       issue_fwd,
  input logic [1:0] reader_go
);

  longint cycle = 0;
  longint reader_start [2] = '{-1, -1};
  longint closest_reading = -1;
  longint closest_any = -1;
  int forwards = 0;
  int forwards_reading = 0;
  logic [7:0] age;
  logic held;
  logic owned;

  // waits, each from its first cycle
  logic held_before = 1'b0;
  logic owned_before = 1'b0;
  longint held_from = -1;
  longint owned_from = -1;
  int holds = 0;
  int owner_waits = 0;
  longint longest_hold = 0;
  longint longest_owner_wait = 0;

  assign age = head_bank ? bank_age1 : bank_age0;
  assign held = head_valid && !head_inverse && head_branch == 2'd0 && lane_any_free
                && !bank_owned[head_bank] && bank_reading[head_bank] && int'(age) < HOLD;

  assign owned = head_valid && !head_inverse && head_branch == 2'd0 && lane_any_free && bank_owned[head_bank];

  if (!REACHABLE) begin : g_never
    a_hold_never_reached: assert property (@(posedge clk) disable iff (rst) !held)
      else $error("branch-0 forward into spectra bank %0d held back %0d cycles after its reader started (hold %0d)",
                  head_bank, age, HOLD);

    a_owner_never_reached: assert property (@(posedge clk) disable iff (rst) !owned)
      else $error("branch-0 forward held back by spectra bank %0d, still owned by the forwards of another block",
                  head_bank);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      reader_start[0] <= -1;
      reader_start[1] <= -1;
      held_before <= 1'b0;
      owned_before <= 1'b0;
    end else begin
      for (int x = 0; x < 2; x++)
        if (reader_go[x])
          reader_start[x] <= cycle;
      if (issue_fwd && head_branch == 2'd0 && reader_start[head_bank] >= 0) begin
        forwards++;
        if (closest_any < 0 || cycle - reader_start[head_bank] < closest_any)
          closest_any = cycle - reader_start[head_bank];
        if (bank_reading[head_bank]) begin
          forwards_reading++;
          if (closest_reading < 0 || cycle - reader_start[head_bank] < closest_reading)
            closest_reading = cycle - reader_start[head_bank];
        end
      end

      held_before <= held;
      owned_before <= owned;
      if (held && !held_before) begin
        held_from = cycle;
        holds++;
        $display("PROBE bank hold: branch-0 forward into spectra bank %0d held back from cycle %0d, %0d cycles after its reader started (hold %0d)",
                 head_bank, cycle, age, HOLD);
      end
      if (!held && held_before && cycle - held_from > longest_hold)
        longest_hold = cycle - held_from;
      if (owned && !owned_before) begin
        owned_from = cycle;
        owner_waits++;
        $display("PROBE bank owner: branch-0 forward of block %0d into spectra bank %0d held back from cycle %0d by the forwards of another block",
                 head_block, head_bank, cycle);
      end
      if (!owned && owned_before && cycle - owned_from > longest_owner_wait)
        longest_owner_wait = cycle - owned_from;
    end
  end

  final
    $display("MARGIN hold %0d: %0d branch-0 forwards after a reader, closest %0d cycles after its start, %0d while it read (closest %0d), %0d held back by the hold (longest %0d cycles), %0d by another block's ownership (longest %0d cycles)",
             HOLD, forwards, closest_any, forwards_reading, closest_reading, holds, longest_hold, owner_waits,
             longest_owner_wait);

endmodule

// Every reader of a spectra bank (a combine or a weight pass) must have read its last word
// before a lane writes either macro of that bank for another block. Lane writes are told
// apart by the block of the word, taken when the spectra store completes it.
module fde_bank_reader_check #(
  parameter int LANES = 1
) (
  input logic                      clk,
  input logic                      rst,
  input logic                      cb_start,
  input logic                      cb_bank,
  input logic                      wp_start,
  input logic                      wp_bank,
  input logic [2:0]                reader_block0,
  input logic [2:0]                reader_block1,
  input logic                      cb_spec_grant,
  input logic                      cb_spec_bank,
  input logic [1:0]                wp_spec_grant,
  input logic                      wp_spec_bank,
  input logic [LANES-1:0]          word_done,
  input fde_pkg::tag_t [LANES-1:0] word_tag,
  input logic [LANES-1:0]          write_grant
);

  longint cycle = 0;
  int failures = 0;
  int combines = 0;
  int passes = 0;

  // the open reader of each bank
  bit open [2] = '{1'b0, 1'b0};
  bit pass [2];
  logic [2:0] block [2];
  longint started [2];
  longint last_read [2];
  longint overtaken [2];
  logic [2:0] writer [2];

  // the block and bank of each lane's word waiting for its macro
  logic [2:0] word_block [LANES];
  logic word_bank [LANES];

  // blocks last written into each bank
  bit any_write [2] = '{1'b0, 1'b0};
  logic [2:0] last_writer [2];

  longint least = -1;
  string least_at = "";
  int measured = 0;

  task automatic fail(input string message);
    failures++;
    $display("CHECK FAIL at cycle %0d: %s", cycle, message);
  endtask

  function automatic string reader_name(input int x);
    string kind;
    kind = "combine";
    if (pass[x])
      kind = "weight pass";
    return $sformatf("%s of block %0d in spectra bank %0d, started at cycle %0d", kind, block[x], x, started[x]);
  endfunction

  // the margin of a reader, from its last read to the first write of another block, less one
  task automatic close(input int x);
    longint margin;
    if (open[x] && overtaken[x] >= 0) begin
      margin = overtaken[x] - last_read[x] - 1;
      measured++;
      if (least_at == "" || margin < least) begin
        least = margin;
        least_at = reader_name(x);
      end
      if (margin < 0)
        fail($sformatf("the %s reads its bank until cycle %0d, but block %0d writes it at cycle %0d, margin %0d",
                       reader_name(x), last_read[x], writer[x], overtaken[x], margin));
    end
    open[x] = 1'b0;
  endtask

  task automatic read(input int x);
    if (open[x])
      last_read[x] = cycle;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      close(0);
      close(1);
      any_write = '{1'b0, 1'b0};
    end else begin
      for (int x = 0; x < 2; x++) begin
        if ((cb_start && cb_bank == 1'(x)) || (wp_start && wp_bank == 1'(x))) begin
          close(x);
          open[x] = 1'b1;
          pass[x] = wp_start && wp_bank == 1'(x);
          block[x] = x == 0 ? reader_block0 : reader_block1;
          started[x] = cycle;
          last_read[x] = -1;
          overtaken[x] = -1;
          if (pass[x])
            passes++;
          else
            combines++;
          if (any_write[x] && last_writer[x] != block[x])
            fail($sformatf("the %s finds its bank last written by block %0d", reader_name(x), last_writer[x]));
        end
      end

      if (cb_spec_grant)
        read(int'(cb_spec_bank));
      if (|wp_spec_grant)
        read(int'(wp_spec_bank));

      for (int l = 0; l < LANES; l++) begin
        if (write_grant[l]) begin
          int x;
          x = int'(word_bank[l]);
          any_write[x] = 1'b1;
          last_writer[x] = word_block[l];
          if (open[x] && word_block[l] != block[x] && overtaken[x] < 0) begin
            overtaken[x] = cycle;
            writer[x] = word_block[l];
          end
        end
        if (word_done[l]) begin
          word_block[l] = word_tag[l].block;
          word_bank[l] = word_tag[l].bank;
        end
      end
    end
  end

  final begin
    close(0);
    close(1);
    $display("MARGIN readers: %0d combines and %0d weight passes, %0d followed by a lane write of another block into their bank, smallest margin %s",
             combines, passes, measured, least_at == "" ? "not measured" : $sformatf("%0d cycles (%s)", least, least_at));
    if (failures > 0)
      $error("%0d bank reader checks failed", failures);
  end

endmodule

// no lane may write a spectra macro of the bank that a combine reads in that cycle
module fde_spec_conflict_check (
  input logic       clk,
  input logic       rst,
  input logic [3:0] macro_write,
  input logic       cb_spec_req,
  input logic       cb_spec_bank
);

  longint cycle = 0;
  longint last_write [2] = '{-1, -1};
  longint last_read [2] = '{-1, -1};
  longint write_after_read = -1;
  longint read_after_write = -1;
  logic [1:0] bank_write;
  logic conflict;

  assign bank_write = {macro_write[3] || macro_write[2], macro_write[1] || macro_write[0]};
  assign conflict = cb_spec_req && bank_write[cb_spec_bank];

  a_no_write_under_combine: assert property (@(posedge clk) disable iff (rst) !conflict)
    else $error("a lane writes spectra bank %0d (macros %b) while the combine reads it", cb_spec_bank, macro_write);

  function automatic longint closer(input longint closest, input longint earlier);
    if (earlier >= 0 && (closest < 0 || cycle - earlier < closest))
      return cycle - earlier;
    return closest;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int x = 0; x < 2; x++) begin
        if (bank_write[x]) begin
          write_after_read = closer(write_after_read, last_read[x]);
          last_write[x] <= cycle;
        end
      end
      if (cb_spec_req) begin
        read_after_write = closer(read_after_write, last_write[cb_spec_bank]);
        last_read[cb_spec_bank] <= cycle;
      end
    end
  end

  final
    $display("MARGIN conflict: closest lane write %0d cycles after a combine read of its bank, read %0d cycles after a write",
             write_after_read, read_after_write);

endmodule

// pilot to weights, timed at the ports and at the weight macros, against the design's own figures
module fde_pilot_check #(
  parameter int LIMIT = 5120,
  parameter int SETTLE = 8
) (
  input logic            clk,
  input logic            rst_n,
  input logic            br_valid,
  input logic            br_sof,
  input logic            wp_start,
  input logic [3:0]      weight_ce,
  input logic [3:0]      weight_we,
  input logic [3:0][7:0] weight_addr,
  input logic [31:0]     pilot_last,
  input logic [31:0]     pilot_max
);

  longint cycle = 0;
  int position = -1;
  longint pilot_end = -1;
  bit pilot_new = 1'b0;
  bit passing = 1'b0;
  longint pass_pilot = -1;
  logic [3:0][255:0] written = '0;
  longint check_at = -1;
  longint figure_last = 0;
  longint figure_max = 0;
  int timed = 0;
  longint largest = -1;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("CHECK FAIL at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      position = -1;
      pilot_new = 1'b0;
      passing = 1'b0;
      check_at = -1;
      figure_max = 0;
    end else begin

      // block 0 of a frame, counted from the br_sof sample
      if (br_valid && br_sof)
        position = 0;
      else if (br_valid && position >= 0)
        position++;
      if (br_valid && position == 383) begin
        pilot_end = cycle;
        pilot_new = 1'b1;
        position = -1;
      end

      if (wp_start) begin
        if (!pilot_new)
          fail("a weight pass starts with no pilot block at the ports since the last pass");
        if (passing)
          fail("a weight pass starts before the last one has written every word of its bank");
        pass_pilot = pilot_end;
        pilot_new = 1'b0;
        passing = 1'b1;
        written = '0;
      end

      // a pass ends with the last of the 512 words of its bank
      for (int k = 0; k < 4; k++)
        if (weight_ce[k] && weight_we[k]) begin
          if (!passing)
            fail($sformatf("weight macro %0d written at address %0d outside a weight pass", k, weight_addr[k]));
          written[k][weight_addr[k]] = 1'b1;
        end
      if (passing && ((&written[0] && &written[1]) || (&written[2] && &written[3]))) begin
        passing = 1'b0;
        figure_last = cycle - pass_pilot;
        if (figure_last > figure_max)
          figure_max = figure_last;
        if (figure_last > largest)
          largest = figure_last;
        timed++;
        check_at = cycle + SETTLE;
        $display("PILOT last sample at cycle %0d, last weight word at cycle %0d: %0d cycles", pass_pilot, cycle,
                 figure_last);
        if (figure_last > LIMIT)
          fail($sformatf("pilot to weights %0d cycles, more than two block periods (%0d)", figure_last, LIMIT));
      end

      // the registers take a figure two cycles after its last write
      if (cycle == check_at) begin
        if (pilot_last != 32'(figure_last) || pilot_max != 32'(figure_max))
          fail($sformatf("PILOT_LAST %0d and PILOT_MAX %0d, timed at the ports %0d and %0d", pilot_last,
                         pilot_max, figure_last, figure_max));
      end
    end
  end

  final begin
    if (passing)
      fail("the last weight pass never wrote every word of its bank");
    $display("MARGIN pilot: %0d pilot blocks timed, largest %0d cycles from the last sample to the last weight word (limit %0d)",
             timed, largest, LIMIT);
    if (failures > 0)
      $error("%0d pilot-to-weights checks failed", failures);
  end

endmodule

// every combine must write each word of the combined spectrum before its inverse reads it, and
// read its spectra bank whole before a lane writes that bank again
module fde_combine_margin_check #(
  parameter int LANES = 1,
  parameter int MAX_COMBINES = 1024
) (
  input logic             clk,
  input logic             rst,
  input logic             cb_start,
  input logic             cb_bank,
  input logic             cb_slot,
  input logic             cb_done,
  input logic             cb_spec_req,
  input logic             cb_spec_grant,
  input logic             inv_rd_start,
  input logic             inv_rd_slot,
  input logic             combined_ce,
  input logic             combined_we,
  input logic [7:0]       combined_addr,
  input logic [3:0]       spectra_ce,
  input logic [3:0]       spectra_we,
  input logic [LANES-1:0] lane_valid,
  input logic [LANES-1:0] lane_first,
  input fde_pkg::tag_t [LANES-1:0] lane_tag
);

  localparam int WORDS = 128;

  longint cycle = 0;
  int failures = 0;

  // one record per combine
  int combines = 0;
  int current = -1;
  int first_open = 0;
  bit bank [MAX_COMBINES];
  bit slot [MAX_COMBINES];
  longint started [MAX_COMBINES];
  int reads [MAX_COMBINES];
  longint last_read [MAX_COMBINES];
  bit done [MAX_COMBINES];
  bit armed [MAX_COMBINES];
  longint next_write [MAX_COMBINES];
  int inverse_words [MAX_COMBINES];
  longint inverse_margin [MAX_COMBINES];
  bit closed [MAX_COMBINES];
  int on_slot [2] = '{-1, -1};
  int on_bank [2] = '{-1, -1};

  // combined-spectrum words and the inverses reading them
  int writer [256];
  longint written_at [256];
  int early_reader [256];
  longint early_at [256];
  int reader = -1;
  int reader_next = -1;

  // smallest margins over the run
  longint least_inverse = -1;
  int least_inverse_at = -1;
  longint least_lane = -1;
  int least_lane_at = -1;
  bit any_inverse = 1'b0;
  bit any_lane = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("CHECK FAIL at cycle %0d: %s", cycle, message);
  endtask

  function automatic string figure(input bit known, input longint value);
    return known ? $sformatf("%0d", value) : "none";
  endfunction

  function automatic string least(input bit known, input longint value, input int c);
    return known ? $sformatf("%0d cycles (combine %0d)", value, c) : "not measured";
  endfunction

  task automatic close(input int c);
    bit inverse_known;
    bit lane_known;
    longint lane_margin;
    inverse_known = inverse_words[c] == WORDS;
    lane_known = next_write[c] >= 0 && done[c];
    lane_margin = next_write[c] - last_read[c] - 1;
    closed[c] = 1'b1;
    $display("COMBINE %0d: bank %0d, slot %0d, started at cycle %0d, margin to its inverse %s, to the next lane write %s",
             c, bank[c], slot[c], started[c], figure(inverse_known, inverse_margin[c]), figure(lane_known, lane_margin));
    if (inverse_known && (!any_inverse || inverse_margin[c] < least_inverse)) begin
      any_inverse = 1'b1;
      least_inverse = inverse_margin[c];
      least_inverse_at = c;
    end
    if (lane_known && (!any_lane || lane_margin < least_lane)) begin
      any_lane = 1'b1;
      least_lane = lane_margin;
      least_lane_at = c;
    end
    if (lane_known && lane_margin < 0)
      fail($sformatf("combine %0d reads spectra bank %0d until cycle %0d, but a lane writes it at cycle %0d",
                     c, bank[c], last_read[c], next_write[c]));
  endtask

  task automatic clear();
    for (int c = first_open; c < combines; c++)
      if (!closed[c])
        close(c);
    first_open = combines;
    current = -1;
    on_slot = '{-1, -1};
    on_bank = '{-1, -1};
    reader = -1;
    reader_next = -1;
    for (int a = 0; a < 256; a++) begin
      writer[a] = -1;
      early_reader[a] = -1;
    end
  endtask

  initial
    for (int a = 0; a < 256; a++) begin
      writer[a] = -1;
      early_reader[a] = -1;
    end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      clear();
    end else begin

      if (cb_start) begin
        if (combines == MAX_COMBINES) begin
          fail("too many combines for the checker");
        end else begin
          current = combines;
          combines++;
          bank[current] = cb_bank;
          slot[current] = cb_slot;
          started[current] = cycle;
          reads[current] = 0;
          last_read[current] = -1;
          done[current] = 1'b0;
          armed[current] = 1'b0;
          next_write[current] = -1;
          inverse_words[current] = 0;
          inverse_margin[current] = 0;
          closed[current] = 1'b0;
          on_slot[cb_slot] = current;
          on_bank[cb_bank] = current;
        end
      end

      if (cb_spec_req && cb_spec_grant && current >= 0) begin
        reads[current]++;
        last_read[current] = cycle;
      end
      if (cb_done && current >= 0)
        done[current] = 1'b1;

      // the next block into a bank starts with a lane frame tagged for it
      for (int l = 0; l < LANES; l++)
        if (lane_valid[l] && lane_first[l] && !lane_tag[l].inverse && on_bank[lane_tag[l].bank] >= 0)
          armed[on_bank[lane_tag[l].bank]] = 1'b1;

      for (int k = 0; k < 4; k++) begin
        int c;
        c = on_bank[k / 2];
        if (spectra_ce[k] && spectra_we[k] && c >= 0 && armed[c] && next_write[c] < 0) begin
          next_write[c] = cycle;
          if (!done[c])
            fail($sformatf("a lane writes spectra bank %0d while combine %0d is still reading it (%0d words read)",
                           k / 2, c, reads[c]));
        end
      end

      if (inv_rd_start) begin
        if (reader < 0)
          reader = on_slot[inv_rd_slot];
        else
          reader_next = on_slot[inv_rd_slot];
      end

      if (combined_ce && combined_we && current >= 0) begin
        writer[combined_addr] = current;
        written_at[combined_addr] = cycle;
        if (early_reader[combined_addr] == current) begin
          if (early_at[combined_addr] - cycle - 1 < inverse_margin[current])
            inverse_margin[current] = early_at[combined_addr] - cycle - 1;
          early_reader[combined_addr] = -1;
        end
      end

      // every inverse reads its slot's words once
      if (combined_ce && !combined_we) begin
        if (reader >= 0 && inverse_words[reader] == WORDS) begin
          reader = reader_next;
          reader_next = -1;
        end
        if (reader < 0) begin
          fail($sformatf("combined-spectrum word %0d read by no started inverse", combined_addr));
        end else begin
          longint margin;
          if (writer[combined_addr] == reader) begin
            margin = cycle - written_at[combined_addr] - 1;
          end else begin
            margin = -1;
            early_reader[combined_addr] = reader;
            early_at[combined_addr] = cycle;
            fail($sformatf("the inverse of combine %0d reads word %0d before the combine has written it",
                           reader, combined_addr));
          end
          if (inverse_words[reader] == 0 || margin < inverse_margin[reader])
            inverse_margin[reader] = margin;
          inverse_words[reader]++;
        end
      end

      // records are printed once both margins are known
      for (int c = first_open; c < combines; c++)
        if (!closed[c] && inverse_words[c] == WORDS && done[c] && next_write[c] >= 0)
          close(c);
      while (first_open < combines && closed[first_open])
        first_open++;
    end
  end

  final begin
    for (int c = first_open; c < combines; c++)
      if (!closed[c])
        close(c);
    $display("MARGIN combine: %0d combines, smallest margin to the inverse %s, to the next lane write %s", combines,
             least(any_inverse, least_inverse, least_inverse_at), least(any_lane, least_lane, least_lane_at));
    if (failures > 0)
      $error("%0d combine margin checks failed", failures);
  end

endmodule

// A block that arrives in time is dropped when the transform queue has fewer than two free
// entries or its block record is still held. The spacing rule keeps both from binding, so
// such a drop fails the run. The largest occupancy seen at a formed block is reported.
module fde_queue_room_check #(
  parameter int DEPTH = 8
) (
  input logic       clk,
  input logic       rst,
  input logic       block_last,
  input logic       enable,
  input logic       window_ok,
  input logic       spacing_ok,
  input logic       room_ok,
  input logic [3:0] queue_count,
  input logic [3:0] rec_busy
);

  longint cycle = 0;
  int formed = 0;
  int most_entries = 0;
  int most_records = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && block_last && enable && window_ok) begin
      formed++;
      if (int'(queue_count) > most_entries)
        most_entries = int'(queue_count);
      if ($countones(rec_busy) > most_records)
        most_records = $countones(rec_busy);
      if (spacing_ok && !room_ok) begin
        failures++;
        $display("CHECK FAIL at cycle %0d: a block in time dropped for room, %0d of %0d queue entries and %0d of 4 block records in use",
                 cycle, queue_count, DEPTH, $countones(rec_busy));
      end
    end
  end

  final begin
    $display("MARGIN queue: %0d blocks formed, at most %0d of %0d queue entries and %0d of 4 block records in use, %0d dropped for room",
             formed, most_entries, DEPTH, most_records, failures);
    if (failures != 0)
      $error("%0d blocks dropped for room", failures);
  end

endmodule

// prints when a block is accepted after a time-out, and how far after it
module fde_timeout_probe #(
  parameter int TIMEOUT = 5120
) (
  input logic        clk,
  input logic        rst,
  input logic        timed_out,
  input logic        accept,
  input logic        block_pilot,
  input logic [12:0] since_accept,
  input logic        flush_older,
  input logic        flush_newer
);

  longint cycle = 0;
  longint timeout_at = -1;
  int flushed = 0;
  string flush_cycles = "";
  string kind;
  string taken;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      timeout_at = -1;
    end else begin
      // an acceptance in the cycle in which the time-out falls due, which it must not take
      if (accept && since_accept == 13'(TIMEOUT)) begin
        kind = block_pilot ? "pilot" : "data";
        taken = timed_out ? "taken" : "not taken";
        $display("PROBE time-out due at cycle %0d, %0d cycles after an acceptance, %s: %s block accepted in that cycle",
                 cycle, TIMEOUT, taken, kind);
      end
      if (timed_out && timeout_at < 0 && since_accept == 13'(TIMEOUT)) begin
        timeout_at = cycle;
        flushed = 0;
        flush_cycles = "";
      end
      if (timeout_at >= 0 && (flush_older || flush_newer)) begin
        flushed += int'(flush_older) + int'(flush_newer);
        flush_cycles = {flush_cycles, $sformatf(" %0d", cycle)};
      end
      if (accept && timeout_at >= 0) begin
        if (block_pilot)
          kind = "pilot";
        else
          kind = "data";
        if (flushed == 0)
          flush_cycles = " none";
        $display("PROBE time-out at cycle %0d, %0d cycles after an acceptance, %0d owed inverses queued at cycle%s, %s block accepted at cycle %0d, %0d after the time-out",
                 timeout_at, TIMEOUT, flushed, flush_cycles, kind, cycle, cycle - timeout_at);
        timeout_at = -1;
      end
    end
  end

endmodule

// prints every pilot reference or estimate access made while a weight pass runs
module fde_pass_access_probe (
  input logic        clk,
  input logic        rst,
  input logic        wp_start,
  input logic        wp_done,
  input logic        ca_req,
  input logic        ca_we,
  input logic        ca_sel,
  input logic [10:0] ca_addr,
  input logic        ca_ack,
  input logic        reference_ce,
  input logic        reference_we,
  input logic [7:0]  reference_addr
);

  longint cycle = 0;
  bit passing = 1'b0;
  longint pass_start = -1;
  longint pass_read [256];
  logic request_before = 1'b0;
  logic ack_before = 1'b0;
  bit during = 1'b0;
  longint request_at = -1;
  longint write_at = -1;

  function automatic int reverse9(input int x);
    int y;
    y = 0;
    for (int i = 0; i < 9; i++)
      y |= ((x >> i) & 1) << (8 - i);
    return y;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    request_before <= ca_req;
    ack_before <= ca_ack;
    if (rst) begin
      passing = 1'b0;
      during = 1'b0;
    end else begin
      if (wp_start) begin
        passing = 1'b1;
        pass_start = cycle;
        for (int w = 0; w < 256; w++)
          pass_read[w] = -1;
      end
      if (passing && reference_ce && !reference_we && pass_read[reference_addr] < 0)
        pass_read[reference_addr] = cycle;
      if (reference_ce && reference_we)
        write_at = cycle;

      if (ca_req && !request_before) begin
        during = passing;
        request_at = cycle;
        write_at = -1;
      end

      // the access is answered in the core with ca_ack
      if (ca_ack && !ack_before && during) begin
        int bin;
        int word;
        bin = int'(ca_addr[8:0]);
        word = reverse9(bin) / 2;
        if (ca_sel)
          $display("PROBE pass access: estimate read of branch %0d bin %0d requested at cycle %0d, %0d cycles into the weight pass, answered at cycle %0d",
                   ca_addr[10:9], bin, request_at, request_at - pass_start, cycle);
        else if (!ca_we)
          $display("PROBE pass access: pilot reference read of bin %0d requested at cycle %0d, %0d cycles into the weight pass, answered at cycle %0d",
                   bin, request_at, request_at - pass_start, cycle);
        else if (pass_read[word] >= 0 && write_at > pass_read[word])
          $display("PROBE pass access: pilot reference write of bin %0d requested at cycle %0d, %0d cycles into the weight pass, written at cycle %0d, %0d cycles after the pass read its word",
                   bin, request_at, request_at - pass_start, write_at, write_at - pass_read[word]);
        else
          $display("PROBE pass access: pilot reference write of bin %0d requested at cycle %0d, %0d cycles into the weight pass, written at cycle %0d, before the pass read its word",
                   bin, request_at, request_at - pass_start, write_at);
        during = 1'b0;
      end
      if (wp_done)
        passing = 1'b0;
    end
  end

endmodule

// prints every stretch of sym_ready low of 100 cycles or more, and each inverse that meets a
// predictor buffer after such a stretch: the cycles it had to spare, or its discard
module fde_buffer_probe (
  input logic       clk,
  input logic       rst,
  input logic       in_valid,
  input logic       in_first,
  input logic [1:0] busy,
  input logic       write_buffer_next,
  input logic [1:0] release_buffer,
  input logic       sym_valid,
  input logic       sym_ready,
  input logic       sym_last
);

  localparam int LONG = 100;

  longint cycle = 0;
  longint released [2] = '{-1, -1};
  bit stalled [2] = '{1'b0, 1'b0};
  bit offering = 1'b0;
  longint offered = -1;
  longint low_from = -1;
  string placement;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      offering = 1'b0;
      low_from = -1;
      released = '{-1, -1};
      stalled = '{1'b0, 1'b0};
    end else begin
      if (sym_valid && !offering) begin
        offering = 1'b1;
        offered = cycle;
      end

      // a stretch is placed against the first offer of the block then in the port
      if (!sym_ready && low_from < 0) begin
        low_from = cycle;
        if (offering)
          placement = $sformatf("%0d cycles after the first symbol of its block was offered", cycle - offered);
        else
          placement = "with no block in the port";
      end
      if (sym_ready && low_from >= 0) begin
        if (cycle - low_from >= LONG) begin
          $display("PROBE sym_ready low for %0d cycles from cycle %0d, %s", cycle - low_from, low_from, placement);
          stalled = '{1'b1, 1'b1};
        end
        low_from = -1;
      end

      if (sym_valid && sym_ready && sym_last)
        offering = 1'b0;
      for (int b = 0; b < 2; b++)
        if (release_buffer[b])
          released[b] = cycle;

      // busy is still set in the cycle of the release
      if (in_valid && in_first && (stalled[write_buffer_next] || busy[write_buffer_next])) begin
        if (busy[write_buffer_next])
          $display("PROBE predictor buffer %0d: inverse at cycle %0d finds it busy, block discarded", write_buffer_next,
                   cycle);
        else
          $display("PROBE predictor buffer %0d: inverse at cycle %0d, free since cycle %0d, %0d cycles to spare",
                   write_buffer_next, cycle, released[write_buffer_next], cycle - released[write_buffer_next] - 1);
        stalled[write_buffer_next] = 1'b0;
      end
    end
  end

endmodule

bind fde_sched fde_sched_hold_check #(.HOLD(HOLD), .REACHABLE(LANES == 2)) u_hold_check (
  .clk(clk),
  .rst(rst),
  .head_valid(head_valid),
  .head_inverse(head.inverse),
  .head_branch(head_branch),
  .head_bank(head.block[0]),
  .head_block(head.block),
  .lane_any_free(lane_any_free),
  .bank_owned(bank_owned),
  .bank_reading(bank_reading),
  .bank_age0(bank_age[0]),
  .bank_age1(bank_age[1]),
  .issue_fwd(issue_fwd),
  .reader_go({(cb_go && cb_pick) || (wp_go && wp_req_bank), (cb_go && !cb_pick) || (wp_go && !wp_req_bank)})
);

bind fde fde_bank_reader_check #(.LANES(LANES)) u_reader_check (
  .clk(clk),
  .rst(rst),
  .cb_start(cb_start),
  .cb_bank(cb_bank),
  .wp_start(wp_start),
  .wp_bank(wp_bank),
  .reader_block0(u_sched.bank_reader_block[0]),
  .reader_block1(u_sched.bank_reader_block[1]),
  .cb_spec_grant(cb_spec_grant),
  .cb_spec_bank(cb_spec_bank),
  .wp_spec_grant(wp_spec_grant),
  .wp_spec_bank(wp_spec_bank),
  .word_done(u_spec.word_done),
  .word_tag(u_spec.in_tag),
  .write_grant(u_spec.write_grant)
);

bind fde_spec_store fde_spec_conflict_check u_conflict_check (
  .clk(clk),
  .rst(rst),
  .macro_write(macro_write),
  .cb_spec_req(cb_spec_req),
  .cb_spec_bank(cb_spec_bank)
);

bind fde fde_pilot_check #(.LIMIT(2 * BLOCK_PERIOD)) u_pilot_check (
  .clk(clk),
  .rst_n(rst_n),
  .br_valid(br_valid),
  .br_sof(br_sof),
  .wp_start(wp_start),
  .weight_ce({u_weight.u_sram_wt_b1_p1.ce, u_weight.u_sram_wt_b1_p0.ce, u_weight.u_sram_wt_b0_p1.ce,
              u_weight.u_sram_wt_b0_p0.ce}),
  .weight_we({u_weight.u_sram_wt_b1_p1.we, u_weight.u_sram_wt_b1_p0.we, u_weight.u_sram_wt_b0_p1.we,
              u_weight.u_sram_wt_b0_p0.we}),
  .weight_addr({u_weight.u_sram_wt_b1_p1.addr, u_weight.u_sram_wt_b1_p0.addr, u_weight.u_sram_wt_b0_p1.addr,
                u_weight.u_sram_wt_b0_p0.addr}),
  .pilot_last(stat_pilot_last),
  .pilot_max(stat_pilot_max)
);

bind fde fde_combine_margin_check #(.LANES(LANES)) u_combine_check (
  .clk(clk),
  .rst(rst),
  .cb_start(cb_start),
  .cb_bank(cb_bank),
  .cb_slot(cb_slot),
  .cb_done(cb_done),
  .cb_spec_req(cb_spec_req),
  .cb_spec_grant(cb_spec_grant),
  .inv_rd_start(inv_rd_start),
  .inv_rd_slot(inv_rd_slot),
  .combined_ce(u_combine.u_sram.ce),
  .combined_we(u_combine.u_sram.we),
  .combined_addr(u_combine.u_sram.addr),
  .spectra_ce({u_spec.u_sram_b1_p1.ce, u_spec.u_sram_b1_p0.ce, u_spec.u_sram_b0_p1.ce, u_spec.u_sram_b0_p0.ce}),
  .spectra_we({u_spec.u_sram_b1_p1.we, u_spec.u_sram_b1_p0.we, u_spec.u_sram_b0_p1.we, u_spec.u_sram_b0_p0.we}),
  .lane_valid(lane_out_valid),
  .lane_first(lane_out_first),
  .lane_tag(lane_out_tag)
);

bind fde_sched fde_queue_room_check #(.DEPTH(QUEUE_DEPTH)) u_room_check (
  .clk(clk),
  .rst(rst),
  .block_last(block_last),
  .enable(settings_copy.enable),
  .window_ok(window_ok),
  .spacing_ok(spacing_ok),
  .room_ok(room_ok),
  .queue_count(queue_count),
  .rec_busy(rec_busy)
);

bind fde_sched fde_timeout_probe #(.TIMEOUT(TIMEOUT)) u_timeout_probe (
  .clk(clk),
  .rst(rst),
  .timed_out(timed_out),
  .accept(accept),
  .block_pilot(block_pilot),
  .since_accept(since_accept),
  .flush_older(flush_older),
  .flush_newer(flush_newer)
);

bind fde fde_pass_access_probe u_pass_access_probe (
  .clk(clk),
  .rst(rst),
  .wp_start(wp_start),
  .wp_done(wp_done),
  .ca_req(ca_req),
  .ca_we(ca_we),
  .ca_sel(ca_sel),
  .ca_addr(ca_addr),
  .ca_ack(ca_ack),
  .reference_ce(u_weight.u_sram_ref.ce),
  .reference_we(u_weight.u_sram_ref.we),
  .reference_addr(u_weight.u_sram_ref.addr)
);

bind fde_np fde_buffer_probe u_buffer_probe (
  .clk(clk),
  .rst(rst),
  .in_valid(in_valid),
  .in_first(in_first),
  .busy(busy),
  .write_buffer_next(write_buffer_next),
  .release_buffer(release_buffer),
  .sym_valid(sym_valid),
  .sym_ready(sym_ready),
  .sym_last(sym_last)
);
