`ifndef FDE_LANES
`define FDE_LANES 1
`endif

package fde_pkg;

  // sizing: 1 is signed off, 2 and 3 are run outside sign-off with +define+FDE_LANES=N
  parameter int LANES = `FDE_LANES;
  parameter int BLOCK_PERIOD = 2560 / LANES;
  parameter int WINDOW = 512;
  parameter int BLOCK_NEW = 384;
  parameter int FRAME_BLOCKS = 16;

  // cycles from a read start to the first sample of its stream
  parameter int RD_LAT = 4;

  typedef struct packed {
    logic              enable;
    logic [1:0]        order;
    logic [2:0]        avg_shift;
    logic [31:0]       sigma2;
    logic signed [9:0] tap1;
    logic signed [9:0] tap2;
    logic signed [9:0] tap3;
  } settings_t;

  parameter settings_t SETTINGS_DEFAULT = '{
    enable: 1'b0,
    order: 2'd3,
    avg_shift: 3'd2,
    sigma2: 32'd4096,
    tap1: 10'sd0,
    tap2: 10'sd0,
    tap3: 10'sd0
  };

  // travels with a frame through a lane
  typedef struct packed {
    logic       inverse;
    logic       pilot;
    logic [1:0] branch;
    logic       bank;
    logic [2:0] block;
  } tag_t;

  // lane input selection
  parameter logic [2:0] SEL_INVERSE = 3'd4;
  parameter logic [2:0] SEL_IDLE = 3'd7;

  // given to the noise predictor with each inverse
  typedef struct packed {
    logic              suppress;
    logic [1:0]        order;
    logic signed [9:0] tap1;
    logic signed [9:0] tap2;
    logic signed [9:0] tap3;
  } np_info_t;

endpackage
