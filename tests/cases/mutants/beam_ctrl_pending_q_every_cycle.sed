# Load the held Q of a weight write in every cycle, as the mutant that holds the W_Q write condition
# at 1 for pending_q does. A write held behind the update then takes the data of a later cycle.
# file: rtl/beam/beam_ctrl.sv
# module: beam_ctrl
# expect: different
# bench: random
/^        pending_q <= {cfg_wdata, staged_low\[3:2\]};$/d
s/^      if (cfg_write && cfg_addr == ADDR_W_Q && weight_index_valid) begin$/      pending_q <= {cfg_wdata, staged_low[3:2]};\n&/
