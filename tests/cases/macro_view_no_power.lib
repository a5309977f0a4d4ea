/* a macro view with a cell and a timing arc but no power group: the script must refuse it */
library(no_power) {
  cell(no_power) {
    pin(clk) {
      direction : input;
      clock : true;
    }
    pin(q) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
  }
}
