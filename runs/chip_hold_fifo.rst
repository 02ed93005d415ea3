dbf_chip: hold of the bus FIFO on the routed chip
=================================================

Release 1.3.1 signed the chip off with a hold slack of +0.109 ns at the fast corner, below release
1.0's +0.132 ns. The worst path is the bus clock's scan link into the input FIFO, timed in the
functional mode too because ``scan_en`` is left free there::

    Startpoint: u_core.u_deser.history[11][1]$_DFF_PN0_ (clocked by ebus_clk)
    Endpoint: u_core.u_fifo.g_entry[1].stored[357]$_DFF_PN0_ (clocked by ebus_clk)
      0.7297 ^ u_core.u_deser.history[11][1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      1.0416 ^ hold10333/X (sg13g2_dlygate4sd2_1)
      1.0419 ^ u_core.u_fifo.g_entry[1].stored[357]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
      1.0120 ^ u_core.u_fifo.g_entry[1].stored[357]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      0.1088   slack (MET)

The next endpoints of sign-off's list (+0.128 to +0.144 ns) are the same kind: registers of the
FIFO's entries 1 and 2, on their data or scan inputs, fed from ``u_deser.history``. Three
endpoints lay under +0.132 ns, 29 under +0.15 ns and 399 under +0.2 ns.

Cause
-----

The flow's last hold repair runs at global route, on estimated wires, to a margin of 0.2 ns. It
read this path at +0.201 ns (``5_1_grt_hold.rpt``) and left it. Nothing timed the chip after
detailed routing. The 0.092 ns between the two figures lies in the clock tree. The capture side
passes the entry's clock gate (``u_fifo.g_entry[1].u_gate``) and six more levels of its own tree,
and sign-off's extraction reads their wires at two to three times the estimate (the net into
``clkbuf_5_0__f__00155_`` at 0.048 ns against 0.020 ns). The launch side, with fewer levels, gains
less. The path was timed again on the 1.3.1 layout in sessions with the fast views alone:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Wires of the session
     - Launch clock (ns)
     - Capture clock (ns)
     - Slack (ns)
   * - Sign-off's SPEF of the fast corner
     - 0.730
     - 1.012
     - 0.109
   * - Global-route estimate, as the flow's repair
     - 0.687
     - 0.878
     - 0.201
   * - Global-route estimate with the LEF's 20 ohm vias (setRC.tcl gives 2)
     - 0.764
     - 1.002
     - 0.158
   * - The router's own extraction with the kit's rules
     - 0.711
     - 0.909
     - 0.209
   * - The same with the LEF's resistances
     - 0.771
     - 1.002
     - 0.179

The fast-only estimate gives the flow's two-corner figure (0.2013 against 0.201), so corner mixing
plays no part on this primary clock. The vias' resistance explains about half of the gap, and no
setting of the router's estimate or extraction came to sign-off's figure. The clock tree stage's
repair also stopped at its buffer cap (3,775 buffers, at +0.170 ns on its own view),
which the global-route repair then covered, and which was left as it is.

Fix
---

``flow/dbf_chip/detail_route.tcl`` now ends the detailed route stage with a hold stage on the routed
chip. It writes the DEF, and ``flow/dbf_chip/hold_check.tcl`` extracts it in OpenROAD as sign-off
does (the kit's rules, the technology LEF's cut resistances, the wire capacitance scaled to 0.88
for the fast corner) and times each mode at the fast corner alone. Before each endpoint under the
target a delay cell goes in with ``insert_buffer -load_pins``, at the endpoint's pin, where the
slow corner's setup slack is at least 1.5 ns on the global-route estimate. The decap and fill
cells come out, every other cell is locked, the delay cells are legalized, and the decaps go back
where no delay cell landed. The changed nets are routed again incrementally, and the stage checks
once more, for up to two rounds.

On the 1.3.1 layout the check gave sign-off's 20 worst endpoints to 0.1 ps, and the routed
database before fill gave the same slack at all 400 endpoints under 0.2 ns as the final one, so
fill cells, metal fill and the final stage change nothing. A round of the stage lowered the hold of
an endpoint that it did not pad by 4.6 ps at most (``g_entry[1].stored[369]/D``, whose path shares
its launching register with a padded scan link). The target is release 1.0's +0.132 ns with 18 ps
in hand, about four times that (``CHIP_HOLD_TARGET = 0.15``). ``HOLD_SLACK_MARGIN`` of the earlier
repairs stays 0.2 ns.

Run
---

``make chip-gds FLOW_THREADS=3`` ran on commit ``2708d6a`` in a build folder that held copies of
the 1.3.1 beam and chip netlist, so neither was rebuilt and the chip ran from its floorplan on.
``signoff run signoff/dbf_chip.toml --only slack,electrical`` and ``make flat-timing`` followed.
The chip's placement, trees and routes up to the stage are those of 1.3.1. The stage's lines
from ``5_2_route.log``::

    hold check: func: 29 hold endpoints under 0.15 ns at the fast corner
    hold check: shift: 27 hold endpoints under 0.15 ns at the fast corner
    hold: round 1, 29 delay cells, 60 decap and fill cells taken out
    hold check: func: 0 hold endpoints under 0.15 ns at the fast corner
    hold check: shift: 0 hold endpoints under 0.15 ns at the fast corner
    hold: 29 delay cells on the routed chip

All 29 are ``sg13g2_dlygate4sd1_1``. The incremental detailed route took 3 s and ended with no
violation, and ``check_antennas`` found none. The stage added 100 s to the detailed route stage
(182 s against 80 s).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sign-off figure
     - 1.3.1
     - With the hold stage
   * - Hold, fast corner, func and shift (ns)
     - +0.109
     - +0.150
   * - ``g_entry[1].stored[357]/SCD`` (ns)
     - +0.109
     - +0.204
   * - Endpoints under +0.2 ns, func, fast
     - 399
     - 367
   * - Hold, typical and slow corners, func (ns)
     - +0.258, +0.379
     - +0.273, +0.379
   * - Setup, slow corner (ns)
     - +0.942999
     - +0.942943
   * - Setup, typical and fast corners, func (ns)
     - +2.481, +3.257
     - +2.482, +3.257
   * - electrical
     - PASS
     - PASS
   * - Flat timing, func and shift, hold at slow and fast (ns)
     - +0.311, +0.100
     - +0.311, +0.100
   * - Flat timing, setup func slow and fast (ns)
     - +0.540, +3.199
     - +0.540, +3.199

Setup stays on the same hub path (``u_core.u_broadcast.bc_data[6]`` to
``u_core.u_power.group_power_q[9]``) and loses 0.06 ps, from 0.012 fF more coupling on the core
clock's trunk (``clkbuf_4_1__f__00138_``) beside a rerouted net. Flat timing is unchanged, and its
worst hold (+0.100 ns) lies inside a beam. The worst hold endpoints at the fast corner in the
functional mode (the shift mode gives the same endpoints within 0.1 ps):

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 40 12

   * - Rank
     - 1.3.1 endpoint
     - Slack (ns)
     - Endpoint with the hold stage
     - Slack (ns)
   * - 1
     - ``u_fifo.g_entry[1].stored[357]/SCD``
     - 0.109
     - ``u_fifo.g_entry[2].stored[271]/D``
     - 0.150
   * - 2
     - ``u_fifo.g_entry[2].stored[328]/D``
     - 0.128
     - ``u_fifo.g_entry[3].stored[247]/SCD``
     - 0.151
   * - 3
     - ``u_fifo.g_entry[2].stored[79]/SCD``
     - 0.130
     - ``u_fifo.g_entry[2].stored[357]/D``
     - 0.152
   * - 4
     - ``u_fifo.g_entry[1].stored[41]/D``
     - 0.133
     - ``g_capture[46].u_capture.bit_fall/D``
     - 0.152
   * - 5
     - ``u_fifo.g_entry[1].stored[328]/D``
     - 0.134
     - ``u_fifo.g_entry[2].stored[381]/D``
     - 0.153
   * - 6
     - ``u_fifo.g_entry[2].stored[369]/SCD``
     - 0.134
     - ``u_fifo.g_entry[1].stored[376]/D``
     - 0.153
   * - 7
     - ``u_fifo.g_entry[1].stored[330]/SCD``
     - 0.136
     - ``u_fifo.g_entry[1].stored[357]/D``
     - 0.154
   * - 8
     - ``u_fifo.g_entry[2].stored[65]/D``
     - 0.137
     - ``g_capture[34].u_capture.bit_fall/D``
     - 0.154
   * - 9
     - ``u_fifo.g_entry[1].stored[65]/D``
     - 0.137
     - ``u_fifo.g_entry[2].stored[376]/D``
     - 0.154
   * - 10
     - ``g_capture[33].u_capture.bit_fall/D``
     - 0.138
     - ``u_fifo.g_entry[3].stored[221]/SCD``
     - 0.155
   * - 11
     - ``u_fifo.g_entry[2].stored[375]/D``
     - 0.140
     - ``u_fifo.g_entry[2].stored[374]/D``
     - 0.155
   * - 12
     - ``u_fifo.g_entry[2].stored[337]/D``
     - 0.140
     - ``u_fifo.g_entry[2].stored[366]/SCD``
     - 0.155
   * - 13
     - ``u_fifo.g_entry[2].stored[54]/SCD``
     - 0.140
     - ``u_fifo.g_entry[2].stored[336]/D``
     - 0.155
   * - 14
     - ``u_fifo.g_entry[2].stored[358]/SCD``
     - 0.141
     - ``u_fifo.g_entry[1].stored[374]/D``
     - 0.155
   * - 15
     - ``u_fifo.g_entry[2].stored[330]/D``
     - 0.141
     - ``u_fifo.g_entry[2].stored[211]/SCD``
     - 0.156
   * - 16
     - ``u_fifo.g_entry[2].stored[41]/D``
     - 0.142
     - ``u_fifo.g_entry[2].stored[40]/SCD``
     - 0.156
   * - 17
     - ``u_fifo.g_entry[1].stored[337]/D``
     - 0.143
     - ``u_fifo.g_entry[2].stored[380]/D``
     - 0.157
   * - 18
     - ``g_capture[38].u_capture.bit_fall/D``
     - 0.144
     - ``u_fifo.g_entry[2].stored[329]/D``
     - 0.157
   * - 19
     - ``u_fifo.g_entry[1].stored[358]/SCD``
     - 0.144
     - ``u_fifo.g_entry[3].stored[59]/SCD``
     - 0.157
   * - 20
     - ``u_fifo.g_entry[2].stored[353]/D``
     - 0.144
     - ``u_fifo.g_entry[2].stored[306]/SCD``
     - 0.157

Failed and unchecked
--------------------

Two runs of the stage stopped before this one. The first read the stage's variables from inside
the hook's procedure, where they are not global. The second legalized the delay cells with the
decaps in place and stopped 77 sites short of room, because the legalizer counts decap and
fill cells as movable and the rows beside the FIFO's registers are full of them. Clearing the
spacers around each cell was not enough, and with all spacers out and no cell locked the
legalizer moved placed cells as well, so the stage now locks them. A build of ``966e340``, which
started each delay cell at its register's origin rather than at the pin, gave the same hold
(+0.150 ns) and setup +0.942950 ns.

Sign-off's ``placement``, ``routing``, ``antenna`` and ``grid`` checks passed on this layout in a
run of their own (``--only placement,routing,antenna,grid``), with no router violation. The
checker's own markers at its tiles' edges, which sign-off leaves out, were those of 1.3.1 in number
and place but one that moved by 65 nm. Signal wire grew from 1,758,688 to 1,760,366 um and the vias
from 230,363 to 230,585. A further run (``--only equiv,clocks,power,ir``) passed too: the static
drop stayed at 6.531 mV (0.544%), the chip's power rose from 224.360 to 224.376 mW, and clock skew
and port skew moved by under 1 ps. DRC, LVS and the project's EM script were not run on this
layout. The stage takes out 60 decap and fill cells of 78,200 and adds 29 cells. The stage
runs on every build, so a chip with another placement (revision 3's grid and hub fence) gets its
own list of endpoints, and it prints the endpoints that two rounds leave under the target without
stopping the flow.
