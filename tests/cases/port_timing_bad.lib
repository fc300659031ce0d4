library (dcc_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(loads) {
    variable_1 : total_output_net_capacitance;
    index_1("5.00000, 20.00000");
  }
  cell ("dcc") {
    pin("core_clk") {
      direction : input;
    }
    pin("miss_req_valid[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.00000");
        }
        fall_constraint(scalar) {
          values("35.00000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("15.00000");
        }
        fall_constraint(scalar) {
          values("12.00000");
        }
      }
    }
    pin("miss_rsp_valid[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(loads) {
          index_1("5.00000, 20.00000");
          values("300.00000, 360.00000");
        }
        cell_fall(loads) {
          index_1("5.00000, 20.00000");
          values("290.00000, 350.00000");
        }
      }
    }
  }
}
