/* Test case of scripts/check_views.py: the slow functional view of make handoff, cut by hand to seven pins. */
library (efpga_top_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (behind_joint_inputs, pin, boolean);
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
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,316.495");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,316.495");
  }

  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.517");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.517");
  }

  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,316.495");
    index_2("0,5,10,20,40,80,160,319.253");
  }

  lu_table_template(template_15) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,314.713");
  }
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,314.713");
  }

  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,314.713");
    index_2("1.489,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("1.489,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_20) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,314.713");
    index_2("1.489,2.88,5.76,11.52,46.08,92.16");
  }

  lu_table_template(template_267) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.517");
    index_2("0,5,10,20,40,80,160,319.416");
  }

  lu_table_template(template_759) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.517");
    index_2("1.3795,11.52,46.08,92.16");
  }
  lu_table_template(template_760) {
    variable_1 : total_output_net_capacitance;
    index_1("1.3795,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_761) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.517");
    index_2("1.3795,5.76,46.08,92.16");
  }

  type ("soc_in") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("soc_out") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }

  cell ("efpga_top") {
    area : 40556.602;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("cfg_clk") {
      direction : input;
      clock : true;
      capacitance : 5.4519;
      rise_capacitance : 5.451883;
      rise_capacitance_range (5.175241, 5.451883);
      fall_capacitance : 5.448630;
      fall_capacitance_range (5.177622, 5.448630);
      max_transition : 316.49506;
      timing() {
        related_pin : "cfg_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("74.43,74.51,74.55,74.49,73.99,71.81,68.19,61.37");
        }
        fall_constraint(template_1) {
 values("118.09,118,117.96,118.04,118.51,120.68,124.32,131.16");
        }
      }
      timing() {
        related_pin : "cfg_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1522.82324");
        }
        fall_constraint(scalar) {
          values("1522.82324");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("421.8,423.19,424.61,427.57,433.54,442.27,453.51,467.76");
        }
        cell_fall(template_2) {
 values("453.25,454.56,455.94,458.96,465.41,476.32,491.18,512.27");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("560.93,562.33,563.75,566.7,572.66,581.39,592.63,606.91");
        }
        cell_fall(template_2) {
 values("605.38,606.69,608.07,611.1,617.54,628.45,643.32,664.42");
        }
      }
    }

    pin("fabric_clk") {
      direction : input;
      clock : true;
      capacitance : 1.6168;
      rise_capacitance : 1.616775;
      rise_capacitance_range (1.480411, 1.616775);
      fall_capacitance : 1.615731;
      fall_capacitance_range (1.472547, 1.615731);
      max_transition : 319.51706;
      timing() {
        related_pin : "fabric_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_4) {
 values("138.14,138.23,138.31,138.26,137.82,135.98,133.09,127.89");
        }
        fall_constraint(template_4) {
 values("141.46,141.36,141.27,141.34,141.8,143.99,147.67,154.49");
        }
      }
      timing() {
        related_pin : "fabric_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1052.25708");
        }
        fall_constraint(scalar) {
          values("1052.25708");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("348.5,349.89,351.29,354.2,360.18,369.14,380.67,395.61");
        }
        cell_fall(template_5) {
 values("349.11,350.41,351.72,354.69,361.08,371.85,386.43,407.24");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_5) {
 values("605.13,606.52,607.91,610.82,616.79,625.71,637.4,653");
        }
        cell_fall(template_5) {
 values("627.31,628.61,629.92,632.89,639.33,650.48,665.69,687.46");
        }
      }
    }

    pin("ring_in_valid") {
      direction : input;
      capacitance : 2.5586;
      rise_capacitance : 2.558640;
      rise_capacitance_range (2.418955, 2.558640);
      fall_capacitance : 2.558515;
      fall_capacitance_range (2.412925, 2.558515);
      max_transition : 319.25311;
      timing() {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("260,258.1,256.21,252.62,245.69,234.98,220.03,199.58",\
 "261.39,259.49,257.61,254.02,247.09,236.38,221.43,200.98",\
 "262.81,260.91,259.03,255.44,248.51,237.8,222.85,202.4",\
 "265.77,263.87,261.98,258.39,251.46,240.75,225.8,205.35",\
 "271.72,269.82,267.94,264.35,257.42,246.71,231.76,211.31",\
 "280.45,278.55,276.67,273.08,266.15,255.44,240.49,220.04",\
 "291.69,289.79,287.91,284.32,277.39,266.68,251.73,231.28",\
 "305.97,304.07,302.19,298.6,291.67,280.95,266,245.56");
        }
        fall_constraint(template_7) {
 values("247.75,246.11,244.44,240.82,233.67,221.77,205.92,185.45",\
 "249.15,247.5,245.84,242.22,235.07,223.17,207.32,186.84",\
 "250.57,248.93,247.26,243.64,236.49,224.59,208.74,188.27",\
 "253.52,251.88,250.21,246.59,239.44,227.54,211.69,191.22",\
 "259.48,257.84,256.17,252.55,245.4,233.5,217.65,197.18",\
 "268.21,266.57,264.9,261.28,254.13,242.23,226.38,205.91",\
 "279.45,277.81,276.14,272.52,265.37,253.47,237.62,217.15",\
 "293.73,292.08,290.42,286.8,279.65,267.75,251.9,231.42");
        }
      }
      timing() {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("-210.42,-208.52,-206.63,-203.05,-196.17,-185.56,-170.76,-150.51",\
 "-211.81,-209.91,-208.03,-204.45,-197.56,-186.96,-172.15,-151.9",\
 "-213.23,-211.33,-209.45,-205.87,-198.98,-188.38,-173.57,-153.33",\
 "-216.19,-214.28,-212.4,-208.82,-201.93,-191.33,-176.52,-156.28",\
 "-222.16,-220.25,-218.37,-214.79,-207.9,-197.3,-182.49,-162.25",\
 "-230.89,-228.99,-227.1,-223.52,-216.64,-206.04,-191.23,-170.98",\
 "-242.13,-240.23,-238.34,-234.76,-227.88,-217.27,-202.47,-182.22",\
 "-256.38,-254.48,-252.6,-249.02,-242.13,-231.53,-216.72,-196.47");
        }
        fall_constraint(template_7) {
 values("-197.11,-195.47,-193.8,-190.18,-183.04,-171.12,-155.27,-134.76",\
 "-198.51,-196.86,-195.2,-191.57,-184.43,-172.52,-156.66,-136.16",\
 "-199.93,-198.29,-196.62,-192.99,-185.85,-173.94,-158.08,-137.58",\
 "-202.88,-201.24,-199.57,-195.94,-188.8,-176.89,-161.03,-140.53",\
 "-208.85,-207.21,-205.54,-201.92,-194.77,-182.86,-167.01,-146.5",\
 "-217.58,-215.94,-214.27,-210.65,-203.51,-191.59,-175.74,-155.24",\
 "-228.82,-227.18,-225.51,-221.89,-214.75,-202.83,-186.98,-166.47",\
 "-243.08,-241.43,-239.77,-236.14,-229,-217.09,-201.23,-180.73");
        }
      }
    }

    pin("tck") {
      direction : input;
      clock : true;
      capacitance : 6.4844;
      rise_capacitance : 6.482878;
      rise_capacitance_range (5.871787, 6.482878);
      fall_capacitance : 6.484397;
      fall_capacitance_range (5.851647, 6.484397);
      max_transition : 314.71347;
      timing() {
        related_pin : "tck";
        timing_type : min_pulse_width;
        rise_constraint(template_15) {
 values("60.91,60.9,60.84,60.51,59.5,57.29,53.8,47.18");
        }
        fall_constraint(template_15) {
 values("53.43,53.46,53.53,53.77,54.61,56.72,60.25,67.07");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("730.62109");
        }
        fall_constraint(scalar) {
          values("730.62109");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_16) {
 values("45.36,46.78,48.28,51.09,55.79,62.18,70.71,81.1");
        }
        cell_fall(template_16) {
 values("48.68,50.11,51.68,54.75,60.34,68.9,80.92,98");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_16) {
 values("50.9,52.32,53.83,56.57,61.15,67.47,76.02,86.46");
        }
        cell_fall(template_16) {
 values("54.04,55.49,57.06,60.11,65.63,74.1,86.13,103.3");
        }
      }
    }

    pin("tdo") {
      direction : output;
      capacitance : 1.4890;
      rise_capacitance : 1.489021;
      rise_capacitance_range (1.489021, 1.489021);
      fall_capacitance : 1.489021;
      fall_capacitance_range (1.489021, 1.489021);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "tck";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_18) {
 values("196.15,201.46,211.48,345.05,497.13",\
 "201.88,207.19,217.21,350.78,502.86",\
 "206.58,211.9,221.92,355.48,507.56",\
 "212.98,218.29,228.31,361.87,513.95",\
 "221.56,226.87,236.89,370.45,522.54",\
 "232.02,237.33,247.35,380.92,533");
        }
        rise_transition(template_19) {
 values("17.37,27.3,48.72,92.69,181.45,359.48,715.87");
        }
        cell_fall(template_20) {
 values("186.63,191.31,199.52,214.51,301.17,416.18",\
 "192.36,197.04,205.25,220.24,306.9,421.91",\
 "197.06,201.74,209.95,224.95,311.6,426.62",\
 "203.46,208.13,216.34,231.34,317.99,433.01",\
 "212.04,216.71,224.92,239.92,326.57,441.59",\
 "222.5,227.18,235.39,250.38,337.04,452.05");
        }
        fall_transition(template_19) {
 values("15.24,22.49,37.85,69.42,133.79,263.49,523.8");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : rising_edge;
        cell_rise(template_18) {
 values("205.87,211.19,221.21,354.77,506.85",\
 "211.55,216.86,226.88,360.44,512.52",\
 "216.14,221.46,231.48,365.03,517.12",\
 "222.49,227.8,237.82,371.38,523.46",\
 "231.08,236.39,246.41,379.97,532.05",\
 "241.6,246.91,256.93,390.49,542.57");
        }
        rise_transition(template_19) {
 values("17.44,27.34,48.73,92.7,181.45,359.48,715.87");
        }
        cell_fall(template_20) {
 values("196.07,200.74,208.95,223.93,310.57,425.59",\
 "201.74,206.42,214.63,229.61,316.25,431.26",\
 "206.33,211.01,219.22,234.2,320.84,435.86",\
 "212.68,217.36,225.56,240.55,327.18,442.2",\
 "221.27,225.95,234.15,249.13,335.77,450.79",\
 "231.79,236.47,244.67,259.66,346.29,461.31");
        }
        fall_transition(template_19) {
 values("15.28,22.52,37.86,69.43,133.8,263.49,523.8");
        }
      }
    }

    bus("soc_in") {
      bus_type : soc_in;
      direction : input;
      capacitance : 0.0000;
    pin("soc_in[0]") {
      direction : input;
      capacitance : 1.9292;
      rise_capacitance : 1.929202;
      rise_capacitance_range (1.789517, 1.929202);
      fall_capacitance : 1.929077;
      fall_capacitance_range (1.783487, 1.929077);
      max_transition : 319.41617;
      timing() {
        related_pin : "fabric_clk";
        timing_type : hold_rising;
        rise_constraint(template_267) {
 values("293.99,292.09,290.21,286.61,279.66,268.92,253.87,233.28",\
 "295.38,293.48,291.6,288,281.05,270.31,255.26,234.67",\
 "296.78,294.88,292.99,289.4,282.45,271.71,256.66,236.07",\
 "299.69,297.79,295.9,292.31,285.35,274.62,259.57,238.98",\
 "305.65,303.76,301.87,298.28,291.32,280.58,265.54,244.95",\
 "314.57,312.68,310.79,307.2,300.24,289.5,274.45,253.87",\
 "326.27,324.37,322.48,318.89,311.94,301.2,286.15,265.56",\
 "341.87,339.97,338.08,334.49,327.54,316.8,301.75,281.16");
        }
        fall_constraint(template_267) {
 values("259.68,258.04,256.38,252.75,245.6,233.72,217.88,197.32",\
 "261.07,259.43,257.77,254.15,246.99,235.12,219.27,198.72",\
 "262.47,260.83,259.16,255.54,248.39,236.51,220.67,200.11",\
 "265.38,263.74,262.07,258.45,251.3,239.42,223.58,203.02",\
 "271.35,269.7,268.04,264.42,257.26,245.39,229.55,208.99",\
 "280.27,278.62,276.96,273.34,266.18,254.31,238.46,217.91",\
 "291.96,290.32,288.65,285.03,277.88,266,250.16,229.6",\
 "307.56,305.92,304.25,300.63,293.48,281.6,265.76,245.2");
        }
      }
      timing() {
        related_pin : "fabric_clk";
        timing_type : setup_rising;
        rise_constraint(template_267) {
 values("-206.75,-204.85,-202.96,-199.38,-192.44,-181.7,-166.68,-146.07",\
 "-208.14,-206.24,-204.35,-200.77,-193.83,-183.09,-168.07,-147.46",\
 "-209.54,-207.64,-205.75,-202.16,-195.22,-184.49,-169.47,-148.86",\
 "-212.45,-210.55,-208.66,-205.07,-198.13,-187.4,-172.38,-151.77",\
 "-218.43,-216.53,-214.64,-211.05,-204.11,-193.38,-178.36,-157.74",\
 "-227.39,-225.49,-223.6,-220.01,-213.07,-202.34,-187.32,-166.71",\
 "-238.92,-237.02,-235.13,-231.54,-224.6,-213.87,-198.85,-178.24",\
 "-253.86,-251.96,-250.07,-246.48,-239.54,-228.81,-213.79,-193.18");
        }
        fall_constraint(template_267) {
 values("-169.18,-167.54,-165.88,-162.25,-155.11,-143.22,-127.34,-106.74",\
 "-170.57,-168.93,-167.27,-163.65,-156.5,-144.61,-128.73,-108.13",\
 "-171.97,-170.33,-168.67,-165.04,-157.9,-146.01,-130.12,-109.53",\
 "-174.88,-173.24,-171.58,-167.95,-160.81,-148.92,-133.03,-112.44",\
 "-180.86,-179.22,-177.55,-173.93,-166.79,-154.89,-139.01,-118.41",\
 "-189.82,-188.18,-186.52,-182.89,-175.75,-163.86,-147.97,-127.38",\
 "-201.35,-199.71,-198.05,-194.42,-187.28,-175.39,-159.5,-138.91",\
 "-216.29,-214.65,-212.99,-209.36,-202.22,-190.33,-174.44,-153.85");
        }
      }
    }
    }
    bus("soc_out") {
      bus_type : soc_out;
      direction : output;
      capacitance : 0.0000;
    pin("soc_out[0]") {
      direction : output;
      behind_joint_inputs : true;
      capacitance : 1.3795;
      rise_capacitance : 1.379533;
      rise_capacitance_range (1.379533, 1.379533);
      fall_capacitance : 1.379533;
      fall_capacitance_range (1.379533, 1.379533);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "fabric_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_759) {
 values("764.99,800.37,915.57,1068.84",\
 "776.67,812.05,927.25,1080.51",\
 "785.63,821.01,936.21,1089.47",\
 "797.16,832.54,947.74,1101",\
 "812.1,847.48,962.68,1115.94");
        }
        rise_transition(template_760) {
 values("16.34,27.24,48.98,93.4,183.07,362.9,722.87");
        }
        cell_fall(template_761) {
 values("786.74,800.17,902.58,1018.37",\
 "798.42,811.85,914.26,1030.05",\
 "807.38,820.81,923.22,1039.01",\
 "818.91,832.34,934.75,1050.54",\
 "833.85,847.28,949.69,1065.48");
        }
        fall_transition(template_760) {
 values("14.58,22.55,38.19,70.29,135.71,267.46,531.9");
        }
      }
      timing() {
        related_pin : "fabric_clk";
        timing_type : rising_edge;
        cell_rise(template_759) {
 values("833.4,868.78,983.98,1137.24",\
 "845.07,880.45,995.64,1148.91",\
 "853.99,889.36,1004.56,1157.83",\
 "865.68,901.06,1016.26,1169.52",\
 "881.28,916.66,1031.86,1185.12");
        }
        rise_transition(template_760) {
 values("16.43,27.3,48.99,93.41,183.08,362.9,722.87");
        }
        cell_fall(template_761) {
 values("852.85,866.27,968.69,1084.49",\
 "864.51,877.94,980.35,1096.15",\
 "873.43,886.86,989.27,1105.07",\
 "885.13,898.55,1000.97,1116.76",\
 "900.72,914.15,1016.57,1132.36");
        }
        fall_transition(template_760) {
 values("14.59,22.56,38.19,70.29,135.71,267.46,531.9");
        }
      }
    }
    }
  }

}
