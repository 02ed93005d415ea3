# Synthesis script

set top $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_OUT)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $output_dir/reports
puts "synthesis: $top into $output_dir"

proc env_words {name} {
  if {![info exists ::env($name)]} { return {} }
  return [regexp -all -inline {\S+} $::env($name)]
}

# read the slow corner, macros last
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [env_words SYNTH_LIBS] {
  read_liberty $lib
}

# read the process wires rather than a wire load model
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [env_words SYNTH_LEFS] {
  read_lef $lef
}

# keep pads and the kit's barred cells out of the logic
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The kit's Liberty bars the scan clock gate, which the design instantiates through its
# clock-gate wrapper only, so free it.
unset_dont_use sg13g2_slgcp_1

# keep every register under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# read the design
set options [list -top $top]
foreach box [env_words SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}[env_words SYNTH_FILES]
link_design $top

# keep instantiated clock gates, enabled or not
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# keep both tie cells of every revision bit, the unloaded one too
set ties [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_tie*"]
puts "synthesis: [llength $ties] revision ties kept"
if {[llength $ties]} { set_dont_touch $ties }

# read the constraints
if {![info exists ::env(SIGNOFF_SDC_PROCS)] || ![file readable $::env(SIGNOFF_SDC_PROCS)]} {
  error "synthesis: SIGNOFF_SDC_PROCS does not name a readable file; tools/flow.mk exports it"
}
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_PROCS)] $::env(SYNTH_SDC)

# synthesize
synthesize

# write the reports and the netlist
report_results > $output_dir/reports/results.txt
report_cell_usage > $output_dir/reports/cells.txt
report_design_area > $output_dir/reports/area.txt
report_estimate -path_count 4 > $output_dir/reports/estimate.txt
report_checks -path_count 20 > $output_dir/reports/paths.txt
write_register_record $output_dir/reports/registers.tsv

write_netlist $output_dir/$top.v
set results [open $output_dir/reports/results.txt]
foreach line [split [read $results] "\n"] {
  if {[regexp {^(cells|registers|area) (\S+)$} $line -> figure value]} { puts "synthesis: $figure $value" }
}
close $results
puts "synthesis: wrote $output_dir/$top.v"
