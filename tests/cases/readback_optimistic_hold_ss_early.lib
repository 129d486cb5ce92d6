library (frs_ss_early) {
  comment                        : "flow/views/liberty.tcl on readback_block.v with readback_block.spef and readback_block.sdc at SS, ANALYSIS=early, desc_ready clock-to-output raised by 30 ps";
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
      capacitance : 3.5100;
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
    pin("dec_ready") {
      direction : input;
      capacitance : 0.3608;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-25.17055");
        }
        fall_constraint(scalar) {
          values("-7.68854");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("47.67239");
        }
        fall_constraint(scalar) {
          values("32.67695");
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
          values("67.08651,74.73290,87.23912,108.35401,146.35001,220.29102,367.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
        }
      }
    }
    pin("desc_ready") {
      direction : output;
      capacitance : 0.0000;
      /* cell_rise and cell_fall written 30 ps lower */
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("97.08651,104.73290,117.23912,138.35401,176.35001,250.29102,397.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("97.13039,105.44291,118.50770,137.54200,168.74599,225.83002,337.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
        }
      }
    }
    pin("desc_valid") {
      direction : input;
      capacitance : 0.3302;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-29.51025");
        }
        fall_constraint(scalar) {
          values("-9.69667");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("52.47507");
        }
        fall_constraint(scalar) {
          values("34.98035");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 1.2764;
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
    pin("ring_in_valid") {
      direction : input;
      capacitance : 0.4420;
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
    pin("ring_out_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.08651,74.73290,87.23912,108.35401,146.35001,220.29102,367.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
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
          values("67.08651,74.73290,87.23912,108.35401,146.35001,220.29102,367.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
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
          values("67.08651,74.73290,87.23912,108.35401,146.35001,220.29102,367.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
        }
      }
    }
    }
    bus("desc_data") {
      bus_type : desc_data;
      direction : input;
      capacitance : 0.0000;
    pin("desc_data[1]") {
      direction : input;
      capacitance : 0.4183;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.25760");
        }
        fall_constraint(scalar) {
          values("-13.18306");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.94296");
        }
        fall_constraint(scalar) {
          values("34.80541");
        }
      }
    }
    pin("desc_data[0]") {
      direction : input;
      capacitance : 0.2825;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-28.98405");
        }
        fall_constraint(scalar) {
          values("-8.44771");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("51.89371");
        }
        fall_constraint(scalar) {
          values("33.59965");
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
      capacitance : 0.3608;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-25.17055");
        }
        fall_constraint(scalar) {
          values("-7.68854");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("47.67235");
        }
        fall_constraint(scalar) {
          values("32.67692");
        }
      }
    }
    pin("pt_in[0]") {
      direction : input;
      capacitance : 0.3608;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-31.64020");
        }
        fall_constraint(scalar) {
          values("-12.78001");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("54.77054");
        }
        fall_constraint(scalar) {
          values("38.58419");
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
          values("67.08651,74.73290,87.23912,108.35401,146.35001,220.29102,367.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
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
          values("67.08651,74.73290,87.23912,108.35401,146.35001,220.29102,367.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
        }
      }
    }
    }
    bus("ring_in_data") {
      bus_type : ring_in_data;
      direction : input;
      capacitance : 0.0000;
    pin("ring_in_data[0]") {
      direction : input;
      capacitance : 0.3608;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-25.17055");
        }
        fall_constraint(scalar) {
          values("-7.68854");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("47.67202");
        }
        fall_constraint(scalar) {
          values("32.67701");
        }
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
          values("67.08651,74.73290,87.23912,108.35401,146.35001,220.29102,367.50798");
        }
        rise_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("28.06620,39.05330,58.86950,97.13390,175.03098,333.94901,656.41394");
        }
        cell_fall(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("67.13039,75.44291,88.50770,107.54200,138.74599,195.83002,307.60703");
        }
        fall_transition(template_1) {
          index_1("0.72000,  1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000");
          values("30.59689,40.09429,54.96899,81.63859,134.00397,242.05199,465.08997");
        }
      }
    }
    }
  }

}
