library (dbf_beam_fast) {
  cell (dbf_beam) {
    pin (clk_core) {
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.63,1.02");
        }
      }
    }
  }
}
