module fde_axi (
  input  logic                axi_clk,
  input  logic                axi_rst,
  input  logic                core_rst_axi,
  input  logic                commit_rst,

  input  logic [13:0]         s_axi_awaddr,
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  input  logic [13:0]         s_axi_araddr,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,

  output fde_pkg::settings_t  committed,
  output logic                commit_toggle,
  input  logic                commit_taken_toggle,

  input  logic [31:0]         stat_blocks,
  input  logic [31:0]         stat_drop_early,
  input  logic [31:0]         stat_sof_errors,
  input  logic [31:0]         stat_drop_window,
  input  logic [31:0]         stat_np_discards,
  input  logic [31:0]         stat_reset_drops,
  input  logic [31:0]         stat_pilot_max,
  input  logic [31:0]         stat_pilot_last,
  input  logic [31:0]         stat_err_power,
  input  logic [31:0]         stat_drop_idle,
  input  logic                stat_weights_valid,
  input  logic                stat_frame_running,

  output logic                ca_req,
  output logic                ca_we,
  output logic                ca_sel,
  output logic [10:0]         ca_addr,
  output logic [31:0]         ca_wdata,
  output logic [3:0]          ca_wstrb,
  input  logic                ca_ack,
  input  logic [31:0]         ca_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] IDENTITY = 32'h4644_4531;

  // word index below 0x80
  localparam logic [4:0] REG_ID = 5'h00;
  localparam logic [4:0] REG_CTRL = 5'h01;
  localparam logic [4:0] REG_MODE = 5'h02;
  localparam logic [4:0] REG_SIGMA2 = 5'h03;
  localparam logic [4:0] REG_TAPS = 5'h04;
  localparam logic [4:0] REG_CONFIG = 5'h05;
  localparam logic [4:0] REG_STATUS = 5'h08;
  localparam logic [4:0] REG_BLOCKS = 5'h09;
  localparam logic [4:0] REG_DROP_EARLY = 5'h0a;
  localparam logic [4:0] REG_SOF_ERRORS = 5'h0b;
  localparam logic [4:0] REG_DROP_WINDOW = 5'h0c;
  localparam logic [4:0] REG_NP_DISCARDS = 5'h0d;
  localparam logic [4:0] REG_RESET_DROPS = 5'h0e;
  localparam logic [4:0] REG_PILOT_MAX = 5'h0f;
  localparam logic [4:0] REG_PILOT_LAST = 5'h10;
  localparam logic [4:0] REG_ERR_POWER = 5'h11;
  localparam logic [4:0] REG_DROP_IDLE = 5'h12;

  typedef enum logic [1:0] {
    AREA_NONE,
    AREA_REGISTER,
    AREA_PILOT,
    AREA_ESTIMATE
  } area_t;

  function automatic area_t area_of(input logic [13:0] address);
    if (address[13]) begin
      return AREA_ESTIMATE;
    end else if (address[12:11] == 2'b01) begin
      return AREA_PILOT;
    end else if (address[12:7] == 6'd0 && (address[6:2] <= REG_CONFIG || (address[6:2] >= REG_STATUS && address[6:2] <= REG_DROP_IDLE))) begin
      return AREA_REGISTER;
    end
    return AREA_NONE;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      word[8*i +: 8] = strobe[i] ? new_word[8*i +: 8] : old_word[8*i +: 8];
    end
    return word;
  endfunction

  // requests
  logic        write_address_valid;
  logic [13:0] write_address;
  logic        write_data_valid;
  logic [3:0]  write_strobe;
  logic [31:0] write_data;
  logic        read_address_valid;
  logic [13:0] read_address;
  logic        start_write;
  logic        start_read;

  fde_axi_skid #(.WIDTH(14)) u_write_address (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(s_axi_awvalid),
    .in_data(s_axi_awaddr),
    .in_ready(s_axi_awready),
    .out_valid(write_address_valid),
    .out_data(write_address),
    .out_take(start_write)
  );

  fde_axi_skid #(.WIDTH(36)) u_write_data (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(s_axi_wvalid),
    .in_data({s_axi_wstrb, s_axi_wdata}),
    .in_ready(s_axi_wready),
    .out_valid(write_data_valid),
    .out_data({write_strobe, write_data}),
    .out_take(start_write)
  );

  fde_axi_skid #(.WIDTH(14)) u_read_address (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(s_axi_arvalid),
    .in_data(s_axi_araddr),
    .in_ready(s_axi_arready),
    .out_valid(read_address_valid),
    .out_data(read_address),
    .out_take(start_read)
  );

  // signals from the clk domain are registered before use, so that the logic behind them has
  // the whole axi_clk period, and ca_rdata is read directly since it holds while ca_ack is high
  logic ack_seen;
  logic taken_seen;

  always_ff @(posedge axi_clk) begin
    ack_seen <= ca_ack;
    taken_seen <= commit_taken_toggle;
  end

  // choice of the next transaction
  area_t write_area;
  area_t read_area;
  logic  read_core;
  logic  bridge_idle;
  logic  write_ready;
  logic  read_ready;
  logic  core_busy;
  logic  last_write;
  logic  core_start;

  assign write_area = area_of(write_address);
  assign read_area = area_of(read_address);
  assign read_core = read_area == AREA_PILOT || read_area == AREA_ESTIMATE;
  assign bridge_idle = !ca_req && !ack_seen;

  assign write_ready = write_address_valid && write_data_valid && !s_axi_bvalid
                    && (write_area != AREA_PILOT || bridge_idle || core_rst_axi);
  assign read_ready = read_address_valid && !s_axi_rvalid && (!read_core || bridge_idle || core_rst_axi);

  // a read and a write waiting together go in turn, the write first after a read or a reset
  assign start_write = !core_busy && write_ready && (!read_ready || !last_write);
  assign start_read = !core_busy && read_ready && !start_write;

  assign core_start = !core_rst_axi && ((start_write && write_area == AREA_PILOT) || (start_read && read_core));

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      last_write <= 1'b0;
    end else if (start_write) begin
      last_write <= 1'b1;
    end else if (start_read) begin
      last_write <= 1'b0;
    end
  end

  // core access
  logic core_write;
  logic core_abort;
  logic core_error;
  logic core_done;

  assign core_error = core_rst_axi || core_abort;
  assign core_done = core_busy && (core_error ? !ack_seen : ack_seen);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      core_busy <= 1'b0;
      core_write <= 1'b0;
      core_abort <= 1'b0;
    end else begin
      if (core_start) begin
        core_busy <= 1'b1;
        core_write <= start_write;
      end else if (core_done) begin
        core_busy <= 1'b0;
      end
      if (core_done) begin
        core_abort <= 1'b0;
      end else if (core_busy && core_rst_axi) begin
        core_abort <= 1'b1;
      end
    end
  end

  // an AXI reset leaves the request up until it is acknowledged, so that the core side
  // always sees a whole handshake
  always_ff @(posedge axi_clk) begin
    if (core_rst_axi || ack_seen) begin
      ca_req <= 1'b0;
    end else if (core_start) begin
      ca_req <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (core_start) begin
      ca_we <= start_write;
      ca_sel <= start_write ? 1'b0 : read_area == AREA_ESTIMATE;
      ca_addr <= start_write ? {2'b00, write_address[10:2]} : (read_area == AREA_ESTIMATE ? read_address[12:2] : {2'b00, read_address[10:2]});
    end
    if (core_start && start_write) begin
      ca_wdata <= write_data;
      ca_wstrb <= write_strobe;
    end
  end

  // settings and commit
  fde_pkg::settings_t settings;
  fde_pkg::settings_t settings_next;
  logic               write_register;
  logic               commit_request;
  logic               commit_waiting;
  logic               commit_again;
  logic [31:0]        sigma2_merged;
  logic [31:0]        taps_merged;

  assign write_register = start_write && write_area == AREA_REGISTER;
  assign commit_request = write_register && write_address[6:2] == REG_CTRL && write_strobe[3] && write_data[31];
  assign commit_waiting = commit_toggle != taken_seen;
  assign sigma2_merged = merge_bytes(settings.sigma2, write_data, write_strobe);
  assign taps_merged = merge_bytes({2'b00, settings.tap3, settings.tap2, settings.tap1}, write_data, write_strobe);

  always_comb begin
    settings_next = settings;
    if (write_register) begin
      case (write_address[6:2])
        REG_CTRL: begin
          if (write_strobe[0]) begin
            settings_next.enable = write_data[0];
          end
        end
        REG_MODE: begin
          if (write_strobe[0]) begin
            settings_next.order = write_data[1:0];
            settings_next.avg_shift = write_data[6:4];
          end
        end
        REG_SIGMA2: begin
          settings_next.sigma2 = sigma2_merged;
        end
        REG_TAPS: begin
          settings_next.tap1 = taps_merged[9:0];
          settings_next.tap2 = taps_merged[19:10];
          settings_next.tap3 = taps_merged[29:20];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      settings <= fde_pkg::SETTINGS_DEFAULT;
    end else begin
      settings <= settings_next;
    end
  end

  // A commit written while another waits is held until the first has been taken, since
  // copying at once could race the scheduler taking the older set. The scheduler follows
  // commit_toggle through an AXI reset, which drops a waiting commit, and these registers
  // take that reset from the same synchronized copy as the scheduler, so the toggle never
  // moves before the scheduler sees the reset.
  always_ff @(posedge axi_clk) begin
    if (commit_rst) begin
      committed <= fde_pkg::SETTINGS_DEFAULT;
      commit_toggle <= 1'b0;
      commit_again <= 1'b0;
    end else begin
      if (commit_again && !commit_waiting) begin
        committed <= settings;
        commit_toggle <= !commit_toggle;
        commit_again <= commit_request;
      end else if (commit_request && (commit_waiting || commit_again)) begin
        commit_again <= 1'b1;
      end else if (commit_request) begin
        committed <= settings_next;
        commit_toggle <= !commit_toggle;
      end
    end
  end

  // register read
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (read_address[6:2])
      REG_ID: register_value = IDENTITY;
      REG_CTRL: register_value = {commit_waiting || commit_again, 30'd0, settings.enable};
      REG_MODE: register_value = {25'd0, settings.avg_shift, 2'd0, settings.order};
      REG_SIGMA2: register_value = settings.sigma2;
      REG_TAPS: register_value = {2'b00, settings.tap3, settings.tap2, settings.tap1};
      REG_CONFIG: register_value = 32'(fde_pkg::LANES);
      REG_STATUS: register_value = {29'd0, stat_frame_running, stat_weights_valid, core_rst_axi};
      REG_BLOCKS: register_value = stat_blocks;
      REG_DROP_EARLY: register_value = stat_drop_early;
      REG_SOF_ERRORS: register_value = stat_sof_errors;
      REG_DROP_WINDOW: register_value = stat_drop_window;
      REG_NP_DISCARDS: register_value = stat_np_discards;
      REG_RESET_DROPS: register_value = stat_reset_drops;
      REG_PILOT_MAX: register_value = stat_pilot_max;
      REG_PILOT_LAST: register_value = stat_pilot_last;
      REG_ERR_POWER: register_value = stat_err_power;
      REG_DROP_IDLE: register_value = stat_drop_idle;
      default: register_value = '0;
    endcase
  end

  // responses
  logic write_response;
  logic read_response;

  assign write_response = (start_write && !core_start) || (core_done && core_write);
  assign read_response = (start_read && !core_start) || (core_done && !core_write);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (write_response) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_response) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (core_done && core_write) begin
      s_axi_bresp <= core_error ? SLVERR : OKAY;
    end else if (write_response) begin
      s_axi_bresp <= write_area == AREA_NONE || (write_area != AREA_REGISTER && core_rst_axi) ? SLVERR : OKAY;
    end
    if (core_done && !core_write) begin
      s_axi_rresp <= core_error ? SLVERR : OKAY;
      s_axi_rdata <= core_error ? 32'd0 : ca_rdata;
    end else if (read_response) begin
      s_axi_rresp <= read_area == AREA_REGISTER ? OKAY : SLVERR;
      s_axi_rdata <= read_area == AREA_REGISTER ? register_value : 32'd0;
    end
  end

endmodule
