# The kit's recommended TopMetal2 spacing, drawn so that two wide lines are checked against each other
#
# The command's DRC runs the kit's deck with its recommended rules, TM2.bR among them, but the kit's
# TM2.bR measures the metal against its own wide parts, where each wide line's own edge shields the
# measurement, so it finds nothing between two wide lines (runs/ring_spacing.rst). This deck stands
# in for it.
#
# TM2.bR: a TopMetal2 line wider than 5.0 um keeps 5.0 um from any other TopMetal2 shape wherever the
# two run side by side for more than 50.0 um. Inductor areas are exempt. The value is the kit's
# (SG13G2 design rules, section 5.25, TopMetal2).
#
# Run by the sign-off command (decks.own in signoff/dbf_chip.toml) with $input, $top_cell and $report
# set, and by scripts/layout_rules.py in CI on the unfilled chip and on the cases of
# tests/cases/layout_rules.

source($input, $top_cell)
report("Recommended layout rules", $report)

top_metal2 = input(134, 0)
inductor = input(27, 0)

wide_width = 5.0
least_space = 5.0
least_run = 50.0

# the parts of the metal wider than the width: what is left after an opening by half of it
metal = top_metal2.not(inductor)
wide = metal.sized(-wide_width / 2.0).sized(wide_width / 2.0)
narrow = metal.not(wide)

# A facing run counts only where it is longer than the run limit (one database unit added). A
# two-layer check of the whole metal against its wide parts finds nothing between two wide lines,
# because each wide line's own metal edge shields it, so wide parts are checked against each other
# and against the narrow rest apart.
run = projection_limits(least_run + 0.001, nil)
message = "TopMetal2 space beside a line wider than #{wide_width} um over a run of more than #{least_run} um: #{least_space} um"
(wide.space(least_space, euclidian, run) + wide.separation(narrow, least_space, euclidian, run)).output("TM2.bR", message)
