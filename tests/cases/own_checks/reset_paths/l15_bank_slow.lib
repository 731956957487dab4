/* Stand-in for the bank's timing view: the small top holds no bank. */
library (l15_bank_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  cell (l15_bank) {
    pin (clk) { direction : input; capacitance : 1; }
  }
}
