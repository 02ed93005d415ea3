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

The change
----------

``flow/dbf_chip/power_grid.tcl`` now draws the ring 5 um apart on both layers (``ef0af57``). The
ring takes 37 of the 40 um band between the core and the pad cells; the pad cells' TopMetal2 ends
47.5 um from their inner edge, at least 50.5 um from the ring. ``make chip-layout-rules`` runs the
project's deck on the routed chip in CI, and ``make chip-layout-rules-cases`` holds the deck to ten
small drawings: five must give one marker each and five none (``5eaa405``).

Runs on the new layout
----------------------

The record run of ``5eaa405`` (``runs/signoff_final.rst``, release 2.1.1) built both levels from
the committed files. The chip's sign-off passed its DRC with the deck in it (item
``own/recommended``: ``1 rules ran``, no marker), and ``make chip-layout-rules`` in the same run gave
``layout rules: dbf_chip: TM2.bR: 0 markers``. The kit's ``run_drc.py`` with the table
``topmetal2`` gave no marker on the unfilled GDS either.

The mask comparison of release 2.1's unfilled chip GDS with the new one
(``eco/rev2/scripts/compare_masks.py``, stopped after the first layers) found the front-end layers
different: Activ XOR 149,970 um2, GatPoly 228,197 um2, Cont 47,903 um2, all inside the core. The
new ring moved the top cells' placement, so release 2.1.1 is a new layout of the same RTL and not a
metal change of release 2.1.

A trial in the checkout of the release 2.1 rebuild, with only the TopMetal2 sides spread (ring
spacings of 5 um on TopMetal2 and 3 um on TopMetal1, so that the TopMetal1 sides and the rails'
stacks onto them stay where they were), ran ``make chip-place FLOW_THREADS=8`` again: the placed
DEF's components already differed from release 2.1's (``_09775_`` moved from (2252.64, 1878.66) to
(2253.12, 1874.88), among others). A grid change before placement therefore moves the placement
even above Metal5, and keeping 2.1's placement and routing would take the change in the final
stage, after routing, as ``flow/dbf_chip/pad_ties.tcl`` adds its ties. That was not tried.
