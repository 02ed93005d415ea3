Netlist simulations
===================

These runs check three things on the gate netlists of ``dbf_chip`` that sign-off does not. No
control output may be unknown after the chip reset, the memory BIST must work over SPI, and a
pattern must shift through every scan chain. Each run reads the chip's final netlist together with
the beam's final netlist, which the chip instantiates four times (``u_beam0`` to ``u_beam3``). The
reset and BIST runs are repeated on the synthesized netlists, because they take only seconds.

The runs below were made with ``make netlist-sims`` (``netlist-reset``, ``netlist-bist`` and
``netlist-scan``) on 22 December 2026 from 17:28 to 17:29 UTC, with seed 1, on commit ``217d9bb``.
The working tree had uncommitted changes, among them this version of ``tests/netlist`` and
``flow/netlist/Makefile.inc``. Every run is four-state and zero-delay, with the PDK's cell, SRAM
and pad models, and starts from unknown state. Logs and netlist copies are written to
``build/netlist_sims``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Netlist
     - File
     - Written (UTC)
   * - chip, final
     - ``build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base/6_final.v``
     - 22 Dec, 17:14
   * - beam, final
     - ``build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.v``
     - 22 Dec, 17:07
   * - chip, synthesized
     - ``build/chip_flow/synth/dbf_chip.v``
     - 22 Dec, 17:13
   * - beam, synthesized
     - ``build/beam_flow/synth/dbf_beam.v``
     - 22 Dec, 16:50

The make targets name no stage of the flow, so you build both levels first (``make route``). A
missing netlist fails the run. Other netlists are given with ``NETLIST_CHIP``, ``NETLIST_BEAM``,
``NETLIST_CHIP_SYNTH`` and ``NETLIST_BEAM_SYNTH``.

Reset
~~~~~

The testbench asserts ``rst_n`` before the clocks start, releases it after 200 ns and then checks,
once a core cycle, that ``obus_valid``, ``obus_clk``, ``spi_miso``, ``scan_out`` and each beam's
``sym_valid``, ``sym_lock``, ``bist_fail`` and ``cfg_rdata`` are 0 or 1. Random element data runs all
the time, an SPI read of ``ID`` checks the register path, and all four beams are enabled and must
give symbols. The RTL, the final netlists and the synthesized netlists gave the same lines:

.. code-block:: text

   33030.0 ns symbols 155 155 155 155, output bytes 612, errors 0
   5080 checks of the control outputs, 0 errors

The bad input ``tests/cases/netlist/framer_divider_no_reset.patch`` takes the reset off the
``obus_clk`` divider in a copy of the RTL. That run fails as it must, with ``obus_clk is x`` at
213.8 ns, the first core cycle after the reset.

Memory BIST
~~~~~~~~~~~

The testbench reads ``ID`` over SPI, writes ``BIST_CONTROL.START``, polls ``BIST_CONTROL`` every
2 us until ``DONE``, then reads ``BIST_PASS`` and ``BIST_FAIL`` over SPI. A fault is planted by
forcing one ``A_DOUT`` bit of one macro, as listed in ``tests/cases/netlist/memory_faults.txt``. Macro
``m`` of beam ``b`` must then fail alone, in ``BIST_FAIL`` bit 4b + m, with ``BIST_PASS`` its
complement and ``BIST_CONTROL.PASS`` low. The last run plants the first fault but expects good
memories, so it must fail. The final and the synthesized netlists read back the same words:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Memories
     - ``BIST_CONTROL``
     - ``BIST_PASS``
     - ``BIST_FAIL``
     - Result
   * - good
     - 0x000c
     - 0xffff
     - 0x0000
     - pass
   * - beam 2, macro 1, bit 5 stuck at 0
     - 0x0004
     - 0xfdff
     - 0x0200 (bit 9)
     - pass
   * - beam 0, macro 3, bit 15 stuck at 1
     - 0x0004
     - 0xfff7
     - 0x0008 (bit 3)
     - pass
   * - beam 2, macro 1, bit 5 stuck at 0, good expected
     - 0x0004
     - 0xfdff
     - 0x0200
     - fails as it must

Scan shift
~~~~~~~~~~

``tests/netlist/scan_chains.py`` counts each chain from the netlists. It follows the beam's chain
from ``scan_in`` to ``scan_out``, through buffers, delay cells and inverters, from each cell's ``Q``
to the next cell's ``SCD``. It then follows each chip chain from its ``u_pad_scan_in_<k>`` pad to its
``u_pad_scan_out_<k>`` pad, adding the beam's length where the chain passes through a beam. A chain
that ends early, splits, loops, holds a cell of another clock or skips a scan cell of its level fails
the count. Every scan cell of both levels lies on one of the seven chains, and no chain has an odd
number of inverters.

The testbench sets ``test_mode``, ``scan_en`` and ``rst_n`` high and shifts random bits into all
seven chains at 25 MHz, each on its own clock pin, for the longest chain plus 320 cycles. It measures
each chain's length as the delay after which the first 64 bits come out, and fails when that differs
from the count. It then compares every output bit against the input bit of one counted length
earlier.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 16 22 16

   * - Chain
     - Clock
     - Cells in the netlist
     - Measured
     - Bits compared
     - Wrong
   * - 0
     - ``clk_core``
     - 6,273
     - 6,273
     - 321
     - 0
   * - 1
     - ``clk_core``
     - 6,273
     - 6,273
     - 321
     - 0
   * - 2
     - ``clk_core``
     - 6,273
     - 6,273
     - 321
     - 0
   * - 3
     - ``clk_core``
     - 6,273
     - 6,273
     - 321
     - 0
   * - 4
     - ``clk_core``
     - 2,172
     - 2,172
     - 4,422
     - 0
   * - 5
     - ``ebus_clk``
     - 2,160
     - 2,160
     - 4,434
     - 0
   * - 6
     - ``spi_sck``
     - 91
     - 91
     - 6,503
     - 0

Chain 5 starts with the inverted-clock capture flops, and its measured length equals its count, so
no bit passes two cells in one shift cycle.

Two bad inputs in copies of the final chip netlist must each fail both the count and the shift:

- ``tests/cases/netlist/scan_cut.txt`` leaves open the scan input of cell 1000 of chain 4. The count
  stops with ``chain 4 ends at net \u_core.u_framer.g_store[1].entries[22][2] after 1000 cells``,
  and the shift fails with ``chain 4: the pattern never came out``.
- ``tests/cases/netlist/scan_bypass.txt`` connects the scan input of cell 1501 of chain 4 to that of
  cell 1500, which drops cell 1500 from the shift path. The count stops with ``chain 4 splits 2 ways
  at net \u_core.u_framer.g_store[1].entries[20][6] after 1500 cells``, and the shift fails with
  ``chain 4: shift measures 2171 cells, the netlist has 2172``.

Cells are counted along the chain from 0 at ``scan_in``, so the cell picked depends on the layout.

The synthesized chip has no scan cells, because they are put in after the floorplan, so the scan
run takes the final netlists only. ``python3 tests/netlist/scan_chains.py lengths`` on the
synthesized chip and the final beam stops with ``chain 4 ends at net _00207_ after 0 cells``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - Run
     - Netlists
     - Result
     - Time (s)
   * - reset
     - RTL
     - pass
     - 1
   * - reset
     - final
     - pass
     - 17
   * - reset
     - synthesized
     - pass
     - 9
   * - reset, divider without reset
     - RTL copy
     - fails as it must
     - 1
   * - BIST, good and two planted faults
     - final
     - pass
     - 5
   * - BIST, fault not expected
     - final
     - fails as it must
     - 5
   * - BIST, good and two planted faults
     - synthesized
     - pass
     - 2
   * - BIST, fault not expected
     - synthesized
     - fails as it must
     - 1
   * - scan, all chains
     - final
     - pass
     - 6
   * - scan, chain 4 cut at cell 1000
     - final copy
     - fails as it must
     - 6
   * - scan, chain 4 without cell 1500
     - final copy
     - fails as it must
     - 6

``make netlist-sims`` took 1 min 21 s and ended with ``NETLIST RESET PASS``, ``NETLIST BIST PASS``
and ``NETLIST SCAN PASS``.

The same three targets ran again inside ``make signoff`` on the clean checkout of ``70ac592``
(``runs/signoff_final.rst``), on the final netlists of the signed-off layouts, and ended with
``NETLIST RESET PASS``, ``NETLIST BIST PASS`` and ``NETLIST SCAN PASS``. The chains counted the same
lengths (6,273 cells each for chains 0 to 3, then 2,172, 2,160 and 91), and every bad input failed as
it must.

Not checked
~~~~~~~~~~~

The runs have no cell delays, so they show function, not timing. Scan is shifted only: no capture
cycle runs, and the inverted-clock order of chain 5 is shown by its length, not by a capture. The
BIST faults are stuck read-data bits only, and the reset check has one bad input, on the RTL.
