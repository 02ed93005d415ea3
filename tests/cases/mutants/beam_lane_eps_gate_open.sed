# Invert rst_n into the active error gate of lane 1, as the chip's survivor does. The gate is then
# open outside reset, and eps loads queue entry select_entry at every edge, not only at the first
# select of an update. The update reads eps only in the cycle after each select (upd_x_valid), the
# entry number holds for the twelve selects, and the entry is written again only by the fourth error
# after its own, while at most two wait behind it when its update starts.
# The harness gives beam_ctrl its errors exactly 9 cycles after their combined sample, which the
# arrival check of error_queue_checker ("error arrives with the newest combined sample") asserts for
# every error outside BIST in every beam case. Which samples get an error, the vector it names and
# its value are free, so the checker's bound of two waiting errors is not assumed. scan_en is held
# at 0, and test_mode reaches none of this logic. The equivalence tool found no relation, so the
# check is bounded and compares eps while the update reads it.
# file: rtl/beam/beam_lane.sv
# module: beam_ctrl_lane
# with: tests/cases/mutants/beam_ctrl_lane.sv
# expect: equal
# bound: 100
# compare: u_lane.eps_i u_lane.eps_q
# when: u_lane.upd_x_valid
# reach: u_ctrl.start && u_ctrl.queue_count == 3'd3
# reach: u_ctrl.queue_push && u_ctrl.select_valid && u_ctrl.queue_push_entry == u_ctrl.select_entry + 2'd2
# reach: u_ctrl.bist_en && u_ctrl.update_active
/dbf_clock_gate u_eps_gate (/,/);/s/\.rst_n(rst_n),/.rst_n(LANE_INDEX == 1 ? !rst_n : rst_n),/
