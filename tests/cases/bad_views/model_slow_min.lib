/* Hold model of bad_block whose clock-to-output lies after the block's earliest at no outside load */
library (bad_block_slow_min) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44, 5.76, 23.04");
  }

  cell (bad_block) {
    area : 9.33;
    pin(core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin(desc_valid) {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("25.0");
        }
        fall_constraint(scalar) {
          values("25.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
        fall_constraint(scalar) {
          values("10.0");
        }
      }
    }
    pin(ack_valid) {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("25.0");
        }
        fall_constraint(scalar) {
          values("25.0");
        }
      }
    }
    pin(disp_valid) {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("120.0, 130.0, 160.0");
        }
        rise_transition(template_1) {
          values("10.0, 20.0, 50.0");
        }
        cell_fall(template_1) {
          values("120.0, 130.0, 160.0");
        }
        fall_transition(template_1) {
          values("10.0, 20.0, 50.0");
        }
      }
    }
  }
}
