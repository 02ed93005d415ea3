# Wire estimates of both levels

# Estimate wires from the extraction rules, which the router's repairs otherwise leave out. With the
# platform's layer values alone, the chip's long top nets were estimated at half the capacitance
# that sign-off extracts, and the beam's worst paths read 0.7 ns better than at sign-off.
set_extraction_rules_file -flow $::env(RCX_RULES)
