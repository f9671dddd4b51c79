/* Scan flop that leaks D through its scan select */
library (select_leaks_data) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  cell ("sky130_fd_sc_hd__sdfxtp_leaky") {
    area : 26.3;
    ff ("IQ", "IQ_N") {
      clocked_on : "CLK";
      next_state : "(D&!SCE) | (SCD&SCE) | (D&!SCD)";
    }
    pin ("CLK") {
      direction : "input";
      clock : "true";
    }
    pin ("D") {
      direction : "input";
    }
    pin ("SCD") {
      direction : "input";
    }
    pin ("SCE") {
      direction : "input";
    }
    pin ("Q") {
      direction : "output";
      function : "IQ";
    }
  }
}
