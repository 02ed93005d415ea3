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
