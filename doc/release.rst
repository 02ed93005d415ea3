===========================
Jaipur-DBF 1.0 release note
===========================

Jaipur-DBF 1.0 is the four-beam LMS beamformer ``dbf_chip`` in IHP SG13G2: a 3.3 V pad ring, the
shared top logic and four copies of the hardened beam partition ``dbf_beam``, at 155 MHz. The RTL is
the frozen one (``doc/spec.rst``, RTL freeze). Everything below is built from a clean checkout of the
release commit with the tools in ``tools/README.rst``, and no build output is committed.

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
   * - SDC of each level and mode
     - none, committed
     - ``constraints/``
   * - Pad table and partition pin table
     - ``make pin-tables``
     - ``doc/pads.rst`` and ``doc/beam_pins.rst``, CSV in ``build/handoff/tables``
   * - All hand-off views in one folder, with ``MANIFEST``
     - ``make handoff``
     - ``build/handoff``
   * - Sign-off of both levels, IR drop and electromigration at the peak workload
     - ``make signoff``
     - ``build/beam_flow/signoff``, ``build/chip_flow/signoff`` and ``build/power/em``
   * - Netlist simulations of scan shift and memory BIST
     - ``make netlist-scan netlist-bist``
     - ``build/netlist_sims``, recorded in ``runs/netlist_sims.rst``
   * - Integration notes
     - none, committed
     - ``doc/integration.rst``

``make signoff`` rebuilds both levels from the RTL to the filled GDS and runs the sign-off command and
the project's own checks that read its reports. ``make handoff`` then collects the views. It takes the
final databases that ``make signoff`` left and rebuilds nothing that is up to date.

Sign-off
--------

Version 1.0 is commit ``2bf1408``, tagged ``v1.0``. ``make signoff SIGNOFF_OPTIONS=--record`` on a
clean checkout of ``70ac592`` gave ``SIGNOFF PASS`` at ``dbf_beam`` and at ``dbf_chip``, and the
project's own checks passed (``runs/signoff_final.rst``). ``2bf1408`` adds only that run's recorded
figures. ``signoff run --release`` at both levels on a clean checkout of ``2bf1408`` is recorded in
``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dbf_beam``
     - ``dbf_chip``
   * - Die area (um2)
     - 1,308,299
     - 11,045,762
   * - Setup and hold slack (ns)
     - +0.521, +0.078
     - +0.989, +0.132
   * - Static IR drop, worst net
     - 0.080%
     - 0.706%
   * - DRC with density, LVS
     - clean
     - clean

The peak-workload IR drop and electromigration reports are in ``runs/power_peak.rst``, and the
netlist simulations of reset, BIST and scan on the final netlists in ``runs/netlist_sims.rst``.

Open items
----------

``signoff/pending`` has no row. These weaknesses are known and listed where they are measured:

- One mutant survivor of ``dbf_chip`` (a clock gate of the error queue held open outside reset) is
  argued harmless but not proved, because the equivalence tool gave no answer on ``dbf_beam``
  (``doc/verification.rst``).
- The chip's global route reports thousands of edges over their adjusted capacity in the spine and
  beside it, all with free tracks (``runs/outline_freeze.rst``).
- The peak-workload analysis solves the two levels apart and adds their drops
  (``runs/power_peak.rst``).
