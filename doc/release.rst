===============================
Jaipur-DBF 2.1.2 release note
===============================

Jaipur-DBF 2.1.2 is revision 3 of the four-beam LMS beamformer ``dbf_chip`` in IHP SG13G2: a 3.3 V
pad ring, the shared top logic and four copies of the hardened beam partition ``dbf_beam``, at
155 MHz. It is a base-layer revision. Its RTL and constraints are those of 2.1: revision 2's
function, so ``DROP_COUNT`` holds at 0xFFFF and ``ID`` reads 0xDB34 (``doc/interface.rst``,
Revision 3), with five faults of 2.0 at the chip's pins mended (``runs/interface_mends.rst``). Its
layout is 2.1's with the core ring's VDD sides on TopMetal2 narrowed after routing, so that the
ring's two TopMetal2 sides lie 5 um apart, where 2.1 broke the kit's recommended TopMetal2 spacing
TM2.bR twice; against 2.1's unfilled GDS only TopVia2 and TopMetal2 differ
(``runs/ring_spacing.rst``). Both levels are placed and routed from the RTL with the revision 3
layout plan (``doc/physical_chip.rst`` and ``doc/physical_beam.rst``). The die, the core, the beam
outline and the pad ring are those of 1.2. Everything below is built from a clean checkout with the
tools in ``tools/README.rst``, and no build output is committed.

Release 2.1.2 is commit ``11f61b6``. It holds the figures of ``make signoff
SIGNOFF_OPTIONS=--record`` on a clean clone of ``9cecd05``, which gave ``SIGNOFF PASS`` at both
levels and passed the own checks, then stopped at ``make ir-split-router``, whose remaining steps
were run by hand on the same build, and ``signoff run --release`` for ``dbf_beam`` and
``dbf_chip`` on ``11c9fce``, which commits that run's figures, and again on ``11f61b6``, which
adds documents, pictures, pin tables and run records (``runs/signoff_final.rst``,
``runs/release.rst``). The commits after it add run records and name these commits.

Commit ``eee4c51`` (release 1.3.1) builds revision 2 as a metal change on the 1.2 layouts. The ECO
stage, its configuration, the patch and the mask comparison are kept in ``eco/rev2`` at their paths
of that commit, outside the build and CI, since no database of revision 3 can take them. To build
revision 2 again, check out ``eee4c51`` and run ``make signoff`` there.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Deliverable
     - Make target
     - Build path
   * - Chip GDS with seal ring and fill
     - ``make chip-gds``
     - ``build/chip_flow/dbf_chip.gds``
   * - Final netlists of both levels, without supply pins
     - ``make route``
     - ``build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base/6_final.v`` and
       ``build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.v``
   * - Final netlists with supply pins
     - ``make handoff``
     - ``build/handoff/netlist/dbf_chip_pg.v`` and ``dbf_beam_pg.v``
   * - Beam abstract and timing views at three corners
     - ``make beam-routed-views``
     - ``build/beam_flow/views/dbf_beam.lef`` and ``dbf_beam_{slow,typ,fast}.lib``
   * - SPEF of both levels at three corners
     - ``make extract``
     - ``build/extraction/dbf_{beam,chip}_{slow,typ,fast}.spef``
   * - Plain SDC of each level and mode, the beam's budgets as numbers at each corner
     - ``make handoff``
     - ``build/handoff/constraints``
   * - Pad table and partition pin table
     - ``make pin-tables``
     - ``doc/pads.rst`` and ``doc/beam_pins.rst``, CSV in ``build/handoff/tables``
   * - All hand-off views in one folder, with ``MANIFEST``
     - ``make handoff``
     - ``build/handoff``
   * - Sign-off of both levels, IR drop and electromigration at the peak workload
     - ``make signoff``
     - ``build/beam_flow/signoff``, ``build/chip_flow/signoff`` and ``build/power/em``
   * - Netlist simulations of reset, scan shift, memory BIST and the drop count's saturation
     - ``make netlist-sims``
     - ``build/netlist_sims``, logs also in ``build/handoff``
   * - IR drop across both levels at the chip's crossings
     - ``make peak-ir-hier``
     - ``build/power``, recorded in ``runs/ir_hierarchy.rst``
   * - SHA-256 of each level's final DEF and GDS, the chip's filled, all GDS without time stamps
     - ``make layout-hashes``
     - ``build/layout_hashes.txt``
   * - Integration notes
     - none, committed
     - ``doc/integration.rst``

``make signoff`` rebuilds both levels from the RTL to the filled GDS and runs the sign-off command and
the project's own checks that read its reports, then ``make handoff``, which collects the views, and
the layout hashes. The hand-off depends on the beam's routed views and the chip's filled GDS
themselves, so in the checkout that ran ``make signoff`` it rebuilds nothing. Run it only there: a
second checkout that shares the build folder has newer sources and starts the flow again.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Version
     - Commit
     - Built and recorded at
     - Runs
   * - 1.0
     - ``2bf1408``
     - ``70ac592``
     - ``runs/signoff_final.rst`` of 22 December 2026 and ``runs/release.rst``, release runs on a
       build made at ``3e480df``
   * - 1.1
     - ``9e00e90``
     - ``27f6119``, own checks at ``6126080``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout beside the locked limits, then
       ``signoff run --release`` at both levels on a clean checkout of ``9e00e90`` built there
       (``runs/signoff_final.rst``, ``runs/release.rst``)
   * - 1.2
     - ``01edc35``
     - ``70bab97``, own checks at ``70bab97``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout beside the locked limits, then
       ``signoff run --release`` at both levels on a clean checkout of ``01edc35`` built there
       (``runs/signoff_final.rst``, ``runs/release.rst``)

   * - 1.3
     - ``2df073b`` (the ECO) on the build of ``e898620``
     - ``e898620``, ECO at ``2df073b``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of ``e898620``, then the ECO's
       sign-off, netlist runs and hand-off on a copy of that build (``runs/signoff_final.rst``,
       ``runs/eco_rev2.rst``). ``signoff run --release`` was not run for 1.3.
   * - 1.3.1
     - ``eee4c51``
     - ``d86b93c``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of ``d86b93c``, building 1.2
       and revision 2 in one run, then ``signoff run --release`` for the three configurations in
       that checkout brought to ``eee4c51``, which changes only records (``runs/signoff_final.rst``,
       ``runs/release.rst``)

   * - 2.0
     - ``d3513c3``
     - ``a5ba88f``, figures at ``d3513c3``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of ``a5ba88f``, which stopped at
       ``make ir-split-router`` after both sign-offs and the own checks; the remaining steps by hand
       on the same build; then ``signoff run --release`` at both levels in that checkout brought to
       ``d3513c3``, which changes only records (``runs/signoff_final.rst``, ``runs/release.rst``)

   * - 2.1
     - ``b6e90b3``
     - ``2d0d7d9``, figures at ``447db81``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of ``2d0d7d9``, which stopped at
       ``make ir-split-router`` after both sign-offs and the own checks; the remaining steps by hand
       on the same build; then ``signoff run --release`` at both levels in that checkout brought to
       ``b6e90b3``, which changes only records and documents (``runs/signoff_final.rst``,
       ``runs/release.rst``)

   * - 2.1.1
     - ``d0deeab``
     - ``5eaa405``, figures at ``1afa3ea``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of ``5eaa405``, which stopped at
       ``make ir-split-router`` after both sign-offs and the own checks; the remaining steps by hand
       on the same build, of which ``make peak-power``, ``make peak-ir-hier`` and ``make handoff``
       failed; then ``signoff run --release`` at both levels in that checkout brought to
       ``1afa3ea`` and again at ``d0deeab``, which adds only records, documents, pictures and comments
       (``runs/signoff_final.rst``, ``runs/release.rst``)

   * - 2.1.2
     - ``11f61b6``
     - ``9cecd05``, figures at ``11c9fce``
     - ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of ``9cecd05``, which stopped at
       ``make ir-split-router`` after both sign-offs and the own checks; the remaining steps by hand
       on the same build, of which ``make peak-ir-hier`` failed; then ``signoff run --release`` at
       both levels in that checkout brought to ``11c9fce`` and again at ``11f61b6``, which adds
       only documents, pictures, pin tables and run records (``runs/signoff_final.rst``,
       ``runs/release.rst``)

The beam's layout and figures are the same in 1.1, 1.2, 1.3 and 1.3.1, and the chip's base layers
and margins are the same in 1.2, 1.3 and 1.3.1.

Revision 3 (2.0): beam setup and hold +0.585 and +0.108 ns, chip +1.288 and +0.156 ns, sign-off IR
0.081% (beam) and 0.608% (chip), workload power 48.71 and 224.2 mW, DRC and LVS clean at both
levels (``runs/signoff_final.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - ``dbf_beam`` 1.0
     - ``dbf_beam`` 1.1, 1.2
     - ``dbf_chip`` 1.0
     - ``dbf_chip`` 1.1
     - ``dbf_chip`` 1.2
   * - Die area (um2)
     - 1,308,299
     - 1,308,299
     - 11,045,762
     - 11,045,762
     - 11,045,762
   * - Setup and hold slack (ns)
     - +0.521, +0.078
     - +0.616, +0.098
     - +0.989, +0.132
     - +0.875, +0.152
     - +0.943, +0.109
   * - Static IR drop, worst net
     - 0.080%
     - 0.065%
     - 0.706%
     - 0.714%
     - 0.544%
   * - Workload power (mW)
     - 47.22
     - 48.51
     - 217.62
     - 223.63
     - 224.36
   * - DRC with density, LVS
     - clean
     - clean
     - clean
     - clean
     - clean

Revision 3 (2.1): beam setup and hold +0.635 and +0.098 ns, chip +1.120 and +0.165 ns, sign-off IR
0.085% (beam) and 0.586% (chip), workload power 48.12 and 221.8 mW, DRC and LVS clean at both
levels (``runs/signoff_final.rst``).

Revision 3 (2.1.1): beam as in 2.1, chip setup and hold +1.129 and +0.150 ns, sign-off IR 0.608%
(chip), workload power 221.9 mW, DRC with the TM2.bR deck and LVS clean at both levels
(``runs/signoff_final.rst``).

Revision 3 (2.1.2): both levels' sign-off figures as in 2.1, sign-off IR 0.592% (chip), chip
electromigration 22.1% of the DC limit at 1.25 times the peak, DRC with the TM2.bR deck and LVS
clean at both levels (``runs/signoff_final.rst``).

Changes in 2.1.2
----------------

- The grid is built with the ring's sides 3 um apart again, as in 2.1, and the final stage
  narrows the ring's VDD sides on TopMetal2 from 14 to 12 um on the side next to VSS, draws their
  91 TopVia2 arrays again with six rows of cuts instead of seven, and ends the three north VDD pad
  straps on the new edge (``flow/dbf_chip/ring_spacing.tcl``). The ring's TopMetal2 sides are 5 um
  apart, and placement and routing are 2.1's.
- The chip's electromigration check and ``make handoff`` run again, and the router's VSS pin
  comparison is 2.1's (``signoff/pending``).

Changes in 2.1.1
----------------

- The core ring's two sides are 5 um apart (were 3 um), so that the ring's 14 um TopMetal2 sides
  keep the kit's recommended TM2.bR spacing. The ring takes 37 of the 40 um band around the core.
- The chip's sign-off runs the project's deck ``signoff/rules/recommended.drc`` with its DRC (items
  ``own/recommended/TM2.bR``), and CI runs it on the routed chip with ten small cases
  (``make chip-layout-rules``, ``make chip-layout-rules-cases``).
- The chip was placed and routed again. Its global route has 431 edges over the adjusted capacity
  (443 in 2.1) and none over the real one.

Changes in 2.1
--------------

- ``obus_clk``'s first high phase after ``rst_n`` lasts two core cycles (the divider resets to
  phase 3).
- ``spi_csn`` alone resets the SPI shift logic outside test mode, so a frame during which ``rst_n``
  falls or rises is carried out whole or dropped.
- A BIST run counts in the beam's ``DROP_COUNT`` every error that waits in the queue when it starts
  and every error that arrives during it.
- A vector passes to a beam only while both its ``BEAM_RESET`` bit and its reset flop let it, so
  ``VECTOR_COUNT`` *b* and the beam's own count agree.
- ``spi_mosi`` is timed from the falling edge of ``spi_sck``, and flat timing checks it.
- The chip bench checks each of these in its ``resets``, ``bist`` and ``reset_phases`` runs, and
  the reference model counts the queued errors at a BIST.
- The interface documents correct the element bus window, add the ``spi_mosi`` setup row, and state
  the weight read-back beyond index 47, the BIST status bits, the framer FIFO on disable and the
  drops of a BIST run.
- The revision 2 ECO's scripts and patch are kept in ``eco/rev2``.
- Both levels were laid out again. The chip's global route has 443 edges over the adjusted
  capacity (216 in 2.0) and none over the real one (``runs/interface_mends.rst``).

Changes in 2.0
--------------

- Revision 3 RTL: ``DROP_COUNT`` holds at 0xFFFF and ``ID`` reads 0xDB34. The chip bench runs
  ``drop_saturation``, and ``make netlist-sims`` runs the drop count on the final netlists.
- The rail via stacks of the chip's grid have four cuts a level, and one in four is kept along the
  long rails. The chip's global route has no edge over its real capacity (3,399 in 1.3.1) and 216
  over the adjusted one (12,556) (``runs/chip_spine_tracks.rst``).
- A hold stage after the chip's detailed routing, timed on the kit's extraction rules, with delay
  cells where hold is under 0.15 ns. The chip's hold is +0.156 ns (``runs/chip_hold_fifo.rst``).
- Spare groups with tie-high and tie-low cells, NAND4 and NOR4, and two flops on each clock with a
  register in reach, checked against revision 2's synthesized change by ``make spare-coverage``
  (``runs/spare_coverage.rst``).
- Decap cells in the beam, placed before detailed routing (``runs/dbf_beam_decaps.rst``).
- The beam's repairs estimate wires from the extraction rules and repair setup to 0.7 ns, and the
  chip repairs setup to 1.0 ns (``runs/rev3_integration.rst``).
- Every GDS is written without time stamps, and two clean builds gave the same SHA-256
  (``runs/gds_hashes.rst``).
- The revision 2 ECO stage, its configuration, patch, cases and mask comparison left the build.
- CI runs the layout checks of both levels beside the own checks (22.7 minutes in a trial beside
  other runs, ``runs/ci_wall_time.rst``). ``make signoff`` runs the bounded mutant checks and the
  beam's sign-off beside the layout.
- The second attempt at the grid ring's own pad connection (``runs/pad_ring_connect.rst``).

Changes in 1.3.1
----------------

The layouts are those of 1.3, and the ECO's metal differs only where the stage changed.

- The ECO's final stage no longer draws the pad ties a second time on top of the first, and fails
  unless the top layers' supply shapes equal those of 1.2 (``make eco-supply-shapes``).
- ``make mask-compare`` compares the filled GDS of 1.2 and revision 2 for every layer and datatype
  and fails on any front-end difference. The hand-off's ``MANIFEST`` lists the metal and via
  layers that differ, and sign-off of revision 2 has a ``cells_removed`` goal of 0.
- The ECO script is written as netlist edits, one command per pin, checks the carry cell, each
  spare's type and every spare input, and routes 51 touched nets (59 rerouted, against 62).
  ``make eco-cases`` refuses six bad cases.
- ``make eco-paths`` times every scan link of the drop count in functional and shift mode, and
  ``make eco-route-usage`` reads the ECO region's track use after a global route of every net.
- The pad-strap row's reason rests on a trial of the grid ring's pad connection
  (``runs/pad_ring_connect.rst``).
- One ``make signoff`` builds and signs off 1.2 and revision 2 with both hand-offs, and the release
  runs passed for all three configurations.

Changes in 1.3
--------------

- Revision 2: ``DROP_COUNT`` holds at 0xFFFF, and ``ID`` reads 0xDB24. Six spare cells and the
  drop counter's own scan multiplexers give the saturation, the counter is stitched again as one
  run of its chain, and revision bits 0 and 1 change tie cells. No cell is added, moved or resized,
  and 62 nets were routed again (``runs/eco_rev2.rst``).
- The beam's placed and routed views are written to folders of their own, the chip's synthesis,
  clock trees, sign-off and hand-off depend on the routed views and refuse placed ones by their
  content, and ``make signoff`` ran to its end with its hand-off.
- ``make signoff`` runs the router's solve of the chip's share at the sign-off load
  (``make ir-split-router``), and every chip solve carries each beam's whole power
  (``runs/ir_share_router.rst``).
- The chip control bench holds each beam's macro assertion until that beam's reset is seen, and
  runs from random seeds 2, 4, 5 and 11 (``doc/verification.rst``).
- ``make chip-route-usage`` reads the real track use of the chip's global route
  (``runs/pin_plan.rst``).

Changes in 1.2
--------------

- The chip's TopMetal2 core straps are 18 um wide instead of 10, so the router's solve of the chip
  at the sign-off load reads 8.36 and 9.31 mV (0.70% and 0.78%), within the chip's 0.9% share,
  where it read 0.97% and 0.98% (``runs/chip_grid_drop.rst``). The chip was placed and routed again.
- Electromigration is judged on the router's network solved in the circuit simulator, with every
  node's balance checked, because OpenROAD's current file does not conserve current along a row of
  cells. Both supply solvers read the final DEF with the kit's LEF files (``runs/em_solvers.rst``).
- ``make peak-ir-hier`` checks the drop across both levels at every beam copy
  (``runs/ir_hierarchy.rst``).
- The unit benches check the beam reset multiplexer in test and functional mode, and the chip
  control bench gives every reset net a falling edge.
- Three of the chip's four control survivors are caught, the fourth is proved equal, and the lane-1
  active-error gate survivor is equal for 100 cycles in a bounded check (``make mutant-bounded``,
  ``doc/verification.rst``).

The new placement moved the chip's margins: setup rose to +0.943 ns, and hold fell to +0.109 ns,
below release 1.0's +0.132 ns, on the bus side of the input FIFO. The flow repairs hold to 0.2 ns on
its own extraction, and the difference to sign-off's view of those wires was not repaired
(``runs/chip_grid_drop.rst``).

Changes in 1.1
--------------

- Spare cell groups within 150 um of every register at both levels, and the ``ID`` revision field
  from tie cells that a metal-only change can swap (``doc/physical_chip.rst``).
- Decap cells in the chip's free rows, placed before detailed routing.
- Beam pins alternate between Metal4 and Metal2 over 258 um of the spine edge (``runs/pin_plan.rst``).
- Beam timing views from each corner's own extraction, with the sign-off's corner definition
  (capacitance times 1.12 and 0.88, resistance nominal) for the views, flat timing and the hand-off
  SPEFs, and a comparison of the chip's interface paths (``runs/interface_timing.rst``).
- The peak IR drop solved with the beam fed at the chip's real crossings (``runs/ir_hierarchy.rst``).
- Bench runs for a stuck read bit under BIST, the resets in test mode and the beam's error queue, and
  proofs or tests for the mutant survivors (``doc/verification.rst``).
- Plain SDC and the power, simulation and sign-off reports in the hand-off; no machine path in the
  scripts outside ``tools/``.
- The floorplan check holds the start utilization within a point of its plan; the reset and
  pad-strap hooks use plain commands where one exists; the unit benches run on the team's simulator.

The chip's setup margin fell by 0.114 ns, on a hub path that the longer pin rows stretched, and stays
above the 0.4 ns repair margin.

Open items
----------

``signoff/pending`` holds no row of a sign-off check. Its rows under ``jaipur`` are the open
findings, each with its figure there and in the README's open findings:

- ``make ir-split-router`` and ``make peak-ir-hier`` fail their comparison of the router's VSS
  solve with the circuit simulator's at the rail via stack of x = 2466.0 um, so the record run did
  not pass to its end (row ``jaipur:power:ir_split_router``). The drops lie within the shares, and
  the chip's electromigration check, which allows 100 uV in the same comparison, passes.
- The chip's global route leaves gcell edges over the adjusted capacity in the middle of the spine
  and none over the real one (row ``jaipur:routing:spine_overcapacity``).
- ``flow/dbf_chip/pad_straps.tcl`` still draws its straps and vias through the database (row
  ``jaipur:scripts:pad_straps``).

Further weaknesses are listed where they are measured. The lane-1 active-error gate survivor has a
bounded result only, and ``pending_q`` of beam 0 is caught by the beam bench but cannot show at the
chip's pins (``doc/verification.rst``). Revision 3 needs its own test patterns. The beam's decaps
guard rule M1.b, which was not seen to fail, and no check measures dynamic drop.

Lessons of the revision 2 ECO
-----------------------------

The spares in reach of the drop counter could not map the synthesized cone, so the ECO went through
the counter's scan multiplexers and changed its chain. For the next metal change, spare groups need
four-input gates, tie-high cells and flops of every clock domain, the router's wires need the
metal fill cleared around them, and the masks need a comparison with the base. The full list is in
``doc/physical_chip.rst`` (Revision 2 ECO).
