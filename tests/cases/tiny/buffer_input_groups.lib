/* BUFx2_ASAP7_75t_R with power groups on its input ahead of the output */
library (buffer_input_groups) {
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
      internal_power () {
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ("0.0117");
        }
        fall_power (scalar) {
          values ("-0.0042");
        }
      }
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
