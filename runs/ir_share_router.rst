dbf_chip: the router's share check at the sign-off load
=====================================================

The chip's share of the static drop is 0.9% of 1.2 V (10.8 mV) at the sign-off load
(``doc/physical_chip.rst``, Power grid). ``make ir-split`` holds it on sign-off's own solve, which
joins each beam's pins into one node and read a quarter less than the router in release 1.1 (8.57
and 7.80 mV against 11.61 and 11.76 mV, ``runs/chip_grid_drop.rst``). The router's figure was
checked only by hand. ``make ir-split-router`` now repeats that solve on every whole run, and
``make signoff`` runs it right after ``make ir-split``.

Method
------

The target loads the chip's final DEF in the router with the instance powers of the chip's
sign-off run (``build/chip_flow/signoff/power/instances.tsv``) and each beam copy with the power
of the beam's own sign-off run (``power_mw`` in ``build/beam_flow/signoff/report.json``), at scale
1.0 and 1.2 V. ``flow/power/ir_blocks.tcl`` runs ``flow/power/ir.tcl`` and writes each beam's
outline, and the router writes the network of each net as a SPICE deck.
``scripts/check_ir_router.py`` then refuses the solve unless each of these holds:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Inputs
     - the DEF, the beam's abstract and the beam's report have the checksums that the chip's
       sign-off report lists as its inputs
   * - Load
     - each copy carries the beam's whole power, and the solve the chip's sign-off power less its
       pad cells; every instance of the solve is in the sign-off run's power table
   * - Top cells
     - the router's worst pin voltage of every top cell drops at most 10.8 mV
   * - Beam pins
     - the worst TopMetal1 node over each copy, read from the deck solved in ngspice with every
       pin within 2 uV of the router's voltage, drops at most 10.8 mV

The router's own voltage of a beam instance is not used, because it is the drop at the unjoined
Metal1 stubs of the abstract (``runs/ir_hierarchy.rst``). The TopMetal1 over a beam takes its
place.

First result
------------

The target ran on 23 December 2026 from 17:06 to 17:08 UTC on commit ``e898620``, which holds the
check as committed in ``4705dc9``, four threads. Its inputs were copies of the 1.2 layouts and
sign-off reports of the whole run of ``70bab97`` (``runs/signoff_final.rst``) in
``build/ir_share``:

.. code-block:: sh

   make ir-split-router POWER_BUILD=build/ir_share/power POWER_CHIP_RUN=build/ir_share/chip_signoff \
     POWER_BEAM_RUN=build/ir_share/beam_signoff IR_ROUTER_DEF=build/ir_share/inputs/dbf_chip.def \
     IR_ROUTER_BEAM_LEF=build/ir_share/inputs/dbf_beam.lef FLOW_THREADS=4

.. code-block:: text

   check_ir_router: load 212.141 mW, sign-off 212.141 mW without pads; u_beam0 48.506 mW, u_beam1 48.506 mW, u_beam2 48.506 mW, u_beam3 48.506 mW; beam's own 48.506 mW
   VDD top cells     8.359 mV at FILLER_179_70 (395.3, 1040.1) Metal1
   check_ir_router: VDD: 442464 nodes, 93193 pins within 1.0 uV of the router's voltages
   VDD over u_beam0    8.256 mV at (430.3, 901.5) TopMetal1
   VSS top cells     9.309 mV at FILLER_177_70 (395.3, 1035.3) Metal1
   VSS over u_beam0    9.232 mV at (450.3, 580.8) TopMetal1
   IR SPLIT ROUTER PASS: the chip drops within its 0.9% share at the sign-off load

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Chip drop at the sign-off load (mV)
     - VDD
     - VSS
     - Share
     - Left
   * - Sign-off's solver (``make ir-split``)
     - 6.33
     - 6.53
     - 10.8
     - 4.27
   * - Router, top cells (by hand, ``runs/chip_grid_drop.rst``)
     - 8.36
     - 9.31
     - 10.8
     - 1.49
   * - Router, top cells (``make ir-split-router``)
     - 8.359
     - 9.309
     - 10.8
     - 1.491
   * - Router, TopMetal1 over ``u_beam0``
     - 8.256
     - 9.232
     - 10.8
     - 1.568
   * - Router, TopMetal1 over ``u_beam1``, ``u_beam2``, ``u_beam3``
     - 7.614, 7.810, 7.292
     - 8.578, 6.784, 6.207
     - 10.8
     -

The target gives the figures of the run by hand to the last digit. The worst point is still the west
strip beside ``u_beam0``, and the TopMetal1 over ``u_beam0`` lies within 0.1 mV of it. The run took
under two minutes.

Bad inputs
----------

``make power-cases`` runs four small solves in ``tests/cases/power/router_*``, each of which the
check refused on its own rule:

.. code-block:: text

   IR SPLIT ROUTER FAIL: VDD: the top cells drop 12.500 mV, above the chip's 10.8 mV
   IR SPLIT ROUTER FAIL: VDD: the TopMetal1 over u_beam0 drops 12.125 mV, above the chip's 10.8 mV
   IR SPLIT ROUTER FAIL: u_beam0 is loaded with 47.000 mW, short of the beam's 48.500 mW
   IR SPLIT ROUTER FAIL: tests/cases/power/router_layout/6_final.def is not the build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base/6_final.def that the chip's sign-off read

The target itself was also given the chip DEF of a clean rebuild of ``daf8491`` in another checkout,
with the same sign-off reports. That DEF differs from the signed-off one, and the target stopped
before the solve, with make's status 2:

.. code-block:: text

   IR SPLIT ROUTER FAIL: .../dbf_chip/base/6_final.def is not the build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base/6_final.def that the chip's sign-off read

The beams' whole power
----------------------

``scripts/check_ir_split.py`` and ``scripts/check_ir_hier.py`` accepted a chip solve that loaded
each beam with 95% of the beam's own power. They now require the whole power, compared to a
millionth, because both runs add up the same powers in another order. The real runs carry it
exactly: sign-off's chip run loads its beams with 194.023 mW, four times the beam's 48.506 mW, and
the peak solves load each copy with 62.270 mW, the beam's own solve. ``make ir-split`` and the
peak and crossing checks, run again with the change on the reports and solves of the 1.2 layouts,
passed with the same figures. Two new cases load the beams 3% short (``split_light``, 184.30 mW for
four beams of 47.50 mW) and one copy 2.3% short at the peak (``split_peak_light``). The first passed
the check before the change and is now refused:

.. code-block:: text

   IR SPLIT FAIL: the top's run loads its beams with 184.300 mW, short of 4 x 47.500 mW
   IR SPLIT FAIL: split_peak_light/top loads u_beam2 with 60.000 mW, short of the beam's 61.400 mW

Not checked
-----------

- The target has not yet run inside a whole ``make signoff``. The next whole run on a new layout
  gives its first figure there.
- The solve spreads each beam's current evenly over its pins. Drawn where the beams' cells are, at
  1.25 times the peak, the top cells moved by -0.10 and +0.01 mV and the worst crossing over
  ``u_beam0`` by at most +0.06 mV (``runs/ir_hierarchy.rst``, Beams drawn through their own grids),
  well within the 1.49 mV left of the share.
