library (bankmacro_lib) {
  cell (bankmacro) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    bus (wdata) {
      direction : input;
    }
    bus (rdata) {
      direction : output;
    }
  }
}
