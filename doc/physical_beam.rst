Beam partition layout
---------------------

``dbf_beam`` is hardened once and placed four times in ``dbf_chip``. This part describes the block
as it is laid out in its own orientation (R0, the copy ``u_beam0`` in the south-west corner of the
core): its outline, the sample memories, the pins, the power grid and its decap cells, the port
budgets, the scan chain, the clock tree, routing and the views handed to the top. In R0 the outer
edge of the block is south and the spine edge north, and the corner that faces the hub is the
north-east one. The copies in MY, MX and R180 bring the same edges and corner to the hub.

The block is built by the flow in ``flow/dbf_beam`` from the constraints in ``constraints/``. The
tools behind each step are listed in ``tools/README.rst``.

Outline
~~~~~~~

The outline follows from the synthesized area at 62% utilization, counting cells and macros over
the whole block. The width is set by the row of four memories along the outer edge, and the height
then follows from the area. It was derived again at RTL freeze from the frozen synthesis.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Quantity
     - Value
     - Unit
   * - Cell area after synthesis (46,847 cells)
     - 698,368
     - um2
   * - Four memories, 236.80 x 118.78 um each
     - 112,508
     - um2
   * - Block area needed at 62%
     - 1,307,865
     - um2
   * - Width: four memories (947.20 um) and five gaps of at least 10 um, rounded to 2,084 sites of 0.48 um
     - 1000.32
     - um
   * - Height: 1,307,865 / 1000.32 = 1307.45 um, rounded up to 346 rows of 3.78 um
     - 1307.88
     - um
   * - Block area (at most 1,312,000 um2 by the limits' goal)
     - 1,308,299
     - um2
   * - Utilization of the frozen netlist
     - 62.0
     - %

The block has no ring. The cell rows fill the outline except for the top row, so the core ends at
y = 1304.10 um while the die reaches 1307.88 um. A rail on the die edge would put half of itself and
its vias to the TopMetal1 straps outside the block, where they reach into the top's channel. The
3.78 um band under the pin row holds only the pins and their wires. Scan cells raise the
utilization to 66.7% before global placement (a scan flop is 14.5 um2 larger than its plain twin),
placement buffering to 70.0%, and the clock tree and its repairs to 72.1% (``make beam-final`` of
22 December 2026, ``runs/outline_freeze.rst``). The placement target density is therefore
0.78. If the RTL changes after freeze, you must derive the height again from the synthesis area and
set ``DIE_AREA`` and ``CORE_AREA`` (one row lower) in ``flow/dbf_beam/config.mk``.

Sample memories
~~~~~~~~~~~~~~~

The four ``RM_IHPSG13_1P_256x16_c2_bm_bist`` macros stand in one row on the outer edge, flush with
it, with equal gaps between them and at both ends. All their signal pins lie on the macro's bottom
edge, so the macros are mirrored (MX) to turn those pins up toward the logic, where each memory's
read-data register sits beside its pins. No region holds the logic to a place. At placement the
interpolator, derotator, slicer and error units gather along the spine edge, and the four lanes and
the combiner lie in the middle of the block, between them and the memories.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``g_memory[0].u_sram.u_macro``
     - 10.56
     - 0
     - MX
   * - ``g_memory[1].u_sram.u_macro``
     - 257.92
     - 0
     - MX
   * - ``g_memory[2].u_sram.u_macro``
     - 505.28
     - 0
     - MX
   * - ``g_memory[3].u_sram.u_macro``
     - 752.64
     - 0
     - MX

A placement blockage covers the whole width from the outer edge to 10 um above the memories
(y = 128.78 um). It keeps the pin access band above the macros free of cells, and the cell rows in
that band are removed, because the short rows between the memories could not reach the grid. The
script ``flow/dbf_beam/macros.tcl`` finds the memories by their master and sorts them by name.

Pins
~~~~

All signal pins are on the spine edge, 1.92 um (four tracks) apart, and alternate between Metal4 and
Metal2, starting with the clock on Metal4. Each layer then holds a pin every 3.84 um. In release 1.0
every pin was on Metal4 at 1.44 um, and the chip's global route put most of its over-capacity edges
on the vertical layers in the spine, where the four copies' pin rows meet the hub (see
``runs/pin_plan.rst``). The clock, broadcast and symbol pins stand at the hub corner, so that in all
four copies they lie within about 110 um of the corner that faces the hub. The script ``flow/dbf_beam/pins.tcl`` orders the pins by group, then
by bus name and bit.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Order
     - Pins
     - x in R0 (um)
   * - 1
     - ``clk_core``
     - 990.24
   * - 2
     - ``bc_valid``, ``bc_first``, ``bc_norm[11:0]``, ``bc_data[8L-1:0]``
     - 988.32 westward
   * - 3
     - ``sym_valid``, ``sym_lock``, ``sym_data[7:0]``
     - after the broadcast pins
   * - 4
     - ``rst_n``, ``cfg_*``, ``bist_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - westward from there

At L = 4 the 135 pins reach from x = 990.24 um to x = 732.96 um. The bus width changes with L, and
the script places whatever ports the netlist has.

The registers at the pins are held beside them. ``flow/dbf_beam/pin_registers.tcl`` finds every
flop whose D pin is wired to a data input or whose Q pin drives an output, and fences these flops
into a band that spans the pin row and reaches 70 um into the block. Without the fence the placer
pulled them toward their loads, up to 1.9 mm from their pins, so the top would have driven the
whole distance. The reset and the test controls have no pin register and stay outside the band.

Power grid
~~~~~~~~~~

The grid is defined in ``flow/dbf_beam/grid.tcl``. The block's supply pins are its TopMetal1 straps,
on which the top lands its TopMetal2 straps. Signals use Metal2 to Metal5.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 20 35

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Role
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - cell rails
   * - Metal5
     - horizontal
     - 1.8
     - 37.8
     - straps across the block and over the memories
   * - TopMetal1
     - vertical
     - 6.0
     - 40.0
     - block supply pins, full height

The memories' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are upright Metal4 bars, and the
Metal5 straps cross them with vias. Each Metal5 strap lies midway between two cell rails, every ten
rows, because a strap over a rail would block that rail's via stack to TopMetal1. The rails connect
to TopMetal1 directly, through via stacks four cuts wide. A stack as wide as the 6 um strap closed
the Metal2 and Metal4 tracks under a third of the block's width, and global routing overflowed
there (``runs/dbf_beam_grt_congestion.rst``). Sign-off holds the static drop inside the block to
0.6% of the supply. The routed block drops 0.08% (0.93 mV) at the workload's power, with every
strap fed along its whole length.

Decap cells
~~~~~~~~~~~

Before detailed routing, ``flow/dbf_beam/decaps.tcl`` fills every free stretch of the rows with the
kit's decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``), and the gaps under four sites with
fill cells, as the chip's flow does. The router then keeps its Metal1 clear of them. Decap cells
placed after routing, in the flow's fill step, can break the kit's rule M1.b against the wires, so
that step places plain fill only and now finds every site taken.

The decaps take whatever the placed cells leave, so their amount follows from the placement. A
cell's capacitance is that of its two gates held across the supply, from an AC analysis of the
kit's cell netlist with the typical models at 1.2 V and 25 C. The figures are those of the layout
in ``runs/dbf_beam_decaps.rst``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Value
     - Unit
   * - Free sites after detailed placement, 0.48 x 3.78 um each
     - 174,964
     - sites
   * - Free area
     - 317,455
     - um2
   * - ``sg13g2_decap_8`` (3.36 um wide, 12.70 um2, 35.5 fF)
     - 19,051
     - cells
   * - ``sg13g2_decap_4`` (1.92 um wide, 7.26 um2, 17.9 fF)
     - 5,299
     - cells
   * - Decap area, 24,350 cells
     - 280,421
     - um2
   * - Share of the free area
     - 88.3
     - %
   * - Capacitance added, 19,051 x 35.5 fF + 5,299 x 17.9 fF
     - 771
     - pF
   * - Capacitance switched each cycle in the workload, 48.5 mW / (1.44 V2 x 155 MHz)
     - 217
     - pF

The remaining 11.7% of the free area lies in gaps of one to three sites (7,821 ``sg13g2_fill_1``
and 6,295 ``sg13g2_fill_2``), which no decap cell fits. The decaps hold 3.5 times the charge that
the workload switches in a cycle, and 16 times that of the clock tree (11.0 mW, 49 pF). Their
leakage at the typical corner is 0.017 mW in all (0.7 nW a cell). The supply current at 1.25 times
the peak rises by 0.1%, and the worst electromigration branch stays at 12.6% of the DC limit.
Sign-off's solver reads 0.84 mV of static drop, against 0.78 mV without decaps, while the router's
network keeps its 1.09 mV at 1.25 times the peak. Sign-off has no check of dynamic drop, so the
supply noise that the decaps save is not measured. The netlists leave the decaps out as they do
fill, and the floorplan check reads the placed block, before the decaps go in.

Port budgets
~~~~~~~~~~~~

Every input except the reset and the two test controls has a register at its pin, and every output
comes from a register at its pin. The top does the same at its side, so a boundary path holds one
clock-to-output, the buffers and wire between the two pins, and one setup. The 6.25 ns that remain
of the 6.45 ns cycle after the setup uncertainty are shared about evenly between the two levels.
Budgets count from the mean clock arrival at the beam's registers (sign-off's ``at_mean_arrival``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Ports
     - Max (ns)
     - Min (ns)
     - Reason
   * - inputs
     - 3.0
     - 0.1
     - the top's clock-to-output and wire, which leaves the beam 3.25 ns to its pin register; the
       minimum is a little under the fastest clock-to-output of the top's register
   * - ``rst_n``
     - 1.5
     - 0.1
     - no pin register: the reset fans out to every flop, so the beam keeps 4.75 ns for its buffer
       tree, and the top drives it from a register beside the pin corner
   * - outputs
     - 3.0
     - -0.1
     - the top's wire and setup; the minimum holds the data 0.1 ns past the edge for the top's
       capture register
   * - ``test_mode``, ``scan_en``
     - none
     - none
     - held by case analysis in each mode

Inputs are driven by ``sg13g2_buf_4``, the clock by ``sg13g2_buf_8``, and each output drives
20 fF. At placement the beam used 0.19 ns of its 3.25 ns on the slowest input, 0.81 ns on the
slowest output and 3.08 ns of its 4.75 ns on the reset tree.

Modes
~~~~~

Functional mode (``constraints/dbf_beam_func.sdc``) runs ``clk_core`` at 6.45 ns with ``test_mode``
and ``scan_en`` at 0. Shift mode (``constraints/dbf_beam_shift.sdc``) runs it at 40 ns with both at
1, so every flop shifts, the clock gates stand open and the memories are idle. Both modes share the
derates and budgets in ``constraints/dbf_beam_budgets.sdc``: 5% early and late on cells and nets,
and 0.2 ns setup and 0.05 ns hold uncertainty.

Scan chain
~~~~~~~~~~

Scan cells replace the flops right after the floorplan (``flow/common/scan_swap.tcl``), and each
one first shifts its own output. After global placement, ``flow/common/scan_stitch.tcl`` joins all
6,273 flops of ``clk_core`` into one chain from ``scan_in`` to ``scan_out``. It orders them in
columns across the block, up one column and down the next, and ends on the column nearest
``scan_out``. The column count balances the column length against the steps across a column, and
the chain's links add up to about 100 mm of wire. The tie cell that held ``scan_out`` low in the
RTL is removed, and both scan ports get a buffer of their own.

The same script serves the top, with a chain for each clock. There it takes the flops of a falling
edge first, and it puts each synchronizer's second stage right behind its first, so that a first
stage feeds nothing but its second stage. The beam has no synchronizer.

``scan_en`` reaches every flop's scan enable and every clock gate's test enable, through a buffer
tree that repair builds for the fanout limit. The port itself gets no buffer of its own, because it
is held constant in both modes. Sign-off compares the layout with
the RTL with ``scan_en`` at 0 and leaves ``scan_out`` out (``[[inserted]]`` in
``signoff/dbf_beam.toml``).

Clock tree
~~~~~~~~~~

The tree is built after placement with the settings in ``flow/dbf_beam/clock_tree.mk``. Sink
clusters hold at most eight registers, the kit's fanout limit. The skew bound of 0.15 ns keeps the
tree from trading skew for slack: without it the 76 clock-gate branches were balanced coarsely and
the registers spread over 646 ps, which fails the port-register rule. After the tree,
``flow/dbf_beam/clock_tree.tcl`` reads the constraints again, so that the port budgets count from
the registers' mean clock arrival, then repairs setup and hold at the slow and fast corners and
legalizes.

From revision 3 the repairs after the tree and at global route estimate wires from the kit's
extraction rules, as the chip's do. With the platform's layer values the beam's worst paths read
about 0.7 ns better than at sign-off, so the repair saw no work on a weight-select path that ended
at +0.247 ns once the larger spare groups moved the placement. Setup is repaired to 0.7 ns of slack
on these estimates, which read within 0.1 ns of sign-off, and at 0.4 ns the beam ended at +0.37 ns.

Hold repair keeps 0.1 ns above the 0.05 ns hold uncertainty. The memories' address and data pins
need 0.71 ns of hold at the slow corner, and their wires came out up to 0.09 ns faster once
extracted than the estimate that repair works from, so the flow asks 0.1 ns more at the memories'
clock pins (0.05 ns up to 1.3.1, which left a memory's address pin at +0.047 ns with the revision 3
spares). This extra margin stays in the flow's own constraints and is not part of
``constraints/dbf_beam_func.sdc``.

Routing
~~~~~~~

Signals are routed on Metal2 to Metal5. Metal1 carries only the cells' pins and rails, and
TopMetal1 the supply straps. Global routing keeps 55% of Metal2, 50% of Metal3 and 15% of Metal4
and Metal5 in reserve for the detailed router (the beam lowers the shared 65% on Metal2 in
``flow/dbf_beam/global_route_setup.tcl``). Antennas are repaired after global routing with a 30%
margin below the limits, so that the detailed routes seldom need another round. The decap cells
go in before detailed routing (see Decap cells), so the flow's fill step after it finds no free
site.

Spare cells
~~~~~~~~~~~

After the scan chain is stitched on the first global placement, ``flow/common/spares.tcl`` adds 35
groups of spare cells (1,400 cells, 15,050 um2) so that every one of the 6,273 registers is within
140 um of a group's site (``make place``, 24 December 2026, commit ``4eb4b5b``). A group holds four
NAND4, two NOR4, eight NAND2, four NOR2, six inverters, two XOR2, a 2:1 multiplexer, a buffer, two
flops on ``clk_core`` with their reset pins tied high, eight tie-low cells and two tie-high cells.
The beam has one clock, so every group has its flops on it. The method, the mix and the coverage
check are described in ``doc/physical_chip.rst`` (Spare cells and the revision code). The groups fit
in release 1.0's outline, and the start utilization stays that of the frozen netlist. Placement
adds 10.4 points to it (9.8 with the smaller groups of 1.3.1), within the floorplan check's 13.

Views for the top
~~~~~~~~~~~~~~~~~

``make beam-routed-views`` writes the abstract and the three timing views from the final block into
``build/beam_flow/views``: ``dbf_beam.lef``, ``dbf_beam_slow.lib``, ``dbf_beam_typ.lib`` and
``dbf_beam_fast.lib``. Each corner is written in a session of its own, with only that corner's
libraries loaded, because a session with several corners gives every view the slow corner's
clock-to-output. The constraints are the functional ones without their driving cells, which would
otherwise be counted into every arc. The clock is propagated through the tree and the wires are
read from that corner's own extraction, ``dbf_beam_CORNER.spef`` in the same folder, which
``scripts/extract.tcl`` writes with the kit's nominal rules and the capacitance scaled by 1.12 (slow),
1.0 (typical) or 0.88 (fast), the resistance kept nominal. Sign-off takes its slow and fast corners
the same way, and the hand-off's SPEFs and flat timing come from the same script. Before the block is routed, ``make beam-views`` writes the same
files from the placed block with an ideal clock into ``build/beam_flow/views_placed``, a folder of
their own, so that neither set can replace the other. The chip's flow reads only the routed views.
``scripts/check_beam_views.py`` refuses a set of views by its content before the chip's synthesis,
its clock trees, its sign-off and the hand-off: a routed abstract carries the antenna areas of the
wires on its pins, and a routed timing view carries the clock tree's insertion delay (about 1.0 ns
at the slow corner), while the placed views have neither. ``make beam-views-cases`` shows it
refusing the placed, tree-less and incomplete sets in ``tests/cases/beam_views``.

The GDS and the DEF of the final block are
``build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.gds`` and ``6_final.def``, beside the
final netlist (``6_final.v``) and parasitics (``6_final.spef``).

Flow
~~~~

Run these from the project's root. Each target starts from the database of the stage before and
also saves that stage as DEF in ``build/beam_flow``, so a change to the routing settings does not
redo the placement. The settings are grouped by stage: ``config.mk`` (design, floorplan,
placement, scan), ``clock_tree.mk`` and ``route.mk``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``beam-synth``
     - ``build/beam_flow/synth/dbf_beam.v`` and its reports
   * - ``beam-floorplan``
     - memories, pins, pin-register fence, scan cells and grid, saved as
       ``build/beam_flow/dbf_beam_floorplan.def``
   * - ``beam-place``
     - placement with the scan chain and setup repair, ``build/beam_flow/dbf_beam_placed.def``
   * - ``beam-views``
     - abstract and timing views of the placed block
   * - ``beam-early``
     - sign-off's early checks of constraints on the placed block
   * - ``beam-image``
     - ``doc/images/dbf_beam_placed.png``
   * - ``beam-cts``
     - clock tree with repair at both corners, ``build/beam_flow/dbf_beam_cts.def``
   * - ``beam-grt``
     - global route with repair and antenna repair, ``build/beam_flow/dbf_beam_grt.def``
   * - ``beam-route``
     - decaps, detailed route and fill, ``build/beam_flow/dbf_beam_routed.def``
   * - ``beam-final``
     - final database, extraction, netlist, ``6_final.def`` and ``6_final.gds``
   * - ``beam-routed-views``
     - abstract and timing views of the final block
   * - ``beam-routed-image``
     - ``doc/images/dbf_beam_routed.png``
   * - ``beam-slack``
     - sign-off's timing and electrical checks of the final block
   * - ``beam-signoff``
     - the whole sign-off run, into ``build/beam_flow/signoff``

A new netlist restarts the flow from the floorplan. A stage removes the results of every later one
before it runs, and holds a lock on the flow's work folder while it does, so two makes of the beam
wait for each other.

Results
~~~~~~~

These figures come from one pass of the flow with the committed settings, run stage by stage on
22 December 2026 on the 46,847-cell netlist. The stage figures are the flow's own, on estimated
wires, and each is the worst over the slow and fast corners. The last column is sign-off's, on the
extracted block, from its second whole run (``runs/dbf_beam_signoff_first.rst``), in which every
check but the record of figures passed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Detailed route
     - Sign-off
   * - Worst setup slack (ns)
     - +0.562
     - +0.532
     - +0.404
     -
     - +0.332
   * - Worst hold slack (ns)
     -
     - +0.101
     - +0.101
     -
     - +0.063
   * - Total negative slack (ns)
     - 0
     - 0
     - 0
     -
     - 0
   * - Routing overflow (gcell edges)
     -
     -
     - 0
     -
     -
   * - Router violations
     -
     -
     -
     - 0
     - 0
   * - Antenna violations
     -
     -
     - 0
     - 0
     - 0
   * - Clock skew (ps)
     -
     - 145
     -
     -
     - 162

The flow pads every hold path to its 0.1 ns margin, so its hold slack sits just above that. Setup slack is always set by the slow
corner and hold by the fast one. At sign-off the worst setup path runs in lane 3, from
``stage1_weight_q`` into the product ``stage2_qq``, and the worst hold path ends on a memory's
BIST address pin. The registers on port paths lie within 92 ps of their mean clock arrival, against
the 500 ps that sign-off allows with the memories on the tree.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (sign-off)
     - Value
   * - Cells after synthesis
     - 46,847
   * - Cells placed, without fill
     - 52,463
   * - Utilization after placement (cells and memories over the outline,
       ``scripts/check_floorplan.py``)
     - 69.1%
   * - Signal wire (Metal2 to Metal5)
     - 2.10 m
   * - Power in the workload run, typical corner
     - 47.5 mW
   * - Static drop, worst of VDD and VSS
     - 0.077% (0.93 mV)
   * - Clock latency, mean at the slow corner
     - 1.13 ns

.. figure:: images/dbf_beam_routed.png
   :width: 60%

   The routed block in R0, with the memory row at the bottom and the pins at the top right. Drawn
   by ``make beam-routed-image`` (``flow/dbf_beam/draw.tcl``) on 22 December 2026 from the final
   layout of the 46,847-cell netlist.

Revision 3 layout plan
~~~~~~~~~~~~~~~~~~~~~~

Through 1.3.1 the beam filled its free sites with plain fill cells after detailed routing, since
decap cells placed there break rule M1.b against the router's Metal1, and the beam had no decap. In
revision 3 the beam places decap cells before detailed routing, as the chip does, so that the router
keeps its Metal1 clear of them. Fill cells close only the gaps that no decap fits.

Decaps change neither the netlist nor the placement. The new spare groups of revision 3
(``doc/physical_chip.rst``, Spare groups) take more of the free area than those of 1.3.1, so the
counts below, read on the 1.3.1 placement, fall by the area of the added spares and are counted
again on revision 3's placement (``runs/dbf_beam_decaps.rst``). On the 1.3.1 placement the free
area is 174,964 sites (317,455 um2), and the decaps take about 88% of it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Count
     - Area (um2)
     - Capacitance (pF)
   * - ``sg13g2_decap_8`` (12.70 um2, 35.5 fF)
     - 19,051
     - 241,948
     - 676
   * - ``sg13g2_decap_4`` (7.26 um2, 17.9 fF)
     - 5,299
     - 38,471
     - 95
   * - Total
     - 24,350
     - 280,421
     - 771

The capacitance of each cell is from the circuit simulator on the kit's cell netlists (typical
models, 1.2 V, 25 C). The beam switches about 217 pF a cycle at the workload (48.5 mW at 1.2 V and
155 MHz) and its clock network about 49 pF, so the decaps hold about 3.5 times a cycle's charge.
Their leakage is about 0.02 mW. The beam's drop and electromigration are measured again with them
(``runs/dbf_beam_decaps.rst``).
