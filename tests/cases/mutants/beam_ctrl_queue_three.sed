# Hold each error six vectors longer before its update, so that three or four errors wait. The queue
# checker of the beam bench must stop the run.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl
# expect: different
# bench: queue
s/localparam int UPDATE_DELAY = 3;/localparam int UPDATE_DELAY = 9;/
