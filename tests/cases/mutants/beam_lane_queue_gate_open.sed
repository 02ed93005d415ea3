# Hold the clock gate of queue entry 0 of lane 0 open outside reset, as the mutant that inverts
# rst_n in the gate's '~rst_n' does. The entry then follows every error that arrives, taken or not.
# file: rtl/beam/beam_lane.sv
# module: beam_lane
# expect: different
# bench: queue
s/assign entry_enable = queue_push && queue_push_entry == 2'(n);/assign entry_enable = (queue_push \&\& queue_push_entry == 2'(n)) || (LANE_INDEX == 0 \&\& n == 0 \&\& rst_n);/
