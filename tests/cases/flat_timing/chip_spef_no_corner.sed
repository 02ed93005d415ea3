# Take the extraction corner out of a copy of the chip SPEF, as in the flow's own SPEF.
# expect: names no extraction corner
/^\*DESIGN_FLOW /s/ "RC_CORNER [^"]*"//
