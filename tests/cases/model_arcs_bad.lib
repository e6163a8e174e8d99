/* ----------------------------------------------------------------------------- */
/* model_arcs_bad.lib    Timing model excerpt with two planted faults             */
/* ----------------------------------------------------------------------------- */

/* The SS model of run r18 (commit 9bbef97), cut down to clk, req_valid,
   tex_ready and req_ready. The setup of req_valid to clk for a rising input
   at zero transitions is lowered from 96.3 to 90.3 ps, and tex_ready has lost
   its timing groups. Without these two edits the check passes on this file. */

library (tl1_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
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


  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,315.505");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,315.505");
  }
  lu_table_template(template_19) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,315.505");
    index_2("4.0731,11.52,46.08,92.16");
  }
  lu_table_template(template_20) {
    variable_1 : total_output_net_capacitance;
    index_1("4.0731,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_21) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,315.505");
    index_2("0,5,10,20,40,80,160,302.982");
  }
  lu_table_template(template_28) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,315.505");
    index_2("0,5,10,20,40,80,160,318.706");
  }

  cell ("tl1") {
    area : 25240.852;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 5.5405;
      rise_capacitance : 5.537776;
      rise_capacitance_range (5.005607, 5.537776);
      fall_capacitance : 5.540487;
      fall_capacitance_range (4.970577, 5.540487);
      max_transition : 315.50531;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("91.42,91.52,91.54,91.42,90.77,89.48,86.9,81.57");
        }
        fall_constraint(template_1) {
 values("114.23,114.45,114.67,115.27,116.72,119.2,123.52,131.29");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("936.86578");
        }
        fall_constraint(scalar) {
          values("936.86578");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("237.39,238.93,240.33,242.86,246.92,252.4,259.68,268.68");
        }
        cell_fall(template_2) {
 values("243.28,244.87,246.38,249.26,254.37,261.74,272.47,288.02");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("291.22,292.76,294.14,296.62,300.63,306.07,313.32,322.31");
        }
        cell_fall(template_2) {
 values("297.94,299.54,301.03,303.88,308.93,316.27,326.97,342.51");
        }
      }
    }
    pin("req_valid") {
      direction : input;
      capacitance : 11.6189;
      rise_capacitance : 11.618460;
      rise_capacitance_range (11.463304, 11.618460);
      fall_capacitance : 11.618885;
      fall_capacitance_range (11.452673, 11.618885);
      max_transition : 302.98224;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_21) {
 values("186.36,185.09,184.01,181.85,178.79,173.98,167.16,158.88",\
 "187.98,186.71,185.63,183.47,180.41,175.6,168.78,160.5",\
 "189.44,188.16,187.08,184.92,181.86,177.05,170.23,161.95",\
 "192.04,190.77,189.69,187.53,184.47,179.66,172.84,164.56",\
 "196.25,194.97,193.9,191.74,188.68,183.87,177.05,168.76",\
 "201.96,200.69,199.61,197.45,194.39,189.58,182.76,174.48",\
 "209.58,208.3,207.22,205.06,202,197.19,190.37,182.09",\
 "219.02,217.74,216.66,214.5,211.45,206.64,199.82,191.53");
        }
        fall_constraint(template_21) {
 values("203.75,202.31,200.97,198.27,194.19,187.47,177.22,163.11",\
 "205.36,203.93,202.58,199.89,195.8,189.09,178.84,164.73",\
 "206.82,205.39,204.04,201.34,197.26,190.54,180.29,166.19",\
 "209.42,207.99,206.64,203.95,199.86,193.15,182.9,168.79",\
 "213.63,212.2,210.85,208.16,204.07,197.36,187.11,173",\
 "219.34,217.91,216.56,213.87,209.79,203.07,192.82,178.71",\
 "226.96,225.53,224.18,221.48,217.4,210.68,200.43,186.32",\
 "236.4,234.97,233.62,230.93,226.84,220.12,209.88,195.77");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_21) {
 values("90.3,97.68,98.87,101.26,104.6,109.9,117.43,126.49",\
 "94.83,96.22,97.41,99.79,103.14,108.44,115.97,125.03",\
 "93.49,94.88,96.07,98.46,101.8,107.1,114.63,123.69",\
 "91.1,92.48,93.67,96.06,99.41,104.7,112.24,121.29",\
 "87.24,88.63,89.82,92.2,95.55,100.85,108.38,117.44",\
 "82.04,83.42,84.62,87,90.35,95.65,103.18,112.24",\
 "75.13,76.52,77.71,80.09,83.44,88.74,96.27,105.33",\
 "66.59,67.97,69.17,71.55,74.9,80.2,87.73,96.79");
        }
        fall_constraint(template_21) {
 values("94.04,95.61,97.11,100.09,104.58,111.99,123.31,138.92",\
 "92.58,94.15,95.64,98.63,103.12,110.52,121.85,137.45",\
 "91.24,92.81,94.3,97.29,101.78,109.19,120.51,136.12",\
 "88.85,90.42,91.91,94.89,99.38,106.79,118.11,133.72",\
 "84.99,86.56,88.05,91.04,95.53,102.93,114.25,129.86",\
 "79.79,81.36,82.85,85.83,90.33,97.73,109.05,124.66",\
 "72.88,74.45,75.94,78.92,83.42,90.82,102.14,117.75",\
 "64.34,65.91,67.4,70.38,74.88,82.28,93.6,109.21");
        }
      }
    }
    pin("tex_ready") {
      direction : input;
      capacitance : 2.9553;
      rise_capacitance : 2.954127;
      rise_capacitance_range (2.693048, 2.954127);
      fall_capacitance : 2.955347;
      fall_capacitance_range (2.674249, 2.955347);
      max_transition : 318.70642;
    }
    pin("req_ready") {
      direction : output;
      capacitance : 4.0731;
      rise_capacitance : 4.073077;
      rise_capacitance_range (4.073077, 4.073077);
      fall_capacitance : 4.073077;
      fall_capacitance_range (4.073077, 4.073077);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_19) {
 values("463.85,485.99,582.58,710.73",\
 "469.32,491.46,588.05,716.2",\
 "473.38,495.52,592.11,720.26",\
 "478.86,501,597.59,725.74",\
 "486.14,508.28,604.87,733.02",\
 "495.15,517.28,613.88,742.02");
        }
        rise_transition(template_20) {
 values("31.22,41.94,80.72,159.78,318.95,637.76");
        }
        cell_fall(template_19) {
 values("461.44,479.13,551.6,647.46",\
 "466.91,484.6,557.07,652.93",\
 "470.98,488.66,561.13,656.99",\
 "476.46,494.14,566.61,662.47",\
 "483.73,501.42,573.89,669.75",\
 "492.74,510.42,582.9,678.75");
        }
        fall_transition(template_20) {
 values("25.73,33.67,63.29,124.1,247.15,493.96");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_19) {
 values("623.85,645.99,742.56,870.7",\
 "629.26,651.4,747.97,876.11",\
 "633.26,655.41,751.98,880.12",\
 "638.7,660.85,757.42,885.56",\
 "645.95,668.1,764.67,892.81",\
 "654.95,677.09,773.66,901.8");
        }
        rise_transition(template_20) {
 values("31.3,42,80.75,159.78,318.97,637.77");
        }
        cell_fall(template_19) {
 values("634.5,652.23,724.7,820.55",\
 "639.91,657.64,730.11,825.95",\
 "643.92,661.65,734.11,829.96",\
 "649.36,667.09,739.55,835.4",\
 "656.61,674.34,746.8,842.65",\
 "665.6,683.33,755.8,851.65");
        }
        fall_transition(template_20) {
 values("25.88,33.79,63.36,124.16,247.18,493.97");
        }
      }
    }
  }

}
