Revision 2: metal-only ECO on the 1.2 chip
==========================================

Revision 2 makes ``DROP_COUNT`` hold at 0xFFFF and ``ID`` read 0xDB24 (``doc/interface.rst``,
Revision 2). The RTL and bench change is ``eco/rev2.patch`` on a copy of ``rtl/`` and ``tb/``, and the
layout change is ``flow/dbf_chip_eco/eco.tcl`` on the routed 1.2 chip (``doc/physical_chip.rst``,
Revision 2 ECO).

First attempt: the synthesized cone
-----------------------------------

Synthesis of the patched RTL (``make eco-synth``) builds the new enable as a 16-input AND of the
count, five ``sg13g2_and4_1``, and a ``sg13g2_nor3_1`` with the drop, in front of the increment:

.. code-block:: text

   _08639_ <- sg13g2_and4_1 A=drop_binary[8] B=drop_binary[9] C=drop_binary[10] D=drop_binary[11]
   _08637_ <- sg13g2_and4_1 A=drop_binary[12] B=drop_binary[14] C=drop_binary[13] D=drop_binary[15]
   _08640_ <- sg13g2_and4_1 A=_08636_ B=_08637_ C=_08638_ D=_08639_
   _08641_ <- sg13g2_nor3_1 A=_00394_ B=_00420_ C=_08640_

Only two spare groups lie within the group radius (150 um) of the counter's flops on the routed
chip: group 3, 35 to 46 um away, and group 25, about 100 um away; the next is 222 um away. They
hold 4 NAND2, 4 NOR2, 2 MUX2 and 2 XOR2 cells, and a 16-input AND takes 15 two-input gates, so the
cone cannot be mapped onto them. The increment's own carry chain cannot supply the AND either,
since every node of it already contains the drop, and feeding the gated drop back into it would
close a loop.

The mapping that was built
--------------------------

A saturating drop is the carry into bit 15 with bit 15 set. The ECO forces bit 15 to one in that
case and makes bits 0 to 14 load their scan inputs, through a scan enable of "scan_en or
saturate", after stitching the count as one run of its chain so that each bit's scan input is the
bit above. Six spare cells do it (five of group 3 and one inverter of group 25, which the fanout
limit of 8 on the 15 scan enable pins called for).

The first run of the stage (on a build of ``daf8491``) drove all 15 scan enables from one inverter
and took the scan enable from bit 15's net. Sign-off's electrical check then failed:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst spare_3_inv_1/Y 15 (at most 8), rebuffer2288/X 9 (at most 8)

The second inverter and the scan enable of bit 14, which the ECO frees, cured both. The same run
listed Metal2 to Metal5 and Via1 to Via4 under ``[frozen] layers``, which the command reads as the
layers to hold, and failed on each of them. The table now holds TopVia1, TopMetal1, TopVia2 and
TopMetal2, and Metal1 is left out because new Via1 cuts add their enclosures on it.

Fill beside the new wires
-------------------------

The first whole run of the stage on the record build, from a clone of ``bc114c5`` (18:38 UTC), passed
every check but DRC:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2424 s
           fail rule/M3Fil.c: 2 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at (2213.41, 1816.92) in dbf_chip, (2212.45, 1815.92) in dbf_chip

The 1.2 database holds the flow's own metal fill, and the detailed router placed the Metal3
enclosure of a new Via2 of ``_08723_`` (at 2213.76, 1816.92) 0.415 um from a fill shape of the cell
``dbf_chip_DEF_FILL``. The router does not keep its spacing to fill. The stage now clears the flow's
fill on Metal1 to Metal5 within 5 um of the cells of every touched net before it routes (207 shapes),
and the chip's fill of the final GDS fills those holes again with its own clearance of 0.45 um.

Record run
----------

The record run ``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` on a clean clone of
``e898620`` built the 1.2 layouts and their hand-off (``runs/signoff_final.rst``). Its build folder
was copied, with every file given one time stamp so that make took it as up to date, into a clone
of ``2df073b``, where ``make eco-signoff eco-paths eco-cases netlist-sims-eco
SIGNOFF_OPTIONS=--record FLOW_THREADS=6`` ran from 19:24 to 20:26 UTC on 23 December 2026, and
``make handoff-eco`` then wrote ``build/handoff_eco`` from the copied 1.2 hand-off at 20:32 UTC, in
the same clone brought to ``324b593``, which mends only the hand-off's own recipe (97 files).
The ECO stage itself takes seconds: its detailed routing took 3 s.

.. code-block:: text

   eco: spare spare_3_inv_0 (sg13g2_inv_2) at 38.6 um from the counter
   eco: spare spare_3_nor_0 (sg13g2_nor2_1) at 42.8 um from the counter
   eco: spare spare_3_nand_0 (sg13g2_nand2_1) at 39.5 um from the counter
   eco: spare spare_3_nor_1 (sg13g2_nor2_1) at 44.4 um from the counter
   eco: spare spare_3_inv_1 (sg13g2_inv_2) at 46.2 um from the counter
   eco: spare spare_25_inv_0 (sg13g2_inv_2) at 110.2 um from the counter
   eco: bits 15 to 0 run in order, and the chain still holds 24 flops from the same start
   eco: revision bit 0: 1 load moved from u_high to u_low
   eco: revision bit 1: 1 load moved from u_low to u_high
   eco: 207 fill shapes cleared around the touched nets
   eco: antenna violations 0

The incremental global route left 3 gcell edges over the adjusted capacity, by 3 tracks and all
with free tracks, and detailed routing ended with no violation (``tools/logs/dbf_chip_eco_route.txt``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
   PASS  gatesim      24 of 24 items passed, 2117 s
   PASS  drc          3 of 3 items passed, 2589 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS dbf_chip_eco: 31 passed; not applicable: rebuilt, faults, record
   NETLIST RESET PASS
   NETLIST BIST PASS
   NETLIST SCAN PASS
   NETLIST DROPS PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 chip (record run)
     - Revision 2
   * - Setup, hold (ns)
     - +0.943, +0.109
     - +0.943, +0.109
   * - Cells added, moved, resized, removed
     - -
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 64)
     - -
     - 62
   * - Workload power, typical corner
     - 224.36 mW
     - 224.36 mW
   * - Wire length
     - 1.7587 m
     - 1.7602 m
   * - Synthesized cells of the reference netlist
     - 14,066
     - 14,043

The chip's worst paths are those of 1.2, so its margins did not move. ``runs/signoff.csv`` holds
the recorded figures of ``dbf_chip_eco``.

Bad spares
----------

``make eco-cases`` edits a copy of the script three ways, and each copy stopped on its reason:

.. code-block:: text

   eco: FAIL, spare spare_9_inv_0 lies 221.4 um from the counter, beyond the group radius of 150 um
   eco: FAIL, _18271_ is not a spare cell
   eco: FAIL, spare spare_3_inv_0 already drives eco_drop_msb_n

Pad ties drawn twice
--------------------

The ECO's final stage ran the flow's final report with the chip's configuration, whose
``PRE_FINAL_REPORT_TCL`` (``flow/dbf_chip/final_report_setup.tcl``) sources
``flow/dbf_chip/pad_ties.tcl``. The ECO starts from the 1.2 ``6_final.odb``, which already holds
the ties, and the tie script's ``crowded`` test looks only at the other supply net, so it drew every
tie a second time on top of the first. A clean build of ``c8ac538``, whose ECO stage is that of
1.3, printed the same two lines in the 1.2 final report and again in the ECO's:

.. code-block:: text

   pad ties: 1 east pad straps bridged to a core strap
   pad ties: 59 links from the north VSS ring to the top core strap

The ECO's final stage now runs with ``PRE_FINAL_REPORT_TCL`` empty, since the 1.2 database also
holds the keep-out that the hook clears, and ends with ``make eco-supply-shapes``, which counts the
special wires and vias of VDD and VSS on TopVia1, TopMetal1, TopVia2 and TopMetal2 in the 1.2 and
the ECO ``6_final.odb`` (``scripts/supply_shapes.tcl``) and fails the stage when any count differs.
Run on the ECO database of 1.3 from that build, it failed:

.. code-block:: text

   eco supply shapes: VDD TopMetal2 1.2     56  revision 2     57
   eco supply shapes: VSS TopMetal2 1.2    111  revision 2    170
   eco supply shapes: FAIL, the top layers' supply shapes differ from 1.2

TopMetal1, TopVia1 and TopVia2 were equal, since the ties are TopMetal2 shapes alone. In the 1.3.1
record run of ``d86b93c`` the final stage ran without the hook and the counts were equal:

.. code-block:: text

   eco supply shapes: VDD TopMetal2 1.2     56  revision 2     56
   eco supply shapes: VSS TopMetal2 1.2    111  revision 2    111
   eco supply shapes: equal to 1.2

Each second tie lies exactly on the first, so the drawn area of TopMetal2 did not change. The mask
comparison of that build's filled GDS counted 60 more TopMetal2 shapes in revision 2 and an XOR area
of 0 on TopMetal2. The frozen check of 1.3, which compares the wires, vias and fill of its held
layers with the start, passed its TopMetal2 item on that database, which fits a comparison of drawn
geometry and not of shape counts. The command's own comparison was not examined further.

Sign-off's drop solve of 1.3 did not count the ties twice in its figures. ``signoff run
signoff/dbf_chip_eco.toml --only power,ir`` on the 1.3 ECO database of the same build read exactly
the figures of the 1.2 chip, whose ties are drawn once:

.. code-block:: text

   drop/VDD  0.52717 % (at most 0.9), 6.33 mV at clkbuf_6_0_0__00138_ (394.997, 1039.05)
   drop/VSS  0.54425 % (at most 0.9), 6.53 mV at clkbuf_6_0_0__00138_ (394.997, 1036.02)

The project's own peak drop and electromigration solves (``make peak-power``, ``make
peak-ir-hier``) read the 1.2 chip's database and never the ECO's, so the doubled ties did not
reach them. In the 1.3.1 record run, with the ties drawn once, the ECO's sign-off read the same
figures again (``drop/VDD`` 0.52717 %, 6.33 mV; ``drop/VSS`` 0.54425 %, 6.53 mV).

Checks of the cone and the spares
---------------------------------

The stage took input B (or A) of whatever cell drove bit 15's D, and took spares by name alone.
It now stops unless bit 15's D is driven by one ``sg13g2_xnor2_1`` at output Y with bit 15 on
exactly one input, because the rewiring relies on the carry's polarity (low when a drop carries
into bit 15). Each spare is checked against the mapping table's cell type (``sg13g2_inv_2``,
``sg13g2_nor2_1``, ``sg13g2_nand2_1``), and after the edits every input of a used spare must be
driven and off its spare tie, and every output must have a load. ``make eco-cases`` gained three
edits, each run on the 1.2 database of a clean build of ``f37ffb1`` and each refused:

.. code-block:: text

   eco: FAIL, bit 15's D comes from _18271_/Y, a sg13g2_nand2_1, where an sg13g2_xnor2_1 output Y is expected
   eco: FAIL, spare spare_3_nor_0 is a sg13g2_nand2_1, where the mapping table asks for a sg13g2_nor2_1
   eco: FAIL, spare input spare_3_nor_0/A is still on its tie spare_3_low_0

The first two edit the database as read, putting a NAND2 in place of the XNOR2 and of the NOR2
spare. The third leaves out the command that connects the saturate NOR2's input A.

Plain netlist edits
-------------------

The rewiring is now written as the router's netlist edits (``make_net``, ``connect_pin``,
``disconnect_pin``, with ``get_pins`` and ``get_nets`` by query), one command per pin, in the order
of the spares table of ``doc/physical_chip.rst``, with procedures kept for the spare check and the
chain walk. The touched nets are no longer collected as the edits go: the stage records the pins of
every signal net before and after the edits and takes the new nets and those whose pins changed.
That gives 51 nets, against 54 in 1.3. The three left out are the nets of count bits 4, 5 and 14,
each of which already fed the scan input of the bit below, so the re-stitch took that load off and
put it back, their pins did not change, and 1.3 routed them again for nothing. The spares, the chain order and the fill cleared (207 shapes) are those of 1.3.
In the 1.3.1 record run the stage took the same six spares at the same distances, touched 51 nets and
cleared 207 fill shapes, and sign-off of revision 2 passed its equivalence (4,423 of 4,423
registers), frozen (9 of 9) and goal checks with 59 rerouted nets (62 in 1.3) and setup and hold of
+0.943 and +0.109 ns, as in 1.2. The incremental global route left 3 gcell edges over the adjusted
capacity by 3 tracks, all with free tracks, and detailed routing ended with no violation
(``tools/logs/dbf_chip_eco_route.txt``). Revision 2's wire length is 1,760,173 um, against
1.76015e+06 um recorded for 1.3.

The inline shell of the ``handoff-eco`` recipe is now ``scripts/handoff_eco.sh``, which writes the
same files and ``MANIFEST``, and adds the mask list of revision 2 from ``make mask-compare``.

Scan links in functional mode
-----------------------------

In functional mode a saturating drop makes bits 0 to 14 load their scan inputs, so each link from
bit N+1 to the scan input of bit N is a functional path of the bus clock's 20 ns cycle as well as a
shift path. ``make eco-paths`` now times all 15 links in both modes at each corner, finds the
count's flops by their register names, and fails when a link has no constrained path or a slack
is negative. It was run on a clean build of ``c8ac538`` (23 December 2026) from a checkout of
``bc04cdf``, with ``ECO_RESULTS`` and ``BEAM_VIEW_DIR`` set to that build. The build stopped before
the ECO's extraction, so its three SPEFs were written by ``scripts/extract.tcl`` from the build's
ECO database, as ``make eco-spef`` does, into the folder given as ``ECO_BUILD``.

.. code-block:: text

   eco paths: func slow scan links worst setup +18.862 ns (bit 14) hold +0.544 ns (bit 1)
   eco paths: func typ scan links worst setup +19.236 ns (bit 14) hold +0.324 ns (bit 1)
   eco paths: func fast scan links worst setup +19.433 ns (bit 14) hold +0.195 ns (bit 1)
   eco paths: shift slow scan links worst setup +38.862 ns (bit 14) hold +0.544 ns (bit 1)
   eco paths: shift typ scan links worst setup +39.236 ns (bit 14) hold +0.324 ns (bit 1)
   eco paths: shift fast scan links worst setup +39.433 ns (bit 14) hold +0.195 ns (bit 1)
   eco paths: every scan link is constrained, and no slack is negative

The 1.3.1 record run of ``d86b93c`` ran ``make eco-paths`` on its own ECO database and SPEFs, with
the script of that commit (whose last line reads "positive slack"), and the new ECO route moved the
setup of the worst links by a few ps:

.. code-block:: text

   eco paths: func slow scan links worst setup +18.844 ns (bit 14) hold +0.544 ns (bit 1)
   eco paths: func typ scan links worst setup +19.226 ns (bit 14) hold +0.324 ns (bit 1)
   eco paths: func fast scan links worst setup +19.428 ns (bit 14) hold +0.195 ns (bit 1)
   eco paths: shift slow scan links worst setup +38.844 ns (bit 14) hold +0.544 ns (bit 1)
   eco paths: shift typ scan links worst setup +39.226 ns (bit 14) hold +0.324 ns (bit 1)
   eco paths: shift fast scan links worst setup +39.428 ns (bit 14) hold +0.195 ns (bit 1)
   eco paths: every scan link is constrained with positive slack in both modes

The worst link is bit 1's scan input at the fast corner in functional mode, with +0.195 ns of
hold. The bit named is the one whose scan input ends the link. Both modes clock the count by the bus
clock's tree with the same uncertainty, so each link has the same hold slack in both, and its setup
slack is 20 ns larger in shift mode, whose cycle is 40 ns. The slacks through the new nets match those of the record run. A
copy of the functional constraints with a false path to the scan input of bit 3 made the script
stop on ``scan input of bit 3 from bit 4, setup: unconstrained`` and the same for hold.

Track use after the ECO
-----------------------

The ECO database holds the global routes of the touched nets only, so its track use is read after
a global route of every net. ``make eco-route-usage`` (``flow/routing/Makefile.inc``) copies the
final database of 1.2 and that of revision 2, clears their detailed wires and metal fill in the
router, routes every net globally with the flow's layer adjustments and ``GLOBAL_ROUTE_ARGS``,
and then counts as ``make chip-route-usage`` does, in the same box (2000 to 2250 by 1730 to
1880 um). Every count flop and both spare groups lie inside it. No database of the build is
written.

The figure of 143 edges before the ECO was read on the flow's own saved route (``5_1_grt.odb``),
which the flow made with timing and then repaired. The new reading routes once, without timing, so
1.2 is read again the same way for the comparison. All three readings below come from the same
clean build of ``c8ac538``. ``make eco-route-usage`` ran from a checkout of ``bc04cdf`` with
``CHIP_RESULTS``, ``ECO_RESULTS`` and ``BEAM_VIEW_DIR`` set to that build.

.. code-block:: text

   route usage: 1.2, edges over the adjusted capacity in 2000 1730 2250 1880 um: 362, by 409 tracks;  Metal2 137  Metal3 58  Metal4 142  Metal5 25
   route usage: 1.2, edges over the real capacity in 2000 1730 2250 1880 um: 133, by 137 tracks;  Metal2 0  Metal3 0  Metal4 133  Metal5 0
   route usage: revision_2, edges over the adjusted capacity in 2000 1730 2250 1880 um: 359, by 396 tracks;  Metal2 134  Metal3 67  Metal4 144  Metal5 14
   route usage: revision_2, edges over the real capacity in 2000 1730 2250 1880 um: 128, by 132 tracks;  Metal2 0  Metal3 0  Metal4 128  Metal5 0

.. list-table:: Gcell edges of the ECO's region over their adjusted and real capacity (adjusted / real)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - 1.2, the flow's saved route
     - 1.2, every net routed again
     - Revision 2, every net routed again
   * - Metal2
     - 127 / 0
     - 137 / 0
     - 134 / 0
   * - Metal3
     - 61 / 0
     - 58 / 0
     - 67 / 0
   * - Metal4
     - 167 / 143
     - 142 / 133
     - 144 / 128
   * - Metal5
     - 20 / 0
     - 25 / 0
     - 14 / 0
   * - All, tracks over
     - 375 / 143, by 406 / 148
     - 362 / 133, by 409 / 137
     - 359 / 128, by 396 / 132

The flow's saved route of this build gives exactly the figures of the earlier reading. Only Metal4
has edges over its real capacity in the region, by one or two tracks, at the columns of supply via
stacks, both before and after the ECO. Revision 2 has five such edges fewer than 1.2 routed the same
way. The two routes of the same 1.2 layout differ by ten, so the ECO's change is within the spread
of the global route itself. Over the whole chip the two new routes leave 3,552 (1.2) and 3,516
(revision 2) Metal4 edges over their real capacity, against 3,399 in the flow's saved route.

The 1.3.1 record run of ``d86b93c`` read the same four lines on its own databases, with the new ECO
route: 362 and 133 edges for 1.2, 359 and 128 for revision 2.

What was not run
----------------

The saturation at netlist level rests on the equivalence proof and the netlist runs of
``doc/verification.rst``. Sign-off's gate simulation ran the bench on the ECO netlist without cell
delays. The region's track use after the ECO rests on a global route of every net made for the reading,
without timing, and not on the detailed routes. ``make eco-paths`` and ``make eco-route-usage``
ran first on a development build and then in the 1.3.1 record run, whose figures are quoted
above.
