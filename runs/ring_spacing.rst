Core ring spacing and the recommended TopMetal2 rule TM2.bR
===========================================================

The finding
-----------

The kit's recommended rule TM2.bR (SG13G2 design rules, section 5.25, TopMetal2) asks for 5.0 um
beside a TopMetal2 line wider than 5.0 um wherever the two run side by side for more than 50 um,
outside inductor areas. Release 2.1 drew the core ring's two TopMetal2 sides, each 14 um wide, 3 um
apart over the core's whole width on the north and south edges, which breaks it twice. The command's
DRC runs the kit's deck with its recommended rules (its log in the release 2.1.1 record run below:
``RECOMMENDED enabled: true``, ``Executing rule TM2.bR``), and release 2.1's sign-off passed,
because the kit's TM2.bR finds nothing between two wide lines, as the runs below show.

Runs on the release 2.1 layout
------------------------------

A clean clone of ``255becc`` built ``make chip-final FLOW_THREADS=8`` and ``make chip-gds
FLOW_THREADS=4`` on 26 December 2026 from 00:37 UTC. Its filled chip GDS has SHA-256
``04fd334f...5e0a9520``, the same as the release 2.1 record build (``runs/signoff_final.rst``), so
the runs below read release 2.1's layout.

- The kit's own deck (its ``run_drc.py`` with the table ``topmetal2``, recommended rules on, as its
  log says, and ``Executing rule TM2.bR``) on the unfilled GDS: no marker. The deck checks the metal
  against its own parts wider than 5 um, and a wide line's own edge shields the measurement, so two
  wide lines are never checked against each other. The same deck gave no marker on the small case
  ``tests/cases/layout_rules/ring_3um.txt`` (the ring's two sides, 3 um apart) and one on
  ``wide_5p01um.txt`` (a wide line beside a narrow one).
- The project's deck ``signoff/rules/recommended.drc``, which checks the wide parts against each
  other and against the narrow rest (``scripts/layout_rules.py --gds`` on the unfilled GDS):

  .. code-block:: text

     layout rules: dbf_chip: TM2.bR: 2 markers
     layout rules:   edge-pair: (342,3219.66;2758.8,3219.66)|(2762.8,3222.66;338,3222.66)
     layout rules:   edge-pair: (338,341.88;2762.8,341.88)|(2758.8,344.88;342,344.88)
     layout rules: dbf_chip: FAIL

- The command's DRC with that deck added to ``signoff/dbf_chip.toml`` (``signoff run
  signoff/dbf_chip.toml --only drc -j 4`` on the filled GDS):

  .. code-block:: text

     FAIL  drc          3 of 5 items passed, 161 s
             fail own/recommended/TM2.bR: 2 of 'TopMetal2 space beside a line wider than 5.0 um over a run of more than 50.0 um: 5.0 um' at (1550.40, 3221.16) in dbf_chip, (1550.40, 343.38) in dbf_chip

  These are the two places of the finding: the middle of the gap between the ring's sides on the
  north and on the south edge. The other failed item of that run was the beam macro's, since that
  checkout held no sign-off report of the beam; it says nothing of the chip's layout.

The first change
----------------

``ef0af57`` drew the ring 5 um apart on both layers in ``flow/dbf_chip/power_grid.tcl``. The ring
took 37 of the 40 um band between the core and the pad cells. ``5eaa405`` added ``make
chip-layout-rules``, which runs the project's deck on the routed chip in CI, and ``make
chip-layout-rules-cases``, which holds the deck to ten small drawings: five must give one marker
each and five none.

Runs on the layout of the first change
--------------------------------------

The record run of ``5eaa405`` (``runs/signoff_final.rst``, release 2.1.1) built both levels from
the committed files. The chip's sign-off passed its DRC with the deck in it (item
``own/recommended``: ``1 rules ran``, no marker), and ``make chip-layout-rules`` in the same run gave
``layout rules: dbf_chip: TM2.bR: 0 markers``. The kit's ``run_drc.py`` with the table
``topmetal2`` gave no marker on the unfilled GDS either.

The mask comparison of release 2.1's unfilled chip GDS with the new one
(``eco/rev2/scripts/compare_masks.py``, stopped after the first layers) found the front-end layers
different: Activ XOR 149,970 um2, GatPoly 228,197 um2, Cont 47,903 um2, all inside the core. The
new ring moved the top cells' placement, so release 2.1.1 was a new layout of the same RTL and not a
metal change of release 2.1. On that layout the router's VSS pin voltages at the rail via column
x = 2466.0 um differed from its written network by 153.5 uV (181.9 uV at 1.25 times the peak),
which stopped the chip's electromigration check in ``make peak-power`` and with it ``make
handoff`` (``runs/signoff_final.rst``, release 2.1.1).

A trial in the checkout of the release 2.1 rebuild, with only the TopMetal2 sides spread (ring
spacings of 5 um on TopMetal2 and 3 um on TopMetal1, so that the TopMetal1 sides and the rails'
stacks onto them stay where they were), ran ``make chip-place FLOW_THREADS=8`` again: the placed
DEF's components already differed from release 2.1's (``_09775_`` moved from (2252.64, 1878.66) to
(2253.12, 1874.88), among others). A grid change before placement therefore moves the placement
even above Metal5.

The change in the final stage
-----------------------------

``9cecd05`` builds the grid with the rings 3 um apart again, as release 2.1 did, and opens the gap
after routing. ``flow/dbf_chip/ring_spacing.tcl`` runs in the final stage after the pad ties
(``flow/dbf_chip/final_report_setup.tcl``):

- each VDD ring side on TopMetal2 (north and south) gives up the 2 um next to the VSS side, so it is
  12 um wide and 5 um from the VSS side;
- the 91 TopVia2 arrays on those sides (87 under the TopMetal1 straps, 4 at the corners) are drawn
  again with 6 rows of cuts where they had 7, at the grid's cut size and pitch, centred on the
  narrowed side;
- the three north VDD pad straps end on the side's new edge;
- the stage stops with an error if any VDD shape on TopMetal2 is left closer than 5 um to a VSS
  ring side, or if no side was narrowed.

The VSS net, the TopMetal1 ring sides and every wire below TopMetal1 stay as routed.

Runs of the change in the final stage
-------------------------------------

On 26 December 2026 a development checkout of ``9cecd05`` with a copy of the release 2.1 rebuild's
build folder (synthesis and beam views of ``255becc``) ran the chip's stages from the floorplan on
(``make chip-final FLOW_THREADS=8``, the earlier stages held by ``-o``). The final stage printed:

.. code-block:: text

   pad ties: 1 east pad straps bridged to a core strap
   pad ties: 59 links from the north VSS ring to the top core strap
   ring spacing: 2 VDD ring sides narrowed on TopMetal2, 91 TopVia2 arrays rebuilt, 3 pad straps shortened

Its final DEF has the ``COMPONENTS`` and ``NETS`` sections of release 2.1's final DEF line for line,
and the same ``SPECIALNETS`` for VSS, IOVDD and IOVSS; only VDD's ring sides, their arrays and the
three pad straps differ (194 lines). ``make chip-gds`` and ``signoff run signoff/dbf_chip.toml
--only drc -j 8`` followed: the project's deck (``own/recommended``), ``gds/wires`` and
``gds/cells`` passed; the kit's deck did not run there, since that checkout had no beam sign-off
report (item ``run``: ``macro.report``), so the kit's rules are judged in the record run below.

The record run of ``9cecd05`` (``runs/signoff_final.rst``, release 2.1.2) printed the same line in
its final stage and wrote the same final chip DEF and filled chip GDS as the development build. The
chip's sign-off passed its DRC with the kit's deck (``ran 863 KLayout rules, density``) and the own
deck (``own/recommended``: ``1 rules ran``), and ``make chip-layout-rules`` gave ``layout rules:
dbf_chip: TM2.bR: 0 markers``. Every sign-off figure of both levels in ``runs/signoff.csv`` equals
release 2.1's. Sign-off's IR solve of the chip reads 0.592% on VDD, where it read 0.586% in 2.1,
for the narrower VDD sides, and 0.586% on VSS.

The mask comparison (``eco/rev2/scripts/compare_masks.py``, every layer and datatype of the kit's
layer table, four threads, 392 s) of release 2.1's unfilled chip GDS (the rebuild of ``255becc``)
with the record build's:

.. code-block:: text

   Layer                      GDS  Class       Reference     Revised        XOR um2   Texts  Result
   TopVia2.drawing          133/0  metal          371894      371431       475.0380       0  differs
   TopMetal2.drawing        134/0  metal            9014        9014      9803.2000       0  differs

Every other layer and datatype is equal, the front-end layers among them. The TopMetal2 XOR is the
two 2 um strips of the 2450.8 um sides, and the 463 cuts fewer are 87 arrays of five and 4 of seven.
Release 2.1.2 is therefore release 2.1 with a change of TopVia2 and TopMetal2.

Without the change of placement, the router's VSS pin comparison is release 2.1's again: 62.3 uV at
the same four pins at the sign-off load and 63.46 uV at 1.25 times the peak. The chip's
electromigration check, which allows 100 uV there, passed with 22.1% of the DC limit, and ``make
handoff`` wrote its 101 files. ``make ir-split-router`` and ``make peak-ir-hier``, which allow 2 uV,
still fail on those pins.

What the router does at that via column was not found. In the network that it writes, each of
these pins hangs by 1 mOhm on the Metal1 node of the stack at x = 2466.0 um, which joins the rail on
both sides and, through a 5.10 ohm Via1, the stack's Metal2 node. The router's voltage of each of
the two worst pins lies between the circuit simulator's voltages of those two nodes (``_10289_``:
6.2002 mV at Metal2, router 6.276 mV, 6.3383 mV at Metal1; ``_19250_``: 6.0763, 6.170 and
6.2154 mV).
