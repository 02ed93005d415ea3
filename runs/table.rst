Run table
=========

Each row is a run that decided something. Slack is in ns at the slow corner (1.08 V, 125 C) for
setup and the fast corner for hold, with 5% derates and 0.2 ns setup uncertainty, scan cells and
clock gates in. Placement rows use ideal clocks; later rows use the built trees, and the sign-off
and routed rows use the command's own extraction at all three corners. DRC counts the router's
markers. A dash means that the stage did not produce the figure. The record of each run is the file
named in the last column, in this folder.

.. list-table::
   :header-rows: 1
   :widths: 10 12 11 9 9 9 7 12 21

   * - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - dbf_beam
     - synthesis
     - +0.18 (estimate)
     - 0
     - -
     - -
     - -
     - 832,533
     - ``dbf_beam_synth_first.rst``
   * - dbf_beam
     - placement
     - +0.444
     - 0
     - -
     - -
     - -
     - 832,533
     - ``dbf_beam_place_first.rst``
   * - dbf_beam
     - placement
     - +0.621
     - 0
     - -
     - -
     - -
     - 809,735
     - ``dbf_beam_floorplan_pin_registers.rst``
   * - dbf_beam
     - global route
     - -
     - -
     - -
     - 123 edges
     - -
     - -
     - ``dbf_beam_grt_congestion.rst`` (first)
   * - dbf_beam
     - clock tree
     - +0.532
     - 0
     - +0.101
     - -
     - -
     - -
     - ``dbf_beam_signoff_first.rst``
   * - dbf_beam
     - global route
     - +0.404
     - 0
     - +0.101
     - 0
     - -
     - -
     - ``dbf_beam_grt_congestion.rst`` (fixed)
   * - dbf_beam
     - sign-off 1
     - +0.155
     - 0
     - +0.0095
     - -
     - 0
     - -
     - ``dbf_beam_signoff_first.rst``
   * - dbf_beam
     - sign-off 4
     - +0.332
     - 0
     - +0.063
     - -
     - 0
     - 841,830
     - ``dbf_beam_signoff_first.rst`` (PASS)
   * - dbf_beam
     - sign-off 5, frozen RTL
     - +0.332
     - 0
     - +0.063
     - -
     - 0
     - 841,830
     - ``dbf_beam_signoff_first.rst`` (PASS)
   * - dbf_chip
     - synthesis
     - -0.003 (estimate)
     - -
     - -
     - -
     - -
     - 302,437
     - ``dbf_chip_synth_first.rst``
   * - dbf_chip
     - placement
     - -1.824
     - -65.12
     - -
     - -
     - -
     - -
     - ``dbf_chip_place_first.rst`` (run 1)
   * - dbf_chip
     - placement
     - +0.496
     - 0
     - -
     - -
     - -
     - 424,138
     - ``dbf_chip_place_first.rst`` (run 5)
   * - dbf_chip
     - placement
     - -10.26
     - -
     - -
     - -
     - -
     - -
     - ``dbf_chip_place_resets.rst`` (kit bypass multiplexers)
   * - dbf_chip
     - placement
     - +0.922
     - 0
     - -
     - -
     - -
     - -
     - ``dbf_chip_place_resets.rst`` (branch buffers)
   * - dbf_chip
     - clock tree
     - +1.015
     - 0
     - +0.010
     - -
     - -
     - -
     - ``dbf_chip_route_first.rst``
   * - dbf_chip
     - global route
     - +1.002
     - 0
     - +0.146
     - 0
     - -
     - -
     - ``dbf_chip_route_first.rst``
   * - dbf_chip
     - routed (run 1)
     - -0.283
     - -
     - -1.145
     - -
     - 210
     - -
     - ``dbf_chip_route_first.rst``
   * - dbf_chip
     - routed (run 5)
     - +0.848
     - 0
     - +0.056
     - -
     - 0
     - -
     - ``dbf_chip_route_first.rst``
   * - dbf_chip
     - sign-off 1, filled GDS
     - +0.748
     - 0
     - +0.086
     - -
     - 0
     - 432,150
     - ``dbf_chip_signoff_second.rst``
   * - dbf_beam
     - routed, new outline, repair to zero
     - +0.250
     - 0
     - +0.078
     - 1 edge, tracks free
     - 0
     - -
     - ``outline_freeze.rst``
   * - dbf_beam
     - sign-off, clean checkout of ``70ac592``
     - +0.521
     - 0
     - +0.078
     - -
     - 0
     - 845,235
     - ``signoff_final.rst``
   * - dbf_chip
     - routed, pad strap notch (run 1)
     - -
     - -
     - -
     - 10,223 edges, tracks free
     - 1
     - -
     - ``outline_freeze.rst``
   * - dbf_chip
     - routed, strap offset set, hold margin 0.15 ns
     - +0.819
     - 0
     - +0.035
     - 9,437 edges, tracks free
     - 0
     - -
     - ``outline_freeze.rst``
   * - dbf_chip
     - routed, hold margin 0.2 ns, setup margin 0
     - +0.401
     - 0
     - +0.123
     - 11,410 edges, tracks free
     - 0
     - -
     - ``outline_freeze.rst``
   * - dbf_chip
     - sign-off, clean checkout of ``70ac592``
     - +0.989
     - 0
     - +0.132
     - 13,197 edges, tracks free
     - 0
     - 465,470
     - ``signoff_final.rst``
   * - dbf_chip
     - sign-off, release 1.1, clean checkout of ``27f6119``
     - +0.875
     - 0
     - +0.152
     - 11,774 edges, tracks free
     - 0
     - 466,448
     - ``signoff_final.rst``
   * - dbf_chip
     - sign-off, TopMetal2 straps 18 um, clean checkout of ``70bab97``
     - +0.943
     - 0
     - +0.109
     - 12,556 edges, tracks free
     - 0
     - 470,742
     - ``chip_grid_drop.rst``
   * - dbf_beam
     - sign-off, clean checkout of ``e898620``
     - +0.616
     - 0
     - +0.098
     - tracks free
     - 0
     - 854,720
     - ``signoff_final.rst``
   * - dbf_chip
     - sign-off, clean checkout of ``e898620``
     - +0.943
     - 0
     - +0.109
     - 12,556 edges over adjusted capacity, 3,399 over real
     - 0
     - 470,742
     - ``signoff_final.rst``
   * - dbf_chip_eco
     - revision 2 ECO of ``bc114c5``, DRC at fill
     - +0.943
     - 0
     - +0.109
     - 3 edges over adjusted capacity in the ECO's route
     - 2 (M3Fil.c)
     - 470,742
     - ``eco_rev2.rst``
   * - dbf_chip_eco
     - revision 2 ECO of ``2df073b``, sign-off
     - +0.943
     - 0
     - +0.109
     - 3 edges over adjusted capacity in the ECO's route
     - 0
     - 470,742
     - ``eco_rev2.rst``
   * - dbf_chip
     - grid trial of the ring's pad connection, floorplan of ``c8ac538``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``pad_ring_connect.rst``
   * - dbf_beam, dbf_chip
     - 1.3.1 record run of ``d86b93c``, sign-off
     - +0.616, +0.943
     - 0
     - +0.098, +0.109
     - -
     - 0
     - 854,720, 470,742
     - ``signoff_final.rst``
   * - dbf_chip_eco
     - revision 2 ECO in the 1.3.1 record run of ``d86b93c``, sign-off
     - +0.943
     - 0
     - +0.109
     - 3 edges over adjusted capacity in the ECO's route
     - 0
     - 470,742
     - ``eco_rev2.rst``
   * - dbf_chip
     - revision 3 grid, attempt 1: four-cut rail stacks, detailed route (copy of the 1.3.1 beam)
     - -
     - -
     - -
     - 918 edges over adjusted capacity, 0 over real
     - 0
     - -
     - ``chip_spine_tracks.rst``
   * - dbf_chip
     - revision 3 grid, attempt 2: one stack in two kept, global route
     - -
     - -
     - -
     - 7,159 over adjusted, 920 over real
     - 0
     - -
     - ``chip_spine_tracks.rst``
   * - dbf_chip
     - revision 3 grid, attempt 3: one stack in four kept on long rails, sign-off slack, grid, routing, IR
     - +1.313
     - 0
     - +0.132
     - 270 over adjusted, 0 over real
     - 0
     - -
     - ``chip_spine_tracks.rst``
   * - dbf_beam
     - decaps before detailed routing, sign-off (1.3.1 placement)
     - +0.616
     - 0
     - +0.098
     - -
     - 0
     - 854,720
     - ``dbf_beam_decaps.rst``
   * - both
     - revision 3 spare groups, placement and global route (1.3.1 floorplan)
     - +0.955 (chip, global route)
     - -
     - +0.197
     - -
     - 0
     - -
     - ``spare_coverage.rst``
   * - dbf_chip
     - ring's own pad connection, second attempt (1.3.1 layout under the trial grid)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``pad_ring_connect.rst``
   * - both
     - GDS written twice from one database, time fields cleared
     - -
     - -
     - -
     - -
     - -
     - -
     - ``gds_hashes.rst``
   * - dbf_beam
     - revision 3, first integrated build, layout checks
     - +0.247
     - 0
     - +0.047
     - -
     - 0
     - 862,760
     - ``rev3_integration.rst``
   * - dbf_beam
     - revision 3, repairs on the extraction rules, setup margin 0.7 ns, layout checks
     - +0.663
     - 0
     - +0.105
     - -
     - 0
     - 867,360
     - ``rev3_integration.rst``
   * - dbf_chip
     - revision 3 on that beam, setup margin 0.4 ns, layout checks
     - +0.445
     - 0
     - +0.152
     - -
     - 1
     - -
     - ``rev3_integration.rst``
   * - dbf_chip
     - revision 3, setup margin 1.0 ns, layout checks
     - +1.398
     - 0
     - +0.153
     - -
     - 0
     - 481,300
     - ``rev3_integration.rst``
   * - dbf_beam
     - revision 3 record run of ``a5ba88f``, sign-off
     - +0.585
     - 0
     - +0.108
     - -
     - 0
     - 868,270
     - ``signoff_final.rst``
   * - dbf_chip
     - revision 3 record run of ``a5ba88f``, sign-off
     - +1.288
     - 0
     - +0.156
     - 216 edges over adjusted capacity, 0 over real
     - 0
     - 480,490
     - ``signoff_final.rst``
   * - dbf_beam
     - revision 3 with the interface mends, record run of ``2d0d7d9``, sign-off
     - +0.635
     - 0
     - +0.098
     - -
     - 0
     - 867,260
     - ``signoff_final.rst``
   * - dbf_chip
     - revision 3 with the interface mends, record run of ``2d0d7d9``, sign-off
     - +1.120
     - 0
     - +0.165
     - 443 edges over adjusted capacity, 0 over real
     - 0
     - 479,670
     - ``signoff_final.rst``, ``interface_mends.rst``
   * - dbf_chip
     - release 2.1 layout rebuilt from ``255becc``, TM2.bR by the own deck
     - -
     - -
     - -
     - -
     - 2 TM2.bR
     - -
     - ``ring_spacing.rst``
   * - dbf_beam
     - release 2.1.1, record run of ``5eaa405``, sign-off
     - +0.635
     - 0
     - +0.098
     - -
     - 0
     - 867,256
     - ``signoff_final.rst``
   * - dbf_chip
     - release 2.1.1 (ring sides 5 um apart), record run of ``5eaa405``, sign-off
     - +1.129
     - 0
     - +0.150
     - 431 edges over adjusted capacity, 0 over real
     - 0
     - 480,480
     - ``signoff_final.rst``, ``ring_spacing.rst``
   * - dbf_chip
     - final stage with the ring's TopMetal2 sides opened to 5 um, on a development rebuild of the
       release 2.1 layout
     - -
     - -
     - -
     - -
     - 0 TM2.bR
     - -
     - ``ring_spacing.rst``
   * - dbf_beam
     - release 2.1.2, record run of ``9cecd05``, sign-off
     - +0.635
     - 0
     - +0.098
     - -
     - 0
     - 867,256
     - ``signoff_final.rst``
   * - dbf_chip
     - release 2.1.2 (release 2.1's layout, ring's TopMetal2 sides 5 um apart after routing), record
       run of ``9cecd05``, sign-off
     - +1.120
     - 0
     - +0.165
     - 443 edges over adjusted capacity, 0 over real
     - 0
     - 479,667
     - ``signoff_final.rst``, ``ring_spacing.rst``
