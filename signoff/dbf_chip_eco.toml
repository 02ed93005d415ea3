# dbf_chip revision 2 sign-off configuration
include = "signoff/dbf_chip.limits.toml"
design = "designs/dbf_chip_eco.json"

[vars]
beam_views = "build/beam_flow/views"

# the kit's cells with its pad cells and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# pad cells' timing views beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's memory core behind the patched copy's model that can hold one read bit stuck, for the
# bist_fault runs.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/src/tb/sram_model.sv"]

# The beam is not changed by revision 2, so its 1.2 views stand.
[[macro]]
name = "dbf_beam"
lef = "$beam_views/dbf_beam.lef"
gds = "build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.gds"
lib = { slow = "$beam_views/dbf_beam_slow.lib", typical = "$beam_views/dbf_beam_typ.lib", fast = "$beam_views/dbf_beam_fast.lib" }
report = "build/beam_flow/signoff/report.json"

# Layout of revision 2
# The metal-only database, its [files] and [frozen] tables, its goals, and the modes, timing and
# crossing tables of signoff/dbf_chip.toml belong here.
