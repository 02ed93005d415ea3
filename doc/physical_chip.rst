Chip layout
-----------

``dbf_chip`` is the full chip: a pad ring of IHP SG13G2 3.3 V I/O cells around a core that holds the
four ``dbf_beam`` partitions, the top logic and a keep-out for the sensor macro that chip assembly
adds. The beams are placed as one abstract in four orientations around a horizontal spine. The top
logic fills the spine, two capture strips along the element-bus pads and a column on the east side.

The flow in ``flow/dbf_chip`` builds the chip from the constraints in ``constraints/`` and the beam's
views in ``build/beam_flow/views``. ``tools/README.rst`` lists the tools behind each step. Each
stage starts from the database that the one before it saved:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Stage
   * - ``chip-synth``
     - synthesis of the top, with the beams as instances of their abstract
   * - ``chip-floorplan``
     - pad ring, scan cells, beams, keep-out, fences and grid
   * - ``chip-place``
     - global placement, scan stitching, reset distribution, repair and detailed placement
   * - ``chip-cts``
     - clock trees, then setup and hold repair in both modes at both corners
   * - ``chip-route``
     - antenna diodes at the beams, global route with antenna repair, detailed route and fill cells
   * - ``chip-gds``
     - metal fill, pad ties, final netlist and parasitics, the GDS with the beams and the seal ring,
       and the fill to the kit's densities
   * - ``chip-early``
     - ``signoff run --early`` on the placed chip
   * - ``chip-check-floorplan``, ``chip-check-floorplan-cases``
     - the floorplan and scan check, on the placed chip and beam and on its test cases
   * - ``chip-check-routed``
     - the keep-out and signal-layer check on the final chip DEF
   * - ``chip-signoff``
     - the whole ``signoff run`` of the chip
   * - ``chip-image``
     - the picture below
   * - ``chip-routed-image``, ``chip-grid-image``
     - the pictures of the final chip and of its supply grid, under Routing and Power grid
   * - ``chip-route-usage``
     - the gcell edges of the global route over their adjusted and their real capacity

.. figure:: images/dbf_chip_placed.png
   :width: 80%

   The placed chip, drawn by ``make chip-image`` from the placed DEF of the release 2.1.2 record run
   of ``9cecd05`` (26 December 2026, ``runs/signoff_final.rst``). The grid is hidden. The dark square
   at the top right is the keep-out.

Die and core
~~~~~~~~~~~~

The core is sized from the beam's outline and from the fixed widths of the plan around it. The beam
abstract is 1000.32 x 1307.88 um (``doc/physical_beam.rst``). Each dimension is rounded up to whole
placement sites (0.48 um) and rows (3.78 um).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Value
     - Unit
   * - Core width: west strip 40, two beams 2 x 1000.32, channel 40, east column 300
     - 2380.64
     - um
   * - Core width on the site grid (4,960 sites)
     - 2380.80
     - um
   * - Core height: south strip 40, two beams 2 x 1307.88, spine 180
     - 2835.76
     - um
   * - Core height on the row grid (751 rows)
     - 2838.78
     - um
   * - Margin on each side: seal ring band 70, bond pads 70, pad cells 180, core ring band 40
     - 360
     - um
   * - Die (rounded up to whole microns, so the pad rows take whole fillers)
     - 3101 x 3562
     - um
   * - Core, lower left corner
     - (360, 362.88)
     - um

The east column is 300 um wide because the keep-out is. When the beam outline changes, you must
derive the core again from this table and set ``DIE_AREA`` and ``CORE_AREA`` in
``flow/dbf_chip/config.mk``. The floorplan script stops with an error if the beams, the spine and
the east column no longer fit.

The plan's first floorplan (core 2380 x 2260 um, die 2820 x 2700 um) assumed a beam of 1000 x 1020 um
and no bond pad or seal ring band. The synthesized beam is 326 um taller, which adds 652 um to the
core height.

Pad ring
~~~~~~~~

``flow/dbf_chip/pad_ring.tcl`` places the pad cells that the RTL instantiates, by name, in the order
of the plan. The pads of each edge are spread in equal slots on the 1 um grid, I/O fillers close
every gap, so no two pads abut, and a 70 x 70 um bond pad is placed outside each pad. The RTL's four
corner cells are placed on the corner rows.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 10

   * - Edge
     - Pads, in order
     - Pads
     - Slot (um)
   * - West, south to north
     - ``ebus_clk``, ``ebus_data[0]`` to ``[11]``, IOVDD, IOVSS, ``ebus_data[12]`` to ``[23]``
     - 27
     - 111.0
   * - South, west to east
     - ``ebus_data[24]`` to ``[35]``, IOVDD, IOVSS, ``ebus_data[36]`` to ``[47]``
     - 26
     - 94.7
   * - East, south to north
     - ``obus_data[0]`` to ``[3]``, VDD, VSS, ``obus_data[4]`` to ``[7]``, ``obus_valid``,
       ``obus_clk``, IOVDD, IOVSS, ``clk_core``, ``rst_n``, ``spi_sck``, VDD, VSS, ``spi_csn``,
       ``spi_mosi``, ``spi_miso``, VDD, VSS
     - 24
     - 124.9
   * - North, west to east
     - ``test_mode``, ``scan_en``, ``scan_in[0]``, ``[1]``, VDD, VSS, ``scan_in[2]`` to ``[6]``,
       ``scan_out[0]`` to ``[2]``, VDD, VSS, ``scan_out[3]`` to ``[6]``, IOVDD, IOVSS, VDD, VSS
     - 24
     - 102.5

The three VDD and VSS pairs of the east and north edges are spread along them, so the core supply
enters on both sides of the keep-out. Outputs use the 30 mA pad. Their Liberty limits lie below the
board's 10 pF, so each output pad's ``pad`` pin is listed under ``[[timing.macro_pin]]`` in
``signoff/dbf_chip.toml``.

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

``flow/dbf_chip/floorplan.tcl`` reads the beam's outline from its abstract and places the four
copies. All beam pins are on the spine edge of the block, and the clock, broadcast and symbol pins
are at the corner that faces the hub.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Instance
     - Quadrant
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_beam0``
     - SW
     - R0
     - (400.32, 402.88)
     - north, pin corner north-east
   * - ``u_beam1``
     - SE
     - MY
     - (1440.48, 402.88)
     - north, pin corner north-west
   * - ``u_beam2``
     - NW
     - MX
     - (400.32, 1928.56)
     - south, pin corner south-east
   * - ``u_beam3``
     - NE
     - R180
     - (1440.48, 1928.56)
     - south, pin corner south-west

Placement puts each beam's pins on the routing tracks, which moves a mirrored copy by a fraction of a
track. The script moves the east beams back until both channels are at most 40 um wide. They are
39.84 um. A soft blockage keeps global placement out of the channels, so they carry the south bit-pair
lines, the test wiring and the grid, while repair buffers may still be legalized there.

Keep-out
~~~~~~~~

The keep-out is the 300 x 300 um square at the core's north-east corner, (2440.8, 2901.66) to
(2740.8, 3201.66). It has a hard placement blockage and routing obstructions on Metal1 to TopMetal1.
TopMetal2 straps of the grid cross it. While the grid is built, a TopMetal1 obstruction that reaches
12 um further keeps the core straps out. Without it a strap is stretched past the edge to enclose its
last via.

Top-logic regions
~~~~~~~~~~~~~~~~~

The top logic is held in five fences. Synthesis names only the registers after their modules, so
each group is seeded with registers by name and then takes the logic around them: a cell joins the
group to which most of its neighbours belong, over nets of at most 16 pins. The capture strips and
the bus reset corner take only cells on nets of at most four pins, which keeps the buffers of long
nets out of them. The core and SPI reset synchronizers stay out of every group and settle between
the hub and the east column. Before each legalization, a repair buffer joins the fence in which
repair left it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Fence
     - Registers that seed it
     - Place (um)
     - Size
   * - ``capture_west``
     - ``g_capture[0]`` to ``[23]``
     - core x 360 to 400.32, above the south strip
     - 40 um strip
   * - ``capture_south``
     - ``g_capture[24]`` to ``[47]``
     - core y 362.88 to 402.88, under the beams
     - 40 um strip
   * - ``bus_reset``
     - ``u_resets.u_ebus_sync``, ``u_resets.u_ebus_chip_sync``
     - the corner where the strips meet
     - 40 x 40 um
   * - ``hub``
     - ``u_deser``, ``u_fifo``, ``u_power``, ``u_broadcast``, ``u_gate``,
       ``u_resets.u_fifo_read_sync``, ``u_resets.beam_rst_q``
     - spine, centred on the channel
     - area / 0.68 / 180 um
   * - ``east_column``
     - ``u_spi``, ``u_regfile``, ``u_mbist``, ``u_framer``
     - east column, centred on the spine
     - area / 0.68 / 300 um

The falling-edge capture flops have half a bus cycle to recover from the bus reset, which must cross
up to 5 mm of strips. Its synchronizers therefore sit in the corner beside the bus clock pad, where
both strips begin. The beam reset registers are in the hub because each beam takes its reset 1.5 ns
after its clock at most, and the hub is next to the beams' pin corners.

The hub and the east column fences are sized from their groups' cell area at the top-logic start
utilization of 68%. The east column is far larger than its logic, and a fence over all of it spread
the framer's symbol stores over 2.6 mm. See ``runs/dbf_chip_place_first.rst``. The rest of the
column is left for decap and spare cells.

Reset distribution
~~~~~~~~~~~~~~~~~~

Global placement and repair buffer a reset as one chain through all its loads. A chain drawn
straight across the beams has its buffers pushed around them, and one such chain took the bus reset
over 10 mm. Before the first repair, ``flow/dbf_chip/resets.tcl`` therefore takes global
placement's buffers off the reset nets and gives each branch a buffer of its own, which later
repairs keep. Branches into the hub and the east column get one more buffer for each 300 um tile of
their loads:

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Reset
     - Source
     - Branches
   * - Bus reset (``u_ebus_sync``)
     - the south-west corner
     - up the west strip, along the south strip, and up the west strip to the spine's west end for
       the hub
   * - Bus soft reset (``BUS_RESET``)
     - the register file in the east column
     - to the spine's east end and the FIFO read-side synchronizer, then to the spine's west end and
       down the west strip to the corner
   * - Bus chip reset (``u_ebus_chip_sync``)
     - the south-west corner
     - up the west strip to the spine's west end for the deserializers
   * - Core reset (``u_core_sync``)
     - the spine's east end
     - the hub, and the east column apart
   * - FIFO read-side reset (``u_fifo_read_sync``)
     - the hub
     - the hub only

Repair then adds repeaters along each branch. See ``runs/dbf_chip_place_resets.rst``.

The script finds each reset's source by following the load pin back through buffers, takes the
buffers off with ``remove_buffers``, sorts the loads by the fence of their cell and moves each branch
behind a ``sg13g2_buf_16`` with ``insert_buffer`` at the place in the table. A tile buffer sits at
the mean location of its loads. The branch buffers are then marked dont-touch. Fences and locations
are read from the database, and the loads are listed in the database's order, because the released
placement was built in that order. In the timer's order the same tiles are made under other names,
and the repairs that follow place differently.

Power grid
~~~~~~~~~~

The top grid carries the core supply from the twelve VDD and VSS pads of the north and east edges to
the beams' TopMetal1 pins and to the top cells. ``flow/dbf_chip/power_grid.tcl`` builds it and
``flow/dbf_chip/pad_straps.tcl`` joins the pads. The pad script first removes the grid's temporary
TopMetal1 obstructions. For each supply pad in name order it then takes the pad pin shape nearest
the core, finds the ring side of the pad's net, draws one strap between them and drops a TopVia2
array wherever the strap must change layer. These steps work on the database, because no command
removes an obstruction and the grid ring's own pad connection (``add_pdn_ring -connect_to_pads``)
does not fit this grid. Tried on the chip's floorplan, it draws its straps on TopMetal2 over the
pad ring's rails, so it joins nothing on the north edge, where the ring side is on TopMetal2. It
also gives no VDD pad a strap of its own and pulls 44 of the 47 VDD TopMetal2 core straps back from
the east and west ring sides (``runs/pad_ring_connect.rst``). The next base-layer revision can move
the ring's north and south sides below TopMetal2 and try it again.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Part
     - Layer
     - Size (um)
     - Where
   * - Core ring
     - TopMetal2 (horizontal), TopMetal1 (vertical)
     - 14 wide and 3 apart, 4 from the core, VSS inside; on TopMetal2 the VDD sides are 12 wide and
       5 from the VSS sides
     - the 40 um band around the core, of which it takes 35
   * - Pad straps
     - TopMetal2, or TopMetal1 for a north VSS pad
     - 30 wide, one from each supply pad
     - north and east edges only
   * - Core straps
     - TopMetal2, horizontal
     - 18 wide, pitch 60
     - across the whole core, beams and keep-out included
   * - Top-logic straps
     - TopMetal1, vertical
     - 10 wide, pitch 28
     - strips, channels, spine and east column; cut at beams and keep-out
   * - Rails
     - Metal1
     - 0.44 wide
     - every top-logic row
   * - Rail stacks
     - Metal1 to TopMetal1
     - 4 cuts a level (1.5 wide)
     - one in four along rails of seven stacks or more, every stack on shorter rails (revision 3)
   * - Beam connection
     - TopVia2 arrays
     -
     - where TopMetal2 straps cross the beams' TopMetal1 pins
   * - Pad ties
     - TopMetal2
     - ring width by the gap, 10 wide links at pitch 40
     - east pad straps to a core strap, north VSS ring side to the top VSS strap

.. figure:: images/dbf_chip_grid.png
   :width: 80%

   The supply grid on TopMetal2 (horizontal) and TopMetal1 (vertical), with the pad cells, the bond
   pads of the supply pads and the beam outlines. The TopMetal2 straps cross the beams and the
   keep-out at the top right, where no TopMetal1 enters. Drawn by ``make chip-grid-image``
   (``flow/images/grid.tcl``) from the final DEF of the release 2.1.2 record run of ``9cecd05``
   (26 December 2026). Set ``CHIP_GRID_DEF`` to draw another final DEF.

The final stage opens the gap between the ring's TopMetal2 sides from 3 to 5 um
(``flow/dbf_chip/ring_spacing.tcl``, run after the pad ties), because the kit's recommended rule
TM2.bR (SG13G2 design rules, section 5.25) asks for 5.0 um beside a TopMetal2 line wider than 5.0 um
wherever the two run side by side for more than 50 um, and the ring's north and south sides are
14 um wide and run the core's whole width. Each VDD side on TopMetal2 gives up the 2 um next to the
VSS side, and its 91 TopVia2 arrays are drawn again with six rows of cuts where the grid drew seven.
The gap is opened after routing because the grid, built with the rings 5 um apart, moved the whole
placement (``runs/ring_spacing.rst``). The command's DRC runs the kit's TM2.bR, but that check
measures the metal against its own wide parts, where each wide line's own edge shields the
measurement, so it finds nothing between two wide lines. ``signoff/rules/recommended.drc``
therefore draws TM2.bR as an own deck, which checks the wide parts against each other and against
the narrow rest, and which the chip's sign-off runs with its DRC (items
``own/recommended/TM2.bR``); ``make chip-layout-rules`` runs it on the routed chip in CI. The same
5 um lies between the VSS and VDD core straps; the pad cells' TopMetal2 ends 47.5 um from their
inner edge, 52.5 um from the ring.

The core straps are placed from the core's top edge down: the grid script sets their offset from
the core height so that the top VSS strap lies 4 um under the core's top edge, where its VDD partner
no longer fits. On the 3562 um die the offset from the bottom had put a VDD strap between the top
VSS strap and the north VSS ring side, and no tie could cross it (``runs/outline_freeze.rst``).

The TopMetal1 straps stop short of the beams and 12 um short of the keep-out, so the rail of the
south strip's top row under the beams and the rails of the rows just under the keep-out take no via
and are fed only from their ends. ``flow/dbf_chip/floorplan.tcl`` puts a placement blockage on those
rows.

The VDD ring is the outer one. A strap from a VSS pad crosses it on the top layer that the ring does
not use there and lands on the inner ring through TopVia2, so no strap touches the ring of the other
net. Each strap is slid along its pad until it keeps 2 um from the other net's core straps, which end
on the outer ring, and either overlaps a core strap of its own net or keeps the same 2 um from it.

A pad strap that lands only on its ring side sends the pad's whole current through the TopVia2 arrays
between that side and the core straps, at 2.2 ohm a cut. ``flow/dbf_chip/pad_ties.tcl`` therefore
joins each east pad strap on TopMetal2 to the nearest core strap of its net, with a bridge as wide as
the ring side across the gap between them. It also ties the north VSS ring side to the top VSS core
strap with 10 um links every 40 um, because the two run side by side on TopMetal2 and otherwise meet
only through the TopMetal1 straps of the channel and the columns. Outside the bond pads no joined
shape holds a plate of 35 x 35 um, above which the kit asks for slits. The ties are added after routing, in the final stage, because any change
of the grid before placement changes the whole placement, and signals never use the top two layers.

The static IR-drop limit is 2% of 1.2 V at 1.25 times the peak workload. The workload that signoff
runs is at the bus rate, and the peak (the lanes' full rate) draws up to 1.034 times its power, so
the whole budget at the workload is 2% / 1.25 / 1.034 = 1.55%. It is shared out between the levels,
whose drops add:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Share
     - Drop at 1.2 V
     - Path
   * - ``dbf_chip``
     - 0.9%
     - 10.8 mV
     - pads to beam pins and top cells
   * - ``dbf_beam``
     - 0.6%
     - 7.2 mV
     - beam pins to beam cells
   * - Total
     - 1.5%
     - 18.0 mV
     - within 1.55%

The south-west beam is at the end of the longest grid path, because all supply enters from the north
and east. At the top, only the channels, the west strip, the east column and the ring sides can carry
current north to south on TopMetal1, so the straps there cover 20 um of every 28. The TopMetal2 core
straps carry the current west across the whole core, so they are 18 um wide. TopMetal2 holds no
signal, so the width costs no routing, and it stays within the kit's global TopMetal2 density of
70% (54% drawn). At 10 um the router's solve of the chip put 11.61 and 11.76 mV at the west strip,
over the chip's share (``runs/chip_grid_drop.rst``).

Each beam is loaded with its own run's power, which ``signoff/dbf_chip.toml`` finds through the
beam's ``report``. Every chip solve that the project's checks read must load each beam with the
whole of that power, and a solve short of it by more than a millionth is refused.
The chip's drop from the whole sign-off run with 18 um straps (``make signoff
SIGNOFF_OPTIONS=--record`` on ``70bab97``, 23 December 2026, ``runs/signoff_final.rst``), with
48.5 mW a beam (224.4 mW in all), in sign-off's solver and in the router's:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - Net
     - Sign-off (mV)
     - Router (mV)
     - Share left (mV)
     - Worst place, both solvers
   * - VDD
     - 6.33
     - 8.36
     - 2.44
     - west strip beside ``u_beam0`` (395.3, 1040.1)
   * - VSS
     - 6.53
     - 9.31
     - 1.49
     - west strip beside ``u_beam0`` (395.3, 1035.3)

The share left is counted from the router's figure, the larger one.

``make ir-split-router``, which ``make signoff`` runs after ``make ir-split``, repeats the router's
solve on every whole run. It reads the chip's final DEF and the sign-off run's instance powers, loads
each beam with the power of the beam's own sign-off run, and fails when the top cells or the
TopMetal1 over any beam drop more than 10.8 mV. It first holds the DEF, the beam's abstract and the
beam's report to the checksums that the chip's sign-off report lists. On the layouts above it gave
8.359 and 9.309 mV at the top cells and 8.256 and 9.232 mV over ``u_beam0``
(``runs/ir_share_router.rst``).

The worst points lie in the west strip, which carries the south-west beam's current from the north
and east pads.

Without the pad ties VSS dropped 11.36 mV. See ``runs/dbf_chip_signoff_first.rst``.

Inside the chip a beam's TopMetal1 straps are fed only where the TopMetal2 core straps cross them,
550 TopVia2 arrays a net over each beam, while the beam's own solve feeds the straps along their
whole length. ``make peak-ir-hier`` checks the total across both levels at 1.25 times the peak
workload, after ``make peak-power`` has run on the same layouts. It solves the chip in the router,
reads the drop at each crossing over ``u_beam0`` from the router's network, solves the beam fed only
at those crossings and holds the worst crossing plus the beam's worst drop to 24 mV, for each of the
four copies. On the 1.1 layouts, with both solvers on the kit's resistances (``runs/em_solvers.rst``),
it gave 15.74 mV on VDD (14.65 mV at the crossing at (70.0, 464.8) in the beam plus the beam's
1.09 mV) and 15.95 mV on VSS (14.87 plus 1.08 mV) at ``u_beam0``. With the 18 um straps the worst
copy is still ``u_beam0``, at 11.54 mV on VDD and 12.78 mV on VSS (``runs/ir_hierarchy.rst``). The worst crossings lie in the beam's west part, next to the west strip,
and the beam fed at its crossings drops no more than when fed along its whole straps. The 17.6 mV
that the router reports for a beam instance is the drop at unjoined Metal1 pin stubs on the beam's
west edge and is not used. See ``runs/ir_hierarchy.rst``.

The chip's solve draws each beam's current evenly from the pin nodes of its abstract. ``make
peak-ir-flat`` bounds the error of this. It joins each copy's own network below the chip's TopMetal1
straps, so that every cell draws its own current through both grids, and solves all four copies at
once. On the 1.2 layouts the even spread moved the chip's drop at a crossing by -0.49 to +0.11 mV
and the top cells by at most 0.10 mV. The sum that ``make peak-ir-hier`` checks was at most
0.05 mV below the flat figure (``u_beam0``, 12.82 mV on VSS) and above it at the other copies
(``runs/ir_hierarchy.rst``). Both solves use the router's network, so these figures rest on its
model of the cells' pins.

The router's solve is the one to use for the chip. Sign-off's solver joins each beam's pins into
one node and reads less. With 10 um straps it read 8.57 mV where the router read 11.61 mV on VDD
and 11.76 mV on VSS (0.97% and 0.98%, over the chip's 0.9% share), most of it lost on the TopMetal2
straps on the way to the south-west beam, which the 18 um straps mend.

Electromigration is checked on the router's network solved in the circuit simulator, at 1.25 times
the peak workload. With the 18 um straps the chip's worst wire is a VDD Metal1 followpin at the east
edge of the core, at (2740.3, 2453.2), at 24.1% of the DC limit (35.4% with 10 um straps), and its
worst via arrays stay under 6% (``make peak-power`` on ``01edc35``, ``runs/ir_hierarchy.rst``). The
supply pads carry the core current unevenly, most of it through the two southern pads of the east
edge. Their currents on the 1.1 layouts (10 um straps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pad
     - Current at 1.25 times peak (mA)
     - Edge
   * - ``u_pad_vdd_e0``, ``u_pad_vss_e0``
     - 85, 73
     - east, south end
   * - ``u_pad_vdd_e1``, ``u_pad_vss_e1``
     - 68, 41
     - east
   * - ``u_pad_vdd_e2``, ``u_pad_vss_e2``
     - 32, 14
     - east, north end
   * - ``u_pad_vdd_n0``, ``u_pad_vss_n0``
     - 23, 48
     - north, west end
   * - ``u_pad_vdd_n1``, ``u_pad_vss_n1``
     - 10, 37
     - north
   * - ``u_pad_vdd_n2``, ``u_pad_vss_n2``
     - 4, 9
     - north, east end

The figures are the current through each pad's core pin in the router's network
(``build/power/em/dbf_chip/solved/NET.pins.tsv``). The pads' own metal is the I/O library's and is
not checked here.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Clock
     - Pad
     - Tree
   * - ``clk_core``
     - east edge, 15th of 24
     - root in the east column and a trunk along the spine to the hub, where the beam clock pins lie
   * - ``ebus_clk``
     - west edge, south end
     - one tree along the west and south capture strips and to the hub's deserializer and FIFO write side
   * - ``spi_sck``
     - east edge, 17th of 24
     - ``spi_slave`` in the east column only
   * - ``obus_clk``
     - east edge, 12th of 24
     - generated by the framer's divider flop and sent to its pad

The trees are built by the tree builder with a skew bound and IHP's fanout limit of 8.
``flow/dbf_chip/clock_tree.tcl`` runs after it. It reads the constraints again, so that the port
paths count from the propagated clocks, adds the shift mode beside the functional one, and repairs
setup and then hold at the slow and fast corners of both modes. The builder counts each beam's own
insertion from its timing view (1.05 to 1.39 ns at the slow corner), so the beam clock pins are
reached earlier by about that much. The top-logic fences are released before the tree is built,
because the builder legalizes its buffers before any hook can put them into a fence.

The element bus is timed at its pins. Its capture registers must stay within the port-skew limit,
and hold repair puts on each data input the delay that matches the bus clock tree's insertion. The
input pad passes a falling edge of ``ebus_clk`` about 1 ns later than a rising one at the slow
corner, so the 48 capture flops on the inverted clock are clocked that much later than the rest of
the domain. They are listed under ``[[timing.offset]]`` in ``signoff/dbf_chip.toml``. Their setup
and hold against the bits of the falling edge are timed in full.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Latency, slow (ns)
     - Registers apart (ns)
     - Note
   * - ``clk_core``
     - 0.69 to 1.79
     - 0.36
     - the earliest pins are the beams' clock pins
   * - ``ebus_clk``
     - 1.60 to 2.61
     - 1.38
     - rising-edge capture flops 1.66 to 1.71, inverted-clock ones 2.86 to 2.89
   * - ``spi_sck``
     - 0.62 to 0.63
     - 0.01
     -

See ``runs/dbf_chip_route_first.rst``.

Scan
~~~~

After the floorplan, ``flow/dbf_chip/scan_cells.tcl`` replaces every top flop with its scan twin,
enabled from the ``scan_en`` pad. After global placement, ``flow/common/scan_stitch.tcl`` stitches
the three top chains by location, each in one clock domain. The chains are set by ``SCAN_CHAINS`` in
``flow/dbf_chip/config.mk``. Repair gives ``scan_en`` its buffer tree.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Chain
     - Clock
     - From, to
     - Cells
   * - 0 to 3
     - ``clk_core``
     - ``scan_in[b]`` through ``u_beam<b>`` to ``scan_out[b]``
     - 6,273 each, stitched in the beam
   * - 4
     - ``clk_core``
     - ``u_pad_scan_in_4`` to ``u_pad_scan_out_4``
     - 2,172
   * - 5
     - ``ebus_clk``
     - ``u_pad_scan_in_5`` to ``u_pad_scan_out_5``
     - 2,160, the 48 inverted-clock capture flops first
   * - 6
     - ``spi_sck``
     - ``u_pad_scan_in_6`` to ``u_pad_scan_out_6``
     - 91

Each synchronizer's second stage follows its first stage in the chain, so no chain ends on a first
stage and a first stage feeds nothing but its second stage.

Repair margins
~~~~~~~~~~~~~~

The repairs of every stage estimate wires from the extraction rules
(``flow/dbf_chip/repair_setup.tcl``), because the platform's layer values alone gave the long top
nets about half the capacitance that sign-off extracts. They also hold every edge to 0.6 ns. Without
that limit, the nets from the east column to the beams' pins kept single-strength drivers and missed
setup at sign-off by up to 0.28 ns. In the shift mode the flow asks for 0.5 ns more hold on the scan
inputs than the constraints give, which covers the long wires from the scan pads to the chains'
first cells. Hold is repaired to 0.2 ns of slack on the estimates (``HOLD_SLACK_MARGIN``): at
0.15 ns a bus-clock scan link ended at +0.035 ns (``runs/outline_freeze.rst``). Setup was repaired
to 0.4 ns through 1.3.1, since at zero the broadcast words kept single-strength buffers on their long
nets and ended at +0.40 ns. Revision 3 repairs setup to 1.0 ns (``SETUP_SLACK_MARGIN``). The repair
after the clock tree rebuffers the whole design only when an endpoint lies under its margin, and
that pass takes out about 2,000 of placement's long-wire buffers. At 0.4 ns one revision 3 placement
had no endpoint under it, kept the buffers and ended with 42% more wire, +0.445 ns and a router DRC
fault, and another ended at +0.912 ns, under the +0.943 ns of 1.3.1. These margins are the flow's
own and are not in the constraints that sign-off reads.

Routing and final layout
~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5. TopMetal1 and TopMetal2 carry only the grid and the pad
feed. The beam's abstract from its placement gives no antenna areas, and the chip's placement is
built on it, so before global routing ``flow/dbf_chip/global_route_setup.tcl`` puts an antenna diode beside every beam input pin and
beside every top gate that a beam output drives. Antennas are then repaired after global routing
with a 30% margin below the kit's ratios.

Global routing keeps part of each layer back for detailed routing: 65% of Metal2, 50% of Metal3 and
15% of Metal4 and Metal5 (``flow/common/fastroute.tcl``). An edge over this adjusted capacity may
still have free tracks, so the router's count of such edges is no measure of real crowding. ``make
chip-route-usage`` reads a copy of the global route database (``USAGE_DB``, by default the flow's
``5_1_grt.odb``) into ``USAGE_DIR`` and counts the edges over the adjusted capacity and over every
track less blockages, with the worst of them. On the layout of release 1.2 (a clean build of
``daf8491``), 12,560 edges are over the adjusted capacity and 3,399 over the real one, all on Metal4
beside the supply via stacks of the spine and the east column (``runs/pin_plan.rst``). With the
narrow and thinned stacks of revision 3, 270 are over the adjusted capacity and none over the real
one (``runs/chip_spine_tracks.rst``).

Before detailed routing, ``flow/dbf_chip/decaps.tcl`` fills every free stretch of the rows with the
kit's decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``), and the gaps under four sites with fill
cells. The router then keeps its Metal1 clear of them. Decap cells placed after routing, in the
flow's fill step, break the kit's rule M1.b against the wires, so that step places plain fill only.
The build of 23 December 2026 placed 67,809 ``sg13g2_decap_8`` and 2,227 ``sg13g2_decap_4``, about
0.88 mm2, most of it in the east column below and above its fence and along the capture strips.

.. figure:: images/dbf_chip_routed.png
   :width: 80%

   The final chip with its signal wires, drawn by ``make chip-routed-image`` (``flow/dbf_chip/draw.tcl``)
   from the final DEF of the release 2.1.2 record run of ``9cecd05`` (26 December 2026). The grid
   is hidden.

The flow's metal fill is taken out of the keep-out on every layer below TopMetal2 by
``flow/dbf_chip/final_report_setup.tcl``, because the fill step does not heed routing obstructions.
``chip-gds`` draws the kit's seal ring around the die and merges it with the beam's GDS into
``6_final.gds``.

That fill reaches none of the kit's global densities, so ``chip-gds`` then runs
``flow/dbf_chip/fill.py`` in KLayout on the merged GDS and writes ``build/chip_flow/dbf_chip.gds``,
the GDS that sign-off reads. The script adds the fill as plain shapes on the filler datatype in the
top cell, inside the seal ring and outside the keep-out. It handles each layer in a process of its
own, four at a time:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Layers
     - Tiles (um)
     - Kept out of
   * - Activ and GatPoly
     - 4.6 by 4.8, one of each 1.1 apart
     - every cell outline with 1.5 um of margin, so the fill lies only in the band around the core
       and between the bond pads
   * - Metal1 to Metal5
     - 4.6 square, then 2.0 square, 1.0 strips along the routing direction and 1.0 square in the
       gaps that remain, 0.5 apart
     - 0.45 um around every shape of the layer, the pad ring and the memories
   * - Metal2, in addition
     - what is left after the tiles, cut by a grid of 0.43 um gaps into cells of at most 4.6, then
       opened by 0.5 um so that no piece is under 1.0 wide; a piece that still breaks the filler's
       width or space rule is dropped
     - as above, with 0.43 um around the wires and 0.43 between pieces
   * - Metal2, over the pad ring
     - as in the core, over the ring's filler and corner cells, which hold no Metal2 of their own
     - the pad cells, with 1.0 um of margin

The metal fill goes over the beams too, around their wires. It adds no shape to a beam's own cell,
so the beam's sign-off on its own GDS still holds. The script prints the density of each layer and
the lowest and highest 800 um window as it goes. On the rebuilt chip of 22 December 2026 the kit's
density deck found no marker, with Metal2 at 35.62% of the die, the least margin of any layer
(``runs/dbf_chip_signoff_second.rst``).

Spare cells and the revision code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made by changing metal alone.
``flow/common/spares.tcl`` adds them right after the scan chains are stitched on the first global
placement, inside the outlines of release 1.0, so the start utilization stays that of the frozen
netlist. It lays a grid of 198 um squares (a half-diagonal of 140 um, ``SPARE_SITE_RADIUS``) over
the level, puts a group at the register nearest the centre of every square that holds registers,
and adds a group beside any register that is still more than 140 um from one. The grid is tried at
16 shifts of a quarter square and the one that needs the fewest groups is kept, because a grid that
cuts the hub's 180 um strip in two puts two rows of groups into it. Legalization moves
the cells by a few microns, and the 10 um between the site radius and the coverage radius of
150 um (``SPARE_RADIUS``) absorbs that. The cells are marked dont-touch, so repair leaves them.

The gates of a group are sized on the revision 2 change, the one metal fix this chip has needed.
``make spare-synth`` synthesizes the element bus FIFO (``rtl/top/ebus_fifo.sv``) alone, as
``rtl/`` holds it and with the change of ``flow/spares/drop_saturation.patch``, and
``scripts/spare_coverage.py`` finds the registers whose next state differs between the two netlists
(the 16 bits of ``drop_binary``, each compared over every pattern of its inputs). Synthesis rebuilds
the counter's increment as well as adding the all-ones detect, so the cells ahead of those registers
are written as the spare cells that make them (an XNOR2 as an XOR2 and an inverter, an OR4 as a NOR4
and an inverter, an A221OI as three NAND2 and a NOR2, and so on) before the two revisions are
compared:

.. list-table:: Cells ahead of the 16 drop counter registers (``make spare-coverage``, build of ``4eb4b5b``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Spare cell
     - Revision 1
     - Revision 2
     - Needed
   * - ``sg13g2_nand4_1``
     - 0
     - 4
     - 4
   * - ``sg13g2_nor4_1``
     - 0
     - 1
     - 1
   * - ``sg13g2_nand2_1``
     - 8
     - 15
     - 7
   * - ``sg13g2_nor2_1``
     - 9
     - 12
     - 3
   * - inverter
     - 13
     - 17
     - 4
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_nand3_1``
     - 19, 5, 1
     - 17, 0, 1
     - 0

A group holds that need with some room, a flop pair on each clock that has a register within its
reach, and the tie cells that hold every input:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Cell
     - Per group
     - Connection
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 4, 2
     - inputs tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 8, 4
     - inputs tied low
   * - ``sg13g2_inv_2``
     - 6
     - input tied low
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``
     - 2, 1, 1
     - inputs tied low
   * - ``sg13g2_dfrbp_1`` (flop with reset)
     - 2 on each clock with a register within 140 um
     - clock pin on that clock's root net, D tied low, RESET_B tied high
   * - ``sg13g2_tielo``
     - 8 or 9
     - drives at most eight spare inputs, the kit's fanout limit
   * - ``sg13g2_tiehi``
     - 2 or more
     - drives the flops' reset pins, and one is left free

A group on one clock holds 40 cells and 430 um2, and each further clock adds two flops and a tie
cell (112 um2). A spare NAND4 can serve as a NAND2 or NAND3 with its free inputs moved to the free
tie-high cell, and a NOR4 as a NOR2 or NOR3 with its free inputs left on a tie-low cell. One gate
serves one gate of the fix. A NAND is never taken for a NOR, an AND or an OR, and a four-input gate
never stands in for two smaller gates, because that would need an inner node it does not have. A
left-over NAND or NOR serves as an inverter in the same way.

The spare flops are put on the clocks by their registers. The script follows each register's clock
pin back through buffers, inverters and clock gates to its root net and counts the registers of
each clock that ``SPARE_CLOCKS`` names: ``clk_core`` (``u_pad_clk_core/p2c``), ``ebus_clk``
(``u_pad_ebus_clk/p2c``) and ``spi_sck`` (``u_pad_spi_sck/p2c``) at the chip, and ``clk_core`` at the
beam. A group gets two flops on every clock that has a register within 140 um of it, so a bus clock
flop stands among the capture registers and the bus side of the FIFO, and an SPI flop beside the SPI
block. The flop's clock pin is on the root net before the clock trees are built, so each flop lands
on a leaf of its own clock's tree. On the routed chip every one of the 108 spare flops hangs on a
buffer of its own clock's tree, and sign-off's clock, constraint and structure checks pass
(``runs/spare_coverage.rst``). The reset pin is tied high, so a fix that needs a plain register
reconnects only D and Q. One that needs a reset moves RESET_B to the reset net of a register of the
same clock, and ``make spare-coverage`` checks that one is within 150 um of every spare flop.

The output bus has no register of its own clock. The framer's divide-by-four register on
``clk_core`` drives the ``obus_clk`` pad, the SDC generates ``obus_clk`` on the port, and
``obus_data`` and ``obus_valid`` are ``clk_core`` registers timed to it by a multicycle path. A
spare flop on the divided net would be unclocked in the timer and would put a tree on the forwarded
clock, so the output bus gets ``clk_core`` flops beside its ten registers, and a fix there is made
the way the framer makes its own outputs. The bus clock's falling-edge capture registers use the
same root through an inverter, so a falling-edge spare needs a spare inverter on its clock pin.

The build of 24 December 2026 (``make place FLOW_THREADS=3``, commit ``4eb4b5b``) gave:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 16 38

   * - Level
     - Groups
     - Cells
     - Area
     - Spare flops
   * - ``dbf_beam``
     - 35
     - 1,400
     - 15,050 um2
     - 70 on ``clk_core``
   * - ``dbf_chip`` (top logic)
     - 33
     - 1,383
     - 16,553 um2
     - 56 on ``clk_core``, 40 on ``ebus_clk``, 12 on ``spi_sck``

Placement adds 10.4 points to the beam's start utilization (9.8 with the groups of release 1.3.1),
7.6 to the hub's (5.7) and 5.5 to the east column's (3.4), all within the floorplan check's 13. The
hub's groups hold 8,138 um2 of its 302,300 um2. With the grid unshifted the chip had 37 groups, the
hub's growth was 8.7 points, and global routing detoured the array power path around the crowded
hub to -1.512 ns of setup, where the shifted grid gives +0.955 ns (``runs/spare_coverage.rst``).

``make spare-coverage`` reads both placed DEFs, counts for every register the spare cells within
150 um by kind and the spare flops on its own clock, and fails if any register is short of the need
above or of one flop, if a spare flop has no register reset within reach or sits on no listed clock,
or if an input cannot be read. It prints each group's cells and whether they cover the need alone.
``make spare-coverage-cases`` runs it on the small layouts of ``tests/cases/spares``: a group with
the whole mix passes, and a group with one NAND4 too few, one whose flops are on another clock, one
230 um away and a DEF that ends before its nets must each fail on its reason.

The spares take no part in the function: their outputs are unconnected and their inputs constant.
The scan chains leave them out, and the floorplan check counts their flops apart from the plain flops
that it refuses. Sign-off's structure check takes their constant outputs as they
stand. The equivalence check and sign-off's equivalence and RTL checks compare the final netlist with
the spares in it.

The ``ID`` register's revision field (bits 7:4, 0x3 in revision 3) comes from
``rtl/top/dbf_revision.sv``. Each of its four bits has a tie-high and a tie-low cell of its own, and
the RTL connects the bit to the one that gives the code. Synthesis keeps all eight cells. The chip's
floorplan hook ``flow/dbf_chip/revision_ties.tcl`` marks them dont-touch before the flow removes
unloaded cells and repairs tie fanout, and the global placement hook moves each bit's unused tie onto
its driver, so that legalization places the two side by side. A metal-only release can then change
the code by moving a bit's load between its two ties, in Metal1 and Metal2 beside the cells, as
revision 2 did from 0x1 to 0x2. Revision 3 sets the code 0x3 in the RTL.

Revision 2 ECO
~~~~~~~~~~~~~~

Revision 2 (``doc/interface.rst``, Revision 2) was made in metal alone on the routed 1.2 chip and
released as 1.3.1. Its ECO stage, configuration and patch were removed after that release, because
the RTL now holds revision 2's function and no later database can take the ECO. Commit
``eee4c51`` builds revision 2: ``make signoff`` on a clean checkout of that commit builds 1.2, runs
the ECO stage (``flow/dbf_chip_eco/eco.tcl``), signs it off with ``signoff/dbf_chip_eco.toml`` and
writes its hand-off, as ``runs/eco_rev2.rst`` and ``runs/release.rst`` record.

The ECO saturated the drop count through the counter's own scan multiplexers. Six spares of two
groups, the scan enables of the count's flops and a re-stitch of the count as one run of its chain
made a saturating drop load all ones, and two revision tie loads moved. No cell was added, moved or
resized, 51 nets were touched and 59 rerouted, and every front-end mask stayed equal to 1.2.

Keep these points in mind for the next metal change:

- The synthesized cone of revision 2 (a 16-input AND of five ``sg13g2_and4_1`` and a
  ``sg13g2_nor3_1``) needed 15 two-input gates where the groups in reach held 10. Groups need
  four-input gates, tie-high cells and flops on each clock domain with a usable reset.
- The router does not keep its spacing to the flow's metal fill, so clear the fill within 5 um of
  every touched net's cells before routing and fill the GDS again afterwards.
- Run the final report stage without the chip's hook, which would draw the 60 pad ties a second
  time, and compare the top layers' supply shapes with the base database.
- A change near the hub finds little free Metal4: the box around the drop counter held 143 gcell
  edges over the real capacity before the ECO.
- Compare the masks of the revision with those of the base layer by layer, so that a front-end
  change is seen before tape-out (``scripts/compare_masks.py`` at ``eee4c51``).
- Time every new path in both modes. A scan link that a functional signal selects is a functional
  path.

Checking the floorplan
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds the placed DEFs of both levels and the flow's settings to the
floorplan and scan targets:

- The die matches ``DIE_AREA``, and each beam has its orientation and quadrant.
- Both channels are at most 40 um wide.
- No cell lies in the keep-out, and no wire or via below TopMetal2 enters it.
- The start utilization of each level is within one point of the plan: 68% for the hub and east
  column fences (their groups' cells in the floorplan DEF over the fence) and 62% for the beam (the
  cells and memories of its synthesized netlist over its core).
- Placement adds at most 13 points to the start utilization of each fence and of the beam's core.
- Every beam signal pin is on the spine edge, and every memory's pins face the beam's logic.
- Signals are routed up to ``MAX_ROUTING_LAYER``, which must be Metal5, the layer plan, and no higher
  than the limits' top layer (Metal5 for the beam, TopMetal2 for the chip, whose ports are the bond pads).
  The setting is read through the stock flow's make, so included files and the platform's default
  count as the flow sees them. The supply grid tops out on TopMetal1 in the beam and on TopMetal2 in
  the chip.
- No flop is left without its scan twin.
- Each chain of ``SCAN_CHAINS`` runs from its head through scan inputs, buffers and inverters to
  its tail, does not end on a synchronizer's first stage, and all the chains together hold every
  scan flop of the level.

The growth bound follows from the beam, whose placement target density is 78%. Its start is 62%, and
the clock tree and its repairs took a further 2.1 points after placement on the frozen netlist
(``doc/physical_beam.rst``), so placement may add at most 78 - 62 - 2.1 = 13.9 points, rounded down
to 13. The fences have no target density of their own and are held to the same bound. On the chip
placed by ``make chip-place`` from commit ``b16ef64`` (23 December 2026), the hub grew from 68.0% to
73.4% and the east column from 68.0% to 70.6%.

The script reads the kit's locations from ``FLOW_HOME`` and ``PDK_ROOT`` alone and stops with an
error naming the variable when one is not set.

``make chip-check-floorplan`` runs it on the placed chip and beam, with the chip's floorplan DEF and
the beam's synthesized netlist for the start figures. ``make chip-check-routed`` runs it
with ``--routed`` on the final chip DEF, where it checks only the keep-out and that every signal wire
lies on Metal5 or below. The chip's signal ports end on the kit's bond pads on TopMetal2, which the
limits' top layer allows as the pad feed, so this check holds the routed signal wires to the layer
plan on its own.
``make chip-check-floorplan-cases`` runs the script on the small floorplans in ``tests/cases/floorplan``:
the good one must pass, and each bad one must fail on the check that its second line names. A case
with a line ``# config: FILE`` is checked with that settings file in place of ``config.mk``, and one
with ``# args: ...`` with those options. The hub's start figure of every case comes from the
floorplan ``start/good.def`` (67.3%). ``hub_start.def`` names ``start/low.def`` instead, whose fence
holds one cell less (58.3%), and ``hub_growth.def`` adds two buffers to the placed hub (86.7%, 19.3
points over its start).

Parasitics and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times each level on its own, with the beam as a Liberty view inside the chip, so the paths
that cross a beam's edge are timed flat by ``scripts/flat_timing.tcl``. The script links the final
netlists of both levels, reads the chip's SPEF and the beam's SPEF once for each of ``u_beam0`` to
``u_beam3``, and times each mode at the slow and the fast corner in a session of its own, with
propagated clocks and the mode's SDC. A session fails on negative slack, on a loaded net without
parasitics, on a register without a clock and on a SPEF of another corner.

``make extract`` writes the SPEFs from each level's final database (``6_final.odb``), one for each
corner, into ``build/extraction``. They are also the parasitics of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Wire capacitance
     - Files
   * - slow
     - nominal x 1.12
     - ``dbf_beam_slow.spef``, ``dbf_chip_slow.spef``
   * - typ
     - nominal
     - ``dbf_beam_typ.spef``, ``dbf_chip_typ.spef``
   * - fast
     - nominal x 0.88
     - ``dbf_beam_fast.spef``, ``dbf_chip_fast.spef``

These are the corners that sign-off times with (``signoff help timing``, under "corners,
parasitics"): maximum RC at the slow corner, minimum RC at the fast corner and nominal RC at the
typical corner, taken for IHP from the flow's rules. For IHP this means the wire capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast one, with the wire resistance nominal at every
corner. The platform gives a single, nominal set of rules (``IHP_rcx_patterns.rules``), so
``scripts/extract.tcl`` writes a copy of it for each corner with every coupling and fringe
capacitance scaled and the resistance tables left as they are, and extracts with that copy. Via
resistance comes from the technology LEF and is the same at every corner, as in sign-off (the same
help, and "ir" in ``signoff help layout``). The typical SPEF gives every net the capacitance of
the flow's own ``6_final.spef``, except the chip's 81 nets from the signal ports to their pads
(``runs/flat_timing_corners.rst``).

Each SPEF names its corner and scale in its header, for example
``*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE" "RC_CORNER slow 1.12"``. Flat timing refuses a
file whose corner is not the session's, or that names none, such as the flow's ``6_final.spef``.

``make flat-timing`` extracts again wherever a final database is newer than its SPEFs, then runs the
four sessions and writes their reports to ``build/signoff_own/flat_timing``. In the functional
sessions it also holds the max and min paths from ``spi_mosi`` to the falling edge of ``spi_sck``
with 40 ns and 0 ns of input delay, which leave 10 ns of setup at the pin. The extraction runs six
sessions of one thread each, four at a time. ``make flat-timing-cases`` runs the functional session
at the slow corner once for each file in ``tests/cases/flat_timing``, each of which spoils a copy of
one input, and once with the beam's SPEF missing. Every one must fail with the message that its
case names.

``make interface-timing`` compares the chip's interface paths, between a top register and a register
inside a beam, as sign-off times them on the beam's views with how flat timing times them.
``scripts/interface_timing.tcl`` times the chip at each corner twice, once on
``dbf_beam_CORNER.lib`` and once flat, each with the chip's SPEF of that corner, the functional SDC
and propagated clocks. It pairs the worst slack of each top register and beam across the two
sessions and prints, for each direction and check, the worst slack on the views, the worst flat and
their difference. It fails on a missing input, a SPEF or view of another corner and a loaded net
without parasitics, and ``make interface-timing-cases`` shows each of these on a spoiled copy from
``tests/cases/interface_timing``. On the layouts of 23 December 2026, no pair moved by more than
4.4 ps (``runs/interface_timing.rst``):

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 20 24

   * - Corner and check
     - Group
     - On views (ns)
     - Flat (ns)
     - Difference (ns)
   * - slow, setup
     - top to beam
     - +0.977
     - +0.973
     - -0.003
   * - slow, setup
     - beam to top
     - +1.873
     - +1.876
     - +0.003
   * - typ, setup
     - top to beam
     - +3.093
     - +3.091
     - -0.003
   * - typ, setup
     - beam to top
     - +3.685
     - +3.687
     - +0.003
   * - typ, hold
     - top to beam
     - +0.652
     - +0.655
     - +0.003
   * - typ, hold
     - beam to top
     - +0.548
     - +0.546
     - -0.002
   * - fast, hold
     - top to beam
     - +0.381
     - +0.383
     - +0.002
   * - fast, hold
     - beam to top
     - +0.346
     - +0.344
     - -0.002

Every pair of a group moves by about the same amount, and the view puts the beam's internal clock a
few picoseconds later than flat timing does. The views are therefore slightly optimistic for setup
into a beam and for hold out of it. Where such a path keeps less than 5 ps on the views, you need
flat timing to decide it.

Revision 3 layout plan
~~~~~~~~~~~~~~~~~~~~~~

Revision 3 is a base-layer revision. It takes revision 2's function into the RTL and changes the
grid over the top logic, the hold repair, the spare groups and the beam's fill. The die, the core,
the beam outline, the pad ring and the locked limits stay as they are. The figures below were read
on a copy of the 1.3.1 record build (its floorplan and its global route) unless a line says
otherwise. The runs that settle each item are named in ``runs/table.rst``.

Spine and east-column tracks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Through 1.3.1 the grid joined every Metal1 rail to every TopMetal1 strap it crosses with a via
stack as wide as the 10 um strap, 24 cuts on each level. The VDD and VSS straps cover 20 um of every
28 um, so on the vertical layers (Metal2 and Metal4) the stacks closed 20 of every 28 um to signal
wires. A gcell of 7.2 um holds 15 vertical tracks, and the router counts the tracks left free:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region (um)
     - Tracks blocked of 15, full stacks
     - Tracks blocked of 15, 4-cut stacks
     - Vertical wires per edge, 1.3.1 route (95th percentile, worst)
   * - Spine over the hub, x 590 to 2259, y 1711 to 1891
     - 10.6
     - 2.6
     - Metal4 10, 13
   * - East column, y 1300 to 2300
     - 10.5
     - 2.1
     - Metal4 11, 14

With full stacks an edge kept 4.4 free Metal4 tracks on average where the busiest edges carried 10
to 14 wires, which is where the 3,399 edges over the real capacity of 1.3.1 lie. Revision 3 limits
each rail-to-strap stack to four cuts a level (1.5 um wide), which leaves 12.4 free tracks in the
spine and 12.9 in the east column. The rails' stacks onto the core ring (14 um, 34 cuts a level)
close the band between the east column and the ring in the same way, where 229 Metal4 edges of
1.3.1 carried 8 wires over 6 free tracks, so they get the same limit. With the narrow stacks the
first global route still left 714 edges over the adjusted capacity, under the stacks of the long
rails in the spine. ``flow/dbf_chip/rail_vias.tcl`` therefore keeps one stack in four along each
rail of seven stacks or more (one every 112 um of a net) and every stack of the shorter rails in the
west strip and the channels. The ring's stacks stay. The straps, the ring, the beams' feed and the
pad straps are unchanged (``runs/chip_spine_tracks.rst``).

What the grid gives up is the stack's resistance: about 22 ohm from Metal1 to TopMetal1 instead of
about 3.7. With every stack kept, one stack feeds 28 um of a rail pair. At 1.25 times peak the stacks carry 5.4 uA on
average and 25 uA at the 99th percentile, and the worst, at clock buffer clusters, 55 uA, so a stack
adds 0.1 mV on average and about 1.0 mV at the worst. A cut then carries 14 uA, 3.5% of Via1's
limit. The chip's share of the drop is 0.9% (10.8 mV), and the router's solve of
1.2 left 1.49 mV of it on VSS, at the west strip beside ``u_beam0``, where the drop is that of the
straps and not of the stacks. The change stands if sign-off's drop and the router's solve at the
sign-off load stay within 10.8 mV and electromigration within 70% at 1.25 times peak. The shares
of 0.9% and 0.6% are of the workload's drop (``Power grid and IR drop`` above), so the sign-off
load, which is the workload's, is the load that they are judged at. With one stack in four on the
long rails a stack feeds up to 112 um of rail, and the change stands on the solve of the whole grid,
not on this estimate. Otherwise the stacks grow to six cuts, or keep full width in the capture
strips, where the signal tracks are not short.

If edges over the real capacity remain, hub logic moves into the empty rows of the east column
(y 363 to 1421 um and 2180 to 2878 um, about 530,000 um2), placed at the same start utilization of
68%. A longer hub fence at a lower density is not an option, because the floorplan check holds every
fence's start utilization to 68% within one point. The broadcast register, the power averages (the
chip's worst setup path runs between them) and the beam resets, whose 1.5 ns window after the beam
clock needs them next to the beams' pin corners, stay in the spine.

The global route of 1.3.1 also counted Metal4 at 17.4 tracks a gcell instead of 15. In the saved
databases every layer keeps the track grid of ``flow/common/tracks.tcl`` (0.48 x 0.42 um up to
Metal5, 2.28 um on TopMetal1, 4.0 um on TopMetal2). The closer count is the global router's
capacity. Once a congested first route has run several extra rounds, the router derives the upper
layers' capacity again at the least pitch that the rules allow. Revision 3 keeps the router to the
track grid, and its logs must show no such change.

Hold on the bus side of the input FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The chip's worst hold path in 1.2 and 1.3.1 (+0.109 ns at the fast corner) runs from
``u_core.u_deser.history[11][1]`` to the scan input of ``u_core.u_fifo.g_entry[1].stored[357]``. The
flow's last hold repair, at global route, left it at +0.201 ns, over its 0.2 ns margin, and nothing
timed the chip after detailed routing. The 0.092 ns lost between the two is clock wire: the capture
clock runs through the entry's clock gate and six more tree levels, whose routed wires and vias
sign-off's extraction reads at two to three times the estimate, and the platform's wire estimate
gives a via 2 ohm where the technology LEF gives 20 ohm a cut. Corner mixing is not the cause,
since ``ebus_clk`` is a primary clock and a session with the fast corner alone gives the same
+0.201 ns.

Revision 3 adds a hold stage after detailed routing (``flow/dbf_chip/detail_route.tcl``). The
routed chip is written as DEF and extracted with the kit's extraction rules and the technology LEF's
cut resistances (``flow/dbf_chip/hold_check.tcl``), and hold is timed at the fast corner in both
modes. A delay cell goes in at the pin of each hold endpoint under 0.15 ns whose slow-corner setup
slack is at least 1.5 ns. The chip's decaps fill every free site before detailed routing, so the
stage takes the decap and fill cells out, locks every other cell, legalizes the delay cells and
puts back each decap or fill cell that no delay cell covers, since a decap placed after routing
cannot be routed around and breaks rule M1.b. The stage then routes the changed nets again and
repeats, at most two rounds, and prints what is still under the target.

The 0.15 ns target is 0.132 ns (the release 1.0 figure, which revision 3 must reach) and 18 ps,
about four times the largest change that a round made at an endpoint that it did not pad (4.6 ps).
Fill and the final stage change no delay: on the 1.3.1 layout all 400 endpoints under 0.2 ns read
the same before fill as at sign-off, and the stage's list matched sign-off's to 0.1 ps. The router's
own extraction read the path at +0.209 ns, so the stage runs the open timer. ``HOLD_SLACK_MARGIN``
stays at 0.2 ns for the earlier repairs (``runs/chip_hold_fifo.rst``).

Pad connection
^^^^^^^^^^^^^^

The grid ring's own pad connection was tried a second time, with the ring on TopMetal1 on all four
sides and the TopMetal1 core straps ending at the core, so that the ring does not take them off. The
north side then gets 44 VDD and 47 VSS straps over its pad cells, but the connection draws a strap
over a pad at W / (2n + 2) of the pad's width, 13.33 um for an 80 um pad and two grid nets, and none
at all over a pad whose supply pin reaches TopMetal2, which every VDD core pad has. The pad straps
that ``flow/dbf_chip/pad_straps.tcl`` draws are 30 um wide on every supply pad, so revision 3 keeps
them unless the second attempt's drop and electromigration come out better
(``runs/pad_ring_connect.rst``).

The router's grid check of the floorplan flags three cells named ``u_pad_scan_out_4_2``, ``_5_3``
and ``_6_4``. They are not pads but tie-low cells that the floorplan's tie repair puts beside each
``scan_out`` pad, whose input the netlist holds low until the chains are stitched. They stand
unlegalized at the core's top edge over ``u_beam3``, where no row or rail runs, and the scan stitch
after global placement removes them, so no later database holds them.

Layout files
^^^^^^^^^^^^

Every GDS that the flow writes carries its write time in the library header and in each cell
header, so two builds of the same database gave different SHA-256 sums. Revision 3 writes every GDS
that the project makes or hands to sign-off with the time fields cleared, and ``make
layout-hashes`` fails on a GDS that still holds a time. The final DEFs hold no date.
