Release runs
============

Version 2.1.2
-------------

``signoff run --release`` ran for ``dbf_beam`` and ``dbf_chip`` in the checkout of the release 2.1.2
record run (``runs/signoff_final.rst``), brought from ``9cecd05`` to ``11c9fce``, which commits that
run's ``runs/signoff.csv``, the rows of ``signoff/pending`` and run records. There ``make -n
beam-final chip-gds beam-routed-views`` printed nothing to do for each target. The two runs went side
by side from 08:14 UTC on 26 December 2026, each with four jobs and an output folder of its own
under ``build/release``, with ``SIGNOFF_SDC_PROCS`` set as ``tools/flow.mk`` sets it, beside a CI
trial in another checkout (``runs/ci_wall_time.rst``).

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults

The beam's run ended at 08:54 UTC and passed ``lock`` (2 items) and ``record`` (18 items). The
chip's run ended at 09:11 UTC and passed ``lock`` (2 items) and ``record`` (20 items). Its DRC
passed four items: the own deck's ``own/recommended`` (``1 rules ran``), ``gds/wires``,
``gds/cells`` and the kit's deck, which at a release runs without the extra rules (``ran 591
KLayout rules, density``). The record run behind it did not pass to its end, so release 2.1.2 is
signed off by the command at both levels while the project's router solve comparison stands failed
in ``signoff/pending``; the chip's electromigration check and the hand-off, which that comparison
stopped in release 2.1.1, passed on the record build.

A second pair ran in the same checkout brought to ``11f61b6``, which adds to ``11c9fce`` only
documents, pictures, pin tables and run records, from 09:12 UTC, beside a second CI trial, after
``make -n beam-final chip-gds beam-routed-views`` again printed nothing to do. It gave the same two
lines; the beam's run ended at 09:49 UTC and the chip's at 10:03 UTC, each passing ``lock`` (2
items) and ``record`` (18 and 20 items), and the chip's DRC its four items. Release 2.1.2 is commit
``11f61b6``; the commits after it add run records and name these commits.

Version 2.1.1
-------------

``signoff run --release`` ran for ``dbf_beam`` and ``dbf_chip`` in the checkout of the release 2.1.1
record run (``runs/signoff_final.rst``), twice. Each time ``make -n beam-final chip-gds
beam-routed-views`` printed nothing to do for each target, and the two runs went side by side, each
with four jobs and an output folder of its own under ``build/release``, with ``SIGNOFF_SDC_PROCS``
set as ``tools/flow.mk`` sets it, beside a CI trial in another checkout (``runs/ci_wall_time.rst``).

The first pair ran on ``1afa3ea``, which commits the record run's ``runs/signoff.csv`` and the rows
of ``signoff/pending``, from 02:56 UTC on 26 December 2026; the drawing of the chip's pictures in
the same checkout overlapped it and writes nothing that sign-off reads. The beam's run passed at
03:40 UTC and the chip's at 03:57 UTC. The second pair ran on ``d0deeab``, which adds to it only records,
documents, pictures and the comments of ``signoff/rules/recommended.drc`` and
``signoff/dbf_chip.toml``, from 03:59 UTC:

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both pairs gave these lines and the same figures. In the second, the beam's run ended at 04:46 UTC
and passed ``lock`` (2 items) and ``record`` (18 items): setup +0.635 and hold +0.098 ns. The
chip's run ended at 05:02 UTC and passed ``lock`` (2 items) and ``record`` (20 items): setup +1.129
and hold +0.150 ns. Its DRC passed four items, the own deck's ``own/recommended`` (``1 rules ran``)
among them; at a release the command runs the kit's rules without the extra ones (591 rules and
density). Release 2.1.1 is commit ``d0deeab``; the commits after it add records and documents only.
The record run behind it did not pass to its end, and on its build the chip's electromigration
check and the hand-off failed, so release 2.1.1 is signed off by the command at both levels while
the project's router solve comparison and what it stops stand failed in ``signoff/pending``.

Version 2.1
-----------

``signoff run --release`` ran for ``dbf_beam`` and ``dbf_chip`` in the checkout of the release 2.1
record run (``runs/signoff_final.rst``), brought from ``2d0d7d9`` to ``b6e90b3``, which commits that
run's ``runs/signoff.csv``, the rows of ``signoff/pending`` and one sentence of
``doc/interface.rst``. There ``make -n beam-final chip-gds beam-routed-views`` printed nothing to
do for each target. The two runs went side by side from 00:16 UTC on 25 December 2026, each with
four jobs and an output folder of its own under ``build/release``, with ``SIGNOFF_SDC_PROCS`` set as
``tools/flow.mk`` sets it. They overlapped a CI trial in another checkout and the drawing of the
layout pictures and pin tables, none of which writes anything that sign-off reads.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults

The beam's run ended at 01:02 UTC and passed ``lock`` (2 items) and ``record`` (18 items): setup
+0.635 and hold +0.098 ns. The chip's run ended at 01:17 UTC and passed ``lock`` (2 items) and ``record`` (20 items):
setup +1.120 and hold +0.165 ns. Release 2.1 is commit ``b6e90b3``; the commits after it add
records and documents only. The record run behind it did not pass to its end, so release 2.1 is
signed off by the command at both levels while the project's router solve comparison stands failed
in ``signoff/pending`` (``runs/interface_mends.rst``).

Version 2.0
-----------

``signoff run --release`` ran for ``dbf_beam`` and ``dbf_chip`` in the checkout of the revision 3
record run (``runs/signoff_final.rst``), brought from ``a5ba88f`` to ``d3513c3``, which commits that
run's ``runs/signoff.csv`` and the rows of ``signoff/pending`` and changes nothing else. There
``make -n beam-final chip-gds beam-routed-views`` printed nothing to do for each target. The two
runs went side by side on 24 December 2026 from 10:19 UTC, each with four jobs and an output folder
of its own under ``build/release``, with ``SIGNOFF_SDC_PROCS`` set as ``tools/flow.mk`` sets it.
They overlapped the record run's last steps (``make handoff`` and ``make layout-hashes``), the
drawing of the layout pictures and a CI trial, none of which writes anything that sign-off reads.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults

The beam's run ended at 10:53 UTC and passed ``lock`` (2 items) and ``record`` (18 items), so its
figures lie within the bands of ``runs/signoff.csv`` as committed in ``d3513c3``: setup +0.585 and
hold +0.108 ns. The chip's run ended at 11:05 UTC and passed ``lock`` (2 items) and
``record`` (20 items): setup +1.288 and hold +0.156 ns. Release 2.0 is commit ``d3513c3``; the
commits after it add records only. The record run behind it did not pass to its end
(``runs/signoff_final.rst``), so release 2.0 is signed off by the command at both levels while two of
the project's own supply checks stand failed in ``signoff/pending``.

Version 1.3.1
-------------

``signoff run --release`` ran for ``dbf_beam``, ``dbf_chip`` and ``dbf_chip_eco`` in the checkout of the
1.3.1 record run (``runs/signoff_final.rst``), brought from ``d86b93c`` to ``eee4c51``, which commits
that run's figures and changes only records, so make rebuilt nothing there (the dry run is in
``runs/signoff_final.rst``). The three runs went side by side on 24 December 2026 from 03:47 UTC,
each with four jobs and an output folder of its own under ``build/release``, with
``SIGNOFF_SDC_PROCS`` set as ``tools/flow.mk`` sets it. They overlapped the record run's last steps
(the netlist runs of revision 2, the mask comparison and ``make handoff-eco``), which read the same
build and write nothing that sign-off reads.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dbf_chip_eco: 32 passed; not applicable: rebuilt, faults

The beam's run ended at 04:22, the chip's at 04:39 and revision 2's at 04:47 UTC. Each passed
``lock`` and ``record`` (18, 20 and 20 items), so the figures lie within the bands of
``runs/signoff.csv`` as committed in ``eee4c51``: setup +0.616 / hold +0.098 ns at the beam and
+0.943 / +0.109 ns at the chip and at revision 2. Revision 2 also passed its goals (10 of 10), with
no cell added, removed, moved or resized and 59 nets rerouted. Release 1.3.1 is commit ``eee4c51``;
the commits after it add records only.

Version 1.2
-----------

``signoff run --release`` ran at both levels on a clean clone of commit ``01edc35``, which adds the
recorded figures of the whole sign-off run with 18 um TopMetal2 straps (``runs/signoff_final.rst``),
on 23 December 2026. The clone stood beside the locked limits, with an empty build folder, and was
built there from the RTL with ``make place``, ``make route`` and ``make chip-gds`` at eight threads
(12:57 to 13:07 UTC). ``make beam-signoff SIGNOFF_OPTIONS=--release`` (13:07 to 13:33) and then
``make chip-signoff SIGNOFF_OPTIONS=--release`` (13:33 to 14:12) followed, one after the other,
beside other runs on the machine:

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed ``lock`` and ``record``: setup +0.616 / hold +0.098 ns at the beam and +0.943 /
+0.109 ns at the chip. Release 1.2 is commit ``01edc35``.

Version 1.1
-----------

``signoff run --release`` ran at both levels on a clean clone of commit ``9e00e90``, which adds the
recorded figures of ``runs/signoff_final.rst`` (release 1.1), on 23 December 2026. The clone stood
beside the locked limits, with an empty build folder, and was built there from the RTL with ``make
place``, ``make route`` and ``make chip-gds`` at eight threads (about 03:21 to 03:32 UTC). The release runs
followed through ``make beam-signoff SIGNOFF_OPTIONS=--release`` and then ``make chip-signoff
SIGNOFF_OPTIONS=--release``, one after the other, because the chip's run reads the beam's report
from its start.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed ``lock`` and ``record``, so the figures lie within the recorded bands of
``runs/signoff.csv``: setup +0.616 / hold +0.098 ns at the beam and +0.875 / +0.152 ns at the chip.
As in 1.0, the release runs left out the kit's extra DRC rules for a design of more than 10,000 cells,
and said so in a note. Release 1.1 is commit ``9e00e90``.

Version 1.0
-----------


``signoff run --release`` judges the release bars, with nothing allowed to be open. It ran at both
levels on a clean checkout of commit ``2bf1408`` on 22 December 2026, through
``make beam-signoff chip-signoff SIGNOFF_OPTIONS=--release FLOW_THREADS=8``. The checkout's build
was made from an empty folder with ``make place``, ``make route`` and ``make chip-gds`` at four
threads on commit ``3e480df``, and the checkout then moved to ``2bf1408``, which changed only
``runs/signoff.csv``, so no stage was built again. The checkout stood beside the locked copy, so
``lock`` compared it.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dbf_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed ``lock`` and ``record``, so their figures lie within 2% of those that
``runs/signoff_final.rst`` recorded: setup +0.521 / +0.078 ns hold at the beam and +0.989 / +0.132 ns
at the chip, 47.22 mW and 217.62 mW of workload power. The beam's release run left out the kit's
extra DRC rules, as the command does for a release of more than 10,000 cells, and said so in a note.

A first release run of the chip was started 20 seconds after the beam's and failed with ``ERROR`` on
``drc``, ``lvs``, ``power``, ``ir`` and ``levels``:

.. code-block:: text

   error run: macro.report: there is no file build/beam_flow/signoff/report.json

The chip's run reads the beam's report for its power and views from its start, so the two release
runs must run one after the other, as ``make signoff`` runs them. The chip's run was repeated once the
beam's had passed.
