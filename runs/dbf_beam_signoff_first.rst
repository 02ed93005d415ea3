=====================================
dbf_beam: first whole sign-off run
=====================================

This run judged the first routed beam with ``make beam-signoff`` (``signoff run
signoff/dbf_beam.toml --out build/beam_flow/signoff -j 4``) on 22 December 2026. The layout came
from one pass of ``make beam-final`` on the 46,847-cell netlist, with the scan chain stitched, the
clock tree, global routing with no overflow (``runs/dbf_beam_grt_congestion.rst``), detailed
routing and fill. The run took 30 minutes on four threads.

The verdict was ``SIGNOFF FAIL dbf_beam (not signed off): 27 passed; failed: gatesim, record``.

Reports
-------

One line of each report, the worst item where a check has figures:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Check
     - Verdict
     - Excerpt
   * - lock
     - pass
     - 0 of 2 locked files are missing or changed
   * - design
     - pass
     - 14 of 14 items passed
   * - bench
     - pass
     - run/test=workload: BENCH PASS (all ten runs pass, through ``dut.u_beam0`` to ``u_beam3``)
   * - coverage
     - pass
     - lines 100% (923 of 923), branches 100% (314 of 314)
   * - mutants
     - pass
     - all: 28 of 30 caught; control: 20 of 20 caught
   * - gatesim
     - fail
     - synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: framer.sv:217: Assertion
       failed in dbf_chip_tb.dut.u_core.u_framer (0 of 14 items pass)
   * - size
     - pass
     - 45449 cells (at most 90000), buffers and ties aside; 60000 planned
   * - equiv
     - pass
     - 6273 of 6273 registers' next states proved equal to the synthesised netlist (scan_en = 0)
   * - rtl
     - pass
     - 5288 of 6304 registers' next states proved equal to the RTL, the rest on 20,000 random cycles
   * - structure
     - pass
     - 0 unlisted latches, loops, constant outputs or unread inputs
   * - crossings
     - pass
     - 0 crossings with no [[crossing]] entry
   * - placement
     - pass
     - check_placement: clean
   * - macros
     - pass
     - 0 overlaps; supply/RM_IHPSG13_1P_256x16_c2_bm_bist: 0 faults
   * - grid
     - pass
     - 7 of 7 items passed
   * - routing
     - pass
     - 0 of 52578 signal nets open; 0 violations; 0 shorts
   * - antenna
     - pass
     - 0 nets break an antenna rule
   * - power
     - pass
     - 47.47 mW on the run test=workload, mode func, corner typ_1p20V_25C
   * - ir
     - pass
     - drop/VSS: 0.07725 % (at most 0.6), 0.927 mV at clkbuf_6_73__f_clk_core
   * - drc
     - pass
     - ran 862 KLayout rules (no marker)
   * - lvs
     - pass
     - 10 of 10 items passed; the memories are the kit's black boxes
   * - corners
     - pass
     - 12 of 12 items passed
   * - parasitics
     - pass
     - 0 of 52577 loaded nets have no or partial parasitics, at each corner
   * - slack
     - pass
     - setup/func/slow_1p08V_125C: 0.15514 ns, u_slicer.e_q[7] to u_error.qq[26];
       hold/func/fast_1p32V_m40C: 0.009502 ns, u_ctrl.collar_addr[1] to
       g_memory[2].u_sram.u_macro/A_BIST_ADDR[1]
   * - clocks
     - pass
     - port_skew/func/slow_1p08V_125C: 0.096286 ns (at most 0.5); clock pin slew 53.379 ps (at most
       150)
   * - electrical
     - pass
     - fanout: worst 8 (at most 8); slew: worst A_BIST_ADDR[6] of a memory, 0.2859 ns (at most
       0.5952)
   * - sdc
     - pass
     - 20 of 20 items passed
   * - constrained
     - pass
     - 0 inputs have no set_input_delay; 0 register clock pins have no clock
   * - exceptions
     - pass
     - 0 of 4 exceptions have no reason
   * - record
     - error
     - runs/signoff.csv has no row for dbf_beam

Causes
------

Gate simulation fails before it reaches the beam. From seed 1 and from all ones, the output-bus
assertion of the top's framer fires at 3 ns, before the reset has acted. From seeds 2 and 3, the
raw capture of the element bus gives 0xf0f0 instead of the word 0x71, so the slip is wrong and no
beam sees the model's vectors. The same bench on the RTL alone fails in the same way from the same
random starts (the run's own bench binary with ``+verilator+rand+reset+2 +verilator+seed+1``, then
``+verilator+seed+2``), so the beam's netlists are not the cause. The framer and the bus capture
belong to the top's RTL and the bench, and the fix lies there.

The record check fails because ``runs/signoff.csv`` has no row for the beam yet. A run with
``--record`` writes it once the layout is accepted.

The run also showed how little hold margin the memories' BIST address pins kept: 9.5 ps at the fast
corner, where the flow had repaired them to 0.1 ns on estimated wires. Their wires came out faster
once extracted.

Fix
---

The clock tree hook now asks 0.05 ns more hold margin at the memories' clock pins, in the flow's own
constraints only. The layout was rebuilt from the clock tree onward, and sign-off's timing and
electrical checks were run on it (``make beam-slack``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - First layout
     - Second layout
   * - Worst setup slack, func, slow (ns)
     - +0.155
     - +0.332
   * - Worst hold slack, func, fast (ns)
     - +0.0095
     - +0.063
   * - Slack and electrical items
     - 61 of 61 pass
     - 61 of 61 pass

Second whole run
----------------

The second layout was judged by a whole run of its own (``make beam-signoff``, 35 minutes). By
then the top's RTL had changed, and the gate simulations passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run
     - Second run
   * - Checks passed
     - 27
     - 28
   * - Failed
     - gatesim, record
     - record
   * - Gate simulation runs passing
     - 0 of 14
     - 14 of 14
   * - Setup slack, func, slow (ns)
     - +0.155
     - +0.332
   * - Hold slack, func, fast (ns)
     - +0.0095
     - +0.063
   * - Port-register skew, slow (ns)
     - 0.096
     - 0.092
   * - Static drop, worst net (%)
     - 0.077
     - 0.077
   * - Power, workload, typical (mW)
     - 47.47
     - 47.50
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 26 of 30, 17 of 20

The verdict was ``SIGNOFF FAIL dbf_beam (not signed off): 28 passed; failed: record``. The row
``dbf_beam:record`` in ``signoff/pending`` stands for it until the figures are recorded. The
mutant draw moved with the RTL between the runs, and both draws pass their bars.

Recorded and final runs
-----------------------

The third whole run, ``signoff run signoff/dbf_beam.toml --record``, passed every check but
``record`` on the same layout and wrote its figures to ``runs/signoff.csv``; ``record`` failed only
because the pending row had nothing left under it. With that row removed, the fourth whole run
(``signoff run signoff/dbf_beam.toml -j 4 --out build/beam_flow/signoff``, 22 December 2026,
about 33 minutes) gave the level its sign-off:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=46843 cell_area_um2=8.4183e+05 power_mw=47.496 setup_slack_ns=0.3322 hold_slack_ns=0.063027
   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Run on the frozen RTL
---------------------

The memory-port assertion change of commit ``48abb61`` (it waits for reset; no gate changed) came
after the fourth run. The beam was rebuilt from synthesis on a new build folder with ``make route``
(four threads) and judged again on 22 December 2026 with ``make beam-signoff FLOW_THREADS=8``
(``signoff run signoff/dbf_beam.toml --out build/beam_flow/signoff -j 8``, 16 minutes), at commit
``69149c9``. Synthesis gave the same 46,847 cells, and every recorded figure matched:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 98 s
   PASS  lvs          10 of 10 items passed, 417 s
   PASS  gatesim      14 of 14 items passed, 582 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 881 s
   PASS  drc          3 of 3 items passed, 945 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=46843 cell_area_um2=8.4183e+05 power_mw=47.496 setup_slack_ns=0.3322 hold_slack_ns=0.063027
   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Not checked
-----------

The deck's density rules were not run. Timing across the hierarchy (the beam's paths seen from the
top) is not part of this level's run. The mutant survivors in ``beam_slicer.sv`` and
``beam_interp.sv`` were not run against the unit benches and stay listed here as a weakness of the bench.
