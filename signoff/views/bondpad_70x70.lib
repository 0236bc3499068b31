library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 1.2;
  nom_temperature : 25;

  /* The bond pad is metal only, so its pin has no arc. The kit's LEF gives the pin
     no direction, which the database reads as an input. */
  cell (bondpad_70x70) {
    area : 4900;
    dont_use : true;
    dont_touch : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
