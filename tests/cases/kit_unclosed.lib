/* the inverter's pin group is cut short, so its cell and the library are never closed */
library (asap7sc7p5t_INVBUF_SLVT_SS_nldm_cut) {
  capacitive_load_unit (1,ff);
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04374;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 46.08;
  }
