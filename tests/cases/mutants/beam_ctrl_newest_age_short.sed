# Refuse errors that arrive 9 cycles after the newest sample, which is when every error arrives, so
# the harness with the fixed error path must find this edit different.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl_errors
# with: tests/cases/mutants/beam_ctrl_errors.sv
# expect: different
s/match_valid = y_newest_age <= AGE_BITS'(AGE_MAX);/match_valid = y_newest_age < AGE_BITS'(AGE_MAX - 6);/
