# One row of decaps between a strap and a load

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog [file join [file dirname [info script]] row.v]
link_design row
initialize_floorplan -die_area "0 0 80 30" -core_area "10.08 3.78 69.6 22.68" -site CoreSite
set block [ord::get_db_block]
set db [ord::get_db]

# place six decaps from x = 20 um in the row at 11.34 um, the load after them
set x 20000
for {set index 0} {$index < 6} {incr index} {
  set decap [odb::dbInst_create $block [$db findMaster sg13g2_decap_8] decap_$index]
  $decap setLocation $x 11340
  $decap setPlacementStatus FIRM
  set x [expr {$x + 3360}]
}
set load [$block findInst u_load]
$load setLocation $x 11340
$load setPlacementStatus FIRM

# rails and one TopMetal1 strap of each net, with a via stack on every rail it crosses
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name grid
add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid grid -layer TopMetal1 -width 10.0 -spacing 4.0 -pitch 100 -offset 12 -starts_with GROUND
add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
pdngen

# feed each net over its strap
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [odb::dbBTerm_create $net ${name}_feed]
  $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  set pin [odb::dbBPin_create $port]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM
}

# load 1 mW on the last cell, nothing on the decaps
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
set_pdnsim_inst_power -inst u_load -power 1e-3
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $::env(ROW_OUT)/$name.voltage.csv -enable_em -em_outfile $::env(ROW_OUT)/$name.current.csv
  if {[info exists ::env(POWER_DECKS)] && $::env(POWER_DECKS)} {
    write_pg_spice -net $name $::env(ROW_OUT)/$name.sp
  }
}
