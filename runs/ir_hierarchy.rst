IR drop of the south-west beam fed at the chip's crossings
==========================================================

Each ``dbf_beam`` carries its supply on vertical TopMetal1 straps (6 um wide, 40 um pitch per net,
full height). In the chip, the horizontal TopMetal2 core straps (10 um wide, 60 um pitch) cross
them and land on them through TopVia2 arrays. The beam's own solve feeds every TopMetal1 strap along
its whole length, and the chip's solve sees the beam only through its abstract, so the drop along
TopMetal1 between two crossings was checked at neither level. This run solves ``u_beam0``, the
copy at the end of the longest grid path, fed only where the chip's straps cross it, and adds the
chip's drop at those crossings.

The figures come from ``make peak-ir-hier`` on 23 December 2026, on commit ``b16ef64`` with the
files of this change not yet committed:

.. code-block:: sh

   make peak-ir-hier POWER_BUILD=build/ir11 IR_HIER_POWER=build/ir11/inputs/power \
     IR_HIER_BEAM_ODB=build/ir11/inputs/dbf_beam.odb IR_HIER_BEAM_DEF=build/ir11/inputs/dbf_beam.def \
     IR_HIER_CHIP_ODB=build/ir11/inputs/dbf_chip.odb IR_HIER_MANIFEST=build/ir11/inputs/manifest.txt

The inputs are those of ``runs/power_peak.rst``: the layouts of release 1.0, their manifest and the
peak powers that ``make peak-power`` took from them, copied into ``build/ir11/inputs``. The target
holds each layout to its checksum in the manifest. The chip's database and DEF also have the
checksums of ``6_final.odb`` and ``6_final.def`` in ``build/chip_flow``. The beam's final results
in ``build/beam_flow`` were being rebuilt at the time, so the target was pointed at the copy
instead of its defaults. The run took 3 minutes on three threads.

Method
------

``u_beam0`` is placed R0 at (400.32, 402.88) um, in the south-west corner of the core.

1. ``flow/power/ir_crossings.tcl`` loads the chip in the router as ``flow/power/ir.tcl`` does, at
   1.25 times the peak power (61.14 mW a beam, 261.6 mW in all), and solves both nets. It lists
   every TopMetal2 to TopMetal1 via inside the beam's outline, 550 a net (22 TopMetal2 straps over
   25 TopMetal1 straps), with 15 cuts each except 12 in the top row. Each via's centre is mapped
   into the beam's coordinates and written as a source. The router's network is written as a SPICE
   deck.
2. The router reports voltages only at instance pins, so ``scripts/crossing_drops.py`` solves the
   deck again in ngspice and reads the drop at each crossing, on the TopMetal1 side of the via. It
   first holds every pin with a single node to the router's own voltage within 2 uV.
3. ``flow/power/ir.tcl`` with ``POWER_SOURCES`` solves the beam at 1.25 times its peak power, each
   net fed only at its 550 crossings, in the router on the database and in OpenROAD on the DEF.
   An empty source file stops the solve.
4. ``scripts/check_ir_hier.py`` adds the worst crossing's drop to the beam's worst drop of either
   solver and holds the sum to 24 mV. The sum is conservative, because the two worst points do not
   lie at the same place.

Results
-------

.. code-block:: text

   crossing_drops: VDD: 23197 pins compared with the router's voltages, largest difference 1.1 uV
   crossing_drops: VDD: 7632 TopMetal1 nodes over u_beam0, worst 13.329 mV at (470.3, 891.5)
   crossing_drops: VSS: 7757 TopMetal1 nodes over u_beam0, worst 12.670 mV at (530.3, 645.9)
   VDD beam fed at crossings   2.025 mV at clkbuf_2_1__f_clk_core (405.4, 933.2) Metal1 in build/ir11/ir_hier/beam_router
   VDD chip at crossings    13.328 mV at (70.0, 464.8) of u_beam0, least 11.758 mV, in build/ir11/ir_hier/chip
   VDD total                15.353 mV = 13.328 + 2.025, limit 24.0 mV
   VSS beam fed at crossings   2.055 mV at g_lane[0].u_lane.g_queue[0].entry_i[10]$_DFF_PN0_ (909.2, 431.2) Metal1 in build/ir11/ir_hier/beam_router
   VSS chip at crossings    12.669 mV at (130.0, 269.8) of u_beam0, least 10.960 mV, in build/ir11/ir_hier/chip
   VSS total                14.724 mV = 12.669 + 2.055, limit 24.0 mV
   IR HIER PASS: u_beam0 fed at the chip's crossings within 24.0 mV at 1.25 x peak

.. list-table::
   :header-rows: 1
   :widths: 10 26 24 16 12 12

   * - Net
     - Chip at the worst crossing
     - Beam fed at the crossings (router, OpenROAD)
     - Total
     - Limit
     - Spare
   * - VDD
     - 13.33 mV
     - 2.03 mV, 0.88 mV
     - 15.35 mV
     - 24.0 mV
     - 8.6 mV
   * - VSS
     - 12.67 mV
     - 2.06 mV, 1.24 mV
     - 14.72 mV
     - 24.0 mV
     - 9.3 mV

The chip's worst crossings lie in the west of the beam, next to the west strip. On VDD it is the
TopMetal1 strap at x = 70 um of the beam (470.3 um in the chip) under the TopMetal2 strap at
y = 867.7 um. On VSS it is the strap at x = 130 um (530.3 um) under the strap at y = 672.7 um. The
beam's own worst points are a clock buffer on VDD, 19.3 um from the crossing at (390.0, 944.8) of
the beam, and a lane register on VSS, 26.7 um from the crossing at (890.0, 449.8). Those crossings
drop 13.08 mV and 11.83 mV, so the drop at those cells is about 15.1 mV and 13.9 mV.

The feed at the crossings alone adds nothing measurable. Fed along its whole straps, the beam
dropped 2.023 and 2.054 mV in the router (0.874 and 1.239 mV in OpenROAD) in
``runs/power_peak.rst``, against 2.025 and 2.055 mV here. No point of a strap lies more than 45 um
from a crossing along it. In the chip's network, which holds the beam's TopMetal1 straps from its
abstract, the worst TopMetal1 node over the beam is within 0.01 mV of the worst crossing.

Figures compared
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Figure
     - VDD (mV)
     - VSS (mV)
     - Source and use
   * - This run
     - 15.35
     - 14.72
     - the router's chip network read at each crossing, plus the beam fed there; this is the
       figure to use
   * - Total in the README (``runs/power_peak.rst``)
     - 13.7
     - 12.6
     - the larger of the router's worst top cell and OpenROAD's drop at the beam (10.83 and
       9.84 mV) plus the beam fed along its whole straps; set aside for the beam, because OpenROAD
       joins all of a beam's pins into one node and puts it below every crossing of the router's
       solve (11.76 to 13.33 mV on VDD)
   * - Router's chip solve at the beams
     - 37.4 to 41.7
     - 34.2 to 38.7
     - the router's voltage for a beam instance, which is its worst pin node; set aside, see below

The router does not draw a beam's current at one point. Its deck draws the 50.95 mA of ``u_beam0``
from 6,905 nodes of the beam's pin shapes, 6,525 of them on TopMetal1. The abstract's supply pins
also hold 0.16 um Metal1 and 0.2 um Metal5 stubs at the beam's east and west edges, which no wire
joins. The router chains the Metal1 stubs along each edge with links of about 61 ohm where the
layout has no metal. The worst pin node is the top of such a chain, at (400.4, 1707.0) on VDD and
(1400.6, 1703.2) on VSS, and on VDD it draws 18 nA. Its 41.7 and 38.7 mV are therefore no drop of
the grid. The same solution puts every TopMetal1 node over the beam at 13.33 mV or less.

The total holds the 24 mV limit with 8.6 mV to spare, so no change of the grid is needed.

Not checked
-----------

- Only ``u_beam0`` was solved with its crossings. Read from the same solved decks, the worst
  TopMetal1 node over each of the other copies drops less (VDD 11.98, 11.96 and 10.71 mV, VSS
  11.45, 8.99 and 7.92 mV for ``u_beam1`` to ``u_beam3``) than over ``u_beam0`` (13.33 and
  12.67 mV).
- The chip's deck draws a beam's current evenly from its pin nodes. A flat solve, in which each cell
  of the beam draws its own current through the beam's grid, was not run here. See "Beams drawn
  through their own grids" below.
- The crossing drops come from the router's network alone. OpenROAD's chip model cannot give them,
  since it joins the beam's pins.
- The beam's solve takes each crossing as an ideal source at the full supply, so the chip's spread
  between crossings does not move current inside the beam. Adding the worst crossing to the beam's
  worst point covers this.
- The inputs are the 1.0 layouts. The target must run again once ``make peak-power`` has run on a
  new layout.

All four copies
---------------

``make peak-ir-hier`` now runs the check once for each copy, each into a folder of its own under
``build/power/ir_hier``. The northern copies first stopped in ``scripts/crossing_drops.py`` with
``has no topmetal2 node at the crossing (1390.320, 1891.710)``. Their lowest row of crossings lies on
the beams' south edge, where a core strap overlaps the outline by 1.9 um and its via has three cuts.
The strap's nodes lie on its centre line, outside the via, and nodes on the outline were not read.
The script now reads nodes up to 20 um around the outline and, for a via with no node of a layer
inside it, takes that layer's nearest node over the via's width, and it counts those. On the
layouts of the clean run of ``177676d`` (23 December 2026, 12:41 to 12:52 UTC, in its checkout), 25
VDD crossings of each northern copy took a node off the via, and none of the southern copies did:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Copy
     - VDD total (mV)
     - VSS total (mV)
     - Worst crossing, VDD and VSS (mV)
   * - ``u_beam0`` (south-west)
     - 15.741
     - 15.953
     - 14.652, 14.870
   * - ``u_beam1`` (south-east)
     - 14.365
     - 14.734
     - 13.276, 13.651
   * - ``u_beam2`` (north-west)
     - 14.115
     - 11.596
     - 13.026, 10.517
   * - ``u_beam3`` (north-east)
     - 12.827
     - 10.404
     - 11.738, 9.325

The south-west copy is the worst on both nets, as the floorplan expects, and its figures did not
move with the change of the script.

With the 18 um TopMetal2 straps of release 1.2, ``make peak-power POWER_BUILD=build/power13`` and
``make peak-ir-hier POWER_BUILD=build/power13`` ran on commit ``01edc35`` on 23 December 2026 from
13:05 to 13:30 UTC, on the layouts of the whole sign-off run of ``70bab97``, whose manifest they
matched:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Copy
     - VDD total (mV)
     - VSS total (mV)
     - Worst crossing, VDD and VSS (mV)
   * - ``u_beam0`` (south-west)
     - 11.543
     - 12.775
     - 10.454, 11.693
   * - ``u_beam1`` (south-east)
     - 10.717
     - 11.946
     - 9.628, 10.864
   * - ``u_beam2`` (north-west)
     - 10.954
     - 9.628
     - 9.865, 8.549
   * - ``u_beam3`` (north-east)
     - 10.283
     - 8.888
     - 9.194, 7.809

Beams drawn through their own grids
-----------------------------------

The chip's solve draws each beam's current evenly from the 6,905 pin nodes of its abstract, while a
beam's cells and SRAMs draw unevenly. ``make peak-ir-flat`` bounds the error this makes. For each
copy it solves the beam at its peak power fed at the copy's crossings and writes the beam's network.
``scripts/flat_drops.py`` then takes each copy's spread current out of the chip's network, hangs the
copy's own network, mapped by its orientation, below the chip's TopMetal1 straps over it, and solves
the joined network of all four copies in ngspice. The beam's TopMetal1 straps come from the chip's
network, where the abstract's pin straps have the same 3.5 mohm per um as the beam's own. The
beam's pin sources are left out, and each beam's cells must draw the current that the chip took
out for that copy, within 1e-4. Two bad networks in ``tests/cases/power/flat_*`` (one over 24 mV,
one whose beam draws 1% less than the chip takes out) are refused by ``make power-cases``.

The target ran on 23 December 2026 from 17:29 to 17:42 UTC on commit ``a9235ef``, with the files of
``d033836`` not yet committed, four threads. Its inputs were copies in ``build/ir_share`` of the
layouts of ``70bab97`` and the peak powers of ``make peak-power`` on them. ``make peak-ir-hier`` had
run on the same copies from 16:33 to 17:04 UTC (commits ``4705dc9`` to ``e898620``) and given the
totals of the table above to the last digit:

.. code-block:: sh

   make peak-ir-flat POWER_BUILD=build/ir_share/power IR_HIER_POWER=build/ir_share/peak_power \
     IR_HIER_BEAM_DEF=build/ir_share/inputs/dbf_beam.def IR_HIER_CHIP_DEF=build/ir_share/inputs/dbf_chip.def \
     IR_HIER_MANIFEST=build/ir_share/inputs/manifest.txt FLOW_THREADS=4

Each joined network holds about 1.5 million resistors and 320,000 sinks:

.. code-block:: text

   VDD top cells                 spread  10.600 mV at clkbuf_6_0_0__00138_, flat  10.504 mV at clkbuf_7_0_0__00138_
   VDD u_beam0 flat less spread  -0.475 to +0.071 mV over its crossings
   VDD u_beam0 cells, flat       11.555 mV at u_beam0/clkbuf_leaf_11_clk_core (u_beam0_itermnode_metal1_171120_192272); crossing plus own 11.543 mV, +0.012 mV to the flat solve
   VSS top cells                 spread  11.811 mV at clkbuf_6_0_0__00138_, flat  11.821 mV at clkbuf_9_0_0__00138_
   VSS u_beam0 flat less spread  -0.487 to +0.062 mV over its crossings
   VSS u_beam0 cells, flat       12.819 mV at u_beam0/_63190_ (u_beam0_itermnode_metal1_158290_189247); crossing plus own 12.775 mV, +0.044 mV to the flat solve
   FLAT DROPS PASS: every beam's cells within 24.0 mV at 1.25 x peak, drawn through its own grid

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Copy, net
     - Worst crossing, spread (mV)
     - Worst crossing, flat (mV)
     - Flat less spread at a crossing (mV)
     - Worst cell, flat (mV)
     - Crossing plus own (mV)
   * - ``u_beam0``, VDD
     - 10.454
     - 10.503
     - -0.475 to +0.071
     - 11.555
     - 11.543
   * - ``u_beam0``, VSS
     - 11.693
     - 11.750
     - -0.487 to +0.062
     - 12.819
     - 12.775
   * - ``u_beam1``, VDD
     - 9.628
     - 9.522
     - -0.439 to +0.102
     - 10.162
     - 10.717
   * - ``u_beam1``, VSS
     - 10.864
     - 10.876
     - -0.429 to +0.093
     - 11.517
     - 11.946
   * - ``u_beam2``, VDD
     - 9.865
     - 9.403
     - -0.475 to +0.069
     - 10.008
     - 10.954
   * - ``u_beam2``, VSS
     - 8.549
     - 8.070
     - -0.487 to +0.045
     - 8.448
     - 9.628
   * - ``u_beam3``, VDD
     - 9.194
     - 8.754
     - -0.439 to +0.111
     - 9.547
     - 10.283
   * - ``u_beam3``, VSS
     - 7.809
     - 7.371
     - -0.438 to +0.051
     - 8.185
     - 8.888

Drawn where its cells are, a beam moves the chip's drop at a crossing by -0.49 to +0.11 mV. The
worst crossing rises by at most 0.06 mV (``u_beam0``) and falls by up to 0.46 mV at the northern
copies. The top cells move by -0.10 and +0.01 mV. The check across both levels adds the worst
crossing to the beam's worst cell. At ``u_beam0`` it reads 0.012 and 0.044 mV below the flat
solve, because the flat solve raises that copy's worst crossing by 0.05 and 0.06 mV. At the other
three copies it reads 0.43 to 1.18 mV above. The even
spread therefore puts the drop across both levels at most 0.05 mV (0.4%) low, and the flat figure of
12.82 mV leaves 11.2 mV of the 24 mV limit.

An earlier form of the script flattened one copy at a time, with the other three spread. Flattening
``u_beam0`` alone raised its crossings by up to 0.31 mV and its worst cell to 11.78 and 13.03 mV.
The other beams then still drew their current evenly, most likely nearer to ``u_beam0`` than their
mirrored cells do. The bound above is that of all four copies flat at once.

Not checked:

- The flat solve uses the router's network of both levels, in which a cell's pins draw its current
  at its rail contacts. The currents within the cells are the library's.
- ``make peak-ir-flat`` is not part of ``make signoff``. Run it after ``make peak-ir-hier`` on any
  new layout.
