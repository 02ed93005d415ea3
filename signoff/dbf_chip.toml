# dbf_chip sign-off configuration
include = "signoff/dbf_chip.limits.toml"
design = "designs/dbf_chip.json"

[vars]
beam_views = "build/beam_flow/views"
chip_layout = "build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base/6_final.def"

[files]
synth = "build/chip_flow/synth/dbf_chip.v"
def = "$chip_layout"
gds = "build/chip_flow/dbf_chip.gds"

# the kit's cells with its pad cells and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the kit's recommended TopMetal2 spacing (TM2.bR) as the project draws it, since the kit's own
# TM2.bR, which this DRC also runs, misses two wide lines facing each other; the chip's GDS holds
# the beams' shapes too
[decks]
own = ["signoff/rules/recommended.drc"]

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

# The kit's memory core behind a model that can hold one read bit stuck, for the bist_fault runs.
# With no +memory_fault it reads as the kit's own model.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_model.sv"]

[[macro]]
name = "dbf_beam"
lef = "$beam_views/dbf_beam.lef"
gds = "build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.gds"
lib = { slow = "$beam_views/dbf_beam_slow.lib", typical = "$beam_views/dbf_beam_typ.lib", fast = "$beam_views/dbf_beam_fast.lib" }
report = "build/beam_flow/signoff/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dbf_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_chip_shift.sdc"]

# board loads on the SPI and scan outputs, as on the output bus
[[timing.port]]
name = "spi_miso"
load_ff = 10000

# board loads on the output bus while the chains shift
[[timing.port]]
name = "obus_data*"
modes = ["shift"]
load_ff = 10000

[[timing.port]]
name = "obus_valid"
modes = ["shift"]
load_ff = 10000

# tester timing of the chains, 10 ns of each 40 ns shift cycle
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]
load_ff = 10000

# The bus clock's input pad passes a falling edge about 1 ns later than a rising one at the slow
# corner, so the capture flops on the inverted clock take their edge that much after the rest of the
# domain. Their own setup and hold against the falling-edge bits are timed in full.
[[timing.offset]]
name = ["u_core.g_capture*.u_capture.bit_fall*"]
reason = "inverted-clock capture flops of the element bus, clocked by the falling edge, which the input pad delays about 1 ns more than the rising one"

[[timing.macro_pin]]
name = ["u_pad_obus_data_*/pad", "u_pad_obus_valid/pad", "u_pad_obus_clk/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "each output pad drives the board's 10 pF, above the pad's own Liberty limit; its delay tables reach 30 pF"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells replace the flops after the floorplan and the chains are stitched in layout"

# crossings of the architecture's table
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.drop_gray"]
reason = "FIFO write pointer and drop count into the core clock, Gray code through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.read_gray"]
reason = "FIFO read pointer into the bus clock, Gray code through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.slip_toggle", "u_core.u_regfile.raw_toggle"]
reason = "slip load and raw-capture request toggles into the bus clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.slip_value", "u_core.u_regfile.raw_select"]
reason = "slip value and raw-capture select, held until the synchronized load toggle takes them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_deser.raw_done_toggle"]
reason = "raw-capture done toggle into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_deser.raw_word"]
reason = "raw-capture word, held until the synchronized done toggle takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle"]
reason = "SPI transfer toggle into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.transfer_addr", "u_core.u_spi.transfer_read", "u_core.u_spi.transfer_wdata"]
reason = "SPI transfer word, held until the synchronized toggle takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.response_toggle"]
reason = "read answer toggle, synchronized on SCK during the turnaround clocks"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_word"]
reason = "read word, held until the toggle synchronized on SCK loads it"

# rst_n reaches these SPI shift registers only through the test-mode reset multiplexer.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi.command", "u_core.u_spi.edge_count", "u_core.u_spi.miso_q", "u_core.u_spi.shift_in", "u_core.u_spi.shift_out"]
reason = "in functional mode test_mode is low and spi_csn alone resets the SPI shift registers. rst_n joins their reset only through the test-mode multiplexer, for scan test"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_regfile.bus_reset"]
reason = "chip reset and the bus soft reset, through each domain's reset synchronizer"

# asynchronous inputs beside the table
[[crossing]]
scheme = "other"
from = ["spi_csn"]
to = ["u_core.u_spi.command", "u_core.u_spi.edge_count", "u_core.u_spi.miso_q", "u_core.u_spi.shift_in", "u_core.u_spi.shift_out"]
reason = "SPI select resets the shift logic while high, and its fall is timed against the first SCK edge by the SDC's bound"
