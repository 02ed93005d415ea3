Revision 2
==========

Revision 2 of ``dbf_chip`` is a metal-only change of release 1.2. It changes two things that you
can see in the registers:

================  ==========================================  ==========================================
Register          Revision 1 (release 1.2)                    Revision 2
================  ==========================================  ==========================================
``DROP_COUNT``    wraps from 0xFFFF to 0                      holds at 0xFFFF until the bus soft reset or
                                                              the chip reset clears it
``ID``            0xDB14 (revision field 1)                   0xDB24 (revision field 2)
================  ==========================================  ==========================================

In the RTL the drop counter of ``rtl/top/ebus_fifo.sv`` advances only while its binary count is
below all ones, so its Gray code still crosses into the core one bit at a time, and the ``CODE``
parameter of ``rtl/top/dbf_revision.sv`` becomes 2. The chip's revision ties are placed for this,
so the second change is a matter of metal alone. The bench expects revision 2 in its ``ID`` check
and gains the ``drop_saturation`` run (``doc/verification.rst``, Revision 2).

Building the sources
--------------------

``rtl/`` and ``tb/`` stay exactly as release 1.2 has them, so make can always rebuild the 1.2
database. ``rev2.patch`` holds every change of revision 2 to them, as a unified diff for
``patch -p1`` from the root of a copy.

.. code-block:: sh

   make eco-sources      # copy rtl/ and tb/ into build/eco/src and apply rev2.patch
   make bench-chip-eco   # lock, design and bench of revision 2 on that copy

``make eco-sources`` keeps a hash of the patch and of every file in ``rtl/`` and ``tb/`` in
``build/eco/sources.sha256``, and makes a fresh copy whenever that hash changes. The patch is
applied without fuzz. If any hunk does not apply, make removes the copy, prints ``eco: FAIL`` and
stops. ``designs/dbf_chip_eco.json`` names the patched files, and ``signoff/dbf_chip_eco.toml``
runs sign-off on them with the limits of ``dbf_chip``.

The layout of revision 2, the metal change on the 1.2 database, is not yet part of the project.
