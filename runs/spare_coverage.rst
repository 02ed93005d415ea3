Spare mix and its coverage of the revision 2 change
===================================================

Release 1.3.1 could not map revision 2's synthesized logic onto its spares: the groups within
150 um of the drop counter held 4 NAND2, 4 NOR2, 2 MUX2 and 2 XOR2, no tie-high cell and flops on
``clk_core`` alone, and the fix went through the counter's scan multiplexers instead. The groups now
carry the cells that synthesis gives for that change, tie-high cells, and flops on every clock that
has a register in their reach (``doc/physical_chip.rst``, Spare cells and the revision code).

Both levels were built to placement in ``/var/cache/jaipur/h_spare`` with ``make place
FLOW_THREADS=3`` (the beam routed for its views), then ``make check-floorplan``, ``make
spare-coverage`` and ``make spare-coverage-cases``. The chip was taken on to its clock trees and
global route. The first build (commit ``09f042b``) laid the group grid from the origin, and the
second (commit ``4eb4b5b``) tries 16 shifts of it and keeps the one with the fewest groups.

The change
----------

``make spare-synth`` synthesizes ``ebus_fifo`` alone for each revision (3,533 cells and 2,027
registers each). The coverage script compares the next state of every register and clock gate of
the two netlists over every pattern of its inputs:

.. code-block:: text

   spare coverage: 16 of 2032 registers and clock gates change their next state (2032 compared over every input pattern, 0 over random ones)
   spare coverage: as spare cells inv 13, mux2 5, nand2 8, nand3 1, nor2 9, xor2 19 -> inv 17, nand2 15, nand3 1, nand4 4, nor2 12, nor4 1, xor2 17
   spare coverage: need within 150 um of every register: inv 4, nand2 7, nand4 4, nor2 3, nor4 1, and 1 spare flop on the register's own clock

The difference of the whole module is mostly synthesis choosing other buffers and inverters (217
against 178 ``sg13g2_buf_2``, 11 against 50 ``sg13g2_inv_1``), which no fix needs, so only the cells
ahead of the 16 changed registers are counted.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.3.1 record build
     - fixed grid (``09f042b``)
     - shifted grid (``4eb4b5b``)
   * - Beam groups, cells, area
     - 38, 532, 8,070 um2
     - 37, 1,480, 15,910 um2
     - 35, 1,400, 15,050 um2
   * - Chip groups, cells, area
     - 26, 364, 5,512 um2
     - 37, 1,555, 18,723 um2
     - 33, 1,383, 16,553 um2
   * - Chip spare flops: ``clk_core``, ``ebus_clk``, ``spi_sck``
     - 52, 0, 0
     - 60, 52, 12
     - 56, 40, 12
   * - Spare area in the hub fence
     - 1,911 um2
     - 10,850 um2
     - 8,138 um2
   * - Growth by placement: beam, hub, east column (at most 13)
     - +9.8, +5.7, +3.4
     - +10.5, +8.7, +4.5
     - +10.4, +7.6, +5.5
   * - Chip setup and hold after clock trees
     - +1.141, +0.150 ns
     - +0.897, +0.153 ns
     - +0.997, +0.169 ns
   * - Chip setup and hold after global route
     - +1.126, +0.196 ns
     - -1.512, +0.166 ns
     - +0.955, +0.197 ns
   * - Global route congestion total (``GRT-0096``)
     - 20,781
     - 15,108
     - 21,604
   * - ``make spare-coverage``
     - no such check
     - PASS
     - PASS

The fixed grid cut the hub's 180 um strip into two rows of squares and put two rows of groups into
it. Global routing of that build warned of a hot spot at (1368, 1685) um, and the array power path
(``u_core.u_broadcast.bc_data[31]`` to ``u_core.u_power.group_power_q[9]``) reached -1.512 ns because
two of its nets, whose pins lie within 30 um, were detoured to 0.074 pF and 0.082 pF. The congestion
report held 1,789 gcells in the box of 1350 to 1650 by 1650 to 1950 um (1,582 in 1.3.1). With the
shifted grid the hub holds one row, and the route is back within 0.17 ns of 1.3.1's.

Coverage
--------

.. code-block:: text

   spare coverage: chip: 4423 registers (core 2162, ebus 2160, obus 10, spi 91)
   spare coverage: chip: 1383 spare cells in 33 groups
   PASS chip core spare flops: a register reset of core within 80.8 um of each (at most 150)
   PASS chip ebus spare flops: a register reset of ebus within 68.4 um of each (at most 150)
   PASS chip spi spare flops: a register reset of spi within 107.4 um of each (at most 150)
   spare coverage: chip: 4423 of 4423 registers covered
   spare coverage: PASS, every one of 10696 registers has the change's cells and a flop of its own clock within 150 um

Every one of the 68 groups covers the need alone. At the chip, 15 groups hold flops on ``clk_core``
and ``ebus_clk``, 6 on ``clk_core`` and ``spi_sck``, 7 on ``clk_core`` alone and 5 on ``ebus_clk``
alone. ``make spare-coverage-cases`` refused a group with three NAND4 (``short of nand4 1``), one
whose flops hang on another clock, one 230 um from the registers and a DEF that ends before its nets,
and passed the good case.

``make check-floorplan`` passed on both builds. The bus reset corner fence (40 by 40 um) holds one
group, and its utilization went from 45.9% to 56.6% (83.2% with the fixed grid). The check only
reports that fence.

Clock trees and sign-off's clock checks
---------------------------------------

After the clock trees, every one of the chip's 108 spare flops is driven by a cell of its own
clock's tree (80 by ``sg13g2_buf_8``), reached through an even number of inverters from its pad, so
each samples on the rising edge. The chip of the shifted grid was then routed in detail (``make
chip-route``, 0 violations, 0 antenna faults) and judged on its routed DEF with ``signoff run
signoff/dbf_chip.toml --only clocks,constrained,structure -D chip_layout=...`` (``--out
build/signoff_spare_route``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 8 s
   PASS  clocks       22 of 22 items passed, 147 s
           note: 48 listed registers are not held to the mean arrival
   PASS  constrained  19 of 19 items passed, 149 s

The note on the 48 listed registers is the same as in the 1.3.1 record run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, chip)
     - 1.3.1 record run
     - shifted grid, routed
   * - Clock skew
     - 1.243 ns
     - 1.217 ns
   * - Port register skew
     - 0.264 ns
     - 0.319 ns
   * - Clock pin slew, typical
     - 67.8 ps
     - 61.4 ps
   * - Latency of ``clk_core``, slow
     - 2.369 ns
     - 2.148 ns

The same three checks on the globally routed DEF could not run, because extraction found no routed
net, so they were run on the routed one.

Not checked
-----------

Neither level had a whole sign-off with the new groups, and the chip was not filled. Slack, IR, DRC
and LVS were not judged. The figures come from the floorplan, grid and fences of release 1.3.1. The
revision's new hub fence and grid will move the groups, so ``make spare-coverage`` and the growth
figures must be read again on that floorplan.
