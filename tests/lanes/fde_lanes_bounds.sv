// A branch-0 forward offered for a spectra bank that is being read must find the readers of
// both banks past the hold, so that the hold never decides its issue.
module fde_hold_bound_check #(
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
  input logic [7:0] bank_age1
);

  longint cycle = 0;
  longint started [2] = '{0, 0};
  longint own_age;
  longint other_age;
  longint own_least = -1;
  longint other_least = -1;
  int offers = 0;
  int failures = 0;
  logic offered;

  assign offered = head_valid && !head_inverse && head_branch == 2'd0 && lane_any_free
                   && !bank_owned[head_bank] && bank_reading[head_bank];

  // the ages as the registers count them decide, and the full ages are reported, since the
  // registers stop at 255
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      started = '{cycle, cycle};
    end else begin
      if (bank_age0 == 8'd1)
        started[0] = cycle - 1;
      if (bank_age1 == 8'd1)
        started[1] = cycle - 1;
      if (offered) begin
        own_age = cycle - started[head_bank];
        other_age = cycle - started[!head_bank];
        offers++;
        if (own_least < 0 || own_age < own_least)
          own_least = own_age;
        if (other_least < 0 || other_age < other_least)
          other_least = other_age;
        if (int'(head_bank ? bank_age1 : bank_age0) < HOLD || int'(head_bank ? bank_age0 : bank_age1) < HOLD) begin
          failures++;
          $display("CHECK FAIL at cycle %0d: branch-0 forward offered for spectra bank %0d while it is read, its reader %0d cycles old and the other bank's %0d (hold %0d)",
                   cycle, head_bank, own_age, other_age, HOLD);
        end
      end
    end
  end

  final begin
    if (offers == 0)
      $display("BOUND hold: no branch-0 forward offered while its bank was read (hold %0d)", HOLD);
    else
      $display("BOUND hold: %0d cycles with a branch-0 forward offered while its bank was read, its reader at least %0d cycles old and the other bank's at least %0d (hold %0d)",
               offers, own_least, other_least, HOLD);
    if (failures > 0)
      $error("%0d offers within the hold", failures);
  end

endmodule

// two inverses pushed in one cycle, both owed ones queued at a time-out, find no inverse still queued
module fde_inverse_push_check (
  input logic clk,
  input logic rst,
  input logic push_first_valid,
  input logic push_first_inverse,
  input logic push_second_valid,
  input logic issue_inv
);

  longint cycle = 0;
  int queued = 0;
  int most = 0;
  int doubles = 0;
  int failures = 0;
  int pushes;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      queued = 0;
    end else begin
      pushes = int'(push_first_valid && push_first_inverse) + int'(push_second_valid);
      if (pushes == 2) begin
        doubles++;
        if (queued != 0) begin
          failures++;
          $display("CHECK FAIL at cycle %0d: two inverses pushed with %0d still queued", cycle, queued);
        end
      end
      queued += pushes - int'(issue_inv);
      if (queued > most)
        most = queued;
    end
  end

  final begin
    $display("BOUND inverse pushes: %0d double pushes, none with an inverse queued, at most %0d inverses queued",
             doubles, most);
    if (failures > 0)
      $error("%0d double pushes behind a queued inverse", failures);
  end

endmodule

// the combine and the weight pass never read the same spectra bank in one cycle
module fde_reader_bank_check (
  input logic       clk,
  input logic       rst,
  input logic [1:0] wp_spec_req,
  input logic       wp_spec_bank,
  input logic       cb_spec_req,
  input logic       cb_spec_bank
);

  longint cycle = 0;
  longint last_pass [2] = '{-1, -1};
  longint last_combine [2] = '{-1, -1};
  longint closest = -1;
  int failures = 0;

  function automatic longint closer(input longint best, input longint earlier);
    if (earlier >= 0 && (best < 0 || cycle - earlier < best))
      return cycle - earlier;
    return best;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (cb_spec_req && |wp_spec_req && wp_spec_bank == cb_spec_bank) begin
        failures++;
        $display("CHECK FAIL at cycle %0d: the combine and the weight pass both read spectra bank %0d", cycle,
                 cb_spec_bank);
      end
      if (cb_spec_req) begin
        closest = closer(closest, last_pass[cb_spec_bank]);
        last_combine[cb_spec_bank] <= cycle;
      end
      if (|wp_spec_req) begin
        closest = closer(closest, last_combine[wp_spec_bank]);
        last_pass[wp_spec_bank] <= cycle;
      end
    end
  end

  final begin
    if (closest < 0)
      $display("BOUND readers: the combine and the weight pass never read one spectra bank");
    else
      $display("BOUND readers: closest combine and weight pass reads of one spectra bank %0d cycles apart", closest);
    if (failures > 0)
      $error("%0d cycles with both readers on one bank", failures);
  end

endmodule

bind fde_sched fde_hold_bound_check #(.HOLD(HOLD)) u_hold_bound (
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
  .bank_age1(bank_age[1])
);

bind fde_sched fde_inverse_push_check u_push_check (
  .clk(clk),
  .rst(rst),
  .push_first_valid(push_first_valid),
  .push_first_inverse(push_first.inverse),
  .push_second_valid(push_second_valid),
  .issue_inv(issue_inv)
);

bind fde_spec_store fde_reader_bank_check u_reader_bank_check (
  .clk(clk),
  .rst(rst),
  .wp_spec_req(wp_spec_req),
  .wp_spec_bank(wp_spec_bank),
  .cb_spec_req(cb_spec_req),
  .cb_spec_bank(cb_spec_bank)
);
