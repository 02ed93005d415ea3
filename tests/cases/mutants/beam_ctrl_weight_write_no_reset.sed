# Take the reset away from the weight write strobes, as the mutant does. A strobe that is high when
# a reset with no clock edge arrives then writes the reset weight register into the lane.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl
# expect: different
# bench: queue
/pending_q <= '0;/{n;/weight_write <= '0;/d}
