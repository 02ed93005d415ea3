# Supply crossings over one beam and the chip's network

source [file join [file dirname [info script]] ir.tcl]

# Find the beam and its placement
set beam [$block findInst $::env(POWER_BEAM)]
if {$beam eq "NULL"} {
  error "the layout has no instance $::env(POWER_BEAM)"
}
set orient [$beam getOrient]
set outline [$beam getBBox]
set left [$outline xMin]
set bottom [$outline yMin]
set right [$outline xMax]
set top [$outline yMax]
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set units [$block getDbUnitsPerMicron]
puts "ir: $::env(POWER_BEAM) is placed $orient at ([expr {$left / double($units)}], [expr {$bottom / double($units)}])"
set outline_file [open $::env(POWER_OUT)/outline.tsv w]
puts $outline_file "instance\torient\tx_min\ty_min\tx_max\ty_max"
puts $outline_file [join [list $::env(POWER_BEAM) $orient {*}[lmap value [list $left $bottom $right $top] {expr {$value / double($units)}}]] "\t"]
close $outline_file

# Map a point of the chip into the beam's own coordinates. The beams are placed only
# mirrored or turned by 180 degrees, so their outline keeps its width and height.
proc to_beam {x y} {
  global orient left bottom width height
  set u [expr {$x - $left}]
  set v [expr {$y - $bottom}]
  switch $orient {
    R0 { return [list $u $v] }
    MY { return [list [expr {$width - $u}] $v] }
    MX { return [list $u [expr {$height - $v}]] }
    R180 { return [list [expr {$width - $u}] [expr {$height - $v}]] }
    default { error "no mapping for a beam placed $orient" }
  }
}

# List the TopMetal2 to TopMetal1 vias inside the beam's outline
set table [open $::env(POWER_OUT)/crossings.tsv w]
puts $table "net\tchip_x\tchip_y\tbeam_x\tbeam_y\tcuts\twidth\theight"
foreach name {VDD VSS} {
  set sources [open $::env(POWER_OUT)/$name.vsrc w]
  set volts [expr {$name eq "VDD" ? $::env(POWER_VOLTS) : 0.0}]
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        continue
      }
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      lassign [to_beam $x $y] u v
      set size [expr {min([$box getDX], [$box getDY]) / double($units)}]
      set point [list [expr {$x / double($units)}] [expr {$y / double($units)}] \
        [expr {$u / double($units)}] [expr {$v / double($units)}]]
      puts $table [join [list $name {*}[lmap value $point {format %.3f $value}] $cuts \
        [expr {[$box getDX] / double($units)}] [expr {[$box getDY] / double($units)}]] "\t"]
      puts $sources [format "%.3f, %.3f, %.3f, %.4f" [lindex $point 2] [lindex $point 3] $size $volts]
      incr count
    }
  }
  close $sources
  if {$count == 0} {
    error "$name has no TopMetal2 to TopMetal1 via over $::env(POWER_BEAM)"
  }
  puts "ir: $name crosses $::env(POWER_BEAM) at $count TopMetal2 to TopMetal1 vias"
}
close $table

# Write each net's network, which holds a node at every crossing, for a solve that reports
# the voltage of every node. The solve above reports only instance pins.
foreach name {VDD VSS} {
  write_pg_spice -net $name $::env(POWER_OUT)/$name.sp
}
