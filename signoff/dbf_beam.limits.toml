# dbf_beam: one beam partition, hardened once and placed four times in dbf_chip
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.45

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# partition outline at 62% starting utilization of the frozen synthesized netlist (698,368 um2 of
# cells and four macros of 28,127 um2), with one row of rounding
[[goal]]
figure = "die_area_um2"
max = 1312000
