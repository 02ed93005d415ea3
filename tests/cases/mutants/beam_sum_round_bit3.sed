# Hold bit 3 of the rounding adder's first input at 1 in beam_sum, as the mutant check's survivor does.
# The shift by 8 drops that bit, and it cannot carry into bit 8 because the constant added is 128.
# file: rtl/beam/beam_sum.sv
# module: beam_sum
# expect: equal
s/assign scaled_i = SCALED_BITS'((total_i + /assign scaled_i = SCALED_BITS'(((total_i | LANE_SUM_BITS'(8)) + /
