dbf_chip: revision 2's function in the RTL
==========================================

Revision 3 takes the function of revision 2 into ``rtl/``. The drop counter of
``rtl/top/ebus_fifo.sv`` advances only while its binary count is below all ones, exactly as the
revision 2 patch did, so the Gray code still changes one bit at a time on its way into the core.
The ``CODE`` of ``rtl/top/dbf_revision.sv`` becomes 3, so ``ID`` reads 0xDB34. The chip bench gains
the ``drop_saturation`` run of the patch and checks ``ID`` 0xDB34, and ``make netlist-sims`` runs the
drop count on the chip's own final netlists (``doc/verification.rst``, Drop count saturation).

Bench, coverage and mutants
---------------------------

``make bench-chip JOBS=3`` ran on the sources of commit ``e7e8aea`` on 24 December 2026 from 05:34
to 05:52 UTC, in ``build/signoff_ci/dbf_chip_bench`` of a build folder of its own:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 1022 s
   5398542.0 ns drop_saturation: done, 8479 core cycles

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3.1, ``dbf_chip`` (revision 2 in brackets)
     - Revision 3 RTL
   * - Bench runs
     - 11 (12)
     - 12
   * - ``rtl_simulation_s``
     - 15.4 (24.9 in the ECO bench of ``bb28b92``)
     - 34.1, machine load 14
   * - Lines, branches
     - 99.754%, 99.517% (the same)
     - 99.754%, 99.517%
   * - Mutants caught, control
     - 28 of 30, 18 of 20 (the same)
     - 28 of 30, 18 of 20
   * - Survivors
     - 8, 29, 94, 95
     - 8, 29, 94, 95

The mutant draw is that of 1.3.1. Only the counter's stuck bit moved from draw 17 to draw 19 and
from line 124 to line 126 of ``ebus_fifo.sv``, and it is still caught. The run that catches a mutant
first differs from 1.3.1 for 13 of the 51 drawn, which depends on the order in which the runs end.
The four survivors are those of ``doc/verification.rst``.

The bench was then built on a copy of the RTL with the counter's old enable (``if (write_drop)``)
and run by the command that sign-off left in ``bench/build.log.cmd``. ``drop_saturation`` failed on
the two 0xFFFF reads alone, and ``spi`` passed:

.. code-block:: text

   5270342.8 ns ERROR DROP_COUNT after 65,600 words (0x0007) read 0x003c, expected 0xffff
   5354660.4 ns ERROR DROP_COUNT after 66,600 words (0x0007) read 0x0421, expected 0xffff
   BENCH FAIL

``make unit-tests`` passed with the top control benches and model expecting 0xDB34 (``top_control:
all runs passed``, ``run: all unit tests behaved as expected``).

Netlist runs
------------

No netlist of revision 3 is built yet, so ``make netlist-drops`` of commit ``38e9cc5`` ran on copies
of the netlists of the 1.3.1 record build (chip ``base/6_final.v``, SHA-256 ``5038bed0...``, chip
``eco/6_final.v``, ``df2b8157...``, beam ``base/6_final.v``, ``0f163866...``). The 1.2 chip netlist is
revision 1, so the run had to fail there, and it did:

.. code-block:: text

   ERROR: ... 4620.0 ns ID read 0xdb14, expected 0xdb34
   ERROR: ... 314484.4 ns DROP_COUNT after 11 to 16 drops from fffc read 0x000a, expected 0xffff
   ERROR: ... 5346824.4 ns DROP_COUNT after 100 more words read 0x003c, expected 0xffff
   NETLIST DROPS FAIL (3 failed)

Its load-offset case also reported that it did not fail first at the load, because the ``ID`` read
comes before the load. ``tests/netlist/run.py drops --full --id db24`` on revision 2's ECO netlist,
with the 1.2 netlist as ``--revision1``, passed every step and ended with ``NETLIST DROPS PASS``
(39 s, 103 s for the whole count, 44 s and 50 s for the two cases that must fail).

What is not checked here: the reset, BIST and scan netlist runs and the drop run on a netlist of
revision 3, the chip's sign-off and equivalence with the new RTL, and the synthesized size of the
saturation logic, all of which need the layout of revision 3. ``make -n netlist-sims`` lists the
drop run beside the other three.
