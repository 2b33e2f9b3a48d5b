/* Droop and temperature monitor, PVT_0P77V_0C */

library (droop_monitor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);

  nom_process : 1;
  nom_voltage : 0.77;
  nom_temperature : 0;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    voltage : 0.77;
    temperature : 0;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_cell_leakage_power : 0;

  lu_table_template (load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 46.08");
  }

  type (threshold_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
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

  cell (droop_monitor) {
    area : 140;
    is_macro_cell : true;
    interface_timing : true;

    /* 0.4 mW drawn from the core supply */
    cell_leakage_power : 400000000;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 4;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }

    bus (threshold) {
      bus_type : threshold_bus;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }

    bus (code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("240");
        }
        cell_fall (scalar) {
          values ("240");
        }
        rise_transition (load_template) {
          values ("12, 130");
        }
        fall_transition (load_template) {
          values ("12, 130");
        }
      }
    }

    pin (alert) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("240");
        }
        cell_fall (scalar) {
          values ("240");
        }
        rise_transition (load_template) {
          values ("12, 130");
        }
        fall_transition (load_template) {
          values ("12, 130");
        }
      }
    }
  }
}
