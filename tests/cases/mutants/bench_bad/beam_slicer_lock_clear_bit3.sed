# The equal edit of beam_slicer_lock_clear_bit3.sed with a bench run named to catch it. No run can,
# so tests/beam/mutants.py must report it not caught and fail.
# file: rtl/beam/beam_slicer.sv
# bench: queue
s/end else if (lock_count_next < 8'(LOCK_CLEAR)) begin/end else if ((lock_count_next | 8'd8) < 8'(LOCK_CLEAR)) begin/
