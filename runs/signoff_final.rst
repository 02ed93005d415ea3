Whole sign-off of both levels from a clean checkout
===================================================

Release 2.1.2: run of ``9cecd05``
---------------------------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``9cecd05``
with an empty build folder of its own, from 05:53 UTC on 26 December 2026. It built both levels of
revision 3 from the committed files with the grid of release 2.1 and the final stage's opening of
the ring's TopMetal2 sides to 5 um (``runs/ring_spacing.rst``), with the bounded mutant cases and the
beam's sign-off beside the layout, and stopped after 118 minutes, make's status 2, when ``make
ir-split-router`` failed as in releases 2.0, 2.1 and 2.1.1. No build was copied and no time stamp
was set.

.. code-block:: text

   ring spacing: 2 VDD ring sides narrowed on TopMetal2, 91 TopVia2 arrays rebuilt, 3 pad straps shortened
   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   equivalence: dbf_beam: PASS
   equivalence: dbf_chip: PASS
   flat timing: func slow: spi_mosi max path launched by the fall edge of spi_sck with 40.000 ns
   flat timing: func slow: setup +0.568 ns, hold +0.333 ns
   flat timing: func fast: setup +3.271 ns, hold +0.103 ns
   flat timing: shift slow: setup +10.100 ns, hold +0.333 ns
   flat timing: shift fast: setup +9.936 ns, hold +0.103 ns
   NETLIST RESET PASS
   NETLIST BIST PASS
   NETLIST SCAN PASS
   NETLIST DROPS PASS
   spare coverage: PASS, every one of 10696 registers has the change's cells and a flop of its own clock within 150 um
   layout rules: dbf_chip: TM2.bR: 0 markers
   layout rules cases: 10 of 10 as expected: PASS
   IR SPLIT PASS: both levels within their shares, total within 24.0 mV
   VDD top cells     8.958 mV at clkbuf_leaf_4__00140_ (1439.0, 1818.6) Metal1
   VSS top cells     9.183 mV at FILLER_135_20 (371.3, 876.5) Metal1
   IR SPLIT ROUTER FAIL: VSS: a pin differs from the router's voltage by 62.3 uV
   make signoff: FAIL at own-checks after 118 min

The chip's DRC passed its four items: the kit's deck (``ran 863 KLayout rules, density``), the own
deck (``own/recommended``: ``1 rules ran``), ``gds/wires`` and ``gds/cells``. The sign-off figures of
both levels are those of release 2.1 to the last digit in ``runs/signoff.csv`` (beam setup
+0.634828 and hold +0.097932 ns; chip setup +1.12045 and hold +0.164963 ns, workload power
221.828 mW), since no signal wire changed. Sign-off's IR solve of the chip reads 0.592% on VDD
(7.10 mV) and 0.586% on VSS (7.03 mV). The worst ``spi_mosi`` path at the slow corner has +8.282 ns
of the 10 ns at the pin. The bounded mutant cases had ended with status 0 (``every case ended as
expected``).

The router's VSS pins that differ from the circuit simulator's solve by more than 2 uV are release
2.1's four, at the same values (read from the solve's files; 93,620 pins compared):

.. code-block:: text

   62.3 uV _10289_  Metal1 (2465.7950,1935.2050) router 0.006276
   45.4 uV _19250_  Metal1 (2465.9860,1972.8500) router 0.006170
   20.9 uV _10304_  Metal1 (2465.7950,1957.8850) router 0.006257
   20.5 uV _09922_  Metal1 (2465.8120,1950.6600) router 0.005932

The steps after the failure were run by hand in the same checkout and build from 07:56 UTC, each at
``FLOW_THREADS=8``: ``make unit-tests``, ``check-floorplan``, ``peak-power``, ``peak-ir-hier``,
``handoff``, ``layout-hashes`` and ``chip-route-usage``. ``make -n beam-final chip-gds
beam-routed-views`` printed nothing to do before them, and none of them rebuilt a layout. All passed
but ``make peak-ir-hier`` (make's status 2):

.. code-block:: text

   ERROR PATH PASS: 10 cycles from y(m) leaving the combiner to the lane input register (limit 16)
   floorplan check: PASS (0 failed)
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak
   VDD total        11.236 mV = max(11.236, 8.107 + 1.315), limit 24.0 mV
   VSS total        11.661 mV = max(11.661, 8.367 + 1.107), limit 24.0 mV
   IR SPLIT PASS: total within 24.0 mV at 1.25 x peak
   em_currents: VDD: 78062 pins compared with the router's voltages, 10 more than 2 uV apart, largest difference 74.73 uV
   em_currents: VSS: 78062 pins compared with the router's voltages, 0 more than 2 uV apart, largest difference 0.56 uV
   EM PASS: worst 13.4% of the DC limit (VSS Metal1 wire), bar 70%
   em_currents: VDD: 93615 pins compared with the router's voltages, 0 more than 2 uV apart, largest difference 1.14 uV
   em_currents: VSS: 93615 pins compared with the router's voltages, 4 more than 2 uV apart, largest difference 63.46 uV
   EM PASS: worst 22.1% of the DC limit (VSS TopMetal1 wire), bar 70%
   crossing_drops: VDD: 8682 TopMetal1 nodes over u_beam0, worst 10.461 mV at (430.3, 896.5)
   CROSSING DROPS FAIL: VSS: a pin differs from the router's voltage by 63.5 uV
   handoff: 101 files in build/handoff
   layout hashes: 4 files in build/layout_hashes.txt
   Edges over the adjusted capacity (the router's own count): 443, by 542 tracks
   Edges over the real capacity (every track, less blockages): 0, by 0 tracks

The first ``EM PASS`` line is the beam's, the second the chip's. Each EM step allows 100 uV between
the router's pin voltages and the circuit simulator's solve: the beam's VDD network differs by up to
74.73 uV at 10 pins, and the chip's VSS network by up to 63.46 uV at the four pins above, at 1.25
times the peak. ``make peak-ir-hier`` failed on the same four pins for each beam (VDD over
``u_beam1``, ``u_beam2``, ``u_beam3``: 9.629, 9.895 and 9.217 mV). Peak power against the workload:
top cells 1.0182, each beam 1.0203. ``make chip-route-usage`` counts 443 gcell edges over the
adjusted capacity (4 Metal2, 276 Metal3, 163 Metal5) and none over the real capacity. Decap cells:
23,057 in the beam, 68,965 in the chip (66,905 ``sg13g2_decap_8``, 2,060 ``sg13g2_decap_4``). Spare
groups: beam 36 (1,440 cells), chip 36 (1,503 cells). SHA-256 of the final layouts
(``build/layout_hashes.txt``):

.. code-block:: text

   78b07e51b7940a6efe71595d1150e3d1aa85074d2ff0e5fda79c2cc0b017e5b1  build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.def
   0b6607d448ad6f7bc1e5236a4c4b4f15084c62c57df3cd4d798f92d9ef535da2  build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.gds
   f77df322f814d3298384595984fd15e50fc3911f6c260a59c4030f3cd9064ad8  build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base/6_final.def
   bbd28cac67dff7600de05b774fcb4055d8bd78cdbbcf272219c2185f9ea20d88  build/chip_flow/dbf_chip.gds

The development build of the same commit (``runs/ring_spacing.rst``), whose chip stages ran from
the floorplan on with the synthesis and beam views of the release 2.1 rebuild, wrote the same final
chip DEF and the same filled chip GDS (``bbd28cac...``). The run's figures are committed in
``11c9fce``.

Release 2.1.1: run of ``5eaa405``
---------------------------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``5eaa405``
with an empty build folder of its own, from 00:40 UTC on 26 December 2026. It built both levels of
revision 3 from the committed files with the core ring's two sides 5 um apart and the own TM2.bR
deck in the chip's DRC (``runs/ring_spacing.rst``), with the bounded mutant cases and the beam's
sign-off beside the layout, and stopped with status 1 after 109 minutes, when ``make
ir-split-router`` failed as in releases 2.0 and 2.1. No build was copied and no time stamp was set.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   equivalence: dbf_beam: PASS
   equivalence: dbf_chip: PASS
   flat timing: func slow: spi_mosi max path launched by the fall edge of spi_sck with 40.000 ns
   flat timing: func slow: setup +0.568 ns, hold +0.333 ns
   flat timing: func fast: setup +3.310 ns, hold +0.103 ns
   flat timing: shift slow: setup +10.150 ns, hold +0.333 ns
   flat timing: shift fast: setup +9.944 ns, hold +0.103 ns
   NETLIST RESET PASS
   NETLIST BIST PASS
   NETLIST SCAN PASS
   NETLIST DROPS PASS
   spare coverage: PASS, every one of 10696 registers has the change's cells and a flop of its own clock within 150 um
   layout rules: dbf_chip: TM2.bR: 0 markers
   layout rules cases: 10 of 10 as expected: PASS
   IR SPLIT PASS: both levels within their shares, total within 24.0 mV
   VDD top cells     9.056 mV at clkbuf_4_0__f__00140_ (1476.7, 1719.4) Metal1
   VSS top cells     9.380 mV at FILLER_159_67 (393.8, 967.2) Metal1
   IR SPLIT ROUTER FAIL: VSS: a pin differs from the router's voltage by 153.5 uV
   make signoff: FAIL at own-checks after 109 min

The chip's DRC passed its four items, the own deck among them (``own/recommended``: ``1 rules
ran``), with no marker of the kit's 863 rules and density. The beam's figures are those of release
2.1 to the last digit (setup +0.63483, hold +0.097932 ns), since nothing of the beam changed. The
chip: setup +1.129 and hold +0.150 ns (2.1: +1.120 and +0.165), sign-off IR 0.608% (7.29 mV; 2.1:
0.586%), workload power 221.86 mW. The worst ``spi_mosi`` path at the slow corner has +8.261 ns of
the 10 ns at the pin. The bounded mutant cases had ended with status 0 (``every case ended as
expected``).

Three VSS pins differ from the router's voltages by more than 2 uV, all on the Metal1 nodes of the
rail via stacks at x = 2466.0 um, the column of the same finding in 2.0 and 2.1 (read from the
solve's files):

.. code-block:: text

   153.5 uV FILLER_422_4384 Metal1 (2466.0060,1958.5000) router 0.006185 sim 0.0063385
    41.0 uV _14323_         Metal1 (2465.8960,1920.5160) router 0.006152 sim 0.0061930
    41.0 uV rebuffer1301    Metal1 (2465.8700,1919.9920) router 0.006152 sim 0.0061930

The steps after the failure were run by hand in the same checkout and build from 02:31 UTC, each
at ``FLOW_THREADS=8``: ``make unit-tests`` and ``check-floorplan`` passed; ``make peak-power``
passed its power and drop checks and the beam's EM check, and then failed in the chip's EM check
on the same comparison at the same three pins at 1.25 times the peak; ``make peak-ir-hier`` failed
on it for each beam; ``make handoff`` stopped because the chip's EM report was not written; ``make
layout-hashes`` passed. ``make -n beam-final chip-gds beam-routed-views`` printed nothing to do
before them, and none of them rebuilt a layout.

.. code-block:: text

   ERROR PATH PASS: 10 cycles from y(m) leaving the combiner to the lane input register (limit 16)
   floorplan check: PASS (0 failed)
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak
   VDD total        11.288 mV = max(11.288, 7.983 + 1.315), limit 24.0 mV
   VSS total        11.955 mV = max(11.955, 8.367 + 1.107), limit 24.0 mV
   IR SPLIT PASS: total within 24.0 mV at 1.25 x peak
   EM PASS: worst 13.4% of the DC limit (VSS Metal1 wire), bar 70%
   EM CURRENTS FAIL: VSS: a pin differs from the router's voltage by 181.91 uV
   CROSSING DROPS FAIL: VSS: a pin differs from the router's voltage by 181.9 uV
   handoff: FAIL, no build/power/em/dbf_chip.txt for reports/em_dbf_chip.txt

Peak power against the workload: top cells 1.0176, each beam 1.0203. ``make chip-route-usage`` on
the record build (it reads a copy of the routed database) counts 431 gcell edges over the adjusted
capacity (259 Metal3, 165 Metal5, 6 Metal2, 1 Metal4) and none over the real capacity. Decap
cells: 23,057 in the beam, 68,896 in the chip (66,854 ``sg13g2_decap_8``, 2,042
``sg13g2_decap_4``). Spare groups: beam 36 (1,440 cells), chip 37 (1,546 cells). The filled chip
GDS has SHA-256 ``a8a9e8d0...b017e5b1``
(``a8a9e8d035e6c7092264342becc9c3519d6c9bfc3aa27d9b8368b4bb822c4992``); the beam's GDS
``0b6607d4...ef535da2`` is unchanged. The run's figures are committed in ``1afa3ea``.

Release 2.1: run of ``2d0d7d9``
-------------------------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``2d0d7d9``
with an empty build folder of its own, from 21:59 UTC on 24 December 2026. It built both levels of
revision 3 with the five interface mends (``runs/interface_mends.rst``) from the committed files,
with the bounded mutant cases and the beam's sign-off beside the layout, and stopped with status 1
after 109 minutes, when ``make ir-split-router`` failed as in release 2.0's run. No build was copied
and no time stamp was set.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   equivalence: dbf_beam: PASS
   equivalence: dbf_chip: PASS
   flat timing: func slow: spi_mosi max path launched by the fall edge of spi_sck with 40.000 ns
   flat timing: func slow: setup +0.568 ns, hold +0.333 ns
   flat timing: func fast: setup +3.271 ns, hold +0.103 ns
   flat timing: shift slow: setup +10.100 ns, hold +0.333 ns
   flat timing: shift fast: setup +9.936 ns, hold +0.103 ns
   NETLIST RESET PASS
   NETLIST BIST PASS
   NETLIST SCAN PASS
   NETLIST DROPS PASS
   spare coverage: PASS, every one of 10696 registers has the change's cells and a flop of its own clock within 150 um
   IR SPLIT PASS: both levels within their shares, total within 24.0 mV
   VDD top cells     8.887 mV at clkbuf_leaf_4__00140_ (1439.0, 1818.6) Metal1
   VSS top cells     9.183 mV at FILLER_135_20 (371.3, 876.5) Metal1
   IR SPLIT ROUTER FAIL: VSS: a pin differs from the router's voltage by 62.3 uV
   make signoff: FAIL at own-checks after 109 min

The bounded mutant cases had ended with status 0 (``every case ended as expected``). The steps
after the failure were run by hand in the same checkout and build from 23:54 UTC, each at
``FLOW_THREADS=8``: ``make unit-tests``, ``check-floorplan``, ``peak-power``, ``peak-ir-hier``,
``handoff`` and ``layout-hashes``. ``make -n beam-final chip-gds beam-routed-views`` printed
nothing to do before them, and none of them rebuilt a layout.

.. code-block:: text

   ERROR PATH PASS: 10 cycles from y(m) leaving the combiner to the lane input register (limit 16)
   floorplan check: PASS (0 failed)
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak
   VDD total        11.146 mV = max(11.146, 8.004 + 1.315), limit 24.0 mV
   VSS total        11.661 mV = max(11.661, 8.367 + 1.107), limit 24.0 mV
   IR SPLIT PASS: total within 24.0 mV at 1.25 x peak
   EM PASS: worst 13.4% of the DC limit (VSS Metal1 wire), bar 70%
   EM PASS: worst 22.1% of the DC limit (VSS TopMetal1 wire), bar 70%
   crossing_drops: VDD: 8682 TopMetal1 nodes over u_beam0, worst 10.380 mV at (430.3, 896.5)
   CROSSING DROPS FAIL: VSS: a pin differs from the router's voltage by 63.5 uV

Peak power against the workload: top cells 1.018, each beam 1.020. ``make handoff`` and ``make
layout-hashes`` passed. The filled chip GDS has SHA-256 ``04fd334f...5e0a9520``
(``04fd334fc5d0da574f26a6945213f1f5fb63b0ea0d74acdedca5e1705e0a9520``), the same as a development
build of ``c86c89f`` at eight threads. The two failures are one finding, the router's pin voltages
at the via stack of x = 2466.0 um (``runs/interface_mends.rst``), listed in ``signoff/pending``.
The run's figures are committed in ``447db81``.

Release 2.0: run of ``a5ba88f``
-------------------------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``a5ba88f``
with an empty build folder of its own, from 08:08 UTC on 24 December 2026. It built both levels of
revision 3 from the committed files, started the bounded mutant cases beside the layout and the
beam's sign-off beside the chip's route (``scripts/make_signoff.sh``), and stopped with status 1 at
09:38 UTC, after 90 minutes, when ``make ir-split-router`` failed. The run did not pass to its end.
No build was copied and no time stamp was set. An earlier start of the same run on ``52b378c`` was
stopped during the chip's route, once a development build had shown the chip's setup repair
skipping its rebuffering (``runs/rev3_integration.rst``).

.. code-block:: text

   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   mutant bounded: every case ended as expected
   equivalence: dbf_beam: PASS
   equivalence: dbf_chip: PASS
   flat timing: func slow: setup +0.515 ns, hold +0.350 ns
   flat timing: func fast: setup +3.264 ns, hold +0.118 ns
   flat timing: shift slow: setup +9.608 ns, hold +0.350 ns
   flat timing: shift fast: setup +9.771 ns, hold +0.118 ns
   NETLIST RESET PASS
   NETLIST BIST PASS
   NETLIST SCAN PASS
   NETLIST DROPS PASS
   spare coverage: PASS, every one of 10696 registers has the change's cells and a flop of its own clock within 150 um
   IR SPLIT PASS: both levels within their shares, total within 24.0 mV
   VDD top cells     9.170 mV at clkbuf_12_0_0__00138_ (1204.1, 1833.8) Metal1
   VSS top cells     9.287 mV at FILLER_133_18 (370.3, 868.9) Metal1
   IR SPLIT ROUTER FAIL: VSS: a pin differs from the router's voltage by 43.2 uV
   make signoff: FAIL at own-checks after 90 min

The failing comparison solves the router's network again in the circuit simulator and holds every
pin to the router's own voltage within 2 uV. VDD matched within 0.7 uV. On VSS, 9 of 93,656 pins
differ by more, up to 43.2 uV, all at x = 2465.6 to 2466.1 um, the west edge of the east column.
The beam's own network, which revision 3 did not change, differed by up to 92 uV at 13 pins in the
electromigration solve of the same run, whose check allows 100 uV. The cause was not found, and
the checks stay as they are, with the failure in ``signoff/pending``.

The steps after the failure were then run by hand in the same checkout and build, one after
another from 10:03 UTC (``make unit-tests``, ``check-floorplan``, ``peak-power``,
``peak-ir-hier``, ``handoff``, ``layout-hashes``, each at ``FLOW_THREADS=8``). None of them
rebuilt a layout. During ``make handoff`` the checkout was brought to ``d3513c3``, which commits the
run's ``runs/signoff.csv`` and the rows of ``signoff/pending`` and nothing else, for the release
runs, and ``make -n beam-final chip-gds beam-routed-views`` there printed nothing to do:

.. code-block:: text

   ERROR PATH PASS: 10 cycles from y(m) leaving the combiner to the lane input register (limit 16)
   floorplan check: PASS (0 failed)
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak
   VDD total        11.536 mV = max(11.536, 8.111 + 1.166), limit 24.0 mV
   VSS total        11.815 mV = max(11.815, 8.474 + 1.093), limit 24.0 mV
   IR SPLIT PASS: total within 24.0 mV at 1.25 x peak
   EM PASS: worst 14.2% of the DC limit (VDD Metal1 wire), bar 70%
   EM PASS: worst 22.3% of the DC limit (VSS TopMetal1 wire), bar 70%
   crossing_drops: VDD: 8682 TopMetal1 nodes over u_beam0, worst 10.520 mV at (430.3, 846.4)
   CROSSING DROPS FAIL: VSS: a pin differs from the router's voltage by 37.1 uV
   handoff: 101 files in build/handoff
   layout hashes: 4 files in build/layout_hashes.txt

``make peak-ir-hier`` failed on the same comparison at each copy, after the VDD side of
``u_beam0``. The peak ratios were 1.020 at each beam, 1.022 at the chip and 1.033 at the top
cells.

The sign-off reports give:

.. code-block:: text

   dbf_beam   coverage lines     100 % (at least 90), 923 of 923 covered
   dbf_beam   coverage branches  100 % (at least 90), 314 of 314 covered
   dbf_beam   mutants all        93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   dbf_beam   mutants control    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   dbf_beam   power total        48.71 mW on the run test=workload, mode func, corner typ_1p20V_25C
   dbf_beam   ir drop/VDD        0.080583 % (at most 0.6), 0.967 mV at _64272_ (135.33, 782.126)
   dbf_beam   ir drop/VSS        0.07 % (at most 0.6), 0.84 mV at clkbuf_7_98__f_clk_core (945.004, 1231.9)
   dbf_beam   figures            setup_slack_ns=0.58537 hold_slack_ns=0.10777 cell_area_um2=8.6827e+05
   dbf_chip   coverage lines     99.754 % (at least 90), 1619 of 1623 covered
   dbf_chip   coverage branches  99.517 % (at least 90), 618 of 621 covered
   dbf_chip   mutants all        93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   dbf_chip   mutants control    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   dbf_chip   power total        224.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
   dbf_chip   ir drop/VDD        0.60842 % (at most 0.9), 7.3 mV at load_slew4745 (1341.05, 1810.34)
   dbf_chip   ir drop/VSS        0.56883 % (at most 0.9), 6.83 mV at clkbuf_leaf_0__00138_ (1420.54, 1708.99)
   dbf_chip   figures            setup_slack_ns=1.288 hold_slack_ns=0.15558 cell_area_um2=4.8049e+05

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 1.3.1
     - 2.0
   * - ``dbf_beam`` setup, hold (ns)
     - +0.616, +0.098
     - +0.585, +0.108
   * - ``dbf_chip`` setup, hold (ns)
     - +0.943, +0.109
     - +1.288, +0.156
   * - Flat timing, func setup and hold (ns)
     - +0.540, +0.100
     - +0.515, +0.118
   * - Chip's global route, edges over the real, adjusted capacity
     - 3,399, 12,556
     - 0, 216
   * - Sign-off IR, beam / chip (worst net)
     - 0.065%, 0.544%
     - 0.081%, 0.608%
   * - Electromigration at 1.25 times peak, beam / chip
     - 12.6%, 24.1%
     - 14.2%, 22.3%
   * - Cell area, beam / chip (um2)
     - 854,720, 470,742
     - 868,270, 480,490

The track use comes from ``make chip-route-usage`` on the record build's saved global route, run
from another checkout after the chip's route. A second clean build of ``a5ba88f`` at eight threads
(``make place route chip-gds``, 09:25 to 09:41 UTC) gave the same SHA-256 for every final DEF and
GDS:

.. code-block:: text

   ad32c783607820c1cdc1a42a3f6451f4562e6e5bf9be81d87b7599d44fe62013  dbf_beam 6_final.def
   62a85d5937e9d892904e71aca990ac4e1a469ccfa8ef1a1a66cdbac78ebc9328  dbf_beam 6_final.gds
   2e0b45e5c813891b15abafd77527c1dd936949c1a2c9b81e2e8f1b47fb154201  dbf_chip 6_final.def
   c125a87c3503d5b21e09d4dc0e8afde65ced6162df27e4708fccd45d1cd2a137  dbf_chip.gds (filled)

Release 1.3.1: clean run of ``d86b93c``
---------------------------------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``d86b93c``
with an empty build folder of its own, from 23:59 UTC on 23 December 2026, and ended with status 0
at 04:10 UTC on 24 December after 251 minutes. One invocation built 1.2 and revision 2 from the
committed files and ran, in this order: the layout flow of both levels, the sign-off of
``dbf_beam`` and ``dbf_chip``, the own checks, the drop splits, the unit tests, the floorplan
check, the bounded mutant cases, the peak power and drops, ``make handoff``, the ECO and the
sign-off of ``dbf_chip_eco``, ``make eco-paths``, the netlist runs of revision 2, the ECO region's
track use, the mask comparison and its cases, the layout hashes and ``make handoff-eco``. No build
was copied and no time stamp was set. A CI trial shared the machine during the chip's sign-off.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR SPLIT PASS: both levels within their shares, total within 24.0 mV
   IR SPLIT ROUTER PASS: the chip drops within its 0.9% share at the sign-off load
   ERROR PATH PASS: 10 cycles from y(m) leaving the combiner to the lane input register (limit 16)
   mutant bounded: every case ended as expected
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak
   EM PASS: worst 12.6% of the DC limit (VSS Metal1 wire), bar 70%
   EM PASS: worst 24.1% of the DC limit (VDD Metal1 wire), bar 70%
   handoff: 97 files in build/handoff
   SIGNOFF PASS dbf_chip_eco: 31 passed; not applicable: rebuilt, faults, record
   eco supply shapes: equal to 1.2
   eco paths: every scan link is constrained with positive slack in both modes
   NETLIST RESET PASS
   NETLIST BIST PASS
   NETLIST SCAN PASS
   NETLIST DROPS PASS
   masks: PASS, 13 metal and via layers differ, all 20 front-end layers are equal
   mask cases: the moved front-end shape failed and the moved metal shape passed
   layout hashes: 6 files in build/layout_hashes.txt
   handoff eco: 97 files in build/handoff_eco

Every figure of ``dbf_beam`` and ``dbf_chip`` in ``runs/signoff.csv`` came out as in 1.2 and 1.3, so
the layouts are those of 1.2. Revision 2's wire length moved from 1.76015e+06 to 1.76017e+06 um,
since the ECO now routes 51 nets where 1.3 routed 54 (``runs/eco_rev2.rst``).

The sign-off reports give the figures that the README quotes:

.. code-block:: text

   dbf_beam   coverage lines     100 % (at least 90), 923 of 923 covered
   dbf_beam   coverage branches  100 % (at least 90), 314 of 314 covered
   dbf_beam   mutants all        93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   dbf_beam   mutants control    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   dbf_beam   power total        48.51 mW on the run test=workload, mode func, corner typ_1p20V_25C
   dbf_beam   size cells         45449 cells (at most 90000), buffers and ties aside; 60000 planned
   dbf_chip   coverage lines     99.754 % (at least 90), 1619 of 1623 covered
   dbf_chip   coverage branches  99.517 % (at least 90), 618 of 621 covered
   dbf_chip   mutants all        93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   dbf_chip   mutants control    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   dbf_chip   power total        224.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   dbf_chip   ir drop/VDD        0.52717 % (at most 0.9), 6.33 mV at clkbuf_6_0_0__00138_
   dbf_chip   ir drop/VSS        0.54425 % (at most 0.9), 6.53 mV at clkbuf_6_0_0__00138_

``runs/signoff.csv`` records ``synth_cells`` as 46,843 for the beam (the synthesized netlist's
cells; the size check above counts 45,449 without buffers and ties) and 14,066 for the chip.

The chip bench's capacity and workload runs inside the chip's sign-off
(``build/chip_flow/signoff/bench``):

.. code-block:: text

   135700.3 ns capacity: beam 0: 1144 vectors in 88560 ns, 12.002 cycles a vector
   135700.3 ns capacity: beam 3: 1145 vectors in 88560 ns, 11.991 cycles a vector
   FIGURE sample_cycles 12.00
   139850.3 ns capacity: 130 vectors dropped
   FIGURE dropped_vectors 0

The capacity run drives the bus at 55.6 MHz on purpose, above the rated 50 MHz, and so drops
vectors. The workload run at the rated clocks drops none (``FIGURE dropped_vectors 0``).

Flat timing and the interface check (own checks):

.. code-block:: text

   flat timing: func slow: setup +0.540 ns, hold +0.311 ns
   flat timing: func fast: setup +3.199 ns, hold +0.100 ns
   flat timing: shift slow: setup +10.186 ns, hold +0.311 ns
   flat timing: shift fast: setup +9.933 ns, hold +0.100 ns
   interface timing: slow views: top_to_beam setup: 396 pairs, worst +1.081 ns
   interface timing: slow flat: top_to_beam setup: 396 pairs, worst +1.078 ns

The router's solve of the chip at the sign-off load, the peak split, and the drop across both
levels at each copy, all as in 1.3:

.. code-block:: text

   VDD top cells     8.359 mV at FILLER_179_70 (395.3, 1040.1) Metal1
   VSS top cells     9.309 mV at FILLER_177_70 (395.3, 1035.3) Metal1
   u_beam0   48.851 mW  49.816 mW  1.0198         50.512 mW  48.506 mW
   chip     228.690 mW 232.931 mW  1.0185        236.465 mW 224.360 mW
   VDD total        10.600 mV = max(10.600, 7.949 + 1.085), limit 24.0 mV
   VSS total        11.811 mV = max(11.811, 8.234 + 1.079), limit 24.0 mV
   VDD total                11.543 mV = 10.454 + 1.089, limit 24.0 mV
   VSS total                12.775 mV = 11.693 + 1.082, limit 24.0 mV
   IR HIER PASS: u_beam0 fed at the chip's crossings within 24.0 mV at 1.25 x peak

The last two totals are those of ``u_beam0``, the worst copy. The revision 2 part of the run is
in ``runs/eco_rev2.rst``, and the release runs on the commit that records these figures are in
``runs/release.rst``.

``make layout-hashes`` (``build/layout_hashes.txt``):

.. code-block:: text

   a5533cef59993c52d1dad5af77b3f8dc32c095f056fd19ddb52d11e2a045dee2  build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.def
   fbeaa419c995bfb4268a8778541e3bdb3f8b1dc41e2f00118e626e2b000a6a40  build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.gds
   17c75021674c66f21648ca4142e74189921d73a3495259abdd88a4a33b55eaf8  build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/base/6_final.def
   ed0aa7634261c637093accc3c9b58648dd5dfc65c35c0c49fb7c4cf6ead506f1  build/chip_flow/dbf_chip.gds
   209d40245566a9411a9b47d2c3024e8881d2d48e74576ddf207f6e4cc4caabe5  build/chip_flow/orfs/results/ihp-sg13g2/dbf_chip/eco/6_final.def
   6f84ed1e69d900cb2772beea5be07277d2536772bf32b1dd83ece22dc43ee63c  build/chip_eco/dbf_chip.gds

The final DEFs of the beam, the 1.2 chip and revision 2 had these same hashes in a clean build of
``f37ffb1`` made earlier that night, and the 1.2 DEFs also in a clean build of ``c8ac538``, so the
flow writes the same layout from the same sources. The GDS hashes name this build alone: each GDS
holds its write time in its cell headers, and the beam GDS of this run and of the ``f37ffb1`` build
differ in 1,696 bytes, all within their first 0.8 MB. That the GDS holds the database's layout rests
on sign-off's ``drc`` and ``lvs`` items ``gds/wires`` and ``gds/cells`` (0 shapes missing, 0 cells
differing), and revision 2's masks on the comparison above.

The run's checkout was then brought to ``eee4c51``, which commits these figures and changes only
records, and ``make -n`` rebuilt nothing there:

.. code-block:: text

   make: Nothing to be done for 'place'.
   make: Nothing to be done for 'route'.
   make: Nothing to be done for 'chip-gds'.
   make: Nothing to be done for 'beam-routed-views'.
   make: Nothing to be done for 'eco-synth'.
   make: Nothing to be done for 'eco-route'.
   make: Nothing to be done for 'eco-final'.
   make: Nothing to be done for 'eco-gds'.
   make: Nothing to be done for 'eco-spef'.

That dry run was ``make -n -o build/eco/sources.sha256`` on those targets, after the digest of
``rtl/``, ``tb/`` and ``eco/rev2.patch`` was checked equal to ``build/eco/sources.sha256``, since the
digest's rule runs at every call and a dry run cannot see that it leaves the file alone.

Release 1.3: clean run of ``e898620``
-------------------------------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``e898620``
(the beam's placed and routed views in folders of their own, and the router's share check in the
run) with an empty build folder, on 23 December 2026 from 16:51 UTC, and ended with status 0 at
19:48 UTC after 178 minutes, beside other runs. The layouts are those of 1.2: every figure that
``runs/signoff.csv`` records came out as before, so the file did not change.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR SPLIT PASS: both levels within their shares, total within 24.0 mV
   IR SPLIT ROUTER PASS: the chip drops within its 0.9% share at the sign-off load
   mutant bounded: every case ended as expected
   PEAK POWER PASS: the beam and the chip draw at most 1.034 times the workload's power at the peak
   handoff: 97 files in build/handoff

The own checks (equivalence of both levels, flat timing in both modes at both corners, netlist
reset, BIST and scan runs, the bench mutants and every bad-input case), the unit tests and the
floorplan check passed. ``make handoff`` ran last and rebuilt nothing: it checked the beam's views
(``views: PASS, build/beam_flow/views holds the routed beam's views``) and collected 97 files.

The router's solve of the chip at the sign-off load (``make ir-split-router``):

.. code-block:: text

   VDD over u_beam0    8.256 mV at (430.3, 901.5) TopMetal1
   VSS top cells     9.309 mV at FILLER_177_70 (395.3, 1035.3) Metal1
   VSS over u_beam0    9.232 mV at (450.3, 580.8) TopMetal1

The peak reports (``build/power/peak/power.txt`` and ``ir.txt``), which give the README's peak
ratios and the split of the two levels at 1.25 times the peak:

.. code-block:: text

   part       workload       peak   ratio  1.034 x workload   sign-off
   top       33.286 mW  33.665 mW  1.0114         34.417 mW          -
   u_beam0   48.851 mW  49.816 mW  1.0198         50.512 mW  48.506 mW
   chip     228.690 mW 232.931 mW  1.0185        236.465 mW 224.360 mW
   VDD top cells    10.600 mV at FILLER_179_70 (395.3, 1040.1) Metal1 in build/power/peak/ir/dbf_chip/router
   VDD total        10.600 mV = max(10.600, 7.949 + 1.085), limit 24.0 mV
   VSS top cells    11.811 mV at FILLER_177_70 (395.3, 1035.3) Metal1 in build/power/peak/ir/dbf_chip/router
   VSS total        11.811 mV = max(11.811, 8.234 + 1.079), limit 24.0 mV

Electromigration at 1.25 times the peak (``make em-check``):

.. code-block:: text

   EM PASS: worst 12.6% of the DC limit (VSS Metal1 wire), bar 70%
   EM PASS: worst 24.1% of the DC limit (VDD Metal1 wire), bar 70%

The drop across both levels at each copy (``make peak-ir-hier``):

.. code-block:: text

   VSS total                12.775 mV = 11.693 + 1.082, limit 24.0 mV
   IR HIER PASS: u_beam0 fed at the chip's crossings within 24.0 mV at 1.25 x peak
   VSS total                11.946 mV = 10.864 + 1.082, limit 24.0 mV
   IR HIER PASS: u_beam1 fed at the chip's crossings within 24.0 mV at 1.25 x peak
   VDD total                10.954 mV = 9.865 + 1.089, limit 24.0 mV
   IR HIER PASS: u_beam2 fed at the chip's crossings within 24.0 mV at 1.25 x peak
   VDD total                10.283 mV = 9.194 + 1.089, limit 24.0 mV
   IR HIER PASS: u_beam3 fed at the chip's crossings within 24.0 mV at 1.25 x peak

The revision 2 ECO, its sign-off and its hand-off ran afterwards on a copy of this build
(``runs/eco_rev2.rst``), since ``e898620`` did not yet hold them.

After 1.1: TopMetal2 straps of 18 um
-----------------------------------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``70bab97``,
which widens the chip's TopMetal2 core straps from 10 to 18 um (``runs/chip_grid_drop.rst``), in a
folder beside the locked limits with an empty build folder, on 23 December 2026 from 11:54 UTC. The
beam's layout came out as before, and the chip was placed and routed again. Both levels gave
``SIGNOFF PASS``, and the recorded figures are ``runs/signoff.csv`` (commit ``01edc35``):

.. code-block:: text

   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chip figure
     - 10 um straps
     - 18 um straps
   * - Setup, hold (ns)
     - +0.875, +0.152
     - +0.943, +0.109
   * - IR drop, sign-off's solver, worse net
     - 0.71% (8.57 mV, VDD)
     - 0.54% (6.53 mV, VSS)
   * - Workload power, typical corner
     - 223.6 mW
     - 224.4 mW
   * - Cell area
     - 466,448 um2
     - 470,742 um2
   * - Wire length
     - 1.736 m
     - 1.759 m

The own checks, the IR split, the unit tests, the floorplan check and ``make peak-power`` that
followed in the same run passed (flat timing +0.540 / +0.100 ns, interface paths within 4 ps,
electromigration 12.6% and 24.1%). ``make peak-ir-hier`` then stopped, and make ended with status 2
at 14:03 UTC, so ``make handoff`` did not run:

.. code-block:: text

   CROSSING DROPS FAIL: build/power/ir_hier/chip/VDD.sp has no topmetal2 node at the crossing (1390.320, 1706.710)

With the wider straps ``u_beam0`` has a row of crossings on its top edge, the fault that the
northern copies showed on the 1.1 layouts, and ``70bab97`` did not yet hold the change of
``scripts/crossing_drops.py`` that reads them (``cd20a8b``, ``runs/ir_hierarchy.rst``).
``make peak-power`` and ``make peak-ir-hier`` ran again at ``01edc35`` on the same layouts and
passed at every copy. ``make handoff`` was then started at 14:37 UTC from that second checkout,
which shared the build folder. Make took the checkout's newer files for changes, began to rebuild
both levels, and stopped at the chip's clock tree with ``chip: FAIL, the beam's views are from its
placement``. The hand-off of the 1.2 layouts was therefore not written, and that build folder no
longer holds them.

After 1.1: clean run of ``177676d``
----------------------------------

``make signoff FLOW_THREADS=8`` ran on a clean clone of commit ``177676d`` beside the locked limits,
with an empty build folder, on a new machine on 23 December 2026 from 09:25 to 11:33 UTC. It is the
first whole run after release 1.1 that went to its end: both levels gave ``SIGNOFF PASS`` (30 and 31
checks, ``record`` compared with 1.1's figures and passed), and every own check, the IR split, the
unit tests, the floorplan check, the peak power with the electromigration check, the drop across
both levels and the hand-off (97 files) passed, and make ended with status 0. Its figures equal
those of the 1.1 record and of the own checks at ``cb40e64`` to the last digit, among them chip
setup +0.875 / hold +0.152 ns, flat timing +0.540 / +0.100 ns, electromigration 12.6% and 35.4%, and
15.741 / 15.953 mV across both levels, so the 1.1 layouts rebuild exactly.

Release 1.1
-----------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``27f6119``
in a folder beside the locked limits, with an empty build folder, on 23 December 2026 from 02:10 to
03:52 UTC. It built both levels from the RTL in release 1.0's outlines, filled the chip, ran a whole
sign-off of each level, then the own checks. Both levels gave ``SIGNOFF PASS`` with ``lock``
compared, and the recorded figures are ``runs/signoff.csv`` (commit ``9e00e90``). Before the own
checks began, the checkout moved to ``6126080``, which changed only the floorplan check's count of
the spare flops.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` stopped at ``make em-check``:

.. code-block:: text

   EM PASS: worst 20.9% of the DC limit (VSS Metal1 wire), bar 70%              (dbf_beam)
   VSS  Metal1     wire   92.4%  0.4065 mA in 0.440 um at (1690.39, 378.00)-(1690.73, 378.00)
   EM FAIL: worst 92.4% of the DC limit (VSS Metal1 wire), bar 70%, 2 of 26 over  (dbf_chip)

The 0.34 um link carries 0.31 mA (before the 1.29 scaling) between the south strip's VSS rail and
the antenna diode ``ANTENNA_20`` on the ``ebus_data[34]`` pad net, while the rail segments on both
sides carry under 0.1 uA. The VDD miss (84.0%) is a like link at a decap cell in the east column.
The cause in the solve was not found, and the miss is open (README, ``signoff/pending``). The steps
after it were then run one by one in the same checkout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make ir-split unit-tests check-floorplan``
     - ``IR SPLIT PASS``; every unit bench passed; ``floorplan check: PASS``
   * - ``make peak-power``
     - ``PEAK POWER PASS`` (beam 1.0198, chip 1.0186 times the workload); drops VDD 14.84 mV,
       VSS 16.32 mV; EM beam 20.3% (OpenROAD), 5.1% (router); chip 26.1% (router) and
       ``EM FAIL`` 91.3% (OpenROAD), so the target failed
   * - ``make peak-ir-hier``
     - ``IR HIER PASS``: VDD 16.10 mV, VSS 15.17 mV against 24 mV
   * - ``make handoff``
     - stopped on the 494 unconnected outputs of the beam's spare cells; after ``75f636b`` it wrote
       100 files

The own checks before the EM step (equivalence, flat timing at +0.540 / +0.100 ns, interface
timing, netlist simulations, the power, hand-off and mutant-proof cases, the bench mutants) passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - ``dbf_beam``
     - ``dbf_chip``
   * - Setup, hold slack (ns)
     - 0
     - +0.616, +0.098
     - +0.875, +0.152
   * - Static IR drop
     - 0.6% / 0.9%
     - 0.065% (0.78 mV)
     - 0.714% (8.57 mV)
   * - Workload power (mW)
     - -
     - 48.51
     - 223.63
   * - Mutants caught, all / control
     - 85% / 70%
     - 93.3% / 90%
     - 93.3% / 80%
   * - Coverage, lines / branches
     - 90%
     - 100% / 100%
     - 99.75% / 99.52%
   * - Placed cells
     - -
     - 53,097
     - 23,392

Own checks again on the 1.1 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the electromigration check was moved onto the router's network solved in the circuit
simulator (``runs/em_solvers.rst``), the recording checkout was brought to commit ``cb40e64``, which
changes no file of the layout flow, and the checks ran again on the same layouts on 23 December 2026
from 06:25 to 06:49 UTC (``make TARGET FLOW_THREADS=4``, one target after another). ``make -n``
showed first that none of them would rebuild a layout.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Target
     - Time
     - Result
   * - ``make own-checks``
     - 553 s
     - passed, every bad case refused, ``BENCH MUTANTS PASS``
   * - ``make ir-split``
     - 2 s
     - ``IR SPLIT PASS`` (sign-off's solves)
   * - ``make check-floorplan``
     - 16 s
     - ``floorplan check: PASS``
   * - ``make peak-power``
     - 682 s
     - ``PEAK POWER PASS``, ``IR SPLIT PASS`` (VDD 14.76 mV, VSS 14.91 mV), ``EM PASS`` beam 12.6%,
       chip 35.4%
   * - ``make peak-ir-hier``
     - 159 s
     - ``IR HIER PASS``: VDD 15.74 mV, VSS 15.95 mV against 24 mV
   * - ``make handoff``
     - 15 s
     - 97 files in ``build/handoff``, the EM reports from the new solve

The unit benches were not run in this pass; they ran later at the landed commit (README).

Release 1.0
-----------

``make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8`` ran on a clean clone of commit ``70ac592``
with an empty build folder on 22 December 2026, from 19:50 to about 21:30 UTC. It built both levels
from the RTL on the outlines of the frozen netlist (``runs/outline_freeze.rst``), filled the chip,
ran a whole sign-off of each level, and then the project's own checks. Both levels gave
``SIGNOFF PASS``, and the recorded figures are ``runs/signoff.csv`` (commit ``2bf1408``).

The clone stood in a folder with no locked copy beside it, so the command printed ``N/A`` for
``lock`` at both levels. The same layouts came out bit for bit in the main checkout, whose DEFs had
the same checksums, and its whole beam run there compared the lock and passed it. The release runs
(``runs/release.rst``) compare the lock again.

.. code-block:: text

   SIGNOFF PASS dbf_beam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - ``dbf_beam``
     - ``dbf_chip``
   * - Die area (um2)
     - goal 1,312,000 / 11,050,000
     - 1,308,299
     - 11,045,762
   * - Setup slack, slow corner (ns)
     - 0
     - +0.521
     - +0.989
   * - Hold slack (ns)
     - 0
     - +0.078
     - +0.132
   * - Static IR drop, VDD / VSS
     - 0.6% / 0.9%
     - 0.059% / 0.080%
     - 0.706% / 0.643%
   * - Power, workload, typical corner (mW)
     - -
     - 47.22
     - 217.6
   * - Mutants caught
     - 85%
     - passed
     - 28 of 30 (93.3%), control 16 of 20
   * - DRC with density, LVS
     - clean
     - clean
     - clean, 96,181 instances compared

Both levels kept their setup and hold margins at or above the last signed-off runs (beam +0.332 /
+0.063 ns, chip +0.748 / +0.086 ns). The chip's worst drop moved from VSS (0.86% before the strap
offset and the row blockages) to VDD at 8.47 mV, at a hold buffer in the west strip (366.0, 918.2).

The kit's density deck on the filled chip, from the command's DRC log:

.. code-block:: text

   Activ      Density % = 36.46%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.37%  [Min = 15.00%]
   Metal2     Density % = 39.44%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 49.24%  [Min = 25.00%,  Max = 70.00%]

The fill log gave Metal2 39.4% of the die, with windows of 28.8% to 49.5%. The two mutant survivors
are bit 3 of the beam's rounding adder, which ``make mutant-proofs`` proves equal, and a clock gate
of the error queue held open outside reset, which is argued in ``doc/verification.rst`` and not
proved.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layouts:

.. code-block:: text

   PASS chip signal wires: 301721 shapes on Metal2, Metal3, Metal4, Metal5, above Metal5: none
   equivalence: dbf_beam: PASS
   equivalence: dbf_chip: PASS
   flat timing: func slow: setup +0.472 ns, hold +0.349 ns
   flat timing: func fast: setup +3.262 ns, hold +0.097 ns
   NETLIST RESET PASS
   NETLIST BIST PASS
   NETLIST SCAN PASS
   EM PASS: worst 51.7% of the DC limit (VSS Metal1 wire), bar 70%
   net   top worst        top at beam  beam own    total  at target
   VDD    8.474 mV   8.468 mV u_beam0  0.707 mV  9.17 mV   11.86 mV
   VSS    7.713 mV   7.713 mV u_beam0  0.957 mV  8.67 mV   11.21 mV
   IR SPLIT PASS: both levels within their shares, total within 24.0 mV
   ERROR PATH PASS 10 cycles (limit 16)

Every bad-input case of the equivalence, flat timing, power, hand-off and mutant-proof checks was
refused on its expected message. The peak-workload reports of the same run are in
``runs/power_peak.rst``.
