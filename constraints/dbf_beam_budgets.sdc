# dbf_beam derates and port budgets

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# ports, all but the clock, the reset and the two test controls
set ports_in {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n test_mode scan_en}} { lappend ports_in $port }
}

# Budgets count from the mean clock arrival at the beam's registers. Every port has a
# register at its pin on both sides, so the cycle is shared evenly between the levels.
if {![info exists ::env(SIGNOFF_SDC_PROCS)] || $::env(SIGNOFF_SDC_PROCS) eq ""} {
  error "dbf_beam_budgets.sdc: SIGNOFF_SDC_PROCS is not set; run from make, which exports it from tools/flow.mk"
}
source $::env(SIGNOFF_SDC_PROCS)
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 3.0 $ports_in
set_input_delay {*}$core_arrival -min 0.1 $ports_in
set_output_delay {*}$core_arrival -max 3.0 [all_outputs]
set_output_delay {*}$core_arrival -min -0.1 [all_outputs]

# The reset has no register at the beam's pin and fans out to every flop, so it takes
# most of the cycle inside. The top drives it from a register beside the pin.
set_input_delay {*}$core_arrival -max 1.5 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0.1 [get_ports rst_n]
