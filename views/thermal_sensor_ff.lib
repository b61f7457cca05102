/* Thermal sensor timing view, fast corner */

library (thermal_sensor_ff) {
  comment : "Interface figures of the analog team, held at every corner";
  delay_model : table_lookup;
  revision : "1.0";
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";

  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);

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
  default_fanout_load : 1;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_cell_leakage_power : 0;

  lu_table_template (load_template_4) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 5, 20, 50");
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
    area : 600;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : VSSA;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (EN) {
      direction : input;
      capacitance : 0.8;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("800");
        }
        fall_constraint (scalar) {
          values ("800");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("200");
        }
        fall_constraint (scalar) {
          values ("200");
        }
      }
    }

    pin (START) {
      direction : input;
      capacitance : 0.8;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("800");
        }
        fall_constraint (scalar) {
          values ("800");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("200");
        }
        fall_constraint (scalar) {
          values ("200");
        }
      }
    }

    pin (DONE) {
      direction : output;
      max_capacitance : 50;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template_4) {
          values ("1200, 1200, 1200, 1200");
        }
        cell_fall (load_template_4) {
          values ("1200, 1200, 1200, 1200");
        }
        rise_transition (load_template_4) {
          values ("18, 30, 70, 150");
        }
        fall_transition (load_template_4) {
          values ("16, 26, 62, 132");
        }
      }
    }

    bus (DOUT) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 50;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template_4) {
          values ("1200, 1200, 1200, 1200");
        }
        cell_fall (load_template_4) {
          values ("1200, 1200, 1200, 1200");
        }
        rise_transition (load_template_4) {
          values ("18, 30, 70, 150");
        }
        fall_transition (load_template_4) {
          values ("16, 26, 62, 132");
        }
      }
    }
  }
}
