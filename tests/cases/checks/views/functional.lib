library ("cpr_case") {
  cell ("cpr") {
    pin("clk") {
      direction : input;
    }
    pin("tck") {
      direction : input;
    }
    pin("scan_in[0]") {
      direction : input;
    }
    pin("scan_in[1]") {
      direction : input;
    }
    pin("scan_out[0]") {
      direction : output;
    }
    pin("scan_out[1]") {
      direction : output;
    }
    pin("tdo") {
      direction : output;
      timing() {
        related_pin : "tck";
        timing_type : falling_edge;
        cell_rise(scalar) {
          values("10.0");
        }
      }
    }
  }
}
