Flat timing with parasitics for each corner
===========================================

Flat timing used to read one SPEF for each level, the flow's ``6_final.spef``, at both corners. That
file is extracted once with the platform's nominal rules, while sign-off extracts the slow corner
with maximum RC and the fast corner with minimum RC (``signoff help timing``, under "corners,
parasitics"). The first run (``runs/flat_timing_first.rst``) found the flow's SPEF about 45 ps
optimistic for hold at the fast corner. ``make extract`` now writes a SPEF for each level and corner
from the final databases. The slow and fast corners take the platform's rules with every
capacitance and wire resistance scaled by 1.11 and 0.89, matching the "about 11% from nominal" of
that help section, and via resistance stays with the technology LEF. Each flat-timing session reads
the SPEFs of its own corner, and refuses any other.

The runs were made on 22 December 2026 on the beam layout of 17:07 and the chip layout of 17:14,
which was built on the beam's views of 17:13. ``git rev-parse --short HEAD`` gave ``caf6e47``, and
the working tree held uncommitted changes. The final databases, netlists and flow
SPEFs had the same checksums before and after the runs.

.. code-block:: sh

   make extract EXTRACTION_BUILD=build/extraction/record
   make flat-timing EXTRACTION_BUILD=build/extraction/record FLAT_BUILD=build/extraction/record/after
   make flat-timing-cases EXTRACTION_BUILD=build/extraction/record FLAT_BUILD=build/extraction/record/after

The figures before are from ``scripts/flat_timing.tcl`` as committed in ``caf6e47``, run by hand in
the same four sessions with ``FLAT_CHIP_SPEF`` and ``FLAT_BEAM_SPEF`` set to the flows'
``6_final.spef``.

Results
~~~~~~~

All four sessions pass before and after. Slack is in ns.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - +0.547
     - +0.434
     - +0.278
     - +0.305
   * - func
     - fast
     - +3.147
     - +3.140
     - +0.096
     - +0.070
   * - shift
     - slow
     - +9.984
     - +9.996
     - +0.301
     - +0.305
   * - shift
     - fast
     - +9.844
     - +9.848
     - +0.101
     - +0.098

Setup at the slow corner loses 0.113 ns on the worst path, which runs inside the beams from
``u_error.factor_q[2]`` to ``u_error.qq[30]``. Its data arrives 0.191 ns later and its capture clock
0.078 ns later. Hold at the fast corner loses 26 ps on the memory collar's address into
``g_memory[2].u_sram.u_macro``, where the data arrives 63 ps earlier and the clock 38 ps earlier:

.. code-block:: text

   before: 1.301 data arrival time, 1.205 data required time, 0.096 slack (MET)
   after:  1.238 data arrival time, 1.167 data required time, 0.070 slack (MET)

At the slow corner that collar path gains hold, and the worst hold moves to the lane path
``stage1_weight_q[0]`` to ``g_weight[10].value_q[1]``. The setup figures of the fast corner and of
the shift mode come from the element-bus and scan inputs and barely move.

Beam boundary
~~~~~~~~~~~~~

The worst register path into and out of the four beams in the functional mode, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 46

   * - Path
     - Corner
     - Before
     - After
     - Ends
   * - into, setup
     - slow
     - +1.144
     - +0.944
     - ``u_core.u_resets.beam_rst_q[N]`` to a weight clock gate of ``u_beamN``
   * - into, hold
     - fast
     - +0.323
     - +0.315
     - ``u_core.u_broadcast.bc_data[12]`` to ``u_beam2/bc_data_q[12]``
   * - out, setup
     - slow
     - +1.731
     - +1.474
     - ``u_beam1/sym_lock`` to ``u_core.u_regfile.resp_rdata[5]``
   * - out, hold
     - fast
     - +0.373
     - +0.357
     - ``u_beam3/bist_fail[1]`` to ``u_core.u_mbist.fail_in[13]``

The paths across the boundary run on the top's long wires, so maximum RC costs them more than the
paths inside a beam: 0.20 ns into the beams and 0.26 ns out of them. Both keep at least 0.94 ns.

Extraction
~~~~~~~~~~

The six extractions took 12 s in all, one thread each and four side by side. Against the typical
SPEF, every net of the slow SPEFs has 1.110 times the capacitance (1.1097 to 1.1108 in the chip)
and every net of the fast ones 0.890 times (0.8886 to 0.8909). The total resistance rises only 6%
in the beam and 7% in the chip at the slow corner, and falls as much at the fast one, because the
vias keep their LEF values. The beam's typical SPEF gives every net exactly the capacitance of the
flow's SPEF.

The chip's typical SPEF differs from the flow's on 81 nets, those from the signal ports to their
pads. The flow's final report extracts with the pad Liberty loaded and gives each of them about
1.6 pF at the pad pin, against 0.02 pF here, which is the routed wire alone. The pad's Liberty
already gives that pin 0.22 pF. The committed script, given the typical SPEFs at both corners,
matched every slack of the flow's SPEF, at the boundary too, except the setup of those port paths,
which gained 4 to 13 ps. The rest of the change in the table comes from the corner scaling.

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The beam's sign-off (``make beam-signoff``, 17:16 to 17:37, on the same beam layout) gave +0.495 ns
of setup, from ``u_error.factor_q[1]`` to ``u_error.qq[30]``, and +0.065 ns of hold, on the collar's
address into ``g_memory[3]``. These are the same kinds of path as the worst flat paths. The same
comparison was also run on the layouts of 16:56 (beam) and 16:58 (chip), whose beam sign-off
(``make beam-slack``, finished at 17:02) gave the last column. Its worst setup path there was
another one, ``u_ctrl.comb_index[0]`` into a lane's ``stage1_weight_i[1]``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 20 20

   * - Beam layout
     - Figure (ns)
     - Flow SPEF
     - SPEFs of each corner
     - Beam sign-off
   * - 17:07
     - func setup, slow
     - +0.547
     - +0.434
     - +0.495
   * - 17:07
     - func hold, fast
     - +0.096
     - +0.070
     - +0.065
   * - 16:56
     - func setup, slow
     - +0.352
     - +0.230
     - +0.250
   * - 16:56
     - func hold, fast
     - +0.096
     - +0.070
     - +0.078

Sign-off times the beam alone and with its own extraction, so the figures need not agree. Still,
the flow's SPEF read more slack than sign-off in all four, by 18 to 102 ps. The SPEFs of each corner
came within 20 ps of sign-off, except the later layout's setup, which they read 61 ps lower.

Bad inputs
~~~~~~~~~~

``make flat-timing-cases`` refused every input, as it must:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Failure
   * - ``beam_spef_fast_corner.sed`` marks a copy of the slow beam SPEF as fast
     - ``FLAT_BEAM_SPEF (...) is extracted for the fast corner``
   * - ``chip_spef_no_corner.sed`` takes the corner out of a copy of the chip SPEF
     - ``FLAT_CHIP_SPEF (...) names no extraction corner``
   * - ``beam_spef_missing_net.sed`` drops the first net of the beam SPEF
     - 4 nets without parasitics, one in each beam
   * - ``chip_netlist_cut_clock.sed`` opens the clock pin of ``u_beam1``
     - 6,277 unclocked register pins
   * - no beam SPEF at all
     - ``cannot read FLAT_BEAM_SPEF``

The committed script, run by hand on the first case, passed it. Given by hand, the real fast beam
SPEF in the slow session and the flow's chip SPEF were refused with the same messages as the first
two cases.

Not checked
~~~~~~~~~~~

- Sign-off was run on the beam alone. No sign-off of the chip was run on the layout of 17:14.
- The typical corner is extracted for the hand-off but not timed.
- Which extra metal the flow's final report counts on the port nets is not known. The paths through
  them set only the setup figures of the fast corner and of the shift mode, over 3 ns and 9 ns.
