# Hold bit 7 of scaled_i at 1 in the upper saturation compare, as the survivor does. The bound is
# 32767, whose low 15 bits are all set, so setting bit 7 never moves a value across it.
# file: rtl/beam/beam_interp.sv
# module: beam_interp
# expect: equal
s/z_i <= saturate(scaled_i);/z_i <= ((scaled_i | SCALED_BITS'(128)) > SCALED_BITS'((1 << (COMBINED_BITS - 1)) - 1)) ? {1'b0, {(COMBINED_BITS-1){1'b1}}} : saturate(scaled_i);/
