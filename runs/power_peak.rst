Supply grid at the peak workload
================================

This run takes the power, static IR drop and electromigration of both levels at the peak workload
of the Requirements. That means all four beams at the lanes' full rate (a combined sample every 12
core cycles), full-scale uncorrelated element data and an update every symbol. Until now the
project reached that load by scaling the workload run's figures by 1.25 x 1.034
(``runs/power_first.rst``). Here the peak is simulated and the grids are solved at 1.25 times its
power.

The figures below come from ``make peak-power``, which ``make signoff`` ran on the clean checkout of
commit ``70ac592`` on 22 December 2026 (21:08 to 21:20 UTC), on the layouts of the final sign-off
(``runs/signoff_final.rst``). A first run of the target on commit ``6c55c20`` with uncommitted
changes, on the chip layout of 18:51, failed on VSS and led to the row blockages of that layout; it
is described at the end.

Method
------

The ``capacity`` run drives samples at the lanes' full rate, but it does not check that every symbol
gives an update, it marks no power window, and it runs the bus at 55.6 MHz. The bench therefore has
a ``peak`` run of its own (``doc/verification.rst``). Its bus runs at 52.6 MHz, 1.8% above the
51.7 MHz that fills the lanes' grid. It passes on RTL with these lines:

.. code-block:: text

   170137.3 ns peak: beam 0: 1392 vectors in 107798 ns, 12.006 cycles a vector
   FIGURE sample_cycles 12.01
   191370.9 ns peak: 42 vectors dropped by the bus FIFO, 31 of them after the window opened
   212120.9 ns peak: beam 0: 2097 vectors, 1048 symbols, 1046 updates, 0 errors discarded, 1040 symbols received

``make peak-power`` does the following:

1. It copies both final layouts (database, DEF, netlist, SPEF, SDC) and the beam's views into
   ``build/power/peak/inputs``, so that a rebuild during the run cannot mix two layouts.
2. ``scripts/peak_activity.py`` runs ``peak`` and ``workload`` on RTL, where each must end in
   ``BENCH PASS``, and reads the window from ``FIGURE power_from_ns`` and ``power_to_ns``. It then
   runs each again on the final netlists of both levels, four-state and without cell delays, and
   writes a SAIF of the window. The netlist run must print the RTL run's lines up to the window's end,
   and the chip's eleven outputs must toggle exactly as on RTL across the window. At most 0.1% of net
   time may be unknown.
3. ``flow/power/power.tcl`` gives every pin of each simulated net that net's toggle rate and duty,
   and reports the power of each instance at the typical corner with the layout's SPEF. Like the
   sign-off's power check, it defines no clock and takes only the ports' loads and drivers from the
   SDC. Each beam copy is reported from its own scope.
4. ``scripts/check_peak_power.py`` holds the beam and the chip to at most 1.034 times the workload
   window's power, computed the same way. It also needs simulated activity on 95% of the pins.
5. ``flow/power/ir.tcl`` loads every instance with 1.25 times its peak power and each beam
   instance of the chip with 1.25 times that copy's own peak power. It feeds each net at its pins on
   their highest layer (the beam's TopMetal1 straps and the chip's six supply bond pads). It leaves
   the pad cells out and solves VDD and VSS with ``analyze_power_grid -enable_em``, in the router on
   its database and in OpenROAD on the DEF.
6. ``scripts/check_ir_split.py --peak`` takes the worse of the two solvers for the top cells and for
   the beam's own drop, adds OpenROAD's drop at the worst beam to the beam's own, and holds the larger
   of the two sums against 24 mV. The router's drop at a beam is not used, because the router draws
   the whole beam's current at one point inside the abstract and gave 37 to 42 mV there, while the
   top cells around the beam stood at 10 to 16 mV.
7. ``scripts/check_em.py --peak`` holds every supply wire and via of each level and solver to 70%
   of its DC limit, with widths from the DEF. It leaves out the router's links between a block's pins
   inside the block outline (528 on VDD and 1,016 on VSS), where the layout has no via.

``make power-cases`` shows that each new check refuses a bad input in ``tests/cases/power``. Those
inputs are a peak run with the bus at 50 MHz, a SAIF with unknown values, a beam at 1.0625 times its
workload power, 93.7% of pins annotated, a total drop of 25 mV at the peak and a rail at 79.5% of
its limit.

Power
-----

.. code-block:: text

   part       workload       peak   ratio  1.034 x workload   sign-off
   top       31.345 mW  32.451 mW  1.0353         32.411 mW          -
   u_beam0   47.946 mW  48.911 mW  1.0201         49.576 mW  47.222 mW
   beams    191.783 mW 195.643 mW  1.0201        198.304 mW          -
   chip     223.128 mW 228.094 mW  1.0223        230.715 mW 217.624 mW
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak

The beam draws 1.020 times and the chip 1.022 times the workload window's power, so the split's
assumption of 1.034 holds at both levels. The top cells alone draw 1.035 times, 0.1% above the bar,
which is not a bar of its own. Their bus domain runs at 52.6 MHz in this run, 5.2% above the
workload, while the true peak needs only 51.7 MHz. The beam's clock tree and registers run at the
same rate in both runs, which is why the beams' power grows less than the sample rate. The sign-off
column averages the whole workload run (211 us) and stands below the windows.

IR drop at 1.25 times the peak
------------------------------

.. code-block:: text

   VDD top cells    13.672 mV at rebuffer11658 (361.9, 918.0) Metal1 in build/power/peak/ir/dbf_chip/router
   VDD at the beam  10.829 mV at u_beam0 (902.1, 1102.3) Metal1 in build/power/peak/ir/dbf_chip/openroad
   VDD beam's own    2.023 mV at clkbuf_2_1__f_clk_core (405.4, 933.2) Metal1 in build/power/peak/ir/dbf_beam/router
   VDD total        13.672 mV = max(13.672, 10.829 + 2.023), limit 24.0 mV
   VSS top cells    12.645 mV at FILLER_91_0 (361.9, 710.6) Metal1 in build/power/peak/ir/dbf_chip/router
   VSS at the beam   9.839 mV at u_beam0 (898.8, 1099.4) Metal1 in build/power/peak/ir/dbf_chip/openroad
   VSS beam's own    2.054 mV at g_lane[0].u_lane.g_queue[0].entry_i[10]$_DFF_PN0_ (909.2, 431.2) Metal1 in build/power/peak/ir/dbf_beam/router
   VSS total        12.645 mV = max(12.645, 9.839 + 2.054), limit 24.0 mV
   IR SPLIT PASS: total within 24.0 mV at 1.25 x peak

Both nets hold the 24 mV target, VDD with 10.3 mV and VSS with 11.4 mV to spare. The worst points
of the chip lie in the west capture strip at the far end of the grid from the supply pads, as the
Requirements' known risks expect.

Electromigration at 1.25 times the peak
---------------------------------------

.. code-block:: text

   dbf_beam, router:   EM PASS: worst 4.4% of the DC limit (VDD Via4 via), bar 70%
   dbf_beam, OpenROAD: EM PASS: worst 17.0% of the DC limit (VSS Metal1 wire), bar 70%
   dbf_chip, router:   EM PASS: worst 25.7% of the DC limit (VSS TopMetal1 wire), bar 70%
   dbf_chip, OpenROAD: EM PASS: worst 49.9% of the DC limit (VSS Metal1 wire), bar 70%

Every supply wire and via of both levels stays under 70% of its DC limit, the worst at 49.9%.

The first run
-------------

The first run of the target, on the chip layout of 18:51, gave the same power ratios but failed on
VSS:

.. code-block:: text

   VSS top cells    55.724 mV at u_core.g_capture[31].u_capture.bit_rise$_DFF_PN0_ (2055.9, 400.4) Metal1 in build/power/peak/ir/dbf_chip/router
   IR SPLIT FAIL: VSS: 55.724 mV at 1.25 x peak, above 24.0 mV

The miss lay in the top row of the south capture strip, just below ``u_beam0`` and ``u_beam1``. That
row's VSS rail at y = 400.68 um had no via from x = 400.3 to 2440.8 um, because the TopMetal1 straps
stop short of the beams, and it carried the row's current about 1,000 um along 0.44 um of Metal1 to
its ends. The router solved it so; OpenROAD, the model of the sign-off's IR check, put the row at 11
to 12 mV and cannot see the missing vias. The chip now keeps cells off that row and off the rows
under the keep-out, whose rails have the same gap (``runs/outline_freeze.rst``), and the drop there
is gone.

Not checked
-----------

- Each level is solved alone and the drops are added. Neither solver models the beam's own grid
  inside the chip, and their models of a beam's pins differ (above).
- The beam's Metal1 figures from OpenROAD are segments within a cell's pin finger (0.235 and
  0.26 um), not rails.
- Glitch power is left out, since the netlists run without cell delays. The pads' own current is
  left out of the IR drop.
- The beams' Liberty views carry no power, so each beam copy in the chip is loaded with the power
  of that copy's own scope in the simulation, which is the same for all four.
