# Partitions, keep-out and top-logic regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# size the partition slots from the beam's outline
set beam_master [[$block findInst u_beam0] getMaster]
set beam_width [expr {double([$beam_master getWidth]) / $dbu}]
set beam_height [expr {double([$beam_master getHeight]) / $dbu}]
set strip 40.0
set channel 40.0
set spine_height 180.0
set west_x [expr {$core_x0 + $strip}]
set south_y [expr {$core_y0 + $strip}]
set spine_y0 [expr {$south_y + $beam_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set column_x [expr {$west_x + 2 * $beam_width + $channel}]
puts "floorplan: beam [format %.2f $beam_width] x [format %.2f $beam_height] um, spine $spine_y0 to $spine_y1"
if {$spine_y1 + $beam_height > $core_y1 + 0.01 || $core_x1 - $column_x < 299.99} {
  error "floorplan: core ($core_x0 $core_y0 $core_x1 $core_y1) is too small for the beams and the east column"
}

# place the beams around the spine, pin corners towards the hub
place_macro -macro_name u_beam0 -location [list $west_x $south_y] -orientation R0
place_macro -macro_name u_beam2 -location [list $west_x $spine_y1] -orientation MX

# Placement puts each beam's pins on the routing tracks, which can widen the channel by a fraction
# of a track. The east beams are then moved back until the channel is within its width again.
set channel_x [expr {double([[[$block findInst u_beam0] getBBox] xMax]) / $dbu}]
foreach {beam y orient} [list u_beam1 $south_y MY u_beam3 $spine_y1 R180] {
  set x [expr {$channel_x + $channel}]
  for {set try 0} {$try < 8} {incr try} {
    [$block findInst $beam] setPlacementStatus PLACED
    place_macro -macro_name $beam -location [list $x $y] -orientation $orient
    set gap [expr {double([[[$block findInst $beam] getBBox] xMin]) / $dbu - $channel_x}]
    if {$gap <= $channel + 0.001} break
    set x [expr {$x - 0.24}]
  }
  puts "floorplan: $beam $orient, channel [format %.2f $gap] um"
}
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  [$block findInst $beam] setPlacementStatus FIRM
}

# block the sensor keep-out below TopMetal2
# Assembly adds the process-monitor macro here, so no cell and no wire or via below TopMetal2 may enter.
set keepout 300.0
set keepout_box [list [expr {$core_x1 - $keepout}] [expr {$core_y1 - $keepout}] $core_x1 $core_y1]
create_blockage -region $keepout_box
set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    {*}[lmap value $keepout_box { expr {round($value * $dbu)} }]
}
puts "floorplan: keep-out $keepout_box"

# keep cells off the rows whose rails no strap reaches
# The TopMetal1 straps stop short of the beams and 12 um short of the keep-out, so the rail of the
# south strip's top row under the beams and the rails just under the keep-out took no via and were
# fed from their far ends alone, through up to 1,000 um of Metal1.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set top_rail [expr {$core_y0 + floor(($south_y - $core_y0) / $row_height) * $row_height}]
if {$south_y - $top_rail < 3.0} {
  create_blockage -region [list $west_x [expr {$top_rail - $row_height + 0.01}] $column_x $south_y]
}
set guard 12.0
create_blockage -region [list [expr {[lindex $keepout_box 0] - $guard}] \
  [expr {[lindex $keepout_box 1] - $guard - $row_height}] $core_x1 [lindex $keepout_box 1]]

# keep global placement out of the channels
# Repair buffers on the south bit-pair lines may still be legalized there.
create_blockage -region [list $channel_x $south_y [expr {$channel_x + $channel}] $spine_y0] -soft
create_blockage -region [list $channel_x $spine_y1 [expr {$channel_x + $channel}] $core_y1] -soft

# seed each group with its registers by name
proc make_group {name pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isPad]} continue
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: $count registers seed $name"
}

set capture {^u_core[./]g_capture\\?\[(ELEMENT)\\?\][./]}
make_group capture_west [string map {ELEMENT {[0-9]|1[0-9]|2[0-3]}} $capture]
make_group capture_south [string map {ELEMENT {2[4-9]|3[0-9]|4[0-7]}} $capture]
make_group hub {^u_core[./](?:(?:u_deser|u_fifo|u_power|u_broadcast|u_gate|u_resets[./]u_fifo_read_sync)[./]|u_resets[./]beam_rst_q)}
make_group east_column {^u_core[./](?:u_spi|u_regfile|u_mbist|u_framer)[./]}
make_group bus_reset {^u_core[./]u_resets[./]u_ebus(?:_chip)?_sync[./]}

# pull the unnamed logic into the groups
# The other reset synchronizers stay free, so they settle between the hub, the east column and the beams.
source $::env(CHIP_FLOW_DIR)/groups.tcl
join_neighbour_groups {^u_core[./]u_resets[./]}
report_groups

# fence each group
proc fence {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBox_create [$block findRegion $name] {*}[lmap value $box { expr {round($value * $dbu)} }]
  puts "floorplan: fence $name at $box"
}

# capture strips along the pads
set beam0 [[$block findInst u_beam0] getBBox]
set beam1 [[$block findInst u_beam1] getBBox]
set beam_west [expr {double([$beam0 xMin]) / $dbu}]
set beam_south [expr {double([$beam0 yMin]) / $dbu}]
set beam_east [expr {double([$beam1 xMax]) / $dbu}]
fence capture_west [list $core_x0 $beam_south $beam_west $core_y1]
fence capture_south [list $beam_west $core_y0 $beam_east $beam_south]

# bus reset synchronizers where the strips meet
# The falling-edge capture flops have half a bus cycle to recover from the bus reset, so its
# synchronizers sit at the corner next to the bus clock pad and reach both strips directly.
fence bus_reset [list $core_x0 $core_y0 $beam_west $beam_south]

# east column beside the spine, as tall as its cells need at the top-logic utilization
# The column is the keep-out's width and far larger than its logic, so the fence keeps the framer's
# symbol stores and the register file compact and close to the beams' symbol pins.
set utilization 0.68
set column_height [expr {[group_area east_column] / $utilization / ($core_x1 - $beam_east)}]
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
set column_y0 [expr {max($core_y0, $spine_centre - $column_height / 2)}]
set column_y1 [expr {min([lindex $keepout_box 1], $column_y0 + $column_height)}]
fence east_column [list $beam_east $column_y0 $core_x1 $column_y1]

# hub in the spine centre, as wide as its cells need
set hub_width [expr {[group_area hub] / $utilization / $spine_height}]
set hub_centre [expr {(double([$beam0 xMax]) + [$beam1 xMin]) / 2 / $dbu}]
set hub_x0 [expr {max($beam_west, $hub_centre - $hub_width / 2)}]
set hub_x1 [expr {min($beam_east, $hub_centre + $hub_width / 2)}]
fence hub [list $hub_x0 $spine_y0 $hub_x1 $spine_y1]
