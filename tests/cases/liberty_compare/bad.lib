library (case_block_slow) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 125.0;
  nom_voltage                    : 1.08;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340");
  }

  cell ("case_block") {
    area : 100.000
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.1636;
    }
    pin("smp_valid") {
      direction : input;
      capacitance : 0.0034;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.74150");
        }
        fall_constraint(scalar) {
          values("0.72090");
        }
      }
    }
    pin("sym_valid") {
      direction : output;
      capacitance : 0.0055;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340");
          values("3.58113,3.68371");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340");
          values("3.54678,3.63779");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0021;
    }
  }
}
