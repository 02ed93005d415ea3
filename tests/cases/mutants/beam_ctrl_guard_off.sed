# Hold guard_active at 0 in the guard test, as the mutant does. An error that names the vector taken
# before BIST is then applied to the BIST pattern instead of being dropped and counted.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl
# expect: different
# bench: bist
s/^  assign guard_hit = guard_active && upd_vector_q == guard_ring;$/  assign guard_hit = 1'b0 \&\& upd_vector_q == guard_ring;/
