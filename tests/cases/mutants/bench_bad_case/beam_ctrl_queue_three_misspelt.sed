# The queue edit with its bench case misspelt. The script must refuse the name rather than count
# the failed run as a catch.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl
# expect: different
# bench: qeueu
s/localparam int UPDATE_DELAY = 3;/localparam int UPDATE_DELAY = 9;/
