dbf_chip: the grid ring's own pad connection
============================================

The chip's twelve core supply pads are joined to the core ring by ``flow/dbf_chip/pad_straps.tcl``,
which runs after the grid and draws one 30 um strap and its TopVia2 arrays from each pad through the
database. The grid commands have a pad connection of their own: ``add_pdn_ring -connect_to_pads``,
with ``-connect_to_pad_layers`` to limit the pad pin layers. This trial built the chip's grid with
that option on a copy of the chip's floorplan, without the pad straps, and compared what it drew
with the pad straps. No file of the chip's flow was changed, and no released layout was touched.

Run
---

The inputs are the floorplan before the grid (``2_3_floorplan_tapcell.odb``) and the floorplan with
the grid and the pad straps (``2_floorplan.odb``) of a full build of commit ``c8ac538``, taken from
that build's results folder on 23 December 2026 and copied to a scratch folder. You repeat the run
from the project's root with::

   make -f flow/pad_trial/Makefile.inc pad-ring-trial PAD_TRIAL_RESULTS=<chip results> PAD_TRIAL_DIR=<scratch>

The target runs ``scripts/pad_ring_trial.tcl`` in the router (4 threads) for each case below. The
script wraps ``add_pdn_ring`` to add the case's options, sources ``flow/dbf_chip/power_grid.tcl``
unchanged, runs ``pdngen``, removes the grid's temporary TopMetal1 obstructions as the pad strap
script does and runs ``check_power_grid`` on VDD and VSS. ``scripts/pad_ring_measure.tcl`` then lists,
for each result and for the flow's own ``2_floorplan.odb``, the straps over every pad cell that reach
the ring, with their layer, width, length and via cuts, and the core straps that land on the ring.
Each case takes about a second.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Ring
   * - ``grid``
     - the flow's ring unchanged, as a control
   * - ``pads``
     - the flow's ring with ``-connect_to_pads``
   * - ``pads_tm1``
     - the same with ``-connect_to_pad_layers TopMetal1``
   * - ``pads_tm2``
     - the same with ``-connect_to_pad_layers TopMetal2``
   * - ``ring_tm1_pads``
     - all four ring sides on TopMetal1, with ``-connect_to_pads``, to find the cause below

The control reproduces the flow's grid exactly, apart from the pad straps and the grid vias that the
pad strap script replaces.

Pad pins
--------

In the kit's I/O cells every supply pin that faces the core is a rail of the pad ring: Metal3 to
TopMetal1, the full cell width, 2 to 40 um from the cell's core-side edge. Only
``sg13g2_IOPadVdd`` adds a TopMetal2 shape (65 x 15 um) on its TopMetal1 vdd rail, and that shape is
what the pad strap script lands its VDD straps on. The pin at the bond pad (Metal2 to TopMetal2,
70 x 3 um) lies on the cell's outer edge. No pin touches the core-side edge, so the ring finds no
pin facing the core and instead draws its straps on TopMetal2, the layer above the pads' top rail,
over the rails of every pad cell on the core nets. With ``-connect_to_pad_layers TopMetal1``, with
``TopMetal2`` and without the option the router wrote the same DEF, so the limit does not reach
these rails.

Results
-------

The comparison below is on the ``pads`` case. Cuts are TopVia2 cuts. "Same layer" means that the
strap overlaps the pin or ring side on its own layer.

.. list-table:: Straps drawn
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Pad straps (flow)
     - Ring pad connection
   * - Straps from the 12 core pads
     - 12, one from each pad
     - 3, from the east VSS pads
   * - Layer
     - TopMetal2, TopMetal1 for a north VSS pad
     - TopMetal2
   * - Width (um)
     - 30
     - 13.33, 20 on the VSS rail of a VDD pad, 3.33 over a 20 um filler
   * - Cuts at the pad
     - 135 on an east VSS pad, same layer elsewhere
     - 54 (90 at 20 um wide)
   * - Cuts at the ring
     - 105, same layer for a north VDD pad
     - 42 (70 at 20 um wide)
   * - Straps over the other pad cells
     - none
     - east 67 VDD and 70 VSS, west 53 and 53, north and south none
   * - Core TopMetal2 straps landing on the ring
     - 47 of 47 VDD, 47 of 47 VSS
     - 3 of 47 VDD, 27 of 47 VSS
   * - Pad cells left off the grid (``check_power_grid``)
     - none
     - none

Every supply pad:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Pad
     - Pad straps (flow)
     - Ring pad connection
   * - ``u_pad_vdd_e0``
     - TopMetal2, 30 x 57.7 um, same layer at the pad, 105 cuts at the ring
     - no strap, joined through the pad ring's VDD rail, 45 um to the nearest strap
   * - ``u_pad_vdd_e1``
     - as ``u_pad_vdd_e0``
     - as ``u_pad_vdd_e0``
   * - ``u_pad_vdd_e2``
     - as ``u_pad_vdd_e0``
     - as ``u_pad_vdd_e0``
   * - ``u_pad_vss_e0``
     - TopMetal2, 30 x 56.2 um, 135 cuts at the pad, 105 at the ring
     - TopMetal2, 13.33 x 56.2 um, 54 cuts at the pad, 42 at the ring
   * - ``u_pad_vss_e1``
     - as ``u_pad_vss_e0``
     - as ``u_pad_vss_e0``
   * - ``u_pad_vss_e2``
     - as ``u_pad_vss_e0``
     - as ``u_pad_vss_e0``
   * - ``u_pad_vdd_n0``
     - TopMetal2, 30 x 57.8 um, same layer at both ends
     - no strap, joined through the rail, 597 um around the north-west corner
   * - ``u_pad_vdd_n1``
     - as ``u_pad_vdd_n0``
     - no strap, 1117 um around the north-east corner
   * - ``u_pad_vdd_n2``
     - as ``u_pad_vdd_n0``
     - no strap, 297 um around the north-east corner
   * - ``u_pad_vss_n0``
     - TopMetal1, 30 x 56.3 um, same layer at the pad, 105 cuts at the ring
     - no strap, 633 um around the north-west corner
   * - ``u_pad_vss_n1``
     - as ``u_pad_vss_n0``
     - no strap, 948 um around the north-east corner
   * - ``u_pad_vss_n2``
     - as ``u_pad_vss_n0``, and same layer on the east ring side
     - no strap, 127 um around the north-east corner
   * - ``u_pad_iovdd_e``, ``u_pad_iovss_e``, ``u_pad_iovdd_w``, ``u_pad_iovss_w``
     - not joined (IOVDD and IOVSS are not nets of the core grid)
     - not joined, and a 13.33 um VDD and VSS strap over each, as over every east and west cell
   * - ``u_pad_iovdd_n``, ``u_pad_iovss_n``, ``u_pad_iovdd_s``, ``u_pad_iovss_s``
     - not joined
     - not joined, nothing over them

The rail distance runs from the pad's own TopMetal1 rail to the nearest strap of its net, around a
corner where needed. The pad ring's rails join every pad cell, so in both cases the connectivity
check finds every pad cell on the grid. Without either connection (the control) it reports all 419
pad cells of the ring as cut off. The same three top cells of the top row (``u_pad_scan_out_4_2``,
``u_pad_scan_out_5_3``, ``u_pad_scan_out_6_4``) have no via from their rails in every case, the
flow's own floorplan included. They are not part of this trial.

The measure of the ring connection, edge by edge::

   Straps over pad cells that reach the core ring
   edge net   straps width (um) x count             cuts at ring
   N    VDD        0 -                              0
   E    VDD       67 13.33 x 21, 3.33 x 46          1204
   E    VSS       70 13.33 x 21, 20.00 x 3, 3.33 x 46 1414
   W    VDD       53 13.33 x 27, 3.33 x 26          1316

Where it falls short
--------------------

The pad connection falls short in three ways. All three happen inside ``pdngen``, and the router
reports none of them. Its only grid messages are the two rail warnings at ``u_beam0`` and
``u_beam1`` that the flow's own grid also gives (``tools/logs/dbf_chip_pad_ring_connect.txt``).

#. The north and south edges get no strap. There the ring's sides are on TopMetal2, the layer that
   the pad connection draws on. With the ring on TopMetal1 on all four sides (``ring_tm1_pads``)
   the north edge gets 44 VDD and 47 VSS straps, and each north VSS pad its own 13.33 um strap.
#. No VDD pad gets a strap of its own, on any edge and in any case. The likely reason is the pad's
   own TopMetal2 shape over its TopMetal1 rail, where the strap would have to land. Each VDD pad
   feeds its neighbours' straps through the rail instead.
#. The core TopMetal2 straps no longer land on the east and west ring sides. In the control every
   VDD core strap runs from x = 325 to 2775.8 um, across the VSS ring sides to the VDD ones. With
   the option 42 of them stop at 2737 um and the 5 over the keep-out at 2413.8 um, and all but 3
   start at 375 um, so only those 3 still land on the VDD ring. Of the VSS straps 19 reach the east
   ring side and 15 the west one. The east pads then reach the core straps only through the
   TopMetal1 ring sides and the ring's corners. The ``ring_tm1_pads`` case does the same (3 of 44
   VDD straps land).

The rail path is the weak part of the connection. The TopMetal1 rail is 18 um wide at the kit's
0.021 ohm/sq, so about 1.2 mohm/um. The lower rails are left out, so these resistances are
estimates from above. That puts 0.05 ohm between an east VDD pad and its nearest strap and 0.35 to
1.3 ohm between a north VDD pad and its nearest one. A pad strap of the flow (30 um of TopMetal2 at
0.0145 ohm/sq over 58 um, and 105 cuts at 2.2 ohm) is about 0.05 ohm. At the 23 mA that
``u_pad_vdd_n0`` carried at 1.25 times peak in the 1.1 layouts, 0.70 ohm would drop 16 mV, more than
the chip's whole 10.8 mV share. In practice the north pads' current would move to the east pads,
which already carry most of it.

Verdict
-------

On this grid the ring's pad connection does not replace ``flow/dbf_chip/pad_straps.tcl``. It leaves
the six north pads without a strap, gives no VDD pad a strap of its own, and takes the TopMetal2
core straps off the east and west ring sides, which carry the beams' current across the core. What
it adds is a strap over the rails of every east and west pad cell (53 to 70 straps per net and
edge), which joins the pad ring's rails to the core ring along the whole edge. The pad straps stay,
and their reason is the shortfall measured here rather than a missing command.

Adopting the pad connection at the next base-layer revision would need these changes:

- The ring's north and south sides must lie below TopMetal2, for example all four sides on
  TopMetal1. The top-logic TopMetal1 straps then cross the other net's ring side and the grid drops
  them (157 VDD TopMetal1 strap shapes fall to 2 in ``ring_tm1_pads``), so they must end inside the ring
  and be fed through TopMetal2.
- The core TopMetal2 straps must still land on the east and west ring sides with the option on.
  Neither case found a setting for that, and it is the router's behaviour.
- The VDD pads would feed the ring only through the pad ring's rails. Those rails are the I/O
  library's metal and are not in the drop and electromigration checks, so the chip's share would
  have to be solved again with them.
- The grid's temporary TopMetal1 obstructions still have to be removed through the database after
  ``pdngen``, so a short hook stays in any case.

Not checked
-----------

The trial stops after the grid. No placement, routing, DRC, drop or electromigration run was made
on any case, so the rail resistances above are estimates and the new straps over the pad cells
have not been checked against the kit's rules. The pictures drawn of the north-east corner and the
west edge were for inspection only and are not kept.
