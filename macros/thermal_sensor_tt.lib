library (thermal_sensor_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_max_transition : 0.320;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;

  lu_table_template (output_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.320");
    index_2 ("0.001, 0.050");
  }
  lu_table_template (output_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.050");
  }
  lu_table_template (input_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.005, 0.320");
    index_2 ("0.005, 0.320");
  }

  type (trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 80;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      min_pulse_width_high : 2.000;
      min_pulse_width_low : 2.000;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.400, 0.400", \
                  "0.400, 0.400");
        }
        fall_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.400, 0.400", \
                  "0.400, 0.400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.150, 0.150", \
                  "0.150, 0.150");
        }
        fall_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.150, 0.150", \
                  "0.150, 0.150");
        }
      }
    }

    bus (trim) {
      bus_type : trim_bus;
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.400, 0.400", \
                  "0.400, 0.400");
        }
        fall_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.400, 0.400", \
                  "0.400, 0.400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.150, 0.150", \
                  "0.150, 0.150");
        }
        fall_constraint(input_constraint) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.150, 0.150", \
                  "0.150, 0.150");
        }
      }
    }

    pin (valid) {
      direction : output;
      max_capacitance : 0.050;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(output_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.800, 1.800", \
                  "1.800, 1.800");
        }
        cell_fall(output_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.800, 1.800", \
                  "1.800, 1.800");
        }
        rise_transition(output_slew) {
          index_1 ("0.001, 0.050");
          values ("0.010, 0.240");
        }
        fall_transition(output_slew) {
          index_1 ("0.001, 0.050");
          values ("0.010, 0.240");
        }
      }
    }

    bus (code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 0.050;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(output_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.800, 1.800", \
                  "1.800, 1.800");
        }
        cell_fall(output_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.800, 1.800", \
                  "1.800, 1.800");
        }
        rise_transition(output_slew) {
          index_1 ("0.001, 0.050");
          values ("0.010, 0.240");
        }
        fall_transition(output_slew) {
          index_1 ("0.001, 0.050");
          values ("0.010, 0.240");
        }
      }
    }
  }
}
