/* BUFx2_ASAP7_75t_R as an inverter, followed by a true buffer of another name */
library (buffer_next_cell) {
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
      function : "!A";
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
