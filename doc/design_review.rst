Design review
=============

The architecture was reviewed against the requirements before design work began, and again later by
reading the plan against the requirements. Each finding below was shown with a concrete failing case.
The table gives the case, its severity, the fix that the design carries, and the test or run that
covers it. Runs named ``test=NAME`` are runs of the top-level testbench (``tb/``); the others are
scripts or flow stages named in the last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the window y(n-1) to y(n+2) and the error re-timed to y(n), the newest sample y(n+2)
       leaves the combiner 24 cycles after y(n), so the error reaches the lanes 40 cycles after its
       own sample instead of 16.
     - serious
     - The window is y(m-3) to y(m) with the symbol instant between y(m-1) and y(m), and the error
       path is counted from y(m) leaving the combiner to the error at the lane registers.
     - ``tests/error_path`` (at most 16 cycles, fails above)
   * - R2
     - In SPI mode 0 the address is complete only at SCK edge 16, but the first read bit had to be
       launched at that edge. The core's answer needs about 26 ns and two SCK edges to cross back.
     - serious
     - Eight turnaround clocks follow a read command, and the read word is a listed crossing.
     - ``test=spi``
   * - R3
     - With the SPI reset released on SCK, the first frame after a chip reset lost two bits and wrote
       the wrong address. An aborted frame flipped the toggle and wrote zero.
     - serious
     - ``spi_csn`` resets the shift logic asynchronously and its fall releases it. The transfer word
       and toggle are on the chip reset only, and the core follows the toggle level while in reset.
     - ``test=spi``, ``test=resets``
   * - R4
     - The bit counter restarted with any bus reset, so a calibrated slip was right one time in four.
       A slip change reached the 48 deserializers unsynchronized and tore vectors.
     - serious
     - The counter is on the chip reset only, a new slip loads at a word boundary by a synchronized
       toggle, and raw capture finds the slip after each chip reset.
     - ``test=slip``, ``test=resets``
   * - R5
     - A bus soft reset cleared the FIFO write pointer only, so the reader read stale entries. The
       drop count crossed raw.
     - serious
     - The same soft reset clears the read side through a core-clock synchronizer and stops the
       reader. The drop count crosses in Gray code.
     - ``test=resets``
   * - R6
     - A beam reset written during BIST dropped A_BIST_EN in a cycle with an access, which the memory
       forbids, so good macros failed or untested ones passed.
     - serious
     - Beam reset and enable writes are refused and flagged while BIST runs, BIST cannot start with a
       beam enabled or in reset, and A_BIST_EN changes only with an idle cycle on each side.
     - ``test=bist``
   * - R7
     - A beam released inside a vector took the tail of one vector and the head of the next as one
       vector.
     - serious
     - ``bc_first`` marks group 0, and a beam starts at the next ``bc_first`` after reset or BIST.
     - ``test=resets``, beam bench case ``reset`` (``tests/beam``)
   * - R8
     - 192 wires of deserialized south samples did not fit the 40 um channel.
     - serious
     - The capture strips send one bit pair an element (48 wires for the south edge) and the
       deserializers sit in the hub.
     - Chip global route (overflow), ``scripts/check_floorplan.py`` (channel width)
   * - R9
     - An 8-deep FIFO did not fit the 120 um spine, and the bus clock did not reach it.
     - serious
     - The FIFO is 4 deep, the spine is 180 um tall, and the ``ebus_clk`` tree reaches the hub's write
       side.
     - Chip placement, hub utilization in ``scripts/check_floorplan.py``
   * - R10
     - The capacity figure needs the bus above 51.7 MHz, which the power run may not use.
     - serious
     - Two goals: dropped vectors from the workload run, cycles a sample from a separate capacity run.
     - ``test=workload``, ``test=capacity``
   * - R11
     - The IR split assumed the workload is the peak, so 1.25 times peak gave 24.8 mV.
     - minor
     - 0.9% to ``dbf_chip`` and 0.6% to ``dbf_beam``.
     - Sign-off IR drop at both levels, electromigration script
   * - R12
     - The output pads' Liberty capacitance limit (2.63 pF slow) fails at the 10 pF board load.
     - minor
     - 30 mA pads, each pad pin listed as a macro pin held to its tables' range.
     - Sign-off electrical check at ``dbf_chip``
   * - R13
     - At the bus rate a vector started one cycle late about 2 times in 5, so fixed read slots
       collided with writes.
     - minor
     - Vectors start on a free-running grid of 48/L cycles, and the update accepts an error every
       48/L cycles.
     - ``test=tracking`` (timing offset), the memory-port assertion in ``beam_ctrl``, beam bench
       cases with empty grid slots (``tests/beam``)
   * - R14
     - The ``obus_clk`` divider inside the framer stopped under the framer's soft reset.
     - minor
     - The divider is on the chip reset.
     - ``test=resets``
   * - R15
     - With one macro a lane, L = 2 or 3 left macros unused.
     - minor
     - Four macros of twelve elements at any L.
     - Beam bench at L = 2, 3 and 4 against the model (``tests/beam``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - With the symbol instant 0.1 sample after y(m-1), the error was applied with x(m), which the
       interpolator weights by only 0.04, so LMS pulled noise-only weight components back at 4% of
       normal strength while the gradient noise stayed.
     - serious
     - The error is applied with the stored vector nearest the symbol instant: x(m) when the
       fraction is at least one half, else x(m-1). The weight of the chosen sample is at least 0.33
       (the row just above one half, with x(m)), as ``doc/spec_beam_loop.rst`` derives.
     - ``model/convergence.py`` (every fixed phase), ``test=tracking``
   * - R17
     - Raw capture could start in any of the four bus cycles of a word, so two captures of one known
       word differed by 2, 4 or 6 bits and software could set a wrong slip.
     - serious
     - Every raw capture starts at the bit whose counter value is zero.
     - ``test=slip`` at several bus and core phases

Later changes
-------------

Two changes after the reviews moved figures of the architecture. Each was worked through a case in
the same way, and each is covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - The interpolator, derotator and error rotation now multiply in one stage each, so the error
       path takes 10 cycles instead of the planned 14. A one-stage 16 x 12 multiply could miss
       6.45 ns at the slow corner once wires and 5% derates are in.
     - minor
     - The beam's worst setup path after routing is a lane product with +0.332 ns, and no loop
       multiply is among the worst paths. Six cycles of the 16 stay spare.
     - ``dbf_beam`` whole sign-off run (slack), ``tests/error_path``
   * - C2
     - The beam synthesized to 46,843 cells (1.6 times the estimate), so the partition grew to
       1000.32 x 1307.88 um at 62% of the frozen netlist and the die to 3101 x 3562 um. The taller
       beams lengthen the spine's reach and the capture strips, and the channels could widen past
       40 um.
     - minor
     - Channels stay at 39.84 um, the keep-out stays clear, and the bus reset gets one buffer for
       each branch so that its half-cycle recovery is met.
     - ``scripts/check_floorplan.py``, ``runs/dbf_chip_place_resets.rst``

Hand-off findings after release 1.0
-----------------------------------

Release 1.0 was read as chip integration reads a hand-off. Each finding below is fixed in release
1.1, or stays open with its figure and cause in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Finding
     - Severity
     - Fix or state
     - Covered by
   * - H1
     - The beam's three timing views were written from one nominal SPEF, so the chip was timed
       through the beams with nominal wires at the slow and fast corners.
     - serious
     - Each view is written from its own corner's extraction.
     - ``make beam-routed-views``, ``make interface-timing`` (``runs/interface_timing.rst``)
   * - H2
     - The project's slow and fast SPEFs scaled R and C by 11%, while sign-off scales the
       capacitance by 1.12 and 0.88 and keeps the resistance nominal.
     - minor
     - ``scripts/extract.tcl`` takes sign-off's definition, for the views, flat timing and the
       hand-off.
     - ``make extract``, ``make flat-timing``, MANIFEST notes
   * - H3
     - The beam's drop was solved with its TopMetal1 straps fed along their whole length, while the
       chip feeds them only at the TopMetal2 crossings.
     - serious
     - The beam is solved with its supply fed at the chip's real crossings over the worst copy,
       and the chip's drop there is added.
     - ``make peak-ir-hier`` (``runs/ir_hierarchy.rst``)
   * - H4
     - The layout held no decoupling capacitance.
     - minor
     - The chip's free rows are filled with the kit's decap cells before detailed routing.
     - ``flow/dbf_chip/decaps.tcl``, sign-off ``drc`` and ``lvs``
   * - H5
     - A mutant that holds the clock gate of beam 0's error queue open survived, argued but not
       tested, and the beam's own run left seven survivors.
     - minor
     - A bench assertion on the queue's occupancy, a case with two errors one vector apart, and a
       better test or a bounded proof for each survivor.
     - sign-off ``mutants``, ``make mutant-proofs``, ``doc/verification.rst``
   * - H6
     - The memory BIST had not been shown to find a fault, and the test-mode side of the reset
       multiplexers was not run.
     - serious
     - Stuck-at-0 and stuck-at-1 on one read-data bit must fail exactly that macro, in the RTL bench
       and on the final netlists, and a run checks the resets in test mode. The beam reset
       multiplexer, which shows nothing at the pins, is checked in both modes by the unit benches.
     - ``test=bist_fault``, ``test=test_mode``, ``make netlist-bist``, ``make unit-top-control``
   * - H7
     - The beam's budget SDC sourced the sign-off command's SDC procedures from a machine path, and some
       scripts fell back to machine paths.
     - minor
     - Their location comes from make's environment, and ``make handoff`` writes plain SDC
       with the budgets as numbers.
     - ``make handoff``, ``make handoff-cases``
   * - H8
     - The MANIFEST lacked the peak IR and EM reports, the netlist simulation logs and the sign-off
       reports.
     - minor
     - All are collected, and a missing one stops ``make handoff``.
     - ``make handoff``
   * - H9
     - Neither level held spare cells, and the revision code could not be changed in metal alone.
     - serious
     - Spare groups within 150 um of every register at both levels, and a revision wrapper with a
       tie-high and a tie-low cell a bit.
     - ``flow/common/spares.tcl``, ``doc/physical_chip.rst``, sign-off ``structure`` and ``equiv``
   * - H10
     - Every chip global route left 9,000 to 13,000 edges over their adjusted capacity in the spine.
     - minor
     - Beam pins over Metal4 and Metal2 on a longer stretch; the over-capacity fell by 11% and is
       still open.
     - ``runs/pin_plan.rst``
   * - H11
     - The floorplan check passed a utilization within ten points of its start figure.
     - minor
     - Start utilization within a point of 62% and 68%, growth by placement checked apart.
     - ``make chip-check-floorplan-cases``
   * - H12
     - The pad-strap and reset scripts were dense database code, and the unit benches called an
       open simulator by name.
     - minor
     - Both scripts use plain commands where one exists, with an identical layout; the benches run
       on the team's simulator through ``tools/``.
     - ``make unit-tests``, DEF comparison in ``doc/physical_chip.rst``
   * - H13
     - No picture of the routed chip was committed.
     - minor
     - ``doc/images/dbf_chip_routed.png`` from ``make chip-routed-image``.
     - ``make images``
   * - H14
     - Figures in ``doc/`` came from before the last changes, and row R16 gave the weight of the
       chosen sample as 0.56.
     - minor
     - Figures are taken from the 1.1 record. The weight is 0.33, the x(m) tap of the row just
       above one half, as ``doc/spec_beam_loop.rst`` derives.
     - ``runs/signoff_final.rst``, ``model/convergence.py``

Supply findings after release 1.1
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Finding
     - Severity
     - Fix or state
     - Covered by
   * - S1
     - The electromigration check read OpenROAD's branch currents, which do not conserve current
       along a row of cells, and failed the chip at 91.3% on two links at cell boundaries.
     - serious
     - Branch currents come from the router's network solved in the circuit simulator, with every
       node's balance checked.
     - ``make em-check``, ``make power-solvers``, ``make power-cases`` (``runs/em_solvers.rst``)
   * - S2
     - The router's drops were solved on the flow database's estimate resistances (Metal1 ten times
       the kit's sheet resistance, vias a tenth of the kit's).
     - serious
     - Both solvers read the final DEF with the kit's LEF files.
     - ``make peak-power``, ``make peak-ir-hier``
   * - S3
     - At the sign-off load the router's solve puts the chip's drop at 0.97% and 0.98%, over its
       0.9% share, where sign-off's solver reads 0.71%.
     - minor
     - The TopMetal2 core straps are 18 um wide instead of 10. The router then reads 8.36 and
       9.31 mV (0.70% and 0.78%).
     - ``runs/chip_grid_drop.rst``, whole sign-off run of ``70bab97``

Revision 2 findings after release 1.3
-------------------------------------

Release 1.3 was read as chip integration reads an ECO. Each finding below is fixed or settled in
release 1.3.1, on the layouts of 1.2: the beam and the base layers of the chip are unchanged, and
the ECO's own metal changes only where a finding called for it.
The ECO stage and the targets named in the last column left the build with revision 3, whose
RTL holds revision 2's function. They run at commit ``eee4c51`` (release 1.3.1).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Finding
     - Severity
     - Fix or state
     - Covered by
   * - E1
     - The ECO's final stage sourced the chip's final report hook, which drew the pad ties again on
       the 1.2 database that already held them: 1 east bridge and 59 north VSS links, each on top of
       the first (TopMetal2 shapes of VDD 56 to 57, of VSS 111 to 170).
     - minor
     - The ECO's final stage runs without the hook and fails unless the supply shapes of the top
       layers equal those of 1.2. It failed on the 1.3 database of a clean build of ``c8ac538``.
       Sign-off's drop figures of that database equal those of the 1.2 chip.
     - ``make eco-supply-shapes`` in ``make eco-gds`` (``runs/eco_rev2.rst``, Pad ties drawn twice)
   * - E2
     - The frozen check compares databases, and the GDS gets the chip's fill again, so nothing
       showed that revision 2 changes metal and vias alone at the masks.
     - serious
     - An XOR of the filled 1.2 and revision 2 GDS for every layer and datatype fails on any
       front-end difference, and the hand-off's ``MANIFEST`` lists the metal and via layers that
       differ. A ``cells_removed`` goal of 0 joins the others, and the record run gives the SHA-256
       of each level's final DEF and filled GDS.
     - ``make mask-compare``, ``make mask-compare-cases``, ``make layout-hashes``
       (``doc/physical_chip.rst``, Revision 2 ECO)
   * - E3
     - The ECO script took an input of whatever cell drove bit 15's D, which sets the carry's
       polarity, and checked neither a spare's cell type nor that each used spare's inputs were
       connected.
     - serious
     - The script stops unless the driver is an XNOR2 of bit 15 and the carry, unless each spare
       is the mapping table's cell, and on a spare input that is open or still tied.
     - ``make eco-cases`` (``tests/cases/eco``: wrong driver, wrong spare, open input)
   * - E4
     - The rewiring was written as procedures over database calls, and the hand-off recipe held
       about 40 lines of inline shell.
     - minor
     - The rewiring is the router's netlist edits, one command per pin in the mapping table's
       order. The touched nets are those whose pins changed (51, against 54 in 1.3), and the
       hand-off is ``scripts/handoff_eco.sh``.
     - ``make eco-signoff`` (equiv, frozen, goals), ``make handoff-eco`` (``runs/eco_rev2.rst``)
   * - E5
     - Each counter bit's scan input is now the bit above, selected in functional mode when the
       count saturates, so the scan links are functional paths that only shift mode had timed.
     - serious
     - ``make eco-paths`` times all 15 links in both modes at each corner and fails on a link
       that is unconstrained or negative.
     - ``make eco-paths`` (``runs/eco_rev2.rst``, Scan links in functional mode)
   * - E6
     - The track use of the ECO's region after the ECO was not read, because the ECO database
       holds the global routes of the touched nets only.
     - minor
     - The 1.2 and the revision 2 databases are both routed globally in full and read in the same
       region.
     - ``make eco-route-usage`` (``runs/eco_rev2.rst``, Track use after the ECO)
   * - E7
     - The pad-strap row said that no command draws a single strap of a given length, but the
       grid ring has a pad connection that no run had tried.
     - minor
     - Tried on the chip's floorplan, the ring's pad connection joins no north pad and no VDD pad
       directly and pulls 44 of the 47 VDD TopMetal2 core straps off the east and west ring sides,
       so the pad straps stay and the row's reason says so.
     - ``make -f flow/pad_trial/Makefile.inc pad-ring-trial`` (``runs/pad_ring_connect.rst``)

Revision 3 review
-----------------

The plan of revision 3 (``doc/spec.rst``, Revision 3, and the Revision 3 layout plans of
``doc/physical_chip.rst`` and ``doc/physical_beam.rst``) was read against the requirements apart
from its writing, and each case was worked on the reports and layouts of the 1.3.1 record build.
The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - The hold stage had nowhere to put its delay cells: the chip's decaps fill every free site
       before detailed routing, and within 40 um of the worst endpoint
       (``u_fifo.g_entry[1].stored[357]``) no free row length was left, where a
       ``sg13g2_dlygate4sd3_1`` needs nine sites. Taking the fillers out in general removes all
       69,692 decaps, and decaps put back after routing break rule M1.b.
     - serious
     - The stage removes only the decap and fill cells under each new delay cell, legalizes with
       every other cell fixed and closes the gaps with plain fill.
     - ``runs/chip_hold_fifo.rst``
   * - V2
     - The spare check compared by cell type, while revision 2's synthesized change is five
       ``sg13g2_and4_1`` and one ``sg13g2_nor3_1``, which no planned group holds, so it would fail
       everywhere.
     - serious
     - The check finds the registers whose next state differs between the two revisions and
       writes the cells that feed them as spare cells (a NAND or NOR of n inputs stands in for one
       of fewer inputs) before it counts, so the need is four NAND4, one NOR4, seven NAND2, three
       NOR2 and four inverters.
     - ``make spare-coverage`` (``runs/spare_coverage.rst``)
   * - V3
     - The beam plan kept the beam's spares as they were, while the spare script is shared by both
       levels and the check runs on both. Larger groups take 2.6 to 8.3% of the free sites that
       the decap count was read on.
     - serious
     - The beam takes the same groups, and its decaps are counted on revision 3's placement.
     - ``make spare-coverage``, ``runs/dbf_beam_decaps.rst``
   * - V4
     - The rails' stacks onto the core ring (14 um, 34 cuts) were left as they were, and 229 Metal4
       edges of 1.3.1 under them, between the east column and the ring, were over their real
       capacity (8 wires, 6 free tracks).
     - serious
     - The rail-to-ring stacks get the same four-cut limit.
     - ``make chip-route-usage`` (``runs/chip_spine_tracks.rst``)
   * - V5
     - At 1.25 times peak the router's solve of 1.3.1 gave 11.81 mV on VSS at the top cells, over
       the chip's share of 10.8 mV.
     - none
     - No fix. The shares of 0.9% and 0.6% divide the workload's 1.55%, so they are judged at the
       sign-off load, which is the workload's (``doc/spec.rst``, Power grid and IR drop). At 1.25
       times peak the limit is the total of 24 mV across both levels.
     - ``make ir-split``, ``make ir-split-router``, ``make peak-ir-hier``
   * - V6
     - The plan quoted the average stack (9 uA, 0.2 mV). The worst stacks at 1.25 times peak carry
       55 uA, about 1.0 mV through a four-cut stack.
     - minor
     - The plan quotes the worst stack, and the change is judged by a solve with the narrow stacks.
     - ``make ir-split-router``, ``make peak-power`` (record run)
   * - V7
     - The fallback of a longer hub fence at 56% breaks the floorplan target of a 68% start
       utilization, which the floorplan check holds to within one point.
     - minor
     - The fallback is dropped. Hub logic moves into the east column's empty rows at 68% instead.
     - ``make check-floorplan``
   * - V8
     - The spare flop's reset was said to be on its domain's reset and, two lines later, to be
       joined by a metal change. The script ties it low.
     - minor
     - The plan says that D is tied low and the active-low reset high, and a metal change joins
       them. The coverage check needs a reset net of the flop's domain within 150 um.
     - ``make spare-coverage``
   * - V9
     - The plan named runs that did not yet exist.
     - minor
     - Each is in ``runs/table.rst`` with the run that made it.
     - ``runs/table.rst``
