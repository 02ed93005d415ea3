===========================
Jaipur-DBF 1.0 release note
===========================

.. note::

   This is a draft. The figures of the open rows are filled from the final ``make signoff`` run, and
   the commit is filled in at release.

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

Open rows
---------

The release is complete when sign-off passes at every level. Until the final run is recorded, the
README's Status section and ``signoff/pending`` hold the latest figures and the open items.

.. admonition:: Placeholder, to be filled from the final run

   - Commit of the release: *filled in at release*
   - Date and command of the final run: *to be filled*
   - Sign-off verdict, ``dbf_beam``: *to be filled*
   - Sign-off verdict, ``dbf_chip``: *to be filled*
   - Rows of ``signoff/pending`` at release, each with its figure and cause: *to be filled*
   - Worst setup and hold slack of each level: *to be filled*
   - Static IR drop of each level and in total at 1.25 times peak: *to be filled*
   - Electromigration, worst supply wire or via against 70% of its DC limit: *to be filled*
   - DRC with density and LVS of each level: *to be filled*
   - Netlist simulations of reset, BIST and scan on the final netlists: *to be filled*
   - Run records in ``runs/`` that hold these figures: *to be filled*
