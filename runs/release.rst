Release runs
============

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
