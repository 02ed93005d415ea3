# Clear bit 7 of the held weight while the update writes weights, as the mutant that holds that bit
# of the hold path at 0 does. Only a W_I read during an update sees it.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl
# expect: different
# bench: queue
s/^    end else if (!select_delay3) begin$/    end else if (select_delay3) begin\n      live_i[7] <= 1'b0;\n    end else begin/
