# Load the vector number and norm word at the last combine cycle, before done_ring holds the new
# vector, so beam_sum tags each sample with the vector before it. The same harness must refuse it.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl_sum
# with: tests/cases/mutants/beam_ctrl_sum.sv
# expect: different
s/^      if (last_delay\[2\]) begin$/      if (comb_valid \&\& comb_last) begin/
