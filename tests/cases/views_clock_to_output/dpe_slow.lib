/* Bad input: slow view of a block with two outputs */
library (dpe_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.30000");
  }
  cell (dpe) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.95249");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.59511");
        }
      }
    }
    pin("host_rd_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("3.42063,3.53494,4.73821");
        }
        cell_fall(template_1) {
          values("3.34003,3.44623,4.47632");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "fw_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.21347,1.31646,2.51907");
        }
        cell_fall(template_1) {
          values("1.20523,1.29694,2.31982");
        }
      }
    }
  }
}
