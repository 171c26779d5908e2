/* Timing view of the kit's 70 x 70 um bond pad, written for this project.
   The pad is metal only: one pin (an input, as its LEF gives no direction), joined to the pad pin of the I/O cell
   under it, with no arcs. Its capacitance is left to the board load that
   the constraints put on each output port. One view serves every corner. */
library (evcat_bondpad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  cell (bondpad_70x70) {
    area : 4900;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
