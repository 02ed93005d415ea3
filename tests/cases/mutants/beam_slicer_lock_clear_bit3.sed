# Hold bit 3 of the lock count at 1 in the compare with LOCK_CLEAR, as the survivor does. LOCK_CLEAR
# is 64, and setting bit 3 never moves a count across a multiple of 64.
# file: rtl/beam/beam_slicer.sv
# module: beam_slicer
# expect: equal
s/end else if (lock_count_next < 8'(LOCK_CLEAR)) begin/end else if ((lock_count_next | 8'd8) < 8'(LOCK_CLEAR)) begin/
