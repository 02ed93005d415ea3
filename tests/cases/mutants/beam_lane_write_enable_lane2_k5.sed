# Invert the lane's write strobe for element 5 of lane 2 only, as the mutant does. A weight write to
# element 29 is then lost, and while the write index is 5 the element takes the update's sum in
# every cycle in which lane 2 is not written. The harness sets LANE_INDEX to 2 for the proof.
# file: rtl/beam/beam_lane.sv
# module: beam_lane_2
# with: tests/cases/mutants/beam_lane_2.sv
# expect: different
# bench: random
s/assign write_enable = (weight_write && weight_write_index == INDEX_BITS'(k))/assign write_enable = (((LANE_INDEX == 2 \&\& k == 5) ? !weight_write : weight_write) \&\& weight_write_index == INDEX_BITS'(k))/
