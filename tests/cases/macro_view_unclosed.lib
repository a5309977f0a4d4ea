/* a macro view cut short inside a pin group: the script must refuse it */
library(x) {
  cell(a) {
    pin(b) {
      internal_power() {
