# Never load last_beam, so the round robin always starts its search after beam 3. The same harness
# must find this edit different.
# file: rtl/top/framer.sv
# module: framer_clock
# with: rtl/top/framer.sv tests/cases/mutants/framer_clock.sv
# expect: different
/^          last_beam <= beam;$/d
