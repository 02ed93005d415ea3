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

What was not run
----------------

The saturation at netlist level rests on the equivalence proof and the netlist runs of
``doc/verification.rst``. Sign-off's gate simulation ran the bench on the ECO netlist without cell
delays. The real track use of the region after the ECO was not read, because the ECO database
holds the global routes of the touched nets only, and the reading needs them all. The region's
reading before the ECO and the ECO's own global route report stand in for it.
