/* ============================================================================
   tiny_block.lib
   Timing view of the tiny block for the flat timing self-test, one view for
   every corner: setup and hold of d and clock to q, in ps and fF
   ============================================================================ */
library (tiny_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  cell (tiny_block) {
    is_macro_cell : true;
    area : 10;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (d) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20.0"); }
        fall_constraint (scalar) { values ("20.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5.0"); }
        fall_constraint (scalar) { values ("5.0"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("60.0"); }
        cell_fall (scalar) { values ("60.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
  }
}
