library (nse_top_FF) {
  comment : "Hand-made view of a cut-down nse_top for the hand-off check tests";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";

  nom_process                    : 1.0;
  nom_temperature                : 0.0;
  nom_voltage                    : 0.77;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 2.88000, 5.76000");
  }
  type ("tap_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ring_out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("nse_top") {
    area : 120.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 12.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("136.00000");
        }
        cell_fall(scalar) {
          values("136.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("152.00000");
        }
        cell_fall(scalar) {
          values("152.00000");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 12.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("216.00000");
        }
        cell_fall(scalar) {
          values("216.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("296.00000");
        }
        cell_fall(scalar) {
          values("296.00000");
        }
      }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("224.00000");
        }
        fall_constraint(scalar) {
          values("232.00000");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-200.00000");
        }
        fall_constraint(scalar) {
          values("-192.00000");
        }
      }
    }
    pin("ring_rst_n") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-240.00000");
        }
        fall_constraint(scalar) {
          values("-232.00000");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-144.00000");
        }
        fall_constraint(scalar) {
          values("-128.00000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-240.00000");
        }
        fall_constraint(scalar) {
          values("-232.00000");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-144.00000");
        }
        fall_constraint(scalar) {
          values("-128.00000");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("224.00000");
        }
        fall_constraint(scalar) {
          values("232.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-200.00000");
        }
        fall_constraint(scalar) {
          values("-192.00000");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("224.00000");
        }
        fall_constraint(scalar) {
          values("232.00000");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-200.00000");
        }
        fall_constraint(scalar) {
          values("-192.00000");
        }
      }
    }
    pin("tap_valid") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("224.00000");
        }
        fall_constraint(scalar) {
          values("232.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-200.00000");
        }
        fall_constraint(scalar) {
          values("-192.00000");
        }
      }
    }
    pin("window_done") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("480.00000, 484.00000, 488.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("14.00000, 21.00000, 37.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("480.00000, 484.00000, 488.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("14.00000, 21.00000, 37.00000");
        }
      }
    }
    pin("VSS") {
      direction : input;
      capacitance : 2.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 2.0000;
    }
    bus("ring_out_data") {
      bus_type : ring_out_data;
      direction : output;
      capacitance : 0.0000;
    pin("ring_out_data[1]") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("488.00000, 492.00000, 496.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("14.00000, 21.00000, 37.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("488.00000, 492.00000, 496.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("14.00000, 21.00000, 37.00000");
        }
      }
    }
    pin("ring_out_data[0]") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("488.00000, 492.00000, 496.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("14.00000, 21.00000, 37.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("488.00000, 492.00000, 496.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000");
          values("14.00000, 21.00000, 37.00000");
        }
      }
    }
    }
    bus("tap_data") {
      bus_type : tap_data;
      direction : input;
      capacitance : 0.0000;
    pin("tap_data[1]") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("224.00000");
        }
        fall_constraint(scalar) {
          values("232.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-200.00000");
        }
        fall_constraint(scalar) {
          values("-192.00000");
        }
      }
    }
    pin("tap_data[0]") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("224.00000");
        }
        fall_constraint(scalar) {
          values("232.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-200.00000");
        }
        fall_constraint(scalar) {
          values("-192.00000");
        }
      }
    }
    }
  }

}
