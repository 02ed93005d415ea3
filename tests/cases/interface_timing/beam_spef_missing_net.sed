# Drop the parasitics of the first net from a copy of the beam SPEF.
# expect: nets have no parasitics
/^\*D_NET \*1 /,/^\*END/d
