dbf_chip: rail via stacks and the spine's tracks
================================================

Release 1.3.1 left 3,399 gcell edges of the chip's global route over their real capacity, all on
Metal4, and 12,556 over the adjusted capacity, in the spine and the east column
(``runs/pin_plan.rst``). Every one of them lay in a gcell column crossed by the supply via stacks.

Cause
-----

The grid joins each Metal1 rail to each TopMetal1 strap that crosses it with a stack of vias up
through Metal2 to Metal5. The grid script let the stack fill the strap, so each stack was 10 um wide
with 24 cuts a level (``via1_2_10000_440_1_24`` and its siblings). The VDD and VSS straps cover 20 um
of every 28 um pitch, and a stack stands on every rail of the strap's net, one each 7.56 um, so no
vertical wire on Metal2 or Metal4 could pass under a strap. The router's own count agreed: in the
spine and in the east column 10.6 of the 15 vertical tracks of a gcell were blocked on both layers,
which left 4.4 free where the hub's Metal4 wires needed up to 13.

Fix
---

``flow/dbf_chip/power_grid.tcl`` now limits the rail connection to four columns of cuts
(``add_pdn_connect -max_columns 4``), a stack 1.5 um wide, as the beam's grid has done since
``runs/dbf_beam_grt_congestion.rst``. ``flow/dbf_chip/rail_vias.tcl``, which runs
after the grid is built, then keeps one stack in four along each long rail and always the first and
last. A rail joins its net's straps every 112 um, and a cell's current runs at most 56 um along the
rail to a stack. Rails with fewer than seven stacks keep them all, so the rails of the west strip and
of the channels are unchanged. The straps, the rings, the pad straps and the
ties are also unchanged, so the beams are fed as before.

The variants were first compared on the grid alone, built on the 1.3.1 floorplan and read by the
router with no layer adjustment (blocked tracks of a gcell, spine and east column):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail stacks
     - Metal2, Metal4
     - Metal3
     - Metal5
   * - 24 cuts a level at every strap (1.3.1)
     - 10.6, 10.5 of 15
     - 1.2, 1.0 of 17.2
     - 3.1, 2.9 of 17.2
   * - split into single cuts 0.96 um apart
     - 9.4, 9.2
     - 1.2, 1.0
     - 3.1, 2.9
   * - 2 columns
     - 1.8, 1.2
     - 0.9, 0.6
     - 2.1, 2.0
   * - 4 columns
     - 2.6, 2.1
     - 0.9, 0.7
     - 2.5, 2.2
   * - 4 columns, one stack in two
     - 1.6, 1.2
     - 0.6, 0.4
     - 1.4, 1.3
   * - 4 columns, one stack in four
     - 1.1, 0.8
     - 0.5, 0.3
     - 0.8, 0.9

The single cuts fall between the routing tracks and gain little. Two columns gain little over four
and double the resistance.

Attempts
--------

Each attempt is ``make chip-route`` with ``FLOW_THREADS=4`` on the layout scripts of release 1.3.1,
from the synthesized netlist and the beam views of the 1.3.1 record build, then ``make
chip-route-usage`` on its ``5_1_grt.odb``. The layer adjustments stay those of release 1.2 (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Global route
     - 1.3.1
     - 1: 4 columns
     - 2: one in two
     - 3: one in four
   * - First route, edges over the adjusted capacity
     - 12,846
     - 714
     - 7,850
     - 451
   * - After repair and antenna repair (saved)
     - 12,560
     - 918
     - 7,159
     - 270
   * - of them Metal2, Metal3, Metal4, Metal5
     - 4,753, 2,422, 4,466, 919
     - 23, 594, 1, 300
     - 784, 3,765, 49, 2,561
     - 1, 198, 0, 71
   * - Edges over the real capacity
     - 3,399
     - 0
     - 920
     - 0
   * - Wirelength (um)
     - 2,274,933
     - 2,050,020
     - 2,849,018
     - 2,037,175
   * - Placement buffers removed in the clock tree stage's setup repair
     - 1,536
     - 1,847
     - 0
     - 1,831
   * - Detailed route, violations
     - 0
     - 0
     - 0
     - 0

Attempt 1 cleared every edge over the real capacity. What was left of the adjusted capacity lay
in the middle of the spine (x 1300 to 1900 um) on the horizontal layers, where the stacks' pads
still block Metal5 and Metal3 tracks.

Attempt 2 took the other branch of the setup repair after the clock trees. Its grid moved the
placement a little, and the beam reset pin ``u_beam2/rst_n`` came out at +0.373 ns, under the
repair's 0.4 ns margin. The repair then sized cells for that pin and took back the rebuffering that
removes the placement's long-wire buffers, so the chip kept 1,847 more buffers, 39% more wire and far
more overflow. The grid's own effect was measured apart: the global route of attempt 1's database
after the clock trees, with and without the thinning, went from 674 to 337 edges over the adjusted
capacity (one stack in two) and to 211 (one in four). Attempt 3 took the usual branch.

Track use of attempt 3 against 1.3.1 (real reading of ``make chip-route-usage``, per gcell edge,
wires on the layer):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Region, layer
     - Free tracks, 1.3.1
     - Free tracks, 3
     - Wires in 3, mean
     - Wires in 3, 95%
     - Wires in 3, most
   * - Spine, Metal2
     - 4.4
     - 13.9
     - 2.6
     - 5
     - 5
   * - Spine, Metal4
     - 4.4
     - 13.9
     - 3.7
     - 8
     - 12
   * - Spine, Metal3
     - 15.9
     - 16.7
     - 6.4
     - 9
     - 11
   * - Spine, Metal5
     - 14.0
     - 16.3
     - 9.3
     - 13
     - 15
   * - East column, Metal4
     - 4.5
     - 14.2
     - 4.6
     - 9
     - 12

The spine is x 590 to 2259 um and y 1711 to 1891 um here, the east column y 1300 to 2300 um. Summed
over the spine's 25 gcell rows, a 200 um column of the spine carries these wires against the
adjusted and the real tracks:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Spine from x (um)
     - Metal3, 1.3.1
     - Metal3, 3
     - Metal5, 3
     - Metal4, 3
   * - 1000
     - 162 / 196 / 398
     - 134 / 199 / 418
     - 185 / 332 / 406
     - 94 / 278 / 346
   * - 1200
     - 200 / 196 / 398
     - 176 / 199 / 418
     - 254 / 335 / 409
     - 126 / 280 / 349
   * - 1400
     - 249 / 197 / 399
     - 191 / 200 / 419
     - 288 / 335 / 410
     - 136 / 284 / 353
   * - 1600
     - 264 / 196 / 398
     - 197 / 199 / 417
     - 303 / 334 / 408
     - 126 / 281 / 350
   * - 1800
     - 223 / 196 / 398
     - 197 / 199 / 416
     - 291 / 332 / 406
     - 86 / 278 / 346
   * - 2000
     - 178 / 196 / 398
     - 167 / 199 / 418
     - 246 / 332 / 406
     - 66 / 277 / 346

Each entry is wires / adjusted tracks / real free tracks. The remaining 270 edges lie in the columns
from 1200 to 2000 um, all on Metal3 and Metal5 by one or two tracks, where the hub's Metal3 wires
fill the half of Metal3 that the adjustment leaves. Most of the hub is the input FIFO (128,686 of
its 205,374 um2 of cells are FIFO registers, placed from x 600 to 2100 um), whose word-wide write
and read buses run along the spine. In every column the real free tracks exceed the wires, by a
third or more on Metal5 and twice on Metal3.

Metal4 tracks in the saved database
-----------------------------------

The track grids saved in the chip's databases and DEFs are those of ``flow/common/tracks.tcl`` on
every layer and at every stage (Metal1 to Metal5 0.48 by 0.42 um, TopMetal1 2.28 um, TopMetal2
4 um). The closer Metal4 tracks were the gcell capacity of the saved global route. In 1.3.1 the
router warned at the seventh extra round of the congested first route that the tracks could not
carry the wires, and routed again with Metal4 at the least pitch that its rules allow (570,178 to
662,447 tracks, ``tools/logs/dbf_chip_spine_tracks.txt``). With the rail stacks narrowed the
first route is no longer that full, the warning does not come in attempts 1 and 3, and the saved
Metal4 capacity is that of the 0.48 um grid (3,191,240 gcell tracks, as on Metal2, against 3,690,674
in 1.3.1). The router has an option that forbids the closer tracks. It is not set, because nothing
calls for it now, and an option of the router's own would belong under ``tools/``.

Timing, supply and sign-off
---------------------------

Attempt 3 was taken through ``make chip-gds`` and ``signoff run signoff/dbf_chip.toml --only
slack,grid,routing,ir,electrical --out build/so_only -j 4``, which passed all five checks. The
detailed route ended with no violation, ``make chip-check-routed`` and ``make chip-check-floorplan``
passed (the fences start at 68%). The router's solve is that of ``make ir-split-router`` on the
sign-off run's instance powers. Its last step stopped on a figure that a partial run does not
write (``power_mw``), so the top cells' drops below are read from its solve with the check's own
reader. The electromigration figures are the branch currents of the same solve in the circuit
simulator (``scripts/em_currents.py``), scaled by ``scripts/check_em.py`` to 1.25 times the peak.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3.1 (``runs/chip_grid_drop.rst``)
     - Attempt 3
   * - Setup, chip, sign-off
     - +0.943 ns
     - +1.313 ns, ``u_core.u_resets.beam_rst_q[0]`` to ``u_beam0``
   * - Hold, chip, sign-off
     - +0.109 ns
     - +0.132 ns, ``ebus_data[33]`` to ``g_capture[33].u_capture.bit_fall`` (fast)
   * - Static drop, sign-off, VDD and VSS
     - 6.33, 6.53 mV
     - 7.32, 6.78 mV (0.61%, 0.57%)
   * - Static drop, router, top cells, VDD
     - 8.36 mV, west strip
     - 9.12 mV at (1436.2, 1803.1), spine beside the channel
   * - Static drop, router, top cells, VSS
     - 9.31 mV, west strip
     - 9.42 mV at (395.8, 567.0), west strip
   * - Worst supply wire at 1.25 times peak
     - 24.1%, VDD Metal1 at the core's east edge
     - 24.5%, VDD Metal1 beside a kept stack at (1500.0, 1803.1)
   * - Worst rail via stack at 1.25 times peak
     - under 6%
     - 5.6%, 0.089 mA in 4 cuts a level
   * - Signal wire, sign-off (um)
     - 1,758,688
     - 1,584,427

The drops stay within the chip's 0.9% share (10.8 mV), with 1.68 mV left on VDD and 1.38 mV on
VSS in the router. Where the beams' current crosses the west strip the rails keep all their stacks,
so VSS moved by 0.11 mV. The hub's rails now carry a cell's current up to 56 um to a stack, and the
worst VDD point moved from the west strip to the hub beside the channel, 0.76 mV above the 1.3.1
figure. Setup and hold both rose with the new placement. The bus-side FIFO path of 1.3.1
(``u_core.u_deser.history`` to ``u_core.u_fifo.g_entry[*].stored``) is not among the 25 worst hold
paths at the fast corner, which begin with a capture flop and the deserializer's own history at
+0.132 to +0.133 ns. Hold was not repaired in this work, so the figure follows the placement.

What was not checked
--------------------

* The router's drop on the TopMetal1 over each beam (the second half of ``make ir-split-router``)
  was not run, because the partial sign-off run gives no ``power_mw``. The beams are fed through
  the TopVia2 arrays of the TopMetal2 straps, which this change does not touch.
* Electromigration was read on the sign-off load scaled to 1.25 times the peak, not on a ``make
  peak-power`` run.
* DRC, LVS and the other sign-off checks were not run on this layout.
* Attempt 2's layout was not taken further. The branch of the clock tree stage's setup repair can
  flip again on any change that moves the placement, and then brings back about 1,800 buffers and
  39% more wire. The count of buffers that this repair removes, in ``4_1_cts.log``, shows the
  branch.
* 270 edges stay over the adjusted capacity, so the row in ``signoff/pending`` stays with this
  figure. Lowering the hub's utilization is barred by the floorplan check's 68%, and a split of the
  FIFO into the east column would lengthen its buses.
