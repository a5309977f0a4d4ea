/* a readable SLVT library without any buffer: the drive rule finds nothing to rank */
library (asap7sc7p5t_INVBUF_SLVT_SS_nldm_nobuffer) {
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
  }
  cell (INVx2_ASAP7_75t_SL) {
    area : 0.05832;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 92.16;
    }
  }
  cell (NAND2x1_ASAP7_75t_SL) {
    area : 0.08748;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
      max_capacitance : 46.08;
    }
  }
}
