# Chip decap hook

# Fill the free rows with decap cells, and gaps under four sites with fill, before detailed routing, so that the router keeps clear
# of their Metal1. Placed after routing, they break the kit's rule M1.b.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { incr decaps }
}
if {$decaps == 0} { error "decaps: none placed" }
puts "decaps: $decaps decap cells placed"
