# Hold bit 7 of the same input at 1, which changes the carry into bit 8 and so the combined sample.
# file: rtl/beam/beam_sum.sv
# module: beam_sum
# expect: different
s/assign scaled_i = SCALED_BITS'((total_i + /assign scaled_i = SCALED_BITS'(((total_i | LANE_SUM_BITS'(128)) + /
