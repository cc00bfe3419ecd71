library (rwf_typical) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,306.049");
  }
  lu_table_template(template_10) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,306.049");
  }
  lu_table_template(template_15) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,306.049");
    index_2("0.3152,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_16) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3152,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_17) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,306.049");
    index_2("0.3152,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_42) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,306.049");
    index_2("1.368,5.76,46.08,92.16");
  }
  lu_table_template(template_43) {
    variable_1 : total_output_net_capacitance;
    index_1("1.368,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_44) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,306.049");
    index_2("1.368,2.88,5.76,23.04,46.08,92.16");
  }
  type ("apb_paddr") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("apb_prdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("apb_pwdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("cmt_flush_id") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("cmt_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("cmt_window") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("dec_dst_name") {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
  }
  type ("dec_dst_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("dec_op_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("dec_restore") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("dec_save") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("dec_src_name") {
    base_type : array;
    data_type : bit;
    bit_width : 20;
    bit_from : 19;
    bit_to : 0;
  }
  type ("dec_src_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("opd_checkpoint_id") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("opd_data") {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type ("opd_dst_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 14;
    bit_from : 13;
    bit_to : 0;
  }
  type ("opd_dst_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("opd_ready") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("opd_src_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("opd_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 28;
    bit_from : 27;
    bit_to : 0;
  }
  type ("opd_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("sf_cmd_window") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("sf_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("sf_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("wb_data") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("wb_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 14;
    bit_from : 13;
    bit_to : 0;
  }
  type ("wb_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("rwf") {
    area : 11378.631;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0955;
      rise_capacitance : 10.095478;
      rise_capacitance_range (9.792974, 10.095478);
      fall_capacitance : 10.095198;
      fall_capacitance_range (9.787799, 10.095198);
      max_transition : 306.04938;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_9) {
 values("95.29,95.45,95.5,95.54,95.09,93.92,92.16,89.16");
        }
        fall_constraint(template_9) {
 values("93.57,93.79,94.07,94.73,96.35,99.54,104.35,111.28");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("743.71881");
        }
        fall_constraint(scalar) {
          values("743.71881");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_10) {
 values("230.51,232.3,234.02,237.38,243.13,252.56,266.33,283.99");
        }
        cell_fall(template_10) {
 values("235.31,237.14,238.97,242.63,249.38,260.99,278.02,300.53");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_10) {
 values("279.34,281.13,282.83,286.19,291.89,301.29,315.08,332.83");
        }
        cell_fall(template_10) {
 values("285.47,287.31,289.14,292.8,299.53,311.12,328.17,350.8");
        }
      }
    }
    pin("dec_ready") {
      direction : output;
      capacitance : 0.3152;
      rise_capacitance : 0.315186;
      rise_capacitance_range (0.315186, 0.315186);
      fall_capacitance : 0.315186;
      fall_capacitance_range (0.315186, 0.315186);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_15) {
 values("392.37,398.76,440.52,487.5,581.35",\
 "399.24,405.63,447.39,494.38,588.23",\
 "404.99,411.38,453.14,500.12,593.97",\
 "414.42,420.8,462.57,509.55,603.4",\
 "428.19,434.58,476.34,523.33,617.18",\
 "445.85,452.24,494,540.98,634.83");
        }
        rise_transition(template_16) {
 values("8,12.3,18.33,31.25,57.92,112.47,222.21,442.15");
        }
        cell_fall(template_17) {
 values("385.72,391.65,407.22,465.15,542.18",\
 "392.59,398.53,414.1,472.02,549.05",\
 "398.34,404.27,419.84,477.76,554.79",\
 "407.76,413.7,429.27,487.19,564.22",\
 "421.54,427.48,443.05,500.97,578",\
 "439.2,445.13,460.71,518.63,595.66");
        }
        fall_transition(template_16) {
 values("7.72,11.16,16.03,26.08,46.93,89.95,176.96,351.7");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_15) {
 values("405.36,411.75,453.52,500.5,594.35",\
 "412.21,418.6,460.37,507.36,601.21",\
 "417.91,424.31,466.08,513.06,606.91",\
 "427.31,433.71,475.48,522.46,616.31",\
 "441.1,447.49,489.26,536.24,630.09",\
 "458.85,465.25,507.01,554,647.85");
        }
        rise_transition(template_16) {
 values("8.06,12.35,18.37,31.29,57.94,112.48,222.22,442.15");
        }
        cell_fall(template_17) {
 values("398.69,404.64,420.23,478.15,555.18",\
 "405.55,411.5,427.08,485.01,562.03",\
 "411.25,417.2,432.78,490.71,567.74",\
 "420.65,426.6,442.18,500.11,577.14",\
 "434.43,440.38,455.97,513.89,590.92",\
 "452.19,458.14,473.72,531.65,608.68");
        }
        fall_transition(template_16) {
 values("7.78,11.22,16.08,26.12,46.96,89.96,176.97,351.71");
        }
      }
    }
    pin("sf_wdata_valid") {
      direction : output;
      capacitance : 1.3680;
      rise_capacitance : 1.367982;
      rise_capacitance_range (1.367982, 1.367982);
      fall_capacitance : 1.367982;
      fall_capacitance_range (1.367982, 1.367982);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_42) {
 values("373.03,383.79,469.96,567.92",\
 "379.9,390.67,476.83,574.79",\
 "385.64,396.41,482.58,580.53",\
 "395.07,405.84,492.01,589.96",\
 "408.85,419.62,505.78,603.74",\
 "426.51,437.27,523.44,621.4");
        }
        rise_transition(template_43) {
 values("11.79,18.66,32.69,61.65,120.52,238.88,476.07");
        }
        cell_fall(template_44) {
 values("365.59,369.31,375.15,405.63,445.21,524.39",\
 "372.46,376.18,382.03,412.5,452.08,531.26",\
 "378.21,381.93,387.77,418.25,457.83,537.01",\
 "387.64,391.36,397.2,427.68,467.25,546.44",\
 "401.41,405.13,410.98,441.45,481.03,560.21",\
 "419.07,422.79,428.63,459.11,498.69,577.87");
        }
        fall_transition(template_43) {
 values("10.56,16.22,27.6,51.01,99,195.68,389.69");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_42) {
 values("387.01,397.79,483.97,581.92",\
 "393.86,404.65,490.82,588.77",\
 "399.57,410.35,496.52,594.48",\
 "408.97,419.75,505.92,603.88",\
 "422.75,433.53,519.71,617.66",\
 "440.5,451.29,537.46,635.41");
        }
        rise_transition(template_43) {
 values("11.88,18.73,32.76,61.69,120.55,238.9,476.08");
        }
        cell_fall(template_44) {
 values("379.29,383.02,388.88,419.37,458.95,538.13",\
 "386.14,389.88,395.74,426.23,465.81,544.98",\
 "391.84,395.58,401.44,431.93,471.51,550.69",\
 "401.24,404.98,410.84,441.33,480.91,560.09",\
 "415.03,418.76,424.62,455.11,494.69,573.87",\
 "432.78,436.52,442.38,472.87,512.45,591.62");
        }
        fall_transition(template_43) {
 values("10.65,16.31,27.68,51.07,99.03,195.69,389.69");
        }
      }
    }
  }
}
