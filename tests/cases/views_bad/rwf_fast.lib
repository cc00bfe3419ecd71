library (rwf_fast) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_12) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,306.255");
  }
  lu_table_template(template_13) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,306.255");
  }
  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,306.255");
    index_2("0.3152,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3152,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_20) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,306.255");
    index_2("0.3152,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_21) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3152,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_22) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,306.255");
    index_2("0.3152,5.76,46.08,92.16");
  }
  lu_table_template(template_23) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,306.255");
    index_2("0.3152,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_47) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,306.255");
    index_2("1.368,5.76,46.08,92.16");
  }
  lu_table_template(template_48) {
    variable_1 : total_output_net_capacitance;
    index_1("1.368,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_49) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,306.255");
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
      capacitance : 10.0125;
      rise_capacitance : 10.012549;
      rise_capacitance_range (9.711543, 10.012549);
      fall_capacitance : 10.012119;
      fall_capacitance_range (9.703833, 10.012119);
      max_transition : 306.25519;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_12) {
 values("143.06,143.29,143.53,143.95,144.38,144.67,144.85,146.32");
        }
        fall_constraint(template_12) {
 values("146.95,147.08,147.26,147.61,148.51,150.51,154.18,157.93");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1071.66272");
        }
        fall_constraint(scalar) {
          values("1071.66272");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_13) {
 values("330.71,332.53,334.43,338.32,345.34,357.33,375.41,399.64");
        }
        cell_fall(template_13) {
 values("344.33,346.1,347.97,351.85,359.14,372.22,392.87,418.79");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_13) {
 values("403.5,405.32,407.24,411.15,418.22,430.46,449.24,474.67");
        }
        cell_fall(template_13) {
 values("414.04,415.81,417.71,421.59,428.86,441.9,462.54,489.14");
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
        cell_rise(template_18) {
 values("577.08,587.09,653.81,729.01,879.32",\
 "591.84,601.86,668.58,743.77,894.08",\
 "604.16,614.18,680.9,756.09,906.4",\
 "622.93,632.95,699.67,774.86,925.18",\
 "648.28,658.3,725.02,800.21,950.53");
        }
        rise_transition(template_19) {
 values("12.62,19.59,29.33,49.63,92.35,179.57,355,706.55");
        }
        cell_fall(template_20) {
 values("559.45,568.4,576.68,620.13,676.67,790.35",\
 "574.21,583.16,591.44,634.89,691.43,805.12",\
 "586.53,595.48,603.76,647.21,703.75,817.44",\
 "605.3,614.25,622.54,665.98,722.52,836.21",\
 "630.65,639.6,647.89,691.33,747.87,861.56");
        }
        fall_transition(template_21) {
 values("12.14,17.11,38.57,68.88,131.18,258.29,512.99");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_22) {
 values("597.75,617.79,749.7,900.01",\
 "612.47,632.51,764.42,914.73",\
 "624.7,644.75,776.65,926.97",\
 "643.48,663.53,795.43,945.75",\
 "668.92,688.96,820.87,971.18");
        }
        rise_transition(template_19) {
 values("12.73,19.68,29.39,49.68,92.39,179.58,355,706.55");
        }
        cell_fall(template_23) {
 values("580.36,589.34,612.5,697.61,811.3",\
 "595.08,604.06,627.22,712.33,826.01",\
 "607.32,616.3,639.45,724.56,838.25",\
 "626.1,635.08,658.23,743.34,857.03",\
 "651.53,660.51,683.66,768.78,882.46");
        }
        fall_transition(template_21) {
 values("12.37,17.32,38.74,69.01,131.28,258.4,513.09");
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
        cell_rise(template_47) {
 values("552.14,568.75,705.26,860.69",\
 "566.9,583.51,720.02,875.46",\
 "579.22,595.83,732.34,887.78",\
 "597.99,614.61,751.11,906.55",\
 "623.34,639.95,776.46,931.9");
        }
        rise_transition(template_48) {
 values("18.7,29.48,50.87,95.61,186.94,370.35,737.89");
        }
        cell_fall(template_49) {
 values("531.08,536.53,545.12,589.95,648.24,764.99",\
 "545.84,551.29,559.88,604.71,663.01,779.75",\
 "558.16,563.61,572.2,617.03,675.33,792.07",\
 "576.93,582.39,590.98,635.8,694.1,810.84",\
 "602.28,607.73,616.32,661.15,719.45,836.19");
        }
        fall_transition(template_48) {
 values("16.1,24.09,39.86,72.74,139.86,275.99,548.88");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_47) {
 values("574.6,591.24,727.75,883.18",\
 "589.32,605.96,742.46,897.9",\
 "601.55,618.2,754.7,910.13",\
 "620.33,636.98,773.48,928.91",\
 "645.76,662.41,798.91,954.34");
        }
        rise_transition(template_48) {
 values("18.89,29.61,50.97,95.7,186.98,370.38,737.9");
        }
        cell_fall(template_49) {
 values("553.16,558.64,567.26,612.11,670.37,787.09",\
 "567.87,573.36,581.97,626.83,685.08,801.8",\
 "580.11,585.59,594.21,639.06,697.32,814.04",\
 "598.89,604.37,612.99,657.84,716.1,832.82",\
 "624.32,629.8,638.42,683.27,741.53,858.25");
        }
        fall_transition(template_48) {
 values("16.31,24.28,40,72.82,139.87,276.01,548.89");
        }
      }
    }
  }
}
