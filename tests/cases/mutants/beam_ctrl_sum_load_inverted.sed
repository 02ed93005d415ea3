# Load the vector number and norm word for beam_sum in every cycle but the one that should, as the
# mutant that inverts last_delay[2] does. They then change only while sum_valid is low, and beam_sum
# takes them only with sum_valid, so the proof runs on beam_ctrl with beam_sum behind it.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl_sum
# with: tests/cases/mutants/beam_ctrl_sum.sv
# expect: equal
s/^      if (last_delay\[2\]) begin$/      if (!last_delay[2]) begin/
