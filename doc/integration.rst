==================
Integration notes
==================

``dbf_chip`` is a complete die: an IHP SG13G2 pad ring with a bond pad outside every pad, a seal ring,
and a core that holds the top logic and four copies of the hardened beam partition ``dbf_beam``. The
GDS is filled to the kit's densities. Chip assembly adds one macro, the process-monitor and
temperature-sensor macro, in a keep-out that the layout leaves empty. This guide gives what you need
to place that macro, bond the die, lay out the board and bring the chip up. The ports and registers
are specified in ``doc/interface.rst`` and the layout in ``doc/physical_chip.rst``, which this guide
cites by section.

Keep-out for the sensor macro
-----------------------------

The keep-out is the 300 x 300 um square in the north-east corner of the core. Its upper right corner
is the upper right corner of ``CORE_AREA`` in ``flow/dbf_chip/config.mk``, and the layout gives it a
hard placement blockage and routing obstructions on Metal1 to TopMetal1
(``doc/physical_chip.rst``, Keep-out).

Below TopMetal2 the square holds no cell, wire, via or fill. The flow's metal fill and the density
fill of ``flow/dbf_chip/fill.py`` are both kept out of it. The only shapes inside are the
horizontal TopMetal2 straps of the core grid (VDD and VSS, 18 um wide at a pitch of 60 um,
``doc/physical_chip.rst``, Power grid), which cross it on their way across the whole core. Your macro
can therefore use every layer up to TopMetal1, and a TopMetal1 supply pin under a strap of the same
net can be joined to that strap with TopVia2. Any shape that it adds on TopMetal2 must keep clear of
the straps.

The documents reserve no pads and no core signals for the macro. How its signals reach the pads or
the top logic is left to chip assembly. ``make chip-check-routed`` checks on the final DEF that no
shape of the top level below TopMetal2 enters the square.

Pad ring
--------

The ring holds 101 pads and four ``sg13g2_Corner`` cells. Every input uses ``sg13g2_IOPadIn`` and
every output ``sg13g2_IOPadOut30mA``. A 70 x 70 um bond pad stands outside each pad, and the band
outside the bond pads holds the seal ring (``doc/physical_chip.rst``, Die and core, and Pad ring).

.. list-table::
   :header-rows: 1
   :widths: 12 76 12

   * - Edge
     - Pads
     - Count
   * - west
     - ``ebus_clk``, ``ebus_data[23:0]``, one IOVDD and IOVSS pair
     - 27
   * - south
     - ``ebus_data[47:24]``, one IOVDD and IOVSS pair
     - 26
   * - east
     - output bus, SPI, ``clk_core``, ``rst_n``, one IOVDD and IOVSS pair, three VDD and three VSS
     - 24
   * - north
     - test pins, one IOVDD and IOVSS pair, three VDD and three VSS
     - 24

``doc/pads.rst`` lists every pad with its edge, its order along the edge, its signal, its direction,
its supply domain and the centres of the pad and of its bond pad. It is generated from the final DEF
(see Hand-off views below), so you take the bonding coordinates from there.

Supply pads
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - Supply
     - Pads
     - Cell
     - Edges
   * - VDD
     - 6
     - ``sg13g2_IOPadVdd``
     - three on the north, three on the east
   * - VSS
     - 6
     - ``sg13g2_IOPadVss``
     - three on the north, three on the east
   * - IOVDD
     - 4
     - ``sg13g2_IOPadIOVdd``
     - one on each edge
   * - IOVSS
     - 4
     - ``sg13g2_IOPadIOVss``
     - one on each edge

VDD and VSS are the 1.2 V core supply and IOVDD and IOVSS the 3.3 V pad supply. The west and south
edges are full of element data pads, so the whole core supply enters from the north and east. You must
bond every VDD and VSS pad, because the static IR-drop budget (``doc/spec.rst``, Power grid and IR
drop) was met with all twelve feeding the grid (``doc/physical_chip.rst``, Power grid).

Board loads
~~~~~~~~~~~

The constraints drive every input with a 1 ns transition and load every output with 10 pF
(``constraints/dbf_chip_func.sdc``). The kit's Liberty rates the output pads below 10 pF, so sign-off
times the outputs into the board load through the pad's delay tables, as
``doc/physical_chip.rst`` (Pad ring) explains. A heavier board load is not covered.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 6.45 ns (155 MHz)
     - from the board into the east pad at mid edge
   * - ``ebus_clk``
     - 20 ns (50 MHz)
     - forwarded by the ADCs with the element data into the west pad at its south end, asynchronous to ``clk_core``
   * - ``spi_sck``
     - 100 ns or more
     - from the SPI master into an east pad, asynchronous to ``clk_core``
   * - ``obus_clk``
     - 25.8 ns
     - output, ``clk_core`` divided by four in the framer

In scan shift every clock pin takes 25 MHz (40 ns). The crossings between the domains are listed in
``doc/spec_top_bus.rst`` (Clock-domain crossings) and ``doc/spec_top_control.rst`` (SPI slave).

Pin timing of the buses
-----------------------

All figures are at the chip's pins and are the ones that ``constraints/dbf_chip_func.sdc`` holds the
layout to. ``doc/interface.rst`` gives the protocol of each bus.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Pins
     - Reference
     - Timing
   * - ``ebus_data[47:0]``
     - both edges of ``ebus_clk``
     - A bit is 10 ns. The data may change between 0.5 ns and 4.5 ns after each edge and must be
       stable for the rest of the bit (``doc/interface.rst``, Element bus).
   * - ``obus_data[7:0]``, ``obus_valid``
     - rising edge of ``obus_clk`` at its pin
     - Valid at least 10 ns before the rising edge and held at least 0 ns after it, into 10 pF. The
       data changes one core cycle after the rising edge, so you sample on the rising edge
       (``doc/interface.rst``, Output bus).
   * - ``spi_mosi``, ``spi_miso``
     - ``spi_sck``
     - Mode 0. The full table of SPI timing, ``spi_csn`` included, is in ``doc/interface.rst``, SPI.
   * - ``rst_n``, ``spi_csn``
     - none
     - Asynchronous. ``spi_csn`` must fall 50 ns or more before the first rising edge of ``spi_sck``.
   * - ``test_mode``, ``scan_en``, ``scan_in[6:0]``
     - none in functional use
     - Held low. In scan shift see Scan test below.

Power-up and reset
------------------

The design sets no order between the core and the pad supplies. ``rst_n`` asserts the reset of every
domain at once, and each domain leaves reset on its own clock (``doc/spec_top_control.rst``, Resets).
You therefore bring the chip up in this order:

1. Hold ``rst_n`` low, with ``test_mode``, ``scan_en`` and ``scan_in`` low, while the supplies come up.
2. Start ``clk_core`` and ``ebus_clk``. The ADCs may send data from now on.
3. Release ``rst_n``. ``obus_clk`` starts within four core cycles, and the output bus is idle.
4. Wait 100 ns or more, then start the first SPI frame. ``ID`` (0x0000) reads 0xDB34 in revision 3
   (0xDB24 in revision 2 and 0xDB14 in revision 1, ``doc/interface.rst``).
5. Find the slip of the element bus with a raw capture of a known word
   (``doc/interface.rst``, Element bus). The bus framing restarts with every chip reset, so you repeat
   this after each one.
6. Run the memory BIST if you want it (below), while every beam is still disabled.
7. Write each beam's registers (``doc/interface_beam.rst``), then set its bit in ``BEAM_ENABLE``.

After the chip reset every soft reset bit of ``CONTROL`` is clear and every ``BEAM_ENABLE`` bit too, so
the beams are out of reset but take no vectors until you enable them. What each soft reset does, and
the first access after each reset ends, are given in ``doc/interface.rst``, Resets.

Memory BIST over SPI
--------------------

BIST runs March C- on all 16 sample memories at once and takes 3,670 core cycles (23.7 us). A write
frame is 32 SCK cycles (command word, then 16 data bits) and a read frame 40 (command word, 8
turnaround cycles, 16 data bits). Bit 15 of the command word is 1 for a read, and bits 14:0 are the
address.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Step
     - Frame
     - What you check
   * - 1
     - write 0x0002 (``BEAM_ENABLE``) with 0x0000, and 0x0001 (``CONTROL``) with its ``BEAM_RESET``
       bits (7:4) clear
     - With any beam enabled or in reset, the start is refused and ``START_REFUSED`` is set.
   * - 2
     - write 0x0008 (``BIST_CONTROL``) with 0x0001
     - ``START`` is a one-cycle request and reads 0.
   * - 3
     - read 0x0008 until ``BUSY`` (bit 1) is 0 and ``DONE`` (bit 2) is 1
     - With good memories it reads 0x000C, ``DONE`` and ``PASS`` (bit 3).
   * - 4
     - read 0x0009 (``BIST_PASS``) and 0x000A (``BIST_FAIL``)
     - Bit 4 *b* + *j* is macro *j* of beam *b*. Good memories give 0xFFFF and 0x0000.

While BIST runs, writes to ``BEAM_ENABLE`` are ignored and ``BEAM_RESET`` keeps its value, and
either write sets ``WRITE_REFUSED``. A chip reset stops BIST at once and leaves the memory contents
undefined. ``doc/interface.rst`` (Memory BIST and Requests that meet) gives every case. The gate
netlists pass this sequence with good memories and find each planted fault
(``runs/netlist_sims.rst``).

Scan test
---------

Full scan uses seven chains, each in one clock domain and shifted by its own clock pin. The chains
are stitched after placement, so their lengths are those of the final layout
(``doc/physical_chip.rst``, Scan).

.. list-table::
   :header-rows: 1
   :widths: 10 20 55 15

   * - Chain
     - Shift clock
     - Path
     - Cells
   * - 0
     - ``clk_core``
     - ``scan_in[0]`` through ``u_beam0`` to ``scan_out[0]``
     - 6,273
   * - 1
     - ``clk_core``
     - ``scan_in[1]`` through ``u_beam1`` to ``scan_out[1]``
     - 6,273
   * - 2
     - ``clk_core``
     - ``scan_in[2]`` through ``u_beam2`` to ``scan_out[2]``
     - 6,273
   * - 3
     - ``clk_core``
     - ``scan_in[3]`` through ``u_beam3`` to ``scan_out[3]``
     - 6,273
   * - 4
     - ``clk_core``
     - top core domain
     - 2,172
   * - 5
     - ``ebus_clk``
     - bus domain, the 48 inverted-clock capture flops first
     - 2,160
   * - 6
     - ``spi_sck``
     - SPI domain
     - 91

To shift, you hold ``test_mode``, ``scan_en`` and ``rst_n`` high for the whole shift and clock all
three clock pins at 25 MHz (``constraints/dbf_chip_shift.sdc``). ``test_mode`` bypasses the reset
synchronizers, so ``rst_n`` controls every asynchronous reset, and it holds the memories idle.
``scan_en`` selects the chain at every scan flop and opens every clock gate. The constraints time each
``scan_in`` with 10 ns of input delay and each ``scan_out`` with 10 ns of output delay against its
chain's clock, with 0 ns as the minimum on both. The longest chain needs 6,273 shift cycles to load.

The gate netlist simulation shifts random bits through all seven chains at 25 MHz and compares each
output bit with the input bit one chain length earlier (``runs/netlist_sims.rst``). The project checks
the shift path only, and no capture patterns are part of this hand-off.

Hand-off views
--------------

``make handoff`` collects the views of both final layouts into ``build/handoff``. It needs the
filled chip GDS (``make chip-gds``), the beam's views written from its final layout
(``make beam-routed-views``) and the six SPEF files of ``make extract``, and builds whichever is
missing or out of date. It also regenerates the pin tables (``make pin-tables``) and writes plain SDC
(``make handoff-sdc``). The reports of ``make peak-power``, ``make em-check``, ``make netlist-sims``
and both sign-off runs must already exist, and a missing one stops it with an error, as does a SPEF
whose recorded capacitance scale differs from the one given below. Nothing it writes is committed.

The hand-off of revision 2 (release 1.3.1) is built at commit ``eee4c51`` by ``make handoff-eco``
into ``build/handoff_eco``: the 1.2 hand-off with the chip's files of the ECO in place of the base
chip's. Later commits hold no ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File in ``build/handoff``
     - Contents
   * - ``gds/dbf_chip.gds``
     - the chip with the beams, the seal ring and the fill, as sign-off reads it
   * - ``netlist/dbf_chip.v``, ``netlist/dbf_beam.v``
     - final netlists without supply pins, the ones that the equivalence proof checks
   * - ``netlist/dbf_chip_pg.v``, ``netlist/dbf_beam_pg.v``
     - the same netlists with the supply pins of every instance, written from the final databases by
       ``flow/handoff/netlists.tcl``
   * - ``views/dbf_beam.lef``
     - the beam's abstract, with the antenna gate and diffusion areas of its pins
   * - ``views/dbf_beam_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the beam's timing views at the three corners, with its clock tree counted from the
       ``clk_core`` pin
   * - ``spef/dbf_beam_*.spef``, ``spef/dbf_chip_*.spef``
     - parasitics of each level at the slow, typical and fast corners
   * - ``constraints/dbf_chip_func.sdc``, ``dbf_chip_shift.sdc``
     - the chip's SDC of each mode
   * - ``constraints/dbf_beam_MODE_CORNER.sdc``
     - the beam's SDC of each mode (``func``, ``shift``) and corner, with the port budgets as numbers
   * - ``reports/peak_*.txt``, ``reports/peak_power.json``
     - power and static IR drop at 1.25 times the peak workload (``make peak-power``)
   * - ``reports/em_dbf_beam.txt``, ``reports/em_dbf_chip.txt``
     - electromigration of each level at 1.25 times the peak workload, from the branch currents of the
       router's network solved in the circuit simulator (``make em-check``, run by ``make peak-power``)
   * - ``logs/netlist/reset.txt``, ``bist.txt``, ``scan.txt``, ``drops.txt`` and the folders beside them
     - the netlist simulations of reset, memory BIST, scan shift and drop count saturation, with the
       simulator's log of each run on the final netlists (``make netlist-sims``)
   * - ``signoff/dbf_beam_report.json``, ``signoff/dbf_chip_report.json``
     - the sign-off report of each level, with its verdict (``make beam-signoff``, ``make chip-signoff``)
   * - ``tables/pads.csv``, ``tables/beam_pins.csv`` and their ``.rst``
     - the pad table and the partition pin table
   * - ``MANIFEST``
     - every file above with its size and the file or script it came from, and how they were made

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) for the
standard cells (``flow/dbf_beam/views.tcl``).

Each SPEF is extracted by ``scripts/extract.tcl`` from the level's final database with the kit's
nominal extraction rules. Wire capacitance is scaled by 1.12 for the slow corner and by 0.88 for the
fast corner, wire resistance stays nominal, and via resistance comes from the technology LEF. The
``*DESIGN_FLOW`` line of each SPEF records its corner and scale (``RC_CORNER slow 1.12``), and the
MANIFEST repeats it.

The SDC files in the hand-off are plain SDC, with no ``source`` and no procedures, so any timer
reads them. ``flow/handoff/plain_sdc.tcl`` writes them. The chip's files are the project's
constraints unchanged. The beam's budgets count from the mean clock arrival at its registers, which
the project's constraints take from the sign-off command's ``at_mean_arrival``. The script reads
the beam's final database with each corner's SPEF and Liberty views, asks ``at_mean_arrival`` for
the register nearest the mean and writes the budget moved by that register's clock arrival. An
input adds the late arrival to ``-max`` and the early one to ``-min``, which gives the same input
slack as sign-off. An output subtracts the early arrival from ``-max`` and the late one from
``-min``, which is pessimistic by half the spread between them (45 ps at the slow corner). The
header of each file names its database, its SPEF and the arrival. Use the file of the corner that
you time. The script stops on a database whose clock port still drives registers directly, which
has no clock tree, and on a missing SPEF or one extracted for another corner, as
``make handoff-cases`` shows.

The abstract takes its antenna areas from the routed beam. An abstract written from the placed block
(``make beam-views``) has none, because its nets are not yet wired to the pins. For that reason the
hand-off takes the views of ``make beam-routed-views``, and ``scripts/pin_tables.py`` refuses an
abstract in which an input has no gate area or an output no diffusion area.

Pin tables
~~~~~~~~~~

``make pin-tables`` runs ``scripts/pin_tables.py`` on the final DEFs of both levels, the kit's pad
and bond pad LEF and the beam's abstract. It writes ``doc/pads.rst`` and ``doc/beam_pins.rst`` and
the same tables as CSV into ``build/handoff/tables``. The partition pin table gives each beam pin in
R0 and where it lands in the chip in each of the four copies, from their placement and orientation
in the chip's DEF. The script stops with a message and a non-zero exit when it cannot read a DEF
fully, for example a pad without a net, a cell that the pad LEF does not hold, a beam copy without an
orientation or an abstract that does not match the beam's DEF. ``make handoff-cases`` shows it
refusing each of the bad inputs in ``tests/cases/handoff``, and passing the good one.

What stays open
---------------

Release 2.1.2 (release 2.1's RTL and layout, with the core ring's TopMetal2 sides opened to 5 um
after routing for the kit's recommended rule TM2.bR) signs off at both levels, and ``signoff run
--release`` ran for both on commit ``11f61b6`` (``runs/release.rst``). Its record run stopped at the
router's IR solve comparison, and the rest of it, with the chip's electromigration check and the
hand-off, ran by hand on the same build (``runs/signoff_final.rst``). Against release 2.1's unfilled
GDS only TopVia2 and TopMetal2 differ. ``ID`` reads 0xDB34 on 2.0, 2.1, 2.1.1 and 2.1.2 alike.
Release 1.3.1 (revision 2, commit ``eee4c51``) holds the metal change of revision 2 on the 1.2
layouts and its own hand-off (``make handoff-eco`` at that commit). The items below stay open. None
of them fails a sign-off check. The first three stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Item
     - State
     - Record
   * - Router's IR solve comparison
     - The circuit simulator's solve of the router's VSS network differs from the router's pin
       voltages by up to 62.3 uV at 4 pins (63.5 uV at 1.25 times the peak), all on the rail via
       stacks at x = 2466.0 um, so ``make ir-split-router`` and ``make peak-ir-hier``, which allow
       2 uV, fail. The chip's electromigration check allows 100 uV there and passes. The drops are
       within the shares.
     - ``runs/signoff_final.rst``, ``runs/ring_spacing.rst``
   * - Track use in the spine
     - The chip's global route leaves no edge over the tracks that are really there, and 443 over the
       router's adjusted capacity, on Metal3 and Metal5 in the middle of the spine. Detailed routing
       is clean.
     - ``runs/chip_spine_tracks.rst``, ``runs/signoff_final.rst``
   * - Pad straps
     - ``flow/dbf_chip/pad_straps.tcl`` draws the supply pad straps and their via arrays through the
       database, because the grid ring's own pad connection, tried twice, gives no VDD pad a strap
       and a VSS pad a strap under half as wide. The chip signs off with these straps.
     - ``runs/pad_ring_connect.rst``
   * - Lane-1 active-error gate
     - The mutant that holds beam 0's lane-1 active-error clock gate open is caught by no run. It has
       a bounded result only: equal for 100 cycles from reset (``make mutant-bounded``).
     - ``doc/verification.rst``
   * - ``pending_q`` of beam 0
     - Its mutant is caught by the beam bench, but it cannot show at the chip's pins.
     - ``doc/verification.rst``
   * - Drop across both levels
     - The chip's solve spreads each beam's current evenly over its pins. A flat solve of all four
       beams puts the total at most 0.05 mV higher, 12.82 mV of the 24 mV limit at ``u_beam0``.
     - ``runs/ir_hierarchy.rst``
   * - Test patterns of revision 3
     - Revision 3 is a new layout, so its scan patterns must be generated for it. The project's
       netlist runs shift every chain but generate no pattern set.
     - ``doc/verification.rst``
   * - Drops with the beams disabled
     - At the rated clocks the bus FIFO drops no vector with every beam disabled, because the
       broadcast takes one every grid slot. Drops need a stopped or slow core clock or a fast bus.
     - ``doc/interface.rst``

If you plan a metal-only change, the spare groups of revision 3 hold four-input gates, ties and
flops on every clock domain within 150 um of every register (``doc/physical_chip.rst``, Spare
groups). The connection of the sensor macro and the scan capture patterns are left to
chip assembly and test.
