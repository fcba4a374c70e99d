library (matlock_nce_ss) {
  time_unit : "1ps";
  cell (matlock_nce) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("850.0");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "hclk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2000.0");
        }
      }
    }
    pin("a_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
      }
    }
    bus("d") {
      pin("d[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
      pin("d[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
    }
    pin("reset_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
      }
    }
    pin("spare") {
      direction : input;
    }
    pin("b_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
  }
}
