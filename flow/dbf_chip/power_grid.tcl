# Core power grid

# connect cells, pads and beams to the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep the core straps off the beams' TopMetal1 and out of the keep-out
# These obstructions stand only while the grid is built. The one at the keep-out reaches 12 um
# further, because a strap is otherwise stretched past its edge to enclose its last via.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set guards {}
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  lappend guards [[$block findInst $beam] getBBox]
}
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set margin [expr {round(12.0 * $dbu)}]
set ::grid_guards {}
foreach box $guards {
  lappend ::grid_guards [odb::dbObstruction_create $block $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend ::grid_guards [odb::dbObstruction_create $block $tm1 \
  [expr {round(($core_x1 - 300.0) * $dbu) - $margin}] [expr {round(($core_y1 - 300.0) * $dbu) - $margin}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]

# ring in the band around the core, VSS inside
# The supply pads are joined to it after the grid is built. The rings are 3 um apart here; the final
# stage opens the gap between their TopMetal2 sides to 5 um (ring_spacing.tcl).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths 14.0 -spacings 3.0 \
  -core_offsets 4.0 -starts_with GROUND

# rails under the top-logic rows
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 straps over the top logic
# The beams own TopMetal1 above them, so these straps are cut at every beam and at the keep-out.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -spacing 4.0 -pitch 28.0 -offset 6.0 \
  -extend_to_core_ring

# TopMetal2 straps across the whole core
# Each pitch holds a VSS strap and a VDD strap 19 um above it. The offset puts the top VSS strap
# 4 um under the core's top edge, where its VDD partner no longer fits, so that the final stage can
# tie it to the north VSS ring side with nothing of VDD between them. The straps carry the beams'
# current from the east pads across the core, so they are wider than the TopMetal1 straps.
set strap_width 18.0
set strap_offset [expr {fmod($core_y1 - $core_y0 - 4.0 - $strap_width / 2.0, 60.0)}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -spacing 5.0 -pitch 60.0 -offset $strap_offset \
  -extend_to_core_ring
# Four cuts a level join each rail to a TopMetal1 strap. A stack as wide as the strap closed 20 of
# every 28 um to vertical signals on Metal2 and Metal4 wherever a strap crosses the top logic.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# land the TopMetal2 straps on the beams' TopMetal1 pins
define_pdn_grid -name beam_grid -macro -instances {u_beam0 u_beam1 u_beam2 u_beam3} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid beam_grid -layers {TopMetal1 TopMetal2}
