library (mini_port) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.01, 0.5");
    index_2("0.01, 0.5");
  }
  cell ("mini_port") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin("ready") {
      direction : input;
      capacitance : 0.01;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("0.1, 0.1", "0.1, 0.1");
        }
        fall_constraint(template_1) {
          values("0.1, 0.1", "0.1, 0.1");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("0.2, 0.2", "0.2, 0.2");
        }
        fall_constraint(template_1) {
          values("0.2, 0.2", "0.2, 0.2");
        }
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[0]") {
        direction : input;
        capacitance : 0.01;
      }
      pin("data[1]") {
        direction : input;
        capacitance : 0.01;
      }
    }
  }
}
