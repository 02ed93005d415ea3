# Load last_beam in every byte of a frame but its last, as the survivor that inverts the end test in
# last_beam's logic does. The beam is fixed while a frame is sent and the round robin reads last_beam
# only between frames, so the edit changes no output. The harness runs the framer on the proof's
# clock name with its soft reset tied to rst_n.
# file: rtl/top/framer.sv
# module: framer_clock
# with: rtl/top/framer.sv tests/cases/mutants/framer_clock.sv
# expect: equal
/^        if (symbol_index == 5'(FRAME_SYMBOLS)) begin$/,/^        end$/{
/^          last_beam <= beam;$/d
s/^        end$/        end\n        if (!(symbol_index == 5'(FRAME_SYMBOLS))) begin\n          last_beam <= beam;\n        end/
}
