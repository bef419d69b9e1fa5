library (efpga_tile) {
  cell (efpga_tile) {
    pin (fabric_clk) {
      direction : input;
    }
    pin (fabric_rst_n) {
      direction : input;
    }
    bus (down_link) {
      direction : input;
    }
    bus (up_link) {
      direction : output;
    }
    bus (scan_in) {
      direction : input;
    }
    bus (scan_out) {
      direction : output;
    }
  }
}
