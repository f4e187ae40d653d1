library (cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 50");
    index_2 ("1, 10");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 50");
    index_2 ("5, 50");
  }
  cell (BUF) {
    area : 1;
    pin (A) { direction : input; capacitance : 1; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("10, 20", "14, 24"); }
        cell_fall (delay_2x2) { values ("10, 20", "14, 24"); }
        rise_transition (delay_2x2) { values ("6, 16", "8, 18"); }
        fall_transition (delay_2x2) { values ("6, 16", "8, 18"); }
      }
    }
  }
  cell (DFF) {
    area : 4;
    ff (IQ, IQN) { clocked_on : "CK"; next_state : "D"; }
    pin (CK) { direction : input; clock : true; capacitance : 1; }
    pin (D) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "CK";
        timing_type : setup_rising;
        rise_constraint (check_2x2) { values ("12, 12", "12, 12"); }
        fall_constraint (check_2x2) { values ("12, 12", "12, 12"); }
      }
      timing () {
        related_pin : "CK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) { values ("4, 4", "4, 4"); }
        fall_constraint (check_2x2) { values ("4, 4", "4, 4"); }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () {
        related_pin : "CK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("30, 40", "34, 44"); }
        cell_fall (delay_2x2) { values ("30, 40", "34, 44"); }
        rise_transition (delay_2x2) { values ("6, 16", "8, 18"); }
        fall_transition (delay_2x2) { values ("6, 16", "8, 18"); }
      }
    }
  }
}
