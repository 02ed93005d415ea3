# Rename the library of a copy of the slow beam view to the typical one.
# expect: holds the library 'dbf_beam_typ'
s/^library (dbf_beam_slow)/library (dbf_beam_typ)/
