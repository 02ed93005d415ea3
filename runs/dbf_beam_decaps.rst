dbf_beam: decap cells before detailed routing
=============================================

Release 1.3.1 left the beam without decap cells. Its free row sites held plain fill only, while
the chip's flow places decaps before detailed routing. This run places them in the beam the same
way and judges the block again with the whole sign-off and the peak supply checks.

Cause
-----

The flow's fill step runs after detailed routing. Decap cells placed there can break the kit's
rule M1.b against the router's Metal1, because the router never saw their Metal1 shapes, so the
beam's ``FILL_CELLS`` held plain fill alone. The chip avoids this with a hook before detailed
routing (``flow/dbf_chip/decaps.tcl``), and the beam had no such hook.

Fix
---

``flow/dbf_beam/decaps.tcl`` runs as the beam's ``PRE_DETAIL_ROUTE_TCL`` (``flow/dbf_beam/route.mk``).
It fills every free stretch of the rows with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, the gaps
under four sites with ``sg13g2_fill_2`` and ``sg13g2_fill_1``, joins their supply pins, checks the
placement and counts the decaps. ``FILL_CELLS`` keeps plain fill, which now finds no free site. The
detailed route target depends on the new hook. Since ``route.mk`` is a dependency of the global
route, ``make`` redid that stage too, and it gave the same ``dbf_beam_grt.def`` as before.

The build started from a copy of the 1.3.1 record build's ``beam_flow`` and ran
``make beam-final beam-routed-views FLOW_THREADS=3`` at commit ``e2081fd`` in
``/var/cache/jaipur/h_decap`` on 24 December 2026. With the checkout's files dated before the copy,
``make -n`` showed that only the global route and the later stages would run. The placed, clock
tree and global route DEFs, the final netlist (``6_final.v``) and the beam's abstract
(``dbf_beam.lef``) have the same SHA-256 as in the record build. The router laid every signal and supply wire exactly as in the record build: the ``NETS`` and
``SPECIALNETS`` sections of ``6_final.def`` are the same, and its iterations ran through the same
violation counts (398, 17, 0, 1, 0). On this placement no wire came near a decap, so the hook leaves
the wires as they were and keeps them off the decaps' Metal1 on later layouts. It also means that the
same cells placed in the fill step would have given this same layout here, so the break of M1.b was
not reproduced on the beam. The flow's extraction counts the decaps' Metal1 as neighbouring
shapes, so ``6_final.spef`` and the timing views differ slightly from the record build's.

.. code-block:: text

   [INFO DPL-0001] Placed 38466 filler instances.
   decaps: 24350 decap cells placed, 280421 um2
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 0 filler instances.

The 174,964 free sites (317,455 um2) are those that the record build filled with plain fill. The
decaps take 88.3% of that area (19,051 ``sg13g2_decap_8`` and 5,299 ``sg13g2_decap_4``), and 7,821
``sg13g2_fill_1`` and 6,295 ``sg13g2_fill_2`` fill the gaps of one to three sites. The derivation is
in ``doc/physical_beam.rst`` (Decap cells).

Capacitance
-----------

Each cell's capacitance was taken from an AC analysis at 1 MHz of the kit's cell netlists
(``sg13g2_stdcell.spice``) in the circuit simulator, with the typical MOS models, 1.2 V across the
cell and 25 C. The deck drives each cell's ``VDD`` with ``dc 1.2 ac 1`` and reads C as the
imaginary part of the supply current over 2 pi f:

.. code-block:: text

   c8 = 3.547478e-14
   c4 = 1.792089e-14

That is 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``, or 771 pF for the block.
The workload switches 217 pF a cycle (48.5 mW at 1.2 V and 155 MHz), so the decaps hold 3.5 times
that charge. The power run of ``make peak-power`` counts 24,350 decaps drawing 17.2 uW at the typical
corner.

Results
-------

Sign-off ran as ``make beam-signoff FLOW_THREADS=3`` from 05:37 to 06:42 UTC into
``build/beam_flow/signoff``, on a machine that other runs shared.
The peak supply checks ran as ``make peak-inputs peak-activity peak-analysis FLOW_THREADS=3`` and
``make peak-checks`` (which runs ``make em-check``), with ``POWER_BUILD=build/power``. They used the
1.3.1 record build's chip (``PEAK_CHIP_RESULTS`` and ``PEAK_CHIP_SIGNOFF`` pointed there), since the
chip was not rebuilt, and ended with ``peak-power: PASS``. The activity run found every
one of the beam's 52,847 simulated nets in the layout. The "before" column is the 1.3.1 record run
(``runs/signoff_final.rst``, README).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 1.3.1 (plain fill)
     - With decaps
   * - Decap cells, area
     - 0
     - 24,350, 280,421 um2
   * - Fill cells
     - 37,323
     - 14,116
   * - Router violations after detailed routing
     - 0
     - 0
   * - Sign-off ``drc`` (rule M1.b and every other rule)
     - 0
     - 0
   * - Sign-off ``routing``, ``antenna``, ``grid``, ``lvs``
     - pass
     - pass
   * - Setup slack, worst (func, slow corner)
     - +0.616339 ns
     - +0.616339 ns
   * - Hold slack, worst (func, fast corner)
     - +0.097527 ns
     - +0.097527 ns
   * - Sign-off ``ir``, worst of VDD and VSS (limit 0.6%)
     - 0.0646% (0.775 mV, VSS)
     - 0.0701% (0.841 mV, VDD)
   * - Sign-off ``ir`` by net, VDD and VSS
     - 0.703, 0.775 mV
     - 0.841, 0.828 mV
   * - Beam power in the peak run, typical corner
     - 49.816 mW
     - 49.866 mW
   * - Beam's own drop at 1.25 x peak, the router's network, VDD and VSS
     - 1.085, 1.079 mV
     - 1.085, 1.080 mV
   * - The same, OpenROAD's solve, VDD and VSS
     - 0.924, 0.965 mV
     - 1.069, 1.033 mV
   * - EM at 1.25 x peak (``make em-check``, bar 70%)
     - 12.6% (VSS Metal1 wire)
     - 12.6% (VSS Metal1 wire)
   * - EM, worst VDD branch
     - 11.7% (VDD Metal1 wire)
     - 11.7% (VDD Metal1 wire)

.. code-block:: text

   PASS  routing      6 of 6 items passed, 782 s
   PASS  antenna      1 of 1 items passed, 898 s
   PASS  slack        42 of 42 items passed, 1266 s
   PASS  lvs          10 of 10 items passed, 1337 s
   PASS  grid         7 of 7 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 2773 s
   PASS  ir           2 of 2 items passed, 3038 s
   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's own figures of the layout are those of the record run: 53,097 placed cells, 82.5%
utilization, 2,114,803 um of wire and 405,721 vias, since it counts neither fill nor decaps. Setup and
hold are the same to the femtosecond, so they stay at the revision's bars of +0.616 ns and +0.098 ns.
The power figure of the workload run rose from 48.506 to 48.523 mW.

.. code-block:: text

   u_beam0   48.900 mW  49.866 mW  1.0198         50.562 mW  48.523 mW
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak
   VDD beam's own    1.085 mV at clkbuf_5_4_0_clk_core (333.4, 503.2) Metal1 in build/power/peak/ir/dbf_beam/router
   VDD beam's own    1.069 mV at FILLER_292_1663 (799.9, 1236.7) Metal1 in build/power/peak/ir/dbf_beam/openroad
   VSS beam's own    1.080 mV at _63129_ (159.0, 188.8) Metal1 in build/power/peak/ir/dbf_beam/router
   VSS beam's own    1.033 mV at clkbuf_6_70__f_clk_core (786.2, 1232.0) Metal1 in build/power/peak/ir/dbf_beam/openroad
   IR SPLIT PASS: total within 24.0 mV at 1.25 x peak

The DRC reports hold no marker in any category, M1.b included, and the checked GDS holds the 19,051
``sg13g2_decap_8`` and 5,299 ``sg13g2_decap_4``. The electromigration check:

.. code-block:: text

   em_currents: VSS: sinks draw 51.9435 mA, sources give 51.9435 mA, worst node balance 0.000 nA at itermnode_metal1_337686_506980
   VDD  Metal1     wire   11.7%  0.0514 mA in 0.440 um at (230.00, 608.58)-(232.08, 608.58)
   VSS  Metal1     wire   12.6%  0.0553 mA in 0.440 um at (649.92, 544.32)-(650.00, 544.32)
   EM PASS: worst 12.6% of the DC limit (VSS Metal1 wire), bar 70%

The supply current rose by 0.1% (51.892 to 51.943 mA at 1.25 times the peak), and the worst
branches and their currents are those of the record run. The router's drop, which matches the
exact solve of the network (``runs/em_solvers.rst``), did not change. Sign-off's solver and
OpenROAD's peak solve read a higher worst drop, at another place: sign-off's VDD worst moved from a
fill cell on the west edge (0.96, 321.30) to a clock buffer at (801.1, 1235.6). Those solvers take
the cells' supply pins as wires beside the followpins. A decap's pins reach into the cell, where a
fill cell's are the rail alone, so their network changed. The cause of the rise within them was not traced further, and it is far
inside the 0.6% share.

The beam's floorplan check reads the placed DEF, which is the same file as before.
``scripts/check_floorplan.py`` on it, with the record build's placed chip, gave
``floorplan check: PASS (0 failed)``, with the beam's start utilization at 62.2% and its growth by
placement at 72.0% (+9.8 points, at most 13). Decaps do not enter those figures.

Not checked
-----------

- The chip was not rebuilt on the new beam. Its abstract is unchanged, but its timing views and GDS
  are new, so the chip's flow, sign-off, flat timing, the interface check and ``make peak-ir-hier``
  still have to run on them.
- ``make peak-checks`` ran against the record build's chip; its chip figures belong to that build.
- No check of dynamic drop exists in the project, so the supply noise that the decaps save was not
  measured.

On revision 3's placement
-------------------------

The record run of revision 3 (``a5ba88f``, ``runs/signoff_final.rst``) placed the decaps on the
placement with the larger spare groups: 23,037 cells (18,092 ``sg13g2_decap_8`` and 4,945
``sg13g2_decap_4``), 265,672 um2 and about 731 pF at the capacitances above. The beam signed off
with DRC clean, sign-off IR 0.081% (0.97 mV) and electromigration 14.2% at 1.25 times peak.
