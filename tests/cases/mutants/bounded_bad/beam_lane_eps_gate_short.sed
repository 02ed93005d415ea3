# The survivor's edit with a bound of 40 cycles, in which no update starts with two errors waiting
# behind it. The bounded proof must refuse the bound as too short.
# file: rtl/beam/beam_lane.sv
# module: beam_ctrl_lane
# with: tests/cases/mutants/beam_ctrl_lane.sv
# expect: equal
# bound: 40
# compare: u_lane.eps_i u_lane.eps_q
# when: u_lane.upd_x_valid
# reach: u_ctrl.start && u_ctrl.queue_count == 3'd3
/dbf_clock_gate u_eps_gate (/,/);/s/\.rst_n(rst_n),/.rst_n(LANE_INDEX == 1 ? !rst_n : rst_n),/
