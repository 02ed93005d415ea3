# Revision tie hook

# keep both tie cells of each revision bit
# The flow deletes unloaded cells, and its tie repair puts a new tie beside every load, so
# without this a later revision could no longer be made in metal alone.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.u_regfile.u_revision.*} [$inst getName]]} { lappend revision_ties $inst }
}
if {[llength $revision_ties] != 8} {
  error "found [llength $revision_ties] revision ties, expected 8"
}
foreach inst $revision_ties { $inst setDoNotTouch 1 }
