/* BUFx2_ASAP7_75t_R with its output function after the timing and power groups */
library (buffer_late_function) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0729;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1.44, 2.88");
          values ("24.4, 29.7", "26.3, 31.6");
        }
      }
      internal_power () {
        related_pin : "A";
        rise_power (power_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1.44, 2.88");
          values ("0.137, 0.143", "0.135, 0.141");
        }
      }
      function : "A";
    }
  }
}
