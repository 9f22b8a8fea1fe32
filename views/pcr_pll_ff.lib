library (pcr_pll_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;

  type (fb_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (out_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  /* The block draws 6 mA from VDD at every corner, so its power scales with
     the supply voltage. Its outputs start the generated clocks and lock is
     asynchronous, so the cell has no timing arcs. */
  cell (pcr_pll) {
    area : 1200;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 4620000000;
    leakage_power () {
      value : 4620000000;
      related_pg_pin : VDD;
    }
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.00;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (reset) {
      direction : input;
      capacitance : 0.60;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (fb_div) {
      bus_type : fb_div_bus;
      direction : input;
      capacitance : 0.60;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (out_div) {
      bus_type : out_div_bus;
      direction : input;
      capacitance : 0.60;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (clk_core) {
      direction : output;
      max_capacitance : 60;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (clk_axi) {
      direction : output;
      max_capacitance : 60;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
