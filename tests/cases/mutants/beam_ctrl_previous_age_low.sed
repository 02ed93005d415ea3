# Hold the age test of the previous combined sample at 0, as the mutant does, so that no error is
# matched to the previous sample. Errors reach beam_ctrl a fixed 9 cycles after their sample and
# samples are at least 12 cycles apart, so an error always names the newest sample and this branch
# never decides. The harness gives beam_ctrl that error path in front of beam_sum.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl_errors
# with: tests/cases/mutants/beam_ctrl_errors.sv
# expect: equal
s/match_valid = y_previous_valid && int'(y_previous_age) >= AGE_MIN && /match_valid = y_previous_valid \&\& 1'b0 \&\& /
