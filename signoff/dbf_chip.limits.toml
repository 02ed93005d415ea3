# dbf_chip: the full chip, pad ring and top logic around four dbf_beam partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# core clock, 155 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.45

# output bus clock, core clock divided by four
[[timing.clock]]
name = "obus_clk"
modes = ["func"]
period_ns = 25.8

# element bus clock, 50 MHz, data on both edges
[[timing.clock]]
name = "ebus_clk"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 100.0

# scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "ebus_clk"
modes = ["shift"]
period_ns = 40.0
optional = true

[[timing.clock]]
name = "spi_sck"
modes = ["shift"]
period_ns = 40.0
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# element bus, 10 ns bits referred to ebus_clk at the pins
[[timing.port]]
name = "ebus_data*"
modes = ["func"]
input_ns = [0.5, 4.5]
both_edges = true

# output bus, 25.8 ns bits referred to obus_clk at the pins, into 10 pF
[[timing.port]]
name = "obus_data*"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "obus_valid"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "obus_clk"
load_ff = 10000

# SPI, referred to spi_sck at the pins
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 45.0]

[limits]
ir_drop_pct = 0.9

# The chip's signal ports are the kit's bond pads on TopMetal2, which is the pad feed. Routed signal
# wires stay on Metal1 to Metal5, which the project's own layer check holds.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# throughput at the bus rate: no sample vector dropped in the workload run
[[goal]]
figure = "bench_dropped_vectors"
max = 0

# combiner capacity: core cycles per combined sample of the slowest beam, 48/L at L = 4
[[goal]]
figure = "bench_sample_cycles"
max = 12.05

# die outline at the starting utilizations: four partitions of 1000.32 x 1307.88 um (62%), a spine of
# 180 um for the hub at 68%, a 300 um east column for the keep-out, 40 um strips and channel, and a
# 360 um pad band on each side
[[goal]]
figure = "die_area_um2"
max = 11050000
