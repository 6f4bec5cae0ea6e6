/* Bad input: fast view written with the slow corner loaded too, so reg_ack keeps the slow delays */
library (dpe_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.32;
  nom_temperature : -40.0;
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
          values("0.91008");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.30574");
        }
      }
    }
    pin("host_rd_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.50622,1.55470,2.04586");
        }
        cell_fall(template_1) {
          values("1.48142,1.52624,1.94412");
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
