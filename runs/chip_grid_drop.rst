dbf_chip: TopMetal2 strap width and the chip's drop
===================================================

Release 1.1 left one supply finding open: at the sign-off load the router's solve of ``dbf_chip``
dropped 11.61 mV on VDD and 11.76 mV on VSS at the top cells, 0.97% and 0.98% against the chip's
0.9% share (10.8 mV), while sign-off's solver read 0.71% and 0.65% (``runs/em_solvers.rst``). All
supply enters from the east and north pads, and the south-west beam and the west strip beside it
draw their current along the horizontal TopMetal2 core straps across the whole core. At 1.25 times
the peak, 14.80 of the 14.91 mV at the worst VSS point were already lost on those straps.

Cause and fix
-------------

The core straps were 10 um wide at a pitch of 60 um, a VSS and a VDD strap in each pitch, so each
net covered a sixth of the core on TopMetal2. TopMetal2 carries no signal in either level, so a
wider strap costs no routing track, and the only limits are the kit's global TopMetal2 density
(25% to 70%) and its slit rule for plates larger than 35 x 35 um. The straps were widened in
``flow/dbf_chip/power_grid.tcl``, with the offset taken from the width so that the top VSS strap
stays 4 um under the core's top edge and the north ring ties still reach it. Each width was built
with ``make route`` in a clone of ``9ebc330`` (about 4 minutes a run) and solved in the router with
the chip's sign-off instance powers of the clean run of ``177676d`` and 48.506 mW a beam. Each
widening moves the placement, so the new layouts lack some filler and antenna cells of that table
and were solved 1.25 mW (0.6%) light. The beam pins' column is the drop at the beams' unjoined
Metal1 stubs, which is not used (``runs/em_solvers.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 26 22

   * - Width (um)
     - VDD, top cells (mV)
     - VSS, top cells (mV)
     - Beam pins, VDD and VSS (mV)
     - TopMetal2 drawn (mm2)
   * - 10 (1.1)
     - 11.61
     - 11.76
     - 13.80, 13.17
     - 4.149
   * - 14
     - 9.75
     - 10.33
     - 11.84, 11.90
     - -
   * - 16
     - 9.05
     - 10.07
     - 11.05, 11.24
     - 5.496
   * - 18
     - 8.48
     - 9.63
     - 10.48, 10.86
     - 5.954

Each run solved the 10 um layout of the clean run again to the same 11.61 and 11.76 mV. The gain
falls off with width, because the rest of the drop lies in the pad entry and in the TopMetal1 straps
and rails of the west strip, which the width does not touch. VSS keeps about 1 mV more than VDD,
because a VSS pad crosses the VDD ring on TopMetal1 and enters through a TopVia2 array. At 18 um the
drawn TopMetal2 covers 54% of the die before fill, within the 70% limit, and a scan of the merged
TopMetal2 of the 16 and 18 um layouts found no plate of 35 x 35 um outside the 101 bond pads, the
same count as at 10 um. 18 um was chosen. It leaves 19 um between pairs. In its DEF five of the six east
pad straps overlap a core strap of their own net, the one of ``u_pad_vss_e0`` among them, and the
final stage bridges only the sixth. At 10 um three overlapped and three were bridged.

Sign-off run
------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of ``70bab97`` (the
18 um straps) beside the locked limits from 11:54 UTC, and both levels gave ``SIGNOFF PASS``
(``runs/signoff_final.rst``). The beam's layout and figures are those of the run before. The
router was then given that run's instance powers of the chip (``signoff/power/instances.tsv``, none
missing) and 48.506 mW a beam:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chip drop at the sign-off load
     - 10 um (clean run of ``177676d``)
     - 18 um (clean run of ``70bab97``)
   * - Sign-off's solver, VDD and VSS
     - 8.57, 7.80 mV
     - 6.33, 6.53 mV (0.53%, 0.54%)
   * - Router, top cells, VDD and VSS
     - 11.61, 11.76 mV
     - 8.36, 9.31 mV (0.70%, 0.78%)
   * - Worst place, both solvers
     - west strip beside ``u_beam0``
     - west strip beside ``u_beam0`` (395.3, 1040.1)
   * - Chip setup and hold (sign-off)
     - +0.875, +0.152 ns
     - +0.943, +0.109 ns
   * - Gcell edges over the adjusted capacity, last global route
     - 11,774
     - 12,556

The router's solve is now within the chip's 0.9% share (10.8 mV) on both nets, with 1.5 mV to spare
on VSS, and the open finding is closed. ``make ir-split-router`` now repeats this solve in every
``make signoff`` and gave the same 8.359 and 9.309 mV on these layouts (``runs/ir_share_router.rst``).
The new placement changed the chip's margins. Setup rose
to +0.943 ns, on the same hub path as before (``u_core.u_broadcast.bc_data[6]`` to
``u_core.u_power.group_power_q[9]``). Hold fell to +0.109 ns, below release 1.0's +0.132 ns, on
the bus side of the input FIFO (``u_core.u_deser.history[11][1]`` to
``u_core.u_fifo.g_entry[1].stored[357]`` at the fast corner), the same group as the worst hold path
before, whose next paths lie at +0.128 to +0.133 ns. The flow repairs hold to a margin of 0.2 ns on
its own extraction, so the loss lies between the flow's and sign-off's view of those wires. It was
not repaired. The spine's over-capacity grew by 7% with the new placement and stays open
(``runs/pin_plan.rst``).
