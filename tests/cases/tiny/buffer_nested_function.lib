/* BUFx2_ASAP7_75t_R whose only output function sits inside its timing group */
library (buffer_nested_function) {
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
        function : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1.44, 2.88");
          values ("24.4, 29.7", "26.3, 31.6");
        }
      }
    }
  }
}
