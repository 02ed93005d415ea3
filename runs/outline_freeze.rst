Both levels on the outlines of the frozen netlist
=================================================

These runs took both levels from an empty build folder to routed layouts on the outlines that the
starting utilizations give for the frozen RTL, on 22 December 2026. The limits' goals are at most
1,312,000 um2 for ``dbf_beam`` and 11,050,000 um2 for ``dbf_chip``. Every run was ``make`` of the
flow's targets with ``FLOW_THREADS=8`` (trials at 4) from commit ``77d2c39`` onward, the commits
named below.

Outlines
--------

The frozen synthesis gives 698,368 um2 of cells and 112,508 um2 of memories. At 62% that needs
1,307,865 um2, so with the width of 1000.32 um set by the memory row the beam is 346 rows tall,
1000.32 x 1307.88 um (1,308,299 um2). The chip's core is then 751 rows tall and the die
3101 x 3562 um (11,045,762 um2). Both derivations are in ``doc/physical_beam.rst`` and
``doc/physical_chip.rst`` (commit ``78b1d6a``).

.. list-table:: Beam utilization by stage, ``make beam-final``, new outline
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Utilization
   * - Floorplan, synthesized netlist
     - 62.2%
   * - Global placement, scan cells in
     - 66.7%
   * - Detailed placement
     - 70.0%
   * - Clock tree and global route
     - 72.1%

On the old outline the same netlist stood at 60.2% at the floorplan, 66.9% with the scan cells and
69.1% after placement (``doc/physical_beam.rst`` of commit ``77d2c39``).

The beam's global route ends with one edge one track over its adjusted capacity, with tracks free,
and its tightest area is 106% of what detailed routing can fill at (835, 1109) um, next to the
pins. Detailed routing ended with no violation.

Beam setup
----------

On the new outline the beam's worst setup path at the slow corner fell to +0.250 ns after routing
(``signoff run --only slack,electrical``). It runs from ``u_ctrl.comb_index[0]`` through a chain of
eleven single-strength buffers that the placement repair built for the select's fanout into the
lanes, and ends in a ``nand3_1`` that drives 61 fF into ``g_lane[0].u_lane.stage1_weight_i[1]``. The
flow's repairs after the clock tree and after global routing stopped at zero slack on the
estimates. With ``SETUP_SLACK_MARGIN = 0.4`` they go on to 0.4 ns (commit ``caf6e47``).

.. list-table:: Beam slack in ns, the command's extraction
   :header-rows: 1
   :widths: 50 25 25

   * - Layout
     - Setup (slow)
     - Hold
   * - Last signed-off layout, old outline
     - +0.332
     - +0.063
   * - New outline, repair to zero
     - +0.250
     - +0.078
   * - New outline, repair to 0.4 ns (``make beam-signoff``)
     - +0.495
     - +0.065

Both layouts on the new outline end at 72.1% after global routing.

Dead inverter
-------------

Each beam kept one inverter without a load (``rebuffer6874`` in the last signed-off layout). Its
count by stage showed four such cells after global placement and none before. The timing-driven
global placement buffers the nets that a scan cell's own output holds on its scan input until the
chains are stitched, and the stitch then moves those scan inputs to the chain. The repair after the
clock tree removed three of the four, and one inverter stayed to the final netlist.
``flow/common/scan_stitch.tcl`` now removes every buffer and inverter that the stitch leaves without
a load, back to the last cell that still has one, and stops with an error if any other cell is left
without a load. It removed four at the beam and none were left after placement or in the final
netlists of both levels (commit ``78b1d6a``).

Final netlists
--------------

The flow's final netlist left out the antenna diodes and the bond pads, which its SPEF and GDS
hold. ``flow/common/final_netlist.tcl`` writes it again after the final report with every cell that
has a signal pin, and the supply pads (commits ``78b1d6a`` and ``5360fec``). The chip's netlist now
names 101 bond pads and 568 antenna diodes, as its DEF and SPEF do. The equivalence proof of the
chip takes the bond pads off with the scan output pads, and passed on the routed chip.

Chip routing
------------

The first chip on the new die left one router violation, a TopMetal2 notch of 1.12 um between a VDD
core strap (y 3032.88 to 3042.88) and the east VDD pad strap beside it (y 3044.00 to 3074.00):

.. code-block:: text

   [WARNING DRT-9910] 1 violations are left after 13 rounds; this layout does not close.
   1 at ( 2761.80 3042.88 ) - ( 2775.80 3044.00 ): pins or wires hemmed in by obstructions or supply wires

The pad straps kept 2 um from the other net's core straps only. They may now overlap a strap of
their own net or keep the same 2 um from it (commit ``14f8f55``).

Earlier chips failed global routing (``GRT-0116``) in five of nine runs, each time after a change of
the grid at the floorplan, with the beams' spine edges as the failing areas
(``runs/dbf_chip_signoff_first.rst``). The overflow that the router reports on these outlines lies
in the spine between the four pin corners of the beams and in the east column beside the spine.
In the congestion report of run 3, 82% of the 15,187 tracks over adjusted capacity fall in the band
from y = 1600 to 2000 um between x = 1000 and 2740 um, and 76% are on vertical edges, where the
wires from the hub enter the beams' pins on Metal4. Every
such edge has free tracks, so no route failed. These global routes were clean in a row:

.. list-table:: Chip global and detailed routes
   :header-rows: 1
   :widths: 28 16 36 20

   * - Run
     - Beam views
     - Global route
     - Detailed route
   * - 1, ``make chip-gds`` (commit ``77d2c39`` with the new outlines)
     - routed
     - 10,223 edges over adjusted capacity, all with free tracks
     - 1 violation (the notch)
   * - 2, after the pad strap change
     - routed
     - 9,184 edges, all with free tracks
     - 0
   * - 3, beam repaired to 0.4 ns
     - routed
     - 10,329 edges, all with free tracks
     - 0
   * - 4, ``make chip-route CHIP_BUILD=build/chip_pv``
     - placed
     - 12,496 edges, all with free tracks
     - 0

Run 3 gave setup +0.840 ns and hold +0.092 ns at the chip's layout checks
(``signoff run --only`` of the CI's layout checks, 13 of 13 passed).

Chip supply ties and repair margins
-----------------------------------

The whole chip run on the layout of run 3 passed IR, but the VSS drop had risen to 0.857% against
0.9% (0.689% on the old die). The final stage's log showed why:

.. code-block:: text

   pad ties: 2 east pad straps bridged to a core strap
   pad ties: 0 links from the north VSS ring to the top core strap

The TopMetal2 core straps were offset from the core's bottom edge, so on the shorter die a VDD strap
came to lie between the top VSS strap and the north VSS ring side, and every link was refused for
crossing it. The grid now takes the offset from the core height, so that the top VSS strap lies 4 um
under the core's top edge, and the ties stop with an error if no link is made (commit ``d4622fe``).
All 59 links and three bridges came back.

A make of the chip alone after that change also rebuilt the beam, because the beam's floorplan
hooks had changed, and it wrote the beam's views from its placement again. The chip built on those
views had negative slack (setup -0.167 ns, hold -0.123 ns) and 11 pF on its clock leaves into the
beams' ``clk_core``, which the placed views load with the whole clock net. The chip's clock tree
stage now stops unless the views come from the final beam (commit ``6c55c20``).

The runs that followed, all from the beam's routed views, with the command's slack check:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Chip run
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - 5, strap offset set, hold margin 0.15 ns
     - +0.819
     - +0.035
     - hold: bus-clock scan link ``u_deser.history`` to ``u_fifo`` entry
   * - 6, hold margin 0.2 ns
     - +0.401
     - +0.123
     - setup: ``bc_data[2]`` through two single-strength buffers into the array power sums
   * - 7, setup margin 0.4 ns
     - +1.050
     - +0.106
     -
   * - 8, rows without strap reach blocked
     - +0.989
     - +0.132
     -

Run 8 is the layout of the final sign-off (``runs/signoff_final.rst``). Its blocked rows follow from
the peak-workload analysis, which found the rail of the south strip's top row under the beams without
a via over 1,064 um and 55.7 mV of VSS drop on the capture flops there in one solver
(``runs/power_peak.rst``). A scan of every Metal1 rail of the chip for stretches over 150 um without
a via found that rail and the three rails just under the keep-out; the beam had none. The rows of
those rails now hold no cell. All eight chip routes of these runs were clean in global routing.

Not checked
-----------

- The weakness of the spine stays: a denser hub or more beam pins could again leave edges without
  free tracks. No change to the pin corners was tried.
- Run 4 stopped after detailed routing, so its timing was not judged.
