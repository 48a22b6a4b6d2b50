/* a block's timing model with one input and one output, for the Liberty read-back */
library (model) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;
  cell ("gooding_mud") {
    pin ("a") {
      direction : input;
      capacitance : 1.0;
    }
    pin ("y") {
      direction : output;
      timing () {
        related_pin : "a";
        cell_rise (scalar) { values ("10"); }
        cell_fall (scalar) { values ("10"); }
        rise_transition (scalar) { values ("5"); }
        fall_transition (scalar) { values ("5"); }
      }
    }
  }
}
