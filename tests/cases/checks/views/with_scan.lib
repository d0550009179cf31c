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
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        cell_rise(scalar) {
          values("10.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        cell_rise(scalar) {
          values("10.0");
        }
      }
    }
    pin("scan_in[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        cell_rise(scalar) {
          values("10.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        cell_rise(scalar) {
          values("10.0");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("10.0");
        }
      }
    }
    pin("scan_out[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("10.0");
        }
      }
    }
    pin("tdo") {
      direction : output;
      timing() {
        related_pin : "tck";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("10.0");
        }
      }
    }
  }
}
