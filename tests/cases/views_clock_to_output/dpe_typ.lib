/* Bad input: typical view */
library (dpe_typ) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.20;
  nom_temperature : 25.0;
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
          values("1.29965");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.79309");
        }
      }
    }
    pin("host_rd_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("2.20103,2.27485,3.04517");
        }
        cell_fall(template_1) {
          values("2.14526,2.21155,2.83261");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "fw_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("0.76567,0.83192,1.60164");
        }
        cell_fall(template_1) {
          values("0.76035,0.81666,1.43098");
        }
      }
    }
  }
}
