library (part_lib) {
  cell ("part") {
    pin (core_clk) {
      direction : input;
    }
    pin (lane_clk) {
      direction : input;
    }
    pin (ring_clk) {
      direction : input;
    }
    pin (din) {
      direction : input;
    }
    pin (dout) {
      direction : output;
    }
  }
}
