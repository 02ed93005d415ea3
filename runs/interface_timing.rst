Beam interface timing, views against flat
=========================================

Sign-off times every path through a beam on the beam's Liberty view of its corner. This run asks how
far the chip's interface paths, between a top-level register and a register inside a beam in either
direction, move when the same paths are timed flat across the hierarchy. The beam's slow, typical and
fast views in ``build/beam_flow/views`` were each written from that corner's own extraction, with the
wire capacitance scaled by 1.12, 1.0 and 0.88 and the resistance nominal.

The runs were made on 23 December 2026 on the beam layout of 00:38 and the chip layout of 00:42,
with the views of 00:38. The working tree held uncommitted changes, among them the script and make
target used here. The extraction of the beam from ``build/beam_flow`` gave SPEFs identical to the ones
the views were written from, apart from the date line.

.. code-block:: sh

   make --no-print-directory --silent -j 3 build/extraction/dbf_{beam,chip}_{slow,typ,fast}.spef
   make flat-timing FLOW_THREADS=3
   make interface-timing FLOW_THREADS=3 INTERFACE_BUILD=build/iface11/interface_timing
   make interface-timing-cases FLOW_THREADS=3 INTERFACE_BUILD=build/iface11/interface_timing

The first line is what ``make extract`` runs, with three one-thread sessions side by side instead of
four. A dry run of each target showed no flow stage.

Method
~~~~~~

``scripts/interface_timing.tcl`` runs two sessions for each corner, both with the chip's functional
SDC, propagated clocks and the chip's SPEF of that corner. The views session links the chip's final
netlist with ``dbf_beam_CORNER.lib``. The flat session links both final netlists and reads the beam's
SPEF once for each of ``u_beam0`` to ``u_beam3`` with ``-path``. Each session takes the worst path to
every endpoint from a top register through a beam's input pins, and from a beam's output pins to a
top register, and keeps the worst slack of each pair of top register and beam. The flat session then
pairs its figures with those of the views session. Setup is compared at the slow corner, hold at the
fast one and both at the typical one.

Results
~~~~~~~

Every loaded net was annotated in all six sessions, and every pair was found in both sessions. Slack
is in ns; the difference is flat less views, and the largest move is that of any single pair.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 12 12 12 12

   * - Corner
     - Group
     - Check
     - Pairs
     - On views
     - Flat
     - Difference
     - Largest move
   * - slow
     - top to beam
     - setup
     - 396
     - +0.977
     - +0.973
     - -0.003
     - -0.003
   * - slow
     - beam to top
     - setup
     - 72
     - +1.873
     - +1.876
     - +0.003
     - +0.004
   * - typ
     - top to beam
     - setup
     - 396
     - +3.093
     - +3.091
     - -0.003
     - -0.003
   * - typ
     - top to beam
     - hold
     - 400
     - +0.652
     - +0.655
     - +0.003
     - +0.003
   * - typ
     - beam to top
     - setup
     - 72
     - +3.685
     - +3.687
     - +0.003
     - +0.004
   * - typ
     - beam to top
     - hold
     - 72
     - +0.548
     - +0.546
     - -0.002
     - -0.003
   * - fast
     - top to beam
     - hold
     - 400
     - +0.381
     - +0.383
     - +0.002
     - +0.002
   * - fast
     - beam to top
     - hold
     - 72
     - +0.346
     - +0.344
     - -0.002
     - -0.002

The worst paths are the same in both sessions. At the slow corner the worst path into the beams runs
from the reset register of ``u_beam0`` to a weight clock gate, and the worst path out of them from
``u_beam2``'s lock flag to the register file; at the fast corner the worst hold paths are the
broadcast data into ``u_beam0`` and the BIST fail flags out of ``u_beam3``:

.. code-block:: text

   interface timing: slow views: top_to_beam setup: 396 pairs, worst +0.977 ns, u_core.u_resets.beam_rst_q[0]$_DFF_PN0_/Q to u_beam0/rst_n
   interface timing: slow flat: top_to_beam setup: 396 pairs, worst +0.973 ns, u_core.u_resets.beam_rst_q[0]$_DFF_PN0_/Q to u_beam0/g_lane[2].u_lane.g_weight[8].u_gate.u_cell/GATE
   interface timing: fast views: beam_to_top hold: 72 pairs, worst +0.346 ns, u_beam3/bist_fail[1] to u_core.u_mbist.fail_in[13]$_DFF_PN0_/D
   interface timing: fast flat: beam_to_top hold: 72 pairs, worst +0.344 ns, u_beam3/bist_fail[1]$_DFF_PN0_/Q to u_core.u_mbist.fail_in[13]$_DFF_PN0_/D

Nothing moved by more than 4.4 ps. Within a group every pair moved by about the same amount: from
-3.0 to -3.3 ps for setup into the beams at the slow corner, and from +1.9 to +2.2 ps for hold into
them at the fast one. Setup and hold move in opposite directions, and so do the two directions of a
check. That is the pattern of a clock offset, not of any one path: the view puts the beam's
internal clock a few picoseconds later than flat timing does. On the worst slow path out of
``u_beam2``, the view has ``sym_lock`` leave the beam's pin at 2.653 ns, while flat it leaves the
beam's last buffer, ``hold10878``, at 2.648 ns on the same clock edge. A later internal clock gains setup into a beam and hold out of it, and costs the
other two. So the views are slightly optimistic for setup into the beams and for hold out of them.
The cause within the model was not traced further. The model's tables are looked up at the slew and
load that the chip gives each pin, which lie between the table's points; this is a likely source.

The views therefore hold to within 4 ps of flat timing at every corner. The closest interface
margins, +0.973 ns for setup and +0.344 ns for hold, are far larger than that.

Flat timing and cases
~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the new SPEFs passed all four sessions: functional setup +0.540 ns at the
slow corner and hold +0.100 ns at the fast one; shift mode setup +10.040 and +9.888 ns, and hold
+0.311 and +0.100 ns.

``make interface-timing-cases`` refused every bad input, each with its own message:

.. code-block:: text

   interface timing: slow views: FAIL, INTERFACE_BEAM_LIB (build/iface11/interface_timing/cases/beam_lib_typ_library) holds the library 'dbf_beam_typ', not dbf_beam_slow
   interface timing: slow flat: FAIL, 4 nets have no parasitics and 0 have only part: u_beam0/u_ctrl.cfg_carrier_ki\[0\]$_DFFE_PN1P_/Q ...
   interface timing: slow views: FAIL, INTERFACE_CHIP_SPEF (build/iface11/interface_timing/cases/chip_spef_fast_corner) is extracted for the fast corner
   interface timing: slow views: FAIL, 1 nets have no parasitics and 0 have only part: u_core.u_framer.last_beam\[0\]$_DFFE_PP1P_/Q
   interface timing: slow views: FAIL, cannot read INTERFACE_BEAM_LIB (build/iface11/interface_timing/cases/absent.lib)

Each view is written in a session of its own, with only its corner's libraries and extraction
loaded (``flow/dbf_beam/views.tcl``, one call a corner from ``flow/dbf_beam/Makefile.inc``), so the
fast view cannot take the slow corner's clock-to-output. In the views of the recording run
(``/work/rec11``, read on 23 December 2026) the ``scan_out`` arc's rise delay spans 0.831 to
1.676 ns in ``dbf_beam_fast.lib``, 1.316 to 2.620 ns in ``_typ`` and 2.195 to 4.178 ns in ``_slow``.

Not checked
~~~~~~~~~~~

- Each endpoint gives only its worst path. A top register that is never the worst at any beam pin or
  register is not compared. The same rule holds in both sessions, so the pairs match, but the paths
  behind them are not every path across the boundary.
- Only the functional mode was compared; shift mode was not.
- Paths from the chip's ports into a beam, and from a beam to the ports, have no top register and
  are left out.
- The shift of the beam's internal clock was seen on single paths only. It was not measured at each
  register of the beam.
