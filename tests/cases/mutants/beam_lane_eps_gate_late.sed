# Load the active error of lane 1 at the second select of an update instead of the first, so its
# first weight takes the error of the update before. The bounded check of the open gate, on the same
# harness and nets, must find this.
# file: rtl/beam/beam_lane.sv
# module: beam_ctrl_lane
# with: tests/cases/mutants/beam_ctrl_lane.sv
# expect: different
# bound: 100
# compare: u_lane.eps_i u_lane.eps_q
# when: u_lane.upd_x_valid
s/    .enable(select_valid & select_first),/    .enable(select_valid \&\& (LANE_INDEX == 1 ? select_index == INDEX_BITS'(1) : select_first)),/
