# Chip global placement hook

# stitch the top chains by location, before repair buffers their long links
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl

# spread the spare cell groups over the registers
source $::env(COMMON_FLOW_DIR)/spares.tcl

# put each revision bit's unused tie beside the one that drives it
foreach bit {0 1 2 3} {
  set prefix "u_core.u_regfile.u_revision.g_bit\\\[$bit\\\]"
  set high [$block findInst $prefix.u_high]
  set low [$block findInst $prefix.u_low]
  if {$high eq "NULL" || $low eq "NULL"} { error "revision bit $bit has lost a tie cell" }
  set net [[$high findITerm L_HI] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    $low setLocation {*}[$high getLocation]
  } else {
    $high setLocation {*}[$low getLocation]
  }
}
puts "revision: every unused tie moved beside its bit's driver"
