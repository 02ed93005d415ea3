dbf_chip: beam pin plan and the spine's global route
=====================================================

Every chip global route of release 1.0 ended with 12,900 to 13,250 gcell edges over their adjusted
capacity, each with free tracks left, so detailed routing was clean. The layer adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 above, ``flow/common/fastroute.tcl``) make the adjusted capacity well
below the real one. The congestion report of the last incremental route
(``congestion_post_recover_power.rpt``) was read on a grid of 100 um squares, and each reported gcell
was assigned to the spine (between the beam rows, y = 1711 to 1891 um), to the stretch of the spine
beside the beams' pin rows on either side of the hub corner (x = 1401 and 1440 um), or to the east
column.

In release 1.0 every beam pin stood on Metal4, 1.44 um apart, so the 135 pins of a copy took 193 um
of its spine edge. Seven tenths of the reported gcells were short of vertical tracks, and the
densest part of the spine was the pin stretches, where the hub's wires turn down into the four copies'
pin rows. The pin plan of release 1.1 alternates the pins between Metal4 and Metal2 at 1.92 um
(``flow/dbf_beam/pins.tcl``), so each vertical layer holds a pin every 3.84 um and a copy's row takes
258 um.

Both runs are ``make place route`` with ``FLOW_THREADS=8``: 1.0 from commit ``b16ef64``, 1.1 from the
working tree of 23 December 2026 that became the release (with spare cells and decaps as well).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, last incremental global route
     - 1.0
     - 1.1
   * - Gcell edges over the adjusted capacity
     - 13,197
     - 11,774
   * - Tracks over the adjusted capacity
     - 23,548
     - 20,114
   * - Reported gcells, all
     - 8,584
     - 7,748
   * - of them short of vertical tracks
     - 6,032
     - 5,352
   * - in the spine
     - 5,027
     - 4,752
   * - in the pin stretches (both sides of the hub corner)
     - 2,246 over 426 um
     - 2,396 over 556 um
   * - per um of pin stretch
     - 5.3
     - 4.3
   * - in the east column
     - 3,469
     - 2,862

The new plan takes 11% off the edges over capacity and a fifth off the density in the pin
stretches, and detailed routing stays clean. The over-capacity is not gone. The pin stretches are
still the densest part of the spine (4.3 gcells a um against 1.6 in the rest), and the rest of the
spine is the hub's own logic, placed at 68% in a fence that fills the spine (``doc/physical_chip.rst``,
Top-logic regions). A wider spread of the pins, or a lower hub utilization in a longer fence, was not
tried in this release. Every reported edge still had free tracks, so the spine keeps room for
metal-only changes to the spare cells.

With the 18 um TopMetal2 straps of release 1.2 the chip was placed again, and its last global route
left 12,556 edges over the adjusted capacity by 21,991 tracks, all with free tracks, against 11,774
and 20,114 of 1.1 (``runs/chip_grid_drop.rst``). The pin plan is unchanged, so the 7% lies in the new
placement.

Real track use of the 1.2 route
-------------------------------

The adjusted capacity keeps part of every layer back, so an edge over it may still have free
tracks. ``make chip-route-usage`` shows how many do not. It reads a copy of the chip's global route
database (``5_1_grt.odb``) twice in the router (``scripts/route_usage.tcl``). The first reading gives
each gcell edge as the flow saved it. The second reads the same placement and global routes from
DEF, with no layer adjustment, and counts every track of the edge less those that blockages take.
``scripts/route_usage.py`` then counts the edges over each capacity and lists the worst. It fails on
a usage file that it cannot read in full, as ``make route-usage-cases`` shows.

The second reading is needed because the flow's global route, after eight rounds, gave Metal4 closer
tracks than its 0.48 um grid, at the least pitch that the layer's rules allow. Metal4's capacity rose
from 570,178 to 662,447 tracks (16%), and the saved database keeps the closer tracks. A gcell edge that
holds 15 Metal4 tracks was therefore counted at 17 or 18.

The run below is a clean build of commit ``daf8491`` on 23 December 2026, whose layout scripts are
those of release 1.2. Its last global route reported the same 12,556 edges over the adjusted
capacity by 21,991 tracks as the 1.2 run. The saved database holds four edges more, because the
antenna repair rerouted nets after that report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Gcell edges
     - Over the adjusted capacity
     - Over the real capacity
   * - All layers
     - 12,560, by 21,995 tracks
     - 3,399, by 4,135 tracks
   * - Metal2
     - 4,753
     - 0
   * - Metal3
     - 2,422
     - 0
   * - Metal4
     - 4,466
     - 3,399
   * - Metal5
     - 919
     - 0

Of the 3,399 edges over the real capacity, 1,654 lie in the east column (east of the beams, inside
the core), 1,505 in the spine, 234 in the band between the core and the pad ring and 6 elsewhere.
2,720 are over by one track, 622 by two and 57 by three. Each lies in a gcell column crossed by a
column of the supply via stacks that join the TopMetal1 straps (every 28 um) and the core ring to the
Metal1 rails, and 3 to 15 of its 15 Metal4 tracks are blocked. At 1,313 of them the Metal2 tracks of
the same edge are full too. The ten worst, each three tracks over, are in the hub's part of
the spine and where the spine meets the east column:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Edge, vertical (um)
     - Metal2, wires / free tracks
     - Metal4, wires / free tracks
     - Metal4 tracks blocked
   * - x 1699.2 to 1706.4, y 1792.8
     - 10 / 10
     - 13 / 10
     - 5 of 15
   * - x 1713.6 to 1720.8, y 1800.0
     - 10 / 10
     - 13 / 10
     - 5 of 15
   * - x 2455.2 to 2462.4, y 1706.4
     - 10 / 10
     - 13 / 10
     - 5 of 15
   * - x 2455.2 to 2462.4, y 1893.6
     - 9 / 9
     - 12 / 9
     - 6 of 15
   * - x 1447.2 to 1454.4, y 1749.6
     - 8 / 9
     - 12 / 9
     - 6 of 15
   * - x 1461.6 to 1468.8, y 1800.0
     - 9 / 10
     - 13 / 10
     - 5 of 15
   * - x 1461.6 to 1468.8, y 1814.4
     - 9 / 10
     - 13 / 10
     - 5 of 15
   * - x 1713.6 to 1720.8, y 1807.2
     - 9 / 10
     - 13 / 10
     - 5 of 15
   * - x 2455.2 to 2462.4, y 1713.6
     - 9 / 10
     - 13 / 10
     - 5 of 15
   * - x 2455.2 to 2462.4, y 1900.8
     - 8 / 9
     - 12 / 9
     - 6 of 15

Detailed routing of the same build ended without a violation. The finding stays open in
``signoff/pending`` with the figure of 3,399 edges. The statements above that every edge had free
tracks hold against the router's own capacity only. Where Metal4 is over its real tracks, a
metal-only change to the spare cells in the hub or at the east end of the spine may find no
vertical track free.

The remedy is planned for the next revision of the base layers. Hub logic moves from the spine into
the east column, whose rows above and below its own fence hold no logic (``doc/images/dbf_chip_placed.png``
shows them almost empty, before the flow fills them with decaps), or the hub gets a longer fence at a
lower density. Of the east column's edges over the real capacity, all but six lie between y 1400 and
2200 um, in and beside its fence, so moved logic must go to the empty rows and not into the fence. ``make
chip-route-usage`` measures the result of either.
