# dbf_beam sign-off configuration
include = "signoff/dbf_beam.limits.toml"
design = "designs/dbf_beam.json"

# a trial layout in another build folder is judged with -D beam_build=FOLDER
[vars]
beam_build = "build/beam_flow"

[files]
synth = "$beam_build/synth/dbf_beam.v"
def = "$beam_build/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.def"
gds = "$beam_build/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.gds"

# The chip bench that tests the beam holds the pad ring, so its pad cells need their views here.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the beam's own bench, beside the chip bench that reaches it as dut.u_beam0
[[extra_bench]]
top = "dbf_beam_tb"
files = ["tests/beam/dbf_beam_tb.sv"]
plusargs = ["+case=random", "+case=tracking", "+case=bist", "+case=reset", "+case=queue"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dbf_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_beam_shift.sdc"]

# the clock comes from the top's tree
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

# the reset fans out to every flop inside, so the top drives it from beside the pin
[[timing.port]]
name = "rst_n"
input_ns = [0.1, 1.5]
driver = "sg13g2_buf_4"

# every other port has a register at its pin on both levels
[[timing.port]]
name = "*"
input_ns = [0.1, 3.0]
output_ns = [-0.1, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan cells replace the flops after the floorplan and the chain is stitched in layout"
