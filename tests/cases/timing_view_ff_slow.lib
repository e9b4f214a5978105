library (saramacca_lq_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("saramacca_lq") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rob_flush_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("387.2");
        }
        cell_fall(scalar) {
          values("381.4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("417.2");
        }
        cell_fall(scalar) {
          values("411.4");
        }
      }
    }
    bus("wb0_data") {
      bus_type : wb0_data;
      direction : input;
      pin("wb0_data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("19.3");
          }
          fall_constraint(scalar) {
            values("-12.6");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("53.2");
          }
          fall_constraint(scalar) {
            values("90.8");
          }
        }
      }
    }
  }
}
