Supply solvers and the chip's electromigration
==============================================

Release 1.1 left the chip's electromigration open. OpenROAD's solve at 1.25 times the peak workload
put 91.3% of the DC limit on a 0.34 um Metal1 link at the antenna diode ``ANTENNA_20`` (1690.4,
378.0) and 82.3% at a decap cell in the east column (2681.3, 865.6). The rail segments on either
side carried under 0.1 uA. This record finds the cause, replaces the source of the branch currents,
and gives the figures that follow on the 1.1 layouts.

Cause
-----

Both links cross a boundary between two abutting cells (``FILLER_ANT_14`` and ``ANTENNA_20`` at
x = 1690.08 um, two decaps at x = 2681.76 um). Every decap boundary in those rows carries 50 to
400 uA in OpenROAD's current file, while the branches between the boundaries carry almost nothing.
No current source lies there, so the file does not conserve current.

``make power-solvers`` shows the same on one row of six decaps between a TopMetal1 strap and a
1 mW buffer (``tests/cases/power/solver_row``). All of the buffer's 0.833 mA has to flow along the
rail to the strap. The row was solved by OpenROAD, by the router, and by the circuit simulator on
the router's network (``scripts/em_currents.py``). The output of its run on 23 December 2026 (06:04 UTC,
``POWER_BUILD=build/em12/cases``):

.. code-block:: text

   solve       load pin drop   current at x = 28.00   current at x = 30.00   current at x = 34.00
   router           7.526 mV     0.0000 mA in 0     0.0000 mA in 0     0.0000 mA in 0
   openroad         4.357 mV     0.0000 mA in 1     0.8338 mA in 1     0.0000 mA in 1
   simulator        7.526 mV     0.8333 mA in 1     0.8333 mA in 1     0.8333 mA in 1
   the load draws 0.8333 mA, all of which crosses each line on its rail

OpenROAD's branch currents are right only across the cell boundary at x = 30 um. Its drop at the
load is 42% below the exact solve, which fits a solve that takes the cells' rail pins as metal in
parallel with the followpin they lie on. A hand estimate of 14.7 um of 0.44 um rail at 0.135 ohm a square
(3.8 mV) plus the via stack (3.4 mV, the drop with the load at the strap) gives 7.2 mV. The router's
drop equals the exact one, but its current file has no branch on the rail between the strap and
the load. Neither solver's current file can therefore serve an electromigration check.

A second fault lay in the project's own router runs. ``flow/power/ir.tcl`` had the router read the
flow's database, which keeps the wire estimates of the platform's RC settings as layer resistances.
The router then solved the grid with the kit's values off by a factor of ten:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Kit (technology LEF)
     - Flow database
   * - Metal1
     - 0.135 ohm a square
     - 1.367 ohm a square
   * - Via1 to Via4
     - 20 ohm a cut
     - 2 ohm a cut
   * - TopVia1, TopVia2
     - 4 and 2.2 ohm a cut
     - 0.4 and 0.22 ohm a cut

Its Metal1 links of about 61 ohm at the beams' edges (``runs/ir_hierarchy.rst``) came from this.
Both solvers now read the final DEF with the kit's LEF files.

Method
------

``make em-check``, which ``make peak-power`` now runs, takes the router's solve of each level at
1.25 times the peak workload, with its network written as a SPICE deck. ``scripts/em_currents.py``
solves the deck in ngspice, holds every pin with a single node to the router's voltage within
0.1 mV, computes every branch current from the node voltages, and requires each node but the
sources to balance within a millionth of the net's current. It writes the grid's branches in the
solver's current format, which ``scripts/check_em.py`` holds to 70% of the DC limit as before. Links
from a grid node to an instance pin stand for metal inside that cell and go to a table of their own.
Two bad inputs in ``tests/cases/power`` (a pin voltage 1 mV off, a node voltage moved by 0.4 mV)
must be refused.

Results
-------

``make peak-power`` and ``make peak-ir-hier`` ran on 23 December 2026 from 06:05 to 06:20 UTC, on
commit ``bdb65f7`` with the change uncommitted, three threads, on the layouts of the recording run
(``/work/rec11``, ``runs/signoff_final.rst``), with ``POWER_BUILD=build/power12``:

.. code-block:: text

   em_currents: VSS: sinks draw 222.4574 mA, sources give 222.4574 mA, worst node balance 0.000 nA at node_topmetal1_410320_726091
   EM PASS: worst 12.6% of the DC limit (VSS Metal1 wire), bar 70%
   EM PASS: worst 35.4% of the DC limit (VSS Metal1 wire), bar 70%
   VDD total        14.756 mV = max(14.756, 10.775 + 1.085), limit 24.0 mV
   VSS total        14.914 mV = max(14.914, 9.868 + 1.079), limit 24.0 mV
   VDD total                15.741 mV = 14.652 + 1.089, limit 24.0 mV
   VSS total                15.953 mV = 14.870 + 1.083, limit 24.0 mV
   IR HIER PASS: u_beam0 fed at the chip's crossings within 24.0 mV at 1.25 x peak

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at 1.25 times peak
     - Release 1.1 record
     - This run
   * - Electromigration, ``dbf_beam``
     - 20.3% (router's file)
     - 12.6%, Metal1 at (649.9, 544.3)
   * - Electromigration, ``dbf_chip``
     - 91.3% (OpenROAD's file), 26.1% (router's file)
     - 35.4%, Metal1 at (2740.2, 1013.0) in the east column
   * - Beam's own drop, router
     - 2.53 mV
     - 1.09 mV
   * - Chip's top cells, router
     - 14.84 and 16.32 mV
     - 14.76 and 14.91 mV
   * - South-west beam fed at the crossings, total
     - 16.10 and 15.17 mV
     - 15.74 and 15.95 mV

The chip's worst Metal1 branch is a followpin segment at the east edge of the core, 0.156 mA in
0.44 um. The pin links carry at most 80 uA in a standard cell (a clock buffer
of the beam). In the supply pads they carry up to 85 mA (``u_pad_vdd_e0``) and 73 mA
(``u_pad_vss_e0``), which lies inside the pad cells and is left to the I/O library.

The drop at the sign-off load
-----------------------------

Sign-off's IR check solves the chip in OpenROAD and reads 8.57 mV on VDD and 7.80 mV on VSS
(0.71% and 0.65%, against the chip's share of 0.9%). The router, with the same sign-off powers
(``build/chip_flow/signoff/power/instances.tsv`` of the recording run, 48.506 mW a beam), gives
11.61 mV on VDD and 11.76 mV on VSS (0.97% and 0.98%) at the same places in the west strip beside
``u_beam0``. Read from the solved deck at 1.25 times peak, 14.80 of the 14.91 mV there are already
lost on the TopMetal2 straps over the south-west beam. The difference therefore lies in the top
grid. OpenROAD joins each beam's pins into one node (``runs/ir_hierarchy.rst``), which most likely
carries current across every beam as if through a short. On VSS at 1.25 times peak, 4.4 mV of it is
lost within 45 um of the pad ``u_pad_vss_e0``, 2.2 mV from the pad ring's TopMetal1 to the TopMetal2
pad strap, whose TopVia2 array at (2792.0, 1010.0) carries 74 mA, and 2.1 mV more along the strap
to the first core TopMetal1 strap. The rest is lost along the core's TopMetal2 straps to the west. Over both
levels the drop stays within the budget: the beam's own drop is 0.07% at the workload, and the total at 1.25 times peak is
15.95 mV of 24. The chip's share alone is over its 0.9% in the router's solve, which stands as an
open finding in ``signoff/pending``.

Not checked
-----------

- The currents inside the pad cells and the standard cells' own pin metal.
- OpenROAD's drop at the chip's top cells is still one of the two figures of the split at the peak;
  the larger one, the router's, decides it.
- The router's chip solve still reads 17.55 mV at the unjoined Metal1 stubs on the west edge of
  ``u_beam0``, where no metal joins them. It is not used.
