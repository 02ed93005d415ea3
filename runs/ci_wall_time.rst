CI wall time with the benches beside the flow
=============================================

CI ran its steps one after another and took 51 to 60 minutes, most of it in the two levels'
benches (1,286 s) and in the chip's fill (about 10 minutes of the route step). ``.ci/run`` now starts
the benches of both levels (four threads each) and the unit tests in the background after the lock
check, runs the layout flow at four threads beside them, and then prints the background logs and
counts their steps. The route step ends at the chip's final layout, and the fill moved to
``make signoff``, which builds it before the chip's whole sign-off run.

A trial of ``bash .ci/run`` on a clean clone of commit ``3e480df`` on 22 December 2026, with an empty
build folder and while a whole sign-off run of another checkout shared the machine:

.. code-block:: text

   ci: lock passed in 1 s
   ci: place passed in 88 s
   ci: early passed in 58 s
   ci: check-floorplan passed in 13 s
   ci: route passed in 214 s
   ci: layout-checks passed in 454 s
   ci: own-checks passed in 273 s
   ci: bench-beam passed in 519 s
   ci: bench-chip passed in 828 s
   ci: unit-tests passed in 354 s
   ci: wall time 1101 s
   10 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Trial
     - Wall time
     - Steps
   * - clean clone of ``3be1319``, steps in turn
     - about 51 min
     - 9 of 9
   * - clean clone of ``3e480df``, benches beside the flow
     - 18.4 min
     - 10 of 10

The layout flow (place to own checks) took 1,101 s and the chip's bench 828 s of it in the
background, so the flow now sets the wall time. The lock check printed ``LOCK N/A`` in this trial,
because the clone had no locked copy beside it to compare with.

Release 1.1
-----------

A trial of ``bash .ci/run`` on a clean clone of commit ``27f6119`` on 23 December 2026, with an empty
build folder, an empty ``HOME`` and while the recording ``make signoff`` of release 1.1 ran in another
checkout (its beam sign-off, then the chip's fill and sign-off):

.. code-block:: text

   ci: lock passed in 1 s
   ci: place passed in 77 s
   ci: early passed in 64 s
   ci: check-floorplan FAILED in 5 s
   ci: route passed in 281 s
   ci: layout-checks passed in 997 s
   ci: own-checks passed in 664 s
   ci: bench-beam passed in 574 s
   ci: bench-chip passed in 886 s
   ci: unit-tests passed in 21 s
   ci: wall time 2089 s
   9 passed, 1 failed

The floorplan check refused the spare flops as plain flops (``chip scan: 4423 scan flops, 50 plain
flops`` and 76 at the beam). Commit ``6126080`` counts them apart, and the check then passed on the
same layouts. The wall time of 34.8 minutes is over the 30-minute aim: layout-checks took twice as long
as in the 1.0 trial beside the other checkout's sign-off, and own-checks now also run interface timing,
the hierarchical checks' cases and the bench mutants.

A second trial ran on a clean clone of commit ``f8cb721`` (release 1.1 with its records), alone on the
machine, the same day:

.. code-block:: text

   ci: lock passed in 1 s
   ci: place passed in 83 s
   ci: early passed in 70 s
   ci: check-floorplan passed in 16 s
   ci: route passed in 226 s
   ci: layout-checks passed in 756 s
   ci: own-checks passed in 569 s
   ci: bench-beam passed in 494 s
   ci: bench-chip passed in 807 s
   ci: unit-tests passed in 26 s
   ci: wall time 1721 s
   10 passed, 0 failed

At 28.7 minutes it is within the aim, with little to spare; layout-checks is now the longest step.

A third trial ran on a clean clone of commit ``f6d1d12`` (the supply checks on the simulator's
branch currents, the new bench runs and mutant cases) on 23 December 2026 from 08:05 to 08:31 UTC,
with one other job of four threads on the machine:

.. code-block:: text

   ci: lock passed in 0 s
   ci: place passed in 69 s
   ci: early passed in 56 s
   ci: check-floorplan passed in 16 s
   ci: route passed in 202 s
   ci: layout-checks passed in 685 s
   ci: own-checks passed in 527 s
   ci: bench-beam passed in 439 s
   ci: bench-chip passed in 639 s
   ci: unit-tests passed in 22 s
   ci: wall time 1555 s

All ten steps passed in 25.9 minutes.

Trial of release 1.2
--------------------

``bash .ci/run`` on a clean clone of ``03d854d`` (the 18 um straps, the bounded mutant cases moved
out of ``make own-checks``) on 23 December 2026 from 13:08 UTC, with an empty build folder, while
the release runs and a whole sign-off run shared the machine, passed 10 of 10 steps in 1,757 s
(29.3 minutes). Own checks took 596 s, layout checks 726 s, route 271 s.

Trial of ``2df073b`` (release 1.3)
----------------------------------

``bash .ci/run`` on a clean clone of ``2df073b`` with an empty build folder, from 19:28 UTC on
23 December 2026, beside the record run's peak checks and the revision 2 sign-off on six threads.
It now places the chip on the beam's routed views only, runs the ECO stage and its bad spares in
the own checks, and the revision 2 bench in the background:

.. code-block:: text

   ci: place passed in 184 s
   ci: route passed in 160 s
   ci: layout-checks passed in 972 s
   ci: own-checks passed in 685 s
   ci: bench-chip passed in 764 s
   ci: bench-chip-eco passed in 73 s
   ci: wall time 2080 s
   11 passed, 0 failed

The 34.7 minutes lie above the 30-minute aim because the layout checks took twice their time
beside the other runs. The trial was not repeated on an idle machine.

A second trial on a clean clone of ``11a1031``, from 20:48 UTC with the machine otherwise idle,
passed 11 of 11 steps in 1,968 s (32.8 minutes): layout checks 908 s, own checks 683 s, route 115 s,
the revision 2 bench 75 s. The layout checks of both levels are now the longest step.

Trial of ``ce1c3db`` (release 1.3.1)
------------------------------------

``bash .ci/run`` on a clean clone of ``ce1c3db`` with an empty build folder, from 00:41 UTC on
24 December 2026 at a lower priority (``nice -n 10``), beside the record run's chip sign-off on
eight threads. The own checks now include the rewritten ECO stage and its six bad cases:

.. code-block:: text

   ci: place passed in 246 s
   ci: route passed in 185 s
   ci: layout-checks passed in 948 s
   ci: own-checks passed in 714 s
   ci: bench-beam passed in 762 s
   ci: bench-chip passed in 856 s
   ci: bench-chip-eco passed in 73 s
   ci: wall time 2205 s
   ci: failed steps: none

All 11 steps passed. The 36.8 minutes lie above the 30-minute aim, with the layout checks again the
longest step, and the trial was not repeated on an idle machine.

Trial of ``1a22ec5`` (revision 3)
---------------------------------

CI now runs the early checks beside the route, and each level's layout checks beside the own
checks, and the revision 2 bench has left it. ``bash .ci/run`` on a clean clone of ``1a22ec5`` with
an empty build folder, from 10:03 UTC on 24 December 2026 at ``nice -n 5``, beside the record run's
remaining steps (peak power, the drops across both levels, the hand-off) and the first minutes of
the release runs:

.. code-block:: text

   ci: place passed in 215 s
   ci: check-floorplan passed in 18 s
   ci: route passed in 112 s
   ci: own-checks passed in 1017 s
   ci: early passed in 118 s
   ci: layout-checks-beam passed in 578 s
   ci: layout-checks-chip passed in 621 s
   ci: bench-beam passed in 614 s
   ci: bench-chip passed in 790 s
   ci: unit-tests passed in 33 s
   ci: wall time 1363 s
   11 passed, 0 failed

All 11 steps passed in 22.7 minutes, within the 30-minute aim, beside other runs. The own checks
(now with the drop count's netlist runs and the spare coverage) set the wall time. The trial was
not repeated on an idle machine.

Release 2.1
-----------

``bash .ci/run`` on a clean clone of ``b6e90b3`` with an empty build folder and an empty ``HOME``,
from 00:16 UTC on 25 December 2026, beside the two release runs (four jobs each) for its whole
length and the drawing of the layout pictures:

.. code-block:: text

   ci: place passed in 377 s
   ci: check-floorplan passed in 33 s
   ci: route passed in 218 s
   ci: own-checks passed in 1179 s
   ci: early passed in 174 s
   ci: layout-checks-beam passed in 750 s
   ci: layout-checks-chip passed in 905 s
   ci: bench-beam passed in 1109 s
   ci: bench-chip passed in 1165 s
   ci: unit-tests passed in 47 s
   ci: wall time 1808 s
   ci: failed steps: none

All 11 steps passed in 30.1 minutes, just over the 30-minute aim, on a machine that the release
runs kept busy throughout. The benches took longer than in 2.0 (the ``resets``, ``bist`` and
``reset_phases`` runs carry the new checks), and the own checks gained a flat timing case. The trial
was not repeated on an idle machine.

Release 2.1.1
-------------

``bash .ci/run`` on a clean clone of ``1afa3ea`` with an empty build folder, from 02:56 UTC on
26 December 2026, beside the two release runs (four jobs each) for its whole length:

.. code-block:: text

   ci: place passed in 312 s
   ci: check-floorplan passed in 27 s
   ci: route passed in 219 s
   ci: own-checks passed in 1300 s
   ci: early passed in 178 s
   ci: layout-checks-beam passed in 836 s
   ci: layout-checks-chip passed in 888 s
   ci: bench-beam passed in 992 s
   ci: bench-chip passed in 1130 s
   ci: unit-tests passed in 37 s
   ci: wall time 1859 s
   ci: failed steps: none

All 11 steps passed in 31.0 minutes, over the 30-minute aim, on a machine that the release runs kept
busy throughout. The own checks now also run the TM2.bR deck on the routed chip (``layout rules:
dbf_chip: TM2.bR: 0 markers``) and its ten cases (``10 of 10 as expected``). The trial was not
repeated on an idle machine.

A second trial on a clean clone of ``d0deeab``, which adds records, documents, pictures and comments
to ``1afa3ea``, from 03:59 UTC beside the second pair of release runs:

.. code-block:: text

   ci: place passed in 345 s
   ci: check-floorplan passed in 30 s
   ci: route passed in 212 s
   ci: own-checks passed in 1378 s
   ci: early passed in 158 s
   ci: layout-checks-beam passed in 776 s
   ci: layout-checks-chip passed in 949 s
   ci: bench-beam passed in 973 s
   ci: bench-chip passed in 1144 s
   ci: unit-tests passed in 37 s
   ci: wall time 1967 s
   11 passed, 0 failed

All 11 steps passed in 32.8 minutes, over the 30-minute aim, with the own checks setting the wall
time. Neither trial was repeated on an idle machine.

Release 2.1.2
-------------

``bash .ci/run`` on a clean clone of ``11c9fce`` with an empty build folder and an empty ``HOME``,
from 08:15 UTC on 26 December 2026, beside the two release runs of ``11c9fce`` (four jobs each) for
its whole length:

.. code-block:: text

   ci: lock passed in 1 s
   ci: place passed in 306 s
   ci: check-floorplan passed in 26 s
   ci: route passed in 232 s
   ci: own-checks passed in 1195 s
   ci: early passed in 176 s
   ci: layout-checks-beam passed in 709 s
   ci: layout-checks-chip passed in 841 s
   ci: bench-beam passed in 1097 s
   ci: bench-chip passed in 1151 s
   ci: unit-tests passed in 30 s
   ci: wall time 1760 s
   ci: failed steps: none
   11 passed, 0 failed

All 11 steps passed in 29.3 minutes, within the 30-minute aim, with the own checks setting the wall
time. The route step now includes the final stage's ring change.

A second trial on a clean clone of ``11f61b6``, which adds documents, pictures, pin tables and run
records to ``11c9fce``, with an empty build folder and an empty ``HOME``, from 09:12 UTC beside the
second pair of release runs:

.. code-block:: text

   ci: lock passed in 1 s
   ci: place passed in 298 s
   ci: check-floorplan passed in 26 s
   ci: route passed in 196 s
   ci: own-checks passed in 1039 s
   ci: early passed in 152 s
   ci: layout-checks-beam passed in 693 s
   ci: layout-checks-chip passed in 736 s
   ci: bench-beam passed in 770 s
   ci: bench-chip passed in 1008 s
   ci: unit-tests passed in 36 s
   ci: wall time 1561 s
   11 passed, 0 failed

All 11 steps passed in 26.0 minutes. Neither trial was repeated on an idle machine.
