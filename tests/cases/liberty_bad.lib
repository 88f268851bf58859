/* ==============================================================================
   liberty_bad.lib : block timing model that lacks arcs
   ==============================================================================
   scripts/check_liberty.py must fail on it with the ports of abstract_bad.lef:
   in_data[0] has no hold check, host_valid no clock-to-output arc, cfg_clk no
   arrival from clk_core, and in_valid no pin. Given twice as the corners, it
   breaks their order. */
library (rxb_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,40,160");
  }
  cell ("rxb") {
    area : 288.0;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.93;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("160.0,165.0,175.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("240.0,245.0,255.0");
        }
      }
    }
    pin("cfg_clk") {
      direction : output;
      clock : true;
      capacitance : 0.18;
    }
    pin("in_data[0]") {
      direction : input;
      capacitance : 0.86;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("10.0,12.0,20.0");
        }
      }
    }
    pin("host_valid") {
      direction : output;
      capacitance : 0.29;
    }
  }
}
