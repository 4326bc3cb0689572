/* Test model for scripts/check_model_corners.py, written by hand: one
   output with a clock-to-output arc and one input, corner tt */
library(model_corners_tt) {
  time_unit : "1ps";
  cell(block) {
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("150,155",\
 "152,158");
        }
        cell_fall(template_1) {
 values("160,165");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("5,6");
        }
      }
    }
  }
}
