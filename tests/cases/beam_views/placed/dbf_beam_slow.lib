library (dbf_beam_slow) {
  cell (dbf_beam) {
    pin (clk_core) {
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
      }
    }
  }
}
