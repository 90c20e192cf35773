library (clock_report_bank) {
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

  cell (rci_bank) {
    area : 1000;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (d) {
      direction : input;
      capacitance : 0.002;
    }
    pin (q) {
      direction : output;
    }
  }
}
