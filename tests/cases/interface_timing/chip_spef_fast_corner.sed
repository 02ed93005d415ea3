# Mark a copy of the slow chip SPEF as extracted for the fast corner.
# expect: is extracted for the fast corner
/^\*DESIGN_FLOW /s/"RC_CORNER slow [^"]*"/"RC_CORNER fast 0.88"/
