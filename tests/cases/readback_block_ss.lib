library (frs_ss) {
  comment                        : "write_timing_model of readback_block.v with readback_block.spef and readback_block.sdc at SS, pt_in[0] setup raised by 40 ps";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;


  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
  }
  type ("dec_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("desc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("pt_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("pt_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ring_in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("ring_out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }

  cell ("frs") {
    area : 4.913 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 4.9130;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 1.7866;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
    }
    pin("desc_valid") {
      direction : input;
      capacitance : 0.4475;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-30.66019");
        }
        fall_constraint(scalar) {
          values("-10.94007");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("51.31058");
        }
        fall_constraint(scalar) {
          values("33.72437");
        }
      }
    }
    bus("desc_data") {
      bus_type : desc_data;
      direction : input;
      capacitance : 0.0000;
    pin("desc_data[1]") {
      direction : input;
      capacitance : 0.5788;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.01975");
        }
        fall_constraint(scalar) {
          values("-13.50431");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.68573");
        }
        fall_constraint(scalar) {
          values("34.46014");
        }
      }
    }
    pin("desc_data[0]") {
      direction : input;
      capacitance : 0.4904;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-30.10630");
        }
        fall_constraint(scalar) {
          values("-9.62538");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("50.75684");
        }
        fall_constraint(scalar) {
          values("32.40940");
        }
      }
    }
    }
    pin("desc_ready") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    pin("dec_ready") {
      direction : input;
      capacitance : 0.5065;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-26.11487");
        }
        fall_constraint(scalar) {
          values("-8.82890");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("46.71450");
        }
        fall_constraint(scalar) {
          values("31.52418");
        }
      }
    }
    pin("dec_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    bus("dec_data") {
      bus_type : dec_data;
      direction : output;
      capacitance : 0.0000;
    pin("dec_data[1]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    pin("dec_data[0]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 0.5247;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-4.63453");
        }
        fall_constraint(scalar) {
          values("16.02250");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("24.67600");
        }
        fall_constraint(scalar) {
          values("5.71322");
        }
      }
    }
    bus("ring_in_data") {
      bus_type : ring_in_data;
      direction : input;
      capacitance : 0.0000;
    pin("ring_in_data[0]") {
      direction : input;
      capacitance : 0.5065;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-26.11487");
        }
        fall_constraint(scalar) {
          values("-8.82890");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("46.71450");
        }
        fall_constraint(scalar) {
          values("31.52418");
        }
      }
    }
    }
    pin("ring_out_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    bus("ring_out_data") {
      bus_type : ring_out_data;
      direction : output;
      capacitance : 0.0000;
    pin("ring_out_data[0]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    }
    bus("pt_in") {
      bus_type : pt_in;
      direction : input;
      capacitance : 0.0000;
    pin("pt_in[1]") {
      direction : input;
      capacitance : 0.5065;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-26.11487");
        }
        fall_constraint(scalar) {
          values("-8.82890");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("46.71450");
        }
        fall_constraint(scalar) {
          values("31.52418");
        }
      }
    }
    pin("pt_in[0]") {
      direction : input;
      capacitance : 0.5065;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-32.81804");
        }
        fall_constraint(scalar) {
          values("-14.12829");
        }
      }
      /* written as 53.57828 and 37.22259 */
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("93.57828");
        }
        fall_constraint(scalar) {
          values("77.22259");
        }
      }
    }
    }
    bus("pt_out") {
      bus_type : pt_out;
      direction : output;
      capacitance : 0.0000;
    pin("pt_out[1]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    pin("pt_out[0]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08650,74.73289,87.23911,108.35400,146.35001,220.29102,367.50800");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03099,333.94904,656.41400");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59690,40.09430,54.96900,81.63860,134.00398,242.05199,465.08997");
        }
      }
    }
    }
  }

}
