/* The clk arcs as the release's slow model of csm_top gave them, min
   above max (rise as read there; fall repeats rise) */
library (csm_top_slow) {
  time_unit : "1ps";
  cell ("csm_top") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("336.5");
        }
        cell_fall(scalar) {
          values("336.5");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("185.8");
        }
        cell_fall(scalar) {
          values("185.8");
        }
      }
    }
  }
}
