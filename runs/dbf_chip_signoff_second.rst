dbf_chip: Metal2 fill and the first whole sign-off run
======================================================

These runs took both levels from an empty build folder to a whole sign-off of ``dbf_chip`` on
22 December 2026. The build was ``make route`` at commit ``a1b735d`` plus the Metal2 fill change of
commit ``69149c9`` (four threads, every stage from synthesis), then ``make beam-signoff`` and
``make chip-signoff`` with ``FLOW_THREADS=8``.

Metal2 fill
-----------

The fill of ``runs/dbf_chip_signoff_first.rst`` left Metal2 at 32.0% of the die against the kit's
35%, with a lowest window of 23.4% against 25%. ``flow/dbf_chip/fill.py`` now cuts what is left
after the tiles by a grid of 0.43 um gaps into cells of at most 4.6 um, and opens the result by
0.5 um, so that no piece is narrower than the filler's 1.0 um. A piece that still breaks the
filler's width or space rule (two pieces that meet at a corner) is dropped. The fill log of
``make chip-gds``:

.. code-block:: text

   Metal2: 567848 tiles, 21.51% of the die in 41.0% free
   Metal2: 35.6% of the die, windows 29.3% to 43.0%

The kit's density deck alone on the filled GDS (``density.drc``, 12 minutes, 3.4 GB) gave no
marker and these densities over the die:

.. code-block:: text

   Activ      Density % = 36.36%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.81%  [Min = 15.00%]
   Metal1     Density % = 42.77%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 35.62%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 45.73%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 47.10%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 50.44%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 44.82%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 49.13%  [Min = 25.00%,  Max = 70.00%]

Metal2 meets its global minimum by 0.62 points, the smallest margin of any layer.

Beam
----

The beam's whole run on the frozen RTL gave ``SIGNOFF PASS dbf_beam: 29 passed``, with the same
figures as its recorded run (``runs/dbf_beam_signoff_first.rst``, "Run on the frozen RTL").

Whole run of the chip
---------------------

``make chip-signoff FLOW_THREADS=8`` (``signoff run signoff/dbf_chip.toml --out
build/chip_flow/signoff -j 8``) ran every check on the filled GDS. The DRC took 30 minutes and the
mutants 24. The report, one line a check where it has figures:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 38 s
   PASS  bench        12 of 12 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  grid         11 of 11 items passed, 62 s
   PASS  slack        42 of 42 items passed, 72 s
     setup/func/slow_1p08V_125C: 0.74809 ns, u_core.u_broadcast.bc_data[24] to u_core.u_power.group_power_q[9]
     hold/func/fast_1p32V_m40C: 0.085763 ns, u_core.u_deser.history[41][5] to u_core.u_fifo.g_entry[3].stored[334]/SCD
   PASS  clocks       22 of 22 items passed, 88 s
     port_skew/func/slow_1p08V_125C/ebus_clk: 0.20282 ns (at most 0.6); clock slew 58.852 ps (at most 150)
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  gatesim      14 of 14 items passed, 169 s
   PASS  power        5 of 5 items passed, 180 s
     total: 218.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 388 s
     drop/VDD: 0.73142 % (at most 0.9), 8.78 mV; drop/VSS: 0.68933 % (at most 0.9), 8.27 mV
   OPEN  routing      fail top_layer: 81 nets above Metal5 (pending, tool:)
   PASS  rtl          7 of 7 items passed, 549 s
   PASS  lvs          23 of 23 items passed, 894 s
     top/dbf_chip: compared 97601 instances, 19955 nets and 85 ports
   OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught (pending); control: 80 % (at least 70)
   FAIL  drc          3 of 4 items passed, 1790 s
     deck: ran 863 KLayout rules, density; drc_violations 0
     fail pending/*: nothing fails under the pending row dbf_chip:drc: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
     dbf_beam: build/beam_flow/signoff/report.json says PASS
     fail pending/*: nothing fails under the pending row dbf_chip:levels: remove the row
   OPEN  record       runs/signoff.csv has no row for dbf_chip (pending)
   SIGNOFF FAIL dbf_chip (not signed off): 26 passed; failed: drc, levels; open: mutants, routing, record

Lock, design, size, structure, placement, crossings, parasitics, electrical, corners, sdc,
exceptions, macros, constrained and goals passed as well. The DRC found no marker (863 rules with
density). The two failures are the pending rows ``dbf_chip:drc`` and ``dbf_chip:levels``, written
before this run, under which nothing failed any more. Both rows are removed (commit ``3be1319``),
with the row ``dbf_chip:record``, since the next run records the chip's figures.

Strict antenna deck
-------------------

The sign-off command's antenna check reads the router's view, which has no antenna values for the
beam abstract. As a probe, the kit's antenna deck was run on the filled chip GDS, the beams' own
layouts included, in the stricter form that ``signoff help closing`` gives for the kit (a diode no
longer excuses a net; 32 minutes, 4.1 GB). It reported no marker. The probe's deck is made at run
time from the kit's and is not part of the project's build, so this result stands for this GDS only.

Recorded run
------------

With the three rows removed, ``signoff run signoff/dbf_chip.toml --record -j 10 --out
build/chip_flow/signoff_record`` (commit ``3be1319``) ran every check again on the same layout and
wrote the chip's figures to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 350 s
   OPEN  mutants      1 of 2 items passed, 953 s
   figures: synth_cells=14102 cell_area_um2=4.3215e+05 power_mw=218.31 setup_slack_ns=0.74809 hold_slack_ns=0.085763 timed_endpoints=27506
   SIGNOFF OPEN dbf_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, faults, record

Every miss of the chip now stands in ``signoff/pending``. A clean checkout of commit ``3be1319`` ran
``.ci/run`` in 51 minutes with no failed step (bench 1286 s, route 874 s, layout checks 352 s).

Not checked
-----------

- ``faults``, ``frozen`` and ``rebuilt`` were not applicable at this level.
- The pending rows ``dbf_chip:mutants:all`` (25 of 30) and ``dbf_chip:routing:top_layer`` stay open.
  The routing row was tried again with signoff 1.6d on 22 December 2026
  (``signoff run signoff/dbf_chip.toml --only routing``): the check still counts the 81 signal bond
  pads on TopMetal2 as nets above Metal5.
