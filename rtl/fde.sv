module fde
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        br_valid,
  input  logic        br_sof,
  input  logic [47:0] br_i,
  input  logic [47:0] br_q,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [23:0] sym_data,
  output logic        sym_last,

  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic rst;
  logic axi_rst;
  logic core_rst_axi;
  logic axi_rst_core;
  logic rst_sync_n;
  logic axi_rst_sync_n;
  logic core_rst_axi_n;
  logic axi_rst_core_n;

  fde_reset_sync u_reset_core (.clk(clk), .rst_in_n(rst_n), .rst_out_n(rst_sync_n));
  fde_reset_sync u_reset_axi (.clk(axi_clk), .rst_in_n(axi_rst_n), .rst_out_n(axi_rst_sync_n));

  // The copies that logic outside the reset reads as data are asserted on an axi_clk edge too,
  // so that every register reading one sees it change at the same edge. The AXI copy read by
  // the core also resets the commit registers, so the core sees the reset before the toggle moves.
  fde_sync u_reset_core_axi (.clk(axi_clk), .d(rst_n), .q(core_rst_axi_n));
  fde_sync u_reset_axi_core (.clk(axi_clk), .d(axi_rst_n), .q(axi_rst_core_n));

  assign rst = !rst_sync_n;
  assign core_rst_axi = !core_rst_axi_n;
  assign axi_rst = !axi_rst_sync_n;
  assign axi_rst_core = !axi_rst_core_n;

  // branch port registers
  logic        port_valid;
  logic        port_sof;
  logic [47:0] port_i;
  logic [47:0] port_q;
  logic        smp_valid;
  logic        smp_in_reset;

  always_ff @(posedge clk) begin
    port_valid <= br_valid;
    port_sof <= br_sof;
    port_i <= br_i;
    port_q <= br_q;
  end

  // The count of samples taken in a core reset outlives that reset, so the reset reaches it
  // through a register: with the counter's own input stage, two flops take the asynchronous edge.
  logic reset_drop;

  always_ff @(posedge clk) begin
    reset_drop <= port_valid && rst;
  end

  assign smp_valid = port_valid && !rst;
  assign smp_in_reset = reset_drop;

  // settings and status
  settings_t   committed;
  logic        commit_toggle;
  logic        commit_taken_toggle;
  logic [31:0] stat_blocks;
  logic [31:0] stat_drop_early;
  logic [31:0] stat_sof_errors;
  logic [31:0] stat_drop_window;
  logic [31:0] stat_np_discards;
  logic [31:0] stat_reset_drops;
  logic [31:0] stat_pilot_max;
  logic [31:0] stat_pilot_last;
  logic [31:0] stat_err_power;
  logic [31:0] stat_drop_idle;
  logic        stat_weights_valid;
  logic        stat_frame_running;

  // core access
  logic        ca_req;
  logic        ca_we;
  logic        ca_sel;
  logic [10:0] ca_addr;
  logic [31:0] ca_wdata;
  logic [3:0]  ca_wstrb;
  logic        ca_ack;
  logic [31:0] ca_rdata;

  fde_axi u_axi (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .core_rst_axi(core_rst_axi),
    .commit_rst(axi_rst_core),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .committed(committed),
    .commit_toggle(commit_toggle),
    .commit_taken_toggle(commit_taken_toggle),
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
    .stat_frame_running(stat_frame_running),
    .ca_req(ca_req),
    .ca_we(ca_we),
    .ca_sel(ca_sel),
    .ca_addr(ca_addr),
    .ca_wdata(ca_wdata),
    .ca_wstrb(ca_wstrb),
    .ca_ack(ca_ack),
    .ca_rdata(ca_rdata)
  );

  // scheduler
  logic                  wr_valid;
  logic [9:0]            wr_index;
  logic [3:0]            rd_start;
  logic [3:0][9:0]       rd_base;
  logic [3:0]            rd_pilot;
  logic                  inv_rd_start;
  logic                  inv_rd_slot;
  logic [LANES-1:0][2:0] lane_sel;
  tag_t [LANES-1:0]      lane_tag;
  logic [LANES-1:0]      lane_out_valid;
  logic [LANES-1:0]      lane_out_first;
  logic [LANES-1:0][31:0] lane_out_data;
  tag_t [LANES-1:0]      lane_out_tag;
  logic                  wp_start;
  logic                  wp_bank;
  logic                  wp_wbank;
  logic                  wp_fresh;
  logic [2:0]            wp_avg_shift;
  logic [31:0]           wp_sigma2;
  logic                  wp_done;
  logic                  cb_start;
  logic                  cb_bank;
  logic                  cb_wbank;
  logic                  cb_slot;
  logic                  cb_done;
  logic                  np_info_valid;
  np_info_t              np_info;
  logic                  np_discard;
  logic [31:0]           np_errpow;
  logic                  np_errpow_valid;

  fde_sched u_sched (
    .clk(clk),
    .rst(rst),
    .axi_rst_core(axi_rst_core),
    .smp_valid(smp_valid),
    .smp_sof(port_sof),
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
    .np_errpow(np_errpow),
    .np_errpow_valid(np_errpow_valid),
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

  // input buffers
  logic [3:0]        rd_valid;
  logic [3:0]        rd_first;
  logic [3:0][31:0]  rd_data;

  for (genvar b = 0; b < 4; b++) begin : g_branch
    fde_inbuf u_inbuf (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .wr_valid(wr_valid),
      .wr_index(wr_index),
      .wr_sample({port_q[12*b +: 12], port_i[12*b +: 12]}),
      .rd_start(rd_start[b]),
      .rd_base(rd_base[b]),
      .rd_pilot(rd_pilot[b]),
      .rd_valid(rd_valid[b]),
      .rd_first(rd_first[b]),
      .rd_data(rd_data[b])
    );
  end

  // lanes
  logic        inv_valid;
  logic        inv_first;
  logic [31:0] inv_data;

  // read streams at the lane multiplexers
  logic [3:0]        mux_rd_valid;
  logic [3:0]        mux_rd_first;
  logic [3:0][31:0]  mux_rd_data;
  logic              mux_inv_valid;
  logic              mux_inv_first;
  logic [31:0]       mux_inv_data;

  // lane outputs at the lane pins, and as the noise predictor takes them
  logic [LANES-1:0]       pin_valid;
  logic [LANES-1:0]       pin_first;
  logic [LANES-1:0][31:0] pin_data;
  tag_t [LANES-1:0]       pin_tag;
  logic [LANES-1:0]       np_lane_valid;
  logic [LANES-1:0]       np_lane_first;
  logic [LANES-1:0][31:0] np_lane_data;
  tag_t [LANES-1:0]       np_lane_tag;

  if (LANES > 1) begin : g_run
    logic [2:0][3:0]        read_valid_stage;
    logic [2:0][3:0]        read_first_stage;
    logic [2:0][3:0][31:0]  read_data_stage;
    logic [2:0]             inverse_valid_stage;
    logic [2:0]             inverse_first_stage;
    logic [2:0][31:0]       inverse_data_stage;
    logic [2:0]             quiet_count;
    logic                   lane_quiet;

    // stages on the read streams
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid_stage <= '0;
        read_first_stage <= '0;
        inverse_valid_stage <= '0;
        inverse_first_stage <= '0;
      end else begin
        read_valid_stage <= {read_valid_stage[1:0], rd_valid};
        read_first_stage <= {read_first_stage[1:0], rd_first};
        inverse_valid_stage <= {inverse_valid_stage[1:0], inv_valid};
        inverse_first_stage <= {inverse_first_stage[1:0], inv_first};
      end
    end

    always_ff @(posedge clk) begin
      read_data_stage <= {read_data_stage[1:0], rd_data};
      inverse_data_stage <= {inverse_data_stage[1:0], inv_data};
    end

    assign mux_rd_valid = read_valid_stage[2];
    assign mux_rd_first = read_first_stage[2];
    assign mux_rd_data = read_data_stage[2];
    assign mux_inv_valid = inverse_valid_stage[2];
    assign mux_inv_first = inverse_first_stage[2];
    assign mux_inv_data = inverse_data_stage[2];

    // Lane outputs count as idle while the reset is high and for five cycles after it, because
    // the lanes see the reset four cycles late and a frame cut short by a brief reset could still
    // reach units that have left it.
    always_ff @(posedge clk) begin
      if (rst) begin
        quiet_count <= 3'd5;
      end else if (quiet_count != '0) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end

    assign lane_quiet = rst || quiet_count != '0;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_out_valid[l] = pin_valid[l] && !lane_quiet;
        lane_out_first[l] = pin_first[l] && !lane_quiet;
      end
    end
  end else begin : g_flat
    assign mux_rd_valid = rd_valid;
    assign mux_rd_first = rd_first;
    assign mux_rd_data = rd_data;
    assign mux_inv_valid = inv_valid;
    assign mux_inv_first = inv_first;
    assign mux_inv_data = inv_data;
    assign lane_out_valid = pin_valid;
    assign lane_out_first = pin_first;
  end

  assign lane_out_data = pin_data;
  assign lane_out_tag = pin_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        in_valid;
    logic        in_first;
    logic [31:0] in_data;
    logic [2:0]  select;
    tag_t        tag;
    logic        lane_rst;

    if (LANES > 1) begin : g_run
      logic [2:0][2:0]  select_stage;
      tag_t [2:0]       tag_stage;
      logic [2:0]       rst_stage;
      logic [1:0]       output_valid_stage;
      logic [1:0]       output_first_stage;
      logic [1:0][31:0] output_data_stage;
      logic [1:0]       output_inverse_stage;

      // stages on the selection, tag and reset of the lane
      always_ff @(posedge clk) begin
        if (rst) begin
          select_stage <= {3{SEL_IDLE}};
        end else begin
          select_stage <= {select_stage[1:0], lane_sel[l]};
        end
      end

      always_ff @(posedge clk) begin
        tag_stage <= {tag_stage[1:0], lane_tag[l]};
        rst_stage <= {rst_stage[1:0], rst};
      end

      assign select = select_stage[2];
      assign tag = tag_stage[2];
      assign lane_rst = rst_stage[2];

      // stages on the outputs to the noise predictor
      always_ff @(posedge clk) begin
        if (rst) begin
          output_valid_stage <= '0;
          output_first_stage <= '0;
        end else begin
          output_valid_stage <= {output_valid_stage[0], lane_out_valid[l]};
          output_first_stage <= {output_first_stage[0], lane_out_first[l]};
        end
      end

      always_ff @(posedge clk) begin
        output_data_stage <= {output_data_stage[0], pin_data[l]};
        output_inverse_stage <= {output_inverse_stage[0], pin_tag[l].inverse};
      end

      assign np_lane_valid[l] = output_valid_stage[1];
      assign np_lane_first[l] = output_first_stage[1];
      assign np_lane_data[l] = output_data_stage[1];
      assign np_lane_tag[l] = '{inverse: output_inverse_stage[1], default: '0};
    end else begin : g_flat
      assign select = lane_sel[l];
      assign tag = lane_tag[l];
      assign lane_rst = rst;
      assign np_lane_valid[l] = lane_out_valid[l];
      assign np_lane_first[l] = lane_out_first[l];
      assign np_lane_data[l] = lane_out_data[l];
      assign np_lane_tag[l] = lane_out_tag[l];
    end

    always_comb begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_data = '0;
      case (select)
        3'd0, 3'd1, 3'd2, 3'd3: begin
          in_valid = mux_rd_valid[select[1:0]];
          in_first = mux_rd_first[select[1:0]];
          in_data = mux_rd_data[select[1:0]];
        end
        SEL_INVERSE: begin
          in_valid = mux_inv_valid;
          in_first = mux_inv_first;
          in_data = mux_inv_data;
        end
        default: begin
        end
      endcase
    end

    // At two lanes and more, each lane's four chain segments start chains 4 + 4l to 7 + 4l at the top's
    // scan_in ports, and the layout continues those chains from the lane's scan_out pins. At one lane the
    // segments are unused and the ports stay open.
    logic [3:0] lane_scan_in;
    assign lane_scan_in = (LANES > 1) ? scan_in[4 + 4 * l +: 4] : '0;

    fde_lane u_lane (
      .clk(clk),
      .rst(lane_rst),
      .scan_en(scan_en),
      .scan_in(lane_scan_in),
      .scan_out(),
      .in_valid(in_valid),
      .in_first(in_first),
      .in_data(in_data),
      .in_tag(tag),
      .out_valid(pin_valid[l]),
      .out_first(pin_first[l]),
      .out_data(pin_data[l]),
      .out_tag(pin_tag[l])
    );
  end

  // frequency domain
  logic [1:0]        wp_spec_req;
  logic              wp_spec_bank;
  logic [1:0]        wp_spec_half;
  logic [6:0]        wp_spec_word;
  logic [1:0]        wp_spec_grant;
  logic              cb_spec_req;
  logic              cb_spec_bank;
  logic [1:0]        cb_spec_branch;
  logic [6:0]        cb_spec_word;
  logic              cb_spec_grant;
  logic [3:0][127:0] spec_rdata;
  logic [3:0]        weight_busy;
  logic              cb_weight_read;
  logic              cb_weight_bank;
  logic [1:0]        cb_weight_branch;
  logic [6:0]        cb_weight_word;
  logic [3:0][127:0] weight_rdata;

  fde_spec_store u_spec (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_valid(lane_out_valid),
    .lane_first(lane_out_first),
    .lane_data(lane_out_data),
    .lane_tag(lane_out_tag),
    .wp_spec_req(wp_spec_req),
    .wp_spec_bank(wp_spec_bank),
    .wp_spec_half(wp_spec_half),
    .wp_spec_word(wp_spec_word),
    .wp_spec_grant(wp_spec_grant),
    .cb_spec_req(cb_spec_req),
    .cb_spec_bank(cb_spec_bank),
    .cb_spec_branch(cb_spec_branch),
    .cb_spec_word(cb_spec_word),
    .cb_spec_grant(cb_spec_grant),
    .spec_rdata(spec_rdata)
  );

  fde_weight u_weight (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wp_start(wp_start),
    .wp_bank(wp_bank),
    .wp_wbank(wp_wbank),
    .wp_fresh(wp_fresh),
    .wp_avg_shift(wp_avg_shift),
    .wp_sigma2(wp_sigma2),
    .wp_done(wp_done),
    .wp_spec_req(wp_spec_req),
    .wp_spec_bank(wp_spec_bank),
    .wp_spec_half(wp_spec_half),
    .wp_spec_word(wp_spec_word),
    .wp_spec_grant(wp_spec_grant),
    .spec_rdata(spec_rdata),
    .weight_busy(weight_busy),
    .cb_weight_read(cb_weight_read),
    .cb_weight_bank(cb_weight_bank),
    .cb_weight_branch(cb_weight_branch),
    .cb_weight_word(cb_weight_word),
    .weight_rdata(weight_rdata),
    .ca_req(ca_req),
    .ca_we(ca_we),
    .ca_sel(ca_sel),
    .ca_addr(ca_addr),
    .ca_wdata(ca_wdata),
    .ca_wstrb(ca_wstrb),
    .ca_ack(ca_ack),
    .ca_rdata(ca_rdata)
  );

  fde_combine u_combine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cb_start(cb_start),
    .cb_bank(cb_bank),
    .cb_wbank(cb_wbank),
    .cb_slot(cb_slot),
    .cb_done(cb_done),
    .cb_spec_req(cb_spec_req),
    .cb_spec_bank(cb_spec_bank),
    .cb_spec_branch(cb_spec_branch),
    .cb_spec_word(cb_spec_word),
    .cb_spec_grant(cb_spec_grant),
    .spec_rdata(spec_rdata),
    .weight_busy(weight_busy),
    .cb_weight_read(cb_weight_read),
    .cb_weight_bank(cb_weight_bank),
    .cb_weight_branch(cb_weight_branch),
    .cb_weight_word(cb_weight_word),
    .weight_rdata(weight_rdata),
    .inv_rd_start(inv_rd_start),
    .inv_rd_slot(inv_rd_slot),
    .inv_valid(inv_valid),
    .inv_first(inv_first),
    .inv_data(inv_data)
  );

  // noise predictor
  fde_np u_np (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_valid(np_lane_valid),
    .lane_first(np_lane_first),
    .lane_data(np_lane_data),
    .lane_tag(np_lane_tag),
    .np_info_valid(np_info_valid),
    .np_info(np_info),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .np_discard(np_discard),
    .np_errpow(np_errpow),
    .np_errpow_valid(np_errpow_valid)
  );

endmodule
