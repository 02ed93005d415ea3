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
flow's own floorplan included. The second attempt below finds their cause.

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

Second attempt: the ring below TopMetal2
----------------------------------------

The first attempt proposed moving the ring's north and south sides below TopMetal2 and trying the
pad connection again. This attempt puts all four ring sides on TopMetal1 and, so that the ring no
longer drops the top-logic TopMetal1 straps, ends those straps at the core edge, where they are fed
through the TopMetal2 straps that cross them. It then solves the drops and currents of the released
layout with that grid in place of the pad straps.

Run
~~~

The chip floorplan was built from commit ``a93ae0d`` with the beam build of the 1.3.1 record run
copied in (``make chip-floorplan FLOW_THREADS=2``, 13 seconds). Its ``2_floorplan.def`` is equal
byte for byte to that of the 1.3.1 record build, so this is the released floorplan. The pad
connection sees only the pad ring, the ring band and the core edge, and the target repeats in
seconds on a later floorplan. The same target as before, with three new cases, ran on it in 23
seconds::

   make -f flow/pad_trial/Makefile.inc pad-ring-trial FLOW_THREADS=2 PAD_TRIAL_DIR=build/pad_trial

The cases of the first attempt gave its figures again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Grid
   * - ``inside_grid``
     - ring on TopMetal1 on all four sides, TopMetal1 straps ending at the core, no pad connection,
       as a control
   * - ``inside_pads``
     - the same with ``-connect_to_pads``
   * - ``inside_pads_power``
     - the same with VDD as the inner ring (``-starts_with POWER``)

For the drops, ``make -f flow/pad_trial/Makefile.inc pad-ring-ir`` builds a case's grid again on a
copy of the final database, after removing its VDD and VSS wiring (grid, pad straps and ties), and
writes its DEF. The grid it builds there is shape for shape the one built on the floorplan. It then
solves both that DEF and the released ``6_final.def`` in the router the way ``make
ir-split-router`` and ``make em-check`` do: at the sign-off load, against the chip's share of
10.8 mV, and at 1.25 times the peak for electromigration. ``scripts/pad_ring_drops.py`` is the
check of ``make ir-split-router``, except that it does not hold the DEF to the checksum that the
chip's sign-off read. The inputs were those of the 1.3.1 record build (its final layout, both
sign-off runs and the peak powers), read in place::

   make -f flow/pad_trial/Makefile.inc pad-ring-ir FLOW_THREADS=2 PAD_IR_CASE=inside_pads \
     PAD_IR_RESULTS=<record build>/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base \
     PAD_IR_CHIP_RUN=<record build>/chip_flow/signoff PAD_IR_BEAM_RUN=<record build>/beam_flow/signoff \
     PAD_IR_BEAM_LEF=<record build>/beam_flow/views/dbf_beam.lef PAD_IR_PEAK=<record build>/power/peak/power/peak

Each case takes about 12 minutes, most of it in the circuit simulator. The released layout solved
this way gave the record's figures again (8.359 and 9.309 mV at the top cells, 24.1% for
electromigration). The pad cells' own pin metal is part of the solved network, so the path along
the pad ring's rails is counted: the reports list currents in the 18 um Metal3 and Metal5 rails of
the pad cells.

Straps
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Pad straps (flow)
     - ``inside_pads``
     - ``inside_pads_power``
   * - Straps over north pad cells, VDD and VSS
     - 3 and 3, 30 um
     - 44 and 47
     - 44 and 47
   * - Own strap of each VSS pad
     - 30 um
     - 13.33 um, 54 cuts at the pad, 42 at the ring
     - 13.33 um
   * - Own strap of each VDD pad
     - 30 um
     - none, 45 um along the rail to the nearest strap
     - none
   * - VDD TopMetal2 core straps on the ring
     - 47 of 47
     - 3 of 47
     - 25 of 47
   * - VSS TopMetal2 core straps on the ring
     - 47 of 47
     - 27 of 47
     - 7 of 47
   * - TopMetal1 strap shapes, VDD and VSS
     - 157 and 158
     - 157 and 158
     - 157 and 158

In the control ``inside_grid`` all 47 VDD and 48 VSS TopMetal2 straps land, so the straps are cut by
the pad connection and not by the ring's layers. Ending the TopMetal1 straps at the core keeps all
of them (the first attempt's ``ring_tm1_pads`` kept 2 of 157), and the north edge now gets straps
over its pad cells. The straps over the pad cells are 13.33 um over an 80 um pad with both nets, 20
um over a VDD pad, which has a strap of VSS only, and 3.33 um over a 20 um filler. That is the cell
width divided into 2n + 2 parts for n grid nets, so even a lone strap over a pad is 20 um, short of
the 30 um of the pad straps. No VDD pad gets a strap, on any edge and in any case: the connection
draws on the routing layer above a pad's highest pin layer, and the VDD pad's supply pin reaches
TopMetal2, the top layer. The straps over the pad cells take the TopMetal2 between the pad cells and
the ring along the whole east and west edges, and a core strap that would meet one of the other net
is cut short of the ring. The outer ring's net loses most, and putting VDD inside only moves that
loss to VSS.

Drops and currents
~~~~~~~~~~~~~~~~~~

The router's solve of the released layout and of the same layout with each case's grid:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Pad straps (released)
     - ``inside_pads``
     - ``inside_pads_power``
   * - VDD top cells, sign-off load (mV)
     - 8.359
     - 15.720
     - 10.188
   * - VDD TopMetal1 over the worst beam (mV)
     - 8.256 (``u_beam0``)
     - 15.723 (``u_beam0``)
     - 10.112 (``u_beam0``)
   * - VSS top cells, sign-off load (mV)
     - 9.309
     - 10.198
     - 14.601
   * - VSS TopMetal1 over the worst beam (mV)
     - 9.232 (``u_beam0``)
     - 10.148 (``u_beam2``)
     - 14.506 (``u_beam0``)
   * - Chip's share, 10.8 mV
     - pass
     - fail on VDD
     - fail on VSS
   * - Worst drop at 1.25 times the peak, VDD and VSS (mV)
     - 13.4, 13.9
     - 22.6, 15.1
     - 15.6, 20.8
   * - Electromigration at 1.25 times the peak, bar 70%
     - 24.1% (VDD Metal1)
     - 182.5% (VDD Metal1), VSS Metal1 117.1%
     - 132.8% (VSS Metal1), VDD Metal1 116.1%

The worst currents of ``inside_pads`` are in the Metal1 rails at the east end of the rows under the
keep-out, which now carry current from the east ring side into the core because most core straps of
that net no longer reach it::

   VDD  Metal1     wire  182.5%  0.8029 mA in 0.440 um at (2737.69, 2884.14)-(2739.84, 2884.14)
   VSS  Metal1     wire  117.1%  0.5153 mA in 0.440 um at (2722.30, 2887.92)-(2751.80, 2887.92)
   EM FAIL: worst 182.5% of the DC limit (VDD Metal1 wire), bar 70%, 2 of 26 over

Verdict
~~~~~~~

The second attempt is not adopted, and ``flow/dbf_chip/pad_straps.tcl`` stays. Moving the ring below
TopMetal2 gives the north pads their straps, but no supply pad gets a strap as wide as the pad
straps, the VDD pads get none, and the core straps of one net still miss the ring. On the released
layout that nearly doubles the VDD drop at the sign-off load, past the chip's share, and puts Metal1
rails over the electromigration limit. With VDD inside, VSS takes the loss instead (14.601 mV). The
pad straps are kept because the router's own connection cannot meet these figures on the kit's pad
cells, whatever the ring's layers.

Not checked
~~~~~~~~~~~

The solves use the released placement under the new grid. A real change of the grid would move
the placement and the routing, and nothing was placed, routed or checked for DRC with it. The
``inside_grid`` control was not solved, because its pads are not joined at all.

Tie cells at the top edge
-------------------------

``u_pad_scan_out_4_2``, ``u_pad_scan_out_5_3`` and ``u_pad_scan_out_6_4``, which the router's
grid check reports as cut off from VDD and VSS, are ``sg13g2_tielo`` cells. The top logic drives
its scan outputs low (``dbf_core``) until the top chains are stitched, and the flow's tie repair in
the floorplan stage puts one tie beside each load, the ``c2p`` pin of each scan-out pad, and names
it after that pad. Each tie is left where the repair puts it, at the core's top edge
(y = 3197.88 to 3201.66 um, x = 2113, 2216 and 2319 um). That spot lies over ``u_beam3``, whose
outline ends at y = 3198.64 um, and has no row, so no Metal1 rail reaches the ties' supply pins::

   [WARNING PSM-0038] Unconnected shape on net VDD at (2113.040um, 3201.440um) - (2114.960um, 3201.880um), layer: Metal1.
   [WARNING PSM-0039] Unconnected instance u_pad_scan_out_4_2/VDD at location (2113.828um, 3201.561um).

Their VDD and VSS pins are on the core nets, so the supply is joined in the netlist and only the
metal is missing. The ties are still in ``3_1_place_gp_skip_io.odb`` and gone from
``3_3_place_gp.odb``, because the chain stitch after global placement
(``flow/common/scan_stitch.tcl``) deletes the tie that held each chain's tail low. No later
database, and so no routed or signed-off layout, holds them. This is therefore not a fault, and
nothing was changed. A grid check on a floorplan database will keep naming them until the stitch
runs. On a final database with the trial grid, the grid check found both nets fully joined.
