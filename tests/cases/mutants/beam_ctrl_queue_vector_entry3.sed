# Write entry 3 of the queued vector numbers in every cycle, as the mutant that holds bit 3 of the
# write condition at 1 does. The entry then names the vector of the last error that arrived.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl
# expect: different
# bench: queue
/queue_push_entry <= write_pointer;/a\      queue_vector[3] <= upd_vector_q;
