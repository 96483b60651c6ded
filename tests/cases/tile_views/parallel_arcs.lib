library (parallel_arcs) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("1, 10");
  }
  cell (block) {
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin(q) {
      direction : output;
      capacitance : 0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load) {
          index_1("1, 10");
          values("100, 190");
        }
        rise_transition(load) {
          index_1("1, 10");
          values("10, 10");
        }
        cell_fall(load) {
          index_1("1, 10");
          values("110, 200");
        }
        fall_transition(load) {
          index_1("1, 10");
          values("10, 10");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load) {
          index_1("1, 10");
          values("50, 95");
        }
        rise_transition(load) {
          index_1("1, 10");
          values("10, 10");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_fall(load) {
          index_1("1, 10");
          values("60, 105");
        }
        fall_transition(load) {
          index_1("1, 10");
          values("10, 10");
        }
      }
    }
  }
}
