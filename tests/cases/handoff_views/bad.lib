library (hpt_slice_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  type ("cfg_threshold") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("mwr_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("hpt_slice") {
    area : 116.64;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("core_clk") {
      direction : input;
      capacitance : 0.5;
    }
    bus("cfg_threshold") {
      bus_type : cfg_threshold;
      direction : input;
    pin("cfg_threshold[2]") {
        direction : input;
        capacitance : 0.5;
    }
    pin("cfg_threshold[1]") {
        direction : input;
        capacitance : 0.5;
    }
    pin("cfg_threshold[0]") {
        direction : input;
        capacitance : 0.5;
    }
    }
    pin("cpl_ready") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
      }
    }
    bus("mwr_addr") {
      bus_type : mwr_addr;
      direction : output;
    pin("mwr_addr[1]") {
        direction : output;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
        }
    }
    pin("mwr_addr[0]") {
        direction : output;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
        }
    }
    }
  }
}
