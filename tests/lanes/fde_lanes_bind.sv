// the scheduler's bank hold must never be what keeps a branch-0 forward waiting
module fde_sched_hold_check #(
  parameter int HOLD = 61
) (
  input logic       clk,
  input logic       rst,
  input logic       head_valid,
  input logic       head_inverse,
  input logic [1:0] head_branch,
  input logic       head_bank,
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

  assign age = head_bank ? bank_age1 : bank_age0;
  assign held = head_valid && !head_inverse && head_branch == 2'd0 && lane_any_free
                && !bank_owned[head_bank] && bank_reading[head_bank] && int'(age) < HOLD;

  a_hold_never_reached: assert property (@(posedge clk) disable iff (rst) !held)
    else $error("branch-0 forward into spectra bank %0d held back %0d cycles after its reader started (hold %0d)",
                head_bank, age, HOLD);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      reader_start[0] <= -1;
      reader_start[1] <= -1;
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
    end
  end

  final
    $display("MARGIN hold %0d: %0d branch-0 forwards after a reader, closest %0d cycles after its start, %0d while it read (closest %0d)",
             HOLD, forwards, closest_any, forwards_reading, closest_reading);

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

bind fde_sched fde_sched_hold_check #(.HOLD(HOLD)) u_hold_check (
  .clk(clk),
  .rst(rst),
  .head_valid(head_valid),
  .head_inverse(head.inverse),
  .head_branch(head_branch),
  .head_bank(head.block[0]),
  .lane_any_free(lane_any_free),
  .bank_owned(bank_owned),
  .bank_reading(bank_reading),
  .bank_age0(bank_age[0]),
  .bank_age1(bank_age[1]),
  .issue_fwd(issue_fwd),
  .reader_go({(cb_go && cb_pick) || (wp_go && wp_req_bank), (cb_go && !cb_pick) || (wp_go && !wp_req_bank)})
);

bind fde_spec_store fde_spec_conflict_check u_conflict_check (
  .clk(clk),
  .rst(rst),
  .macro_write(macro_write),
  .cb_spec_req(cb_spec_req),
  .cb_spec_bank(cb_spec_bank)
);
