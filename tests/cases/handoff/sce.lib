/* Small stand-in of a timing view of sce for the hand-off checks' self-test */
library (sce_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  type ("a") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("sce") {
    area : 150.000;
    is_macro_cell : true;
    pg_pin ("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin ("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("20");
        }
        cell_fall (scalar) {
          values ("21");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("22");
        }
        cell_fall (scalar) {
          values ("23");
        }
      }
    }
    bus ("a") {
      bus_type : a;
      direction : input;
      pin ("a[0]") {
        direction : input;
        capacitance : 0.5;
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) {
            values ("5");
          }
          fall_constraint (scalar) {
            values ("5");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) {
            values ("10");
          }
          fall_constraint (scalar) {
            values ("10");
          }
        }
      }
      pin ("a[1]") {
        direction : input;
        capacitance : 0.5;
      }
    }
    pin ("y") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("50");
        }
        rise_transition (scalar) {
          values ("10");
        }
        cell_fall (scalar) {
          values ("52");
        }
        fall_transition (scalar) {
          values ("11");
        }
      }
    }
  }
}
