/* fast-corner model of liberty_case.def, whose stim_valid arcs carry the
   slow corner's clock-to-output */
library (hondara_mtx_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  cell (hondara_mtx) {
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 0.5;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("13.0"); }
        cell_fall (scalar) { values ("13.5"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("13.1"); }
        cell_fall (scalar) { values ("13.6"); }
      }
    }
    pin (stim_ready) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-10.4"); }
        fall_constraint (scalar) { values ("-9.2"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("12.2"); }
        fall_constraint (scalar) { values ("22.5"); }
      }
    }
    pin (stim_valid) {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("131.0"); }
        cell_fall (scalar) { values ("127.7"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("129.2"); }
        cell_fall (scalar) { values ("125.8"); }
      }
    }
  }
}
