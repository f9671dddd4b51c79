/* PLL black box, ss_100C_1v60 */
library (blff_pll_ss_100C_1v60) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1mW" ;

  nom_process : 1.0 ;
  nom_voltage : 1.60 ;
  nom_temperature : 100 ;
  operating_conditions (ss_100C_1v60) {
    process : 1.0 ;
    voltage : 1.60 ;
    temperature : 100 ;
  }
  default_operating_conditions : ss_100C_1v60 ;

  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_fall : 80 ;
  slew_derate_from_library : 1.0 ;
  default_max_transition : 1.5 ;
  default_fanout_load : 1 ;
  default_input_pin_cap : 0.0024 ;
  default_output_pin_cap : 0 ;

  /* the PLL runs from its own 1.8 V rail at every corner */
  voltage_map (VDD_PLL, 1.80) ;
  voltage_map (VSS_PLL, 0) ;

  type (fb_div_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 6 ;
    bit_from : 5 ;
    bit_to : 0 ;
    downto : true ;
  }

  lu_table_template (output_table) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0.01, 0.1, 1.5") ;
    index_2 ("0.001, 0.01, 0.05, 0.1, 0.2, 0.5") ;
  }

  cell (blff_pll) {
    area : 25200 ;
    is_macro_cell : true ;
    dont_use : true ;
    dont_touch : true ;
    interface_timing : true ;

    pg_pin (VDD_PLL) {
      voltage_name : VDD_PLL ;
      pg_type : primary_power ;
    }
    pg_pin (VSS_PLL) {
      voltage_name : VSS_PLL ;
      pg_type : primary_ground ;
    }

    pin (ref_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.0024 ;
      max_transition : 1.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }

    /* static while the PLL runs, so no timing check */
    pin (enable) {
      direction : input ;
      capacitance : 0.0024 ;
      max_transition : 1.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }
    bus (fb_div) {
      bus_type : fb_div_bus ;
      direction : input ;
      capacitance : 0.0024 ;
      max_transition : 1.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }

    /* reference pin to output, phase-locked */
    pin (clk_out) {
      direction : output ;
      max_capacitance : 0.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
      timing () {
        related_pin : "ref_clk" ;
        timing_sense : positive_unate ;
        timing_type : combinational ;
        cell_rise (output_table) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2, 1.2", \
                  "1.2, 1.2, 1.2, 1.2, 1.2, 1.2", \
                  "1.2, 1.2, 1.2, 1.2, 1.2, 1.2") ;
        }
        cell_fall (output_table) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2, 1.2", \
                  "1.2, 1.2, 1.2, 1.2, 1.2, 1.2", \
                  "1.2, 1.2, 1.2, 1.2, 1.2, 1.2") ;
        }
        rise_transition (output_table) {
          values ("0.0342, 0.0720, 0.2400, 0.4500, 0.8700, 2.1300", \
                  "0.0342, 0.0720, 0.2400, 0.4500, 0.8700, 2.1300", \
                  "0.0342, 0.0720, 0.2400, 0.4500, 0.8700, 2.1300") ;
        }
        fall_transition (output_table) {
          values ("0.0342, 0.0720, 0.2400, 0.4500, 0.8700, 2.1300", \
                  "0.0342, 0.0720, 0.2400, 0.4500, 0.8700, 2.1300", \
                  "0.0342, 0.0720, 0.2400, 0.4500, 0.8700, 2.1300") ;
        }
      }
    }

    /* asynchronous, so no arc */
    pin (locked) {
      direction : output ;
      max_capacitance : 0.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }
  }
}
