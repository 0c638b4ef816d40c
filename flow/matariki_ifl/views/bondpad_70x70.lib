/* Bond pad of the pad ring, a pin with no function and no timing */
library (matariki_ifl_bondpad) {
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;
  cell (bondpad_70x70) {
    area : 4900.0;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
