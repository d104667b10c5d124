library (fde_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (fde) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    bus (scan_in) {
      bus_type : scan_in;
      direction : input;
      pin ("scan_in[1]") {
        direction : input;
      }
      pin ("scan_in[0]") {
        direction : input;
      }
    }
    bus (din) {
      bus_type : din;
      direction : input;
      pin ("din[3]") {
        direction : input;
      }
      pin ("din[2]") {
        direction : input;
      }
      pin ("din[1]") {
        direction : input;
      }
      pin ("din[0]") {
        direction : input;
      }
    }
    bus (dout) {
      bus_type : dout;
      direction : output;
      pin ("dout[3]") {
        direction : output;
      }
      pin ("dout[2]") {
        direction : output;
      }
      pin ("dout[1]") {
        direction : output;
      }
      pin ("dout[0]") {
        direction : output;
      }
    }
  }
}
