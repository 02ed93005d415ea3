Revision 3: first builds with every change together
===================================================

The grid, spare, decap, hold and GDS changes of revision 3 were each tried on a copy of the 1.3.1
build. Put together on 24 December 2026 (commit ``8b3b381`` with the hold stage merged), a
development build of both levels from the RTL (``make place route`` at eight threads) passed the
own checks and the chip's layout checks, but the beam's layout checks read a setup and hold margin
well under those of 1.3.1:

.. code-block:: text

   dbf_beam: setup_slack_ns=0.24698 hold_slack_ns=0.046833
   dbf_chip: setup_slack_ns=0.91209 hold_slack_ns=0.15581

The beam's worst path ran from ``g_lane[0].u_lane.stage1_weight_i[2]`` to the lane's product
register. The register sits 430 um from its loads in both layouts, and in 1.3.1 it was a
``sg13g2_sdfrbpq_2``. The larger spare groups moved the placement, and the repair after the tree
read the path at +0.95 ns on the platform's wire values and sized the register down, so that at
sign-off its Q net (113 fF) took 0.82 ns. The hold miss was a memory's BIST address pin
(``g_memory[2]``, ``A_BIST_ADDR[5]``), whose wire sign-off extracts faster than the estimate that
the memories' extra hold margin was sized by.

Beam
----

Both fixes were tried from the beam's placement on, with the chip unchanged, and read by the
command's layout checks (``make layout-checks-beam``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Beam build
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
   * - revision 3 changes, repairs as in 1.3.1
     - +0.247
     - +0.047
     - 862,760
   * - estimates from the extraction rules, 0.1 ns more hold at the memories
     - +0.367
     - +0.096
     - 864,510
   * - and setup repaired to 0.7 ns
     - +0.663
     - +0.105
     - 867,360
   * - 1.3.1
     - +0.616
     - +0.098
     - 854,720

With the extraction rules the repair read the worst path at +0.438 ns at global route, within
0.1 ns of sign-off, so the margin is the margin that sign-off sees. The last row of revision 3 was
adopted (``f563489``).

Chip
----

The chip was then built on that beam. With its setup margin of 0.4 ns, the repair after the clock
tree found no endpoint under the margin (``No setup violations found``), skipped the rebuffering
that takes out placement's long-wire buffers, and the chip ended with 42% more wire:

.. code-block:: text

   setup_slack_ns=0.44525 hold_slack_ns=0.1516 wire_length_um=2.3261e+06
   FAIL  routing      5 of 6 items passed
   fail rules/Metal_Spacing/Metal2: 1 ... spare_1_low_0 at 374.160 1642.425 um

The first integrated build had one endpoint under the margin, ran the repair, removed 1,743 buffers
and ended at +0.912 ns, under the +0.943 ns of 1.3.1. Two margins were then tried from the chip's
floorplan on:

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Chip setup margin
     - Buffers removed after the tree
     - Setup (ns)
     - Hold (ns)
     - Wire (um)
   * - 0.4 ns (first build)
     - 1,743
     - +0.912
     - +0.156
     - 1,641,800
   * - 0.4 ns (on the new beam)
     - 0
     - +0.445
     - +0.152
     - 2,326,100
   * - 0.7 ns
     - 2,022
     - +1.223
     - +0.158
     - 1,578,200
   * - 1.0 ns
     - 2,224
     - +1.398
     - +0.153
     - 1,599,300

Both passed every layout check. The margin of 1.0 ns was adopted (``a5ba88f``), because it lies
above the bar of +0.943 ns and leaves the repair work on every placement seen so far. DRC, LVS, IR
and the own checks of these builds were not run; the record run of revision 3 runs them
(``runs/signoff_final.rst``).

The first integrated build's global route left 144 gcell edges over the adjusted capacity (103 on
Metal3, 40 on Metal5, 1 on Metal2) and none over the real capacity (``make chip-route-usage``).
