# Jaipur-DBF

Jaipur-DBF is a four-beam LMS beamformer for a digital-array satellite terminal, built as a full chip
in IHP SG13G2 with a 3.3 V pad ring. It takes 48 array elements (4-bit I and Q at 12.5 Msps each)
over a source-synchronous double-data-rate bus, forms four independently steered beams with
decision-directed normalized LMS at 155 MHz, and sends each beam's QPSK soft symbols to the modem
over a byte-wide output bus. The top level `dbf_chip` holds the pad ring, the shared top logic and
four copies of the beam partition `dbf_beam`, which is hardened once with its four SRAMs.

<img src="doc/images/dbf_chip_placed.png" width="360" alt="dbf_chip placed">

## Status

Release 2.1.2 is revision 3 of the chip, a base-layer revision. Its RTL and constraints are release
2.1's, with five faults of release 2.0 at the chip's pins mended (`runs/interface_mends.rst`):
`obus_clk`'s first high phase after `rst_n` lasts two core cycles, `rst_n` no longer cuts an SPI
frame into another access, a BIST run counts in `DROP_COUNT` every error that it discards,
`VECTOR_COUNT` *b* no longer counts a vector that beam *b* leaves reset too late to take, and
`spi_mosi` is timed from the falling edge of `spi_sck`. Each has a check in the chip bench or in
flat timing that fails on release 2.0. `ID` still reads 0xDB34 (`doc/interface.rst`, Revision 3).
Its layout is release 2.1's with one change after routing: the core ring's VDD sides on TopMetal2
are 12 um wide instead of 14, so that the ring's two TopMetal2 sides lie 5 um apart, as the kit's
recommended TopMetal2 spacing TM2.bR asks, where release 2.1 had them 3 um apart
(`flow/dbf_chip/ring_spacing.tcl`, `runs/ring_spacing.rst`). Against release 2.1's unfilled GDS only
TopVia2 and TopMetal2 differ. The chip's sign-off runs TM2.bR as an own deck. Both levels' layouts
are built from the RTL with the revision 3 layout plan (`doc/physical_chip.rst` and
`doc/physical_beam.rst`). Release 1.3.1 (commit `eee4c51`) builds revision 2 as a metal change on
the 1.2 layouts, and `eco/` keeps that change's scripts and patch, which run only at that commit.

`make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8` on a clean clone of commit `9cecd05` (26
December 2026, from 05:53 UTC) built both levels from committed files, gave `SIGNOFF PASS` at
`dbf_beam` and `dbf_chip`, passed the bounded mutant checks, every own check (equivalence, flat and
interface timing, all four netlist simulation sets, spare coverage, the TM2.bR deck on the routed
chip, every bad-input case) and the IR split, and then stopped when `make ir-split-router` failed
its comparison of the router's VSS solve with the circuit simulator's at 4 pins. The run therefore
did not pass to its end. Its remaining steps were run by hand in the same checkout on the same
build: the unit tests, the floorplan check, `make peak-power` with the electromigration checks of
both levels, `make handoff` and `make layout-hashes` passed, and `make peak-ir-hier` failed on the
same comparison. Make rebuilt nothing (`runs/signoff_final.rst`). Its figures are committed in
`11c9fce`, on which `signoff run --release` then passed for both levels, and again on `11f61b6`,
which adds only documents, pictures, pin tables and run records (`runs/release.rst`). The figures
below come from that record run unless the last column names another, and `runs/signoff.csv` holds
them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, `dbf_beam` | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; `signoff run --release` on `11f61b6`: `SIGNOFF PASS`, 30 checks | `runs/signoff_final.rst`, `runs/release.rst` |
| Sign-off verdict, `dbf_chip` | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, the own TM2.bR deck among the DRC items; release run `SIGNOFF PASS`, 31 checks | same |
| Die area, `dbf_beam` | at most 1,312,000 um2 | 1,308,299 um2 (1000.32 x 1307.88 um) | `runs/signoff_final.rst` |
| Die area, `dbf_chip` | at most 11,050,000 um2 | 11,045,762 um2 (3101 x 3562 um) | same |
| Setup, `dbf_beam` (both modes, three corners) | no negative slack at 6.45 ns | +0.635 ns, as in 2.1 (2.0: +0.585, 1.3.1: +0.616) | same |
| Hold, `dbf_beam` | no negative slack | +0.098 ns, as in 2.1 (2.0: +0.108, 1.3.1: +0.098) | same |
| Setup and hold, `dbf_chip` | no negative slack | +1.120 ns, +0.165 ns, as in 2.1 (2.0: +1.288, +0.156; 1.3.1: +0.943, +0.109) | same |
| Flat timing across the hierarchy, each corner with its own extraction | no negative slack | func: setup +0.568 ns (slow), hold +0.103 ns (fast); `spi_mosi` from the falling edge of `spi_sck`, +8.282 ns of the 10 ns at the pin | same (`make flat-timing`) |
| Chip global route, gcell edges over capacity | none over the real capacity, no overflow | 0 over the real capacity, 443 over the adjusted capacity (2.0: 216) | `make chip-route-usage` on the record build, `runs/signoff_final.rst` |
| Error path, y(m) leaving the combiner to e(m) at the lanes | at most 16 cycles | 10 cycles | same (`make unit-tests`) |
| Dropped sample vectors at the 50 MHz bus (workload run) | 0 | 0 | same (chip sign-off's bench, `test=workload`) |
| Core cycles a combined sample (capacity run) | at most 12.05 | 12.00 | same (`test=capacity`) |
| Static IR drop, `dbf_beam` | 0.6% | 0.085% (1.02 mV) | `runs/signoff_final.rst` |
| Static IR drop, `dbf_chip` with the beams' power | 0.9% | sign-off's solver: VDD 0.592% (7.10 mV), VSS 0.586% (7.03 mV); the router's: VDD 8.96 mV, VSS 9.18 mV at the top cells, but `make ir-split-router` fails its comparison with the circuit simulator at 4 VSS pins (`signoff/pending`) | same, `make ir-split-router` |
| Total drop at 1.25 times peak, each beam fed at the chip's crossings | 24 mV (2%) | 11.66 mV by the split of both levels (`make peak-power`); `make peak-ir-hier` solved VDD over each beam (10.46 mV on `u_beam0`'s TopMetal1) and then failed the same VSS pin comparison (`signoff/pending`) | `make peak-power`, `make peak-ir-hier` (`runs/signoff_final.rst`) |
| Electromigration at 1.25 times peak | 70% of the DC limit | beam 13.4%, chip 22.1%, from the router's network solved in the circuit simulator | same (`make peak-power`) |
| Hand-off views (GDS, LEF, Liberty, netlists, SPEF, plain SDC) | built by `make handoff` | 101 files in `build/handoff`, with `MANIFEST` | same (`make handoff`) |
| Peak power against the workload | at most 1.034 times | beam 1.020, chip 1.020, top cells 1.018 | same |
| DRC with density, LVS, both levels | clean | clean | same |
| The kit's recommended TopMetal2 spacing TM2.bR, `dbf_chip` | no marker | 0 markers (release 2.1: 2, between the ring's sides) | same (chip sign-off's DRC and `make chip-layout-rules`), `runs/ring_spacing.rst` |
| Mutants caught, `dbf_beam` / `dbf_chip` | 85%, control 70% | 28 of 30 (93%) at each level; control 90% at each level | same (each level's sign-off) |
| Power, `dbf_chip` workload, typical corner | - | 221.8 mW | same |
| Cells, `dbf_beam` (L = 4) | 60,000 planned | 47,066 synthesized | same (`synth_cells` in `runs/signoff.csv`, size check) |
| Coverage of the testbench | 90% lines and branches | beam 100% lines and branches; chip 99.75% lines, 99.52% branches | same |
| Spare groups, within 150 um of every register | the change of revision 2 by cell type and clock | beam 36 groups (1,440 cells), chip 36 (1,503 cells); every one of 10,696 registers has the change's cells and a flop of its own clock within 150 um | same (`make spare-coverage`) |
| Beam decap cells | - | 23,057 in the beam (17,981 `sg13g2_decap_8`, 5,076 `sg13g2_decap_4`), 68,965 in the chip | same (counted in the final DEFs) |
| Filled chip GDS, SHA-256 of two builds | equal | `bbd28cac...9ea20d88` in the record build and in a development build of the same commit, whose chip stages ran from the floorplan on with the synthesis and beam views of the release 2.1 rebuild; the final chip DEFs are equal too; the beam's GDS `0b6607d4...ef535da2`, as in 2.1's builds | `runs/signoff_final.rst` |
| CI wall time | aim 30 min | 26.0 min, 11 of 11 steps, on a clean clone of `11f61b6` with an empty `HOME`, beside both release runs (29.3 min on `11c9fce`); not measured on an idle machine | `runs/ci_wall_time.rst` |

Open findings, each also a row in `signoff/pending`:

- `make ir-split-router` and `make peak-ir-hier` fail: the circuit simulator's solve of the
  router's VSS network differs from the router's own pin voltages by up to 62.3 uV at 4 of 93,620
  pins at the sign-off load (63.5 uV at 1.25 times the peak), where these checks allow 2 uV. All
  four hang on the Metal1 nodes of the rail via stacks at x = 2466.0 um, the east column's west
  edge, where the router reports the pins differently from the network that it writes; the cause
  was not found (`runs/interface_mends.rst`, `runs/ring_spacing.rst`). The drops lie within the
  chip's share and the 24 mV total, and the chip's electromigration check, which allows 100 uV in
  the same comparison, passes.
- The chip's global route leaves 443 gcell edges over the capacity that the router's layer
  adjustment leaves, on Metal3 and Metal5 in the middle of the spine, where the hub's FIFO buses
  run, and none over the real capacity. Three attempts on the rail via stacks took the real
  over-capacity from 3,399 edges to none and the adjusted one from 12,556 to a few hundred. Detailed
  routing is clean (`runs/chip_spine_tracks.rst`, `runs/signoff_final.rst`).
- `flow/dbf_chip/pad_straps.tcl` still draws its straps and vias through the database. The grid
  ring's own pad connection, tried a second time with the ring below TopMetal2, gives no VDD pad a
  strap and a VSS pad 13.33 um where the straps are 30 um, and the router's solve with that grid
  misses the chip's share and the current limit (`runs/pad_ring_connect.rst`).

Other weaknesses, none of them a miss of a sign-off check:

- Of the chip's mutant survivors, the clock gate held open on beam 0's active error (lane 1) is caught
  by no run. No input sequence can show it (`doc/verification.rst`), and `make mutant-bounded` finds it
  equal for 100 cycles from reset on `beam_ctrl` with lane 1, a bounded result only, since the
  equivalence tool found no proof (`tools/README.rst`). `pending_q` of beam 0 is caught only by the
  beam bench, since the chip's pins cannot show it (`doc/verification.rst`).
- With every beam disabled the bus FIFO drops no vector at the rated clocks, since the broadcast
  takes one every grid slot whatever `BEAM_ENABLE` holds. Drops need a stopped or slow core clock
  or a fast bus (`doc/interface.rst`, Revision 2).
- Revision 3 needs its own test patterns. The project's netlist runs shift every chain, but no ATPG
  pattern set is generated.
- The beam's decaps were placed before detailed routing on a layout whose wires came out as they
  would have without them, so rule M1.b was guarded but not seen to fail (`runs/dbf_beam_decaps.rst`).
  The project has no check of dynamic drop, so what the decaps buy is not measured.
- The router's grid check of a floorplan database names three tie cells of the scan outputs
  (`u_pad_scan_out_4_2`, `_5_3`, `_6_4`) as cut off. They hold the top chains' tails low until the
  stitch after global placement deletes them, and no later database holds them
  (`runs/pad_ring_connect.rst`).
- The drop across both levels spreads each beam's current evenly over its pins in the chip's solve.
  Solved with every cell drawing its own current (`make peak-ir-flat`, outside `make signoff`, last
  run on 1.2), the total at `u_beam0` was up to 0.05 mV higher (`runs/ir_hierarchy.rst`).
- The beam's setup margin moved by 78 ps between two builds of the same scripts at six and eight
  threads, so margins within about 0.1 ns of a bar are not reproducible across thread counts.
- `ID` reads 0xDB34 on releases 2.0, 2.1, 2.1.1 and 2.1.2, so software cannot tell the sets of
  masks apart by it. The mends and the ring change no register field.
- Sign-off takes at most twelve bench runs, so the checks of the five mends run at the end of the
  `resets`, `bist` and `reset_phases` runs rather than alone. The entry into `BEAM_RESET` is
  exercised at every cycle of a grid slot but cannot be checked at the registers, since the beam
  reset clears the beam's own counters, and SPI writes cut by a falling `rst_n` alone cannot tell a
  misframed chip from a mended one, since `rst_n` resets the registers anyway (`doc/verification.rst`).

The beam came out at 1.6 times the architecture's estimate of 30,000 cells, and fewer lanes would
save only a sixth of its area while missing the throughput goals, so `LANES` stays at 4
(`runs/dbf_beam_synth_first.rst`).

## Building and testing

You need the tools listed in `tools/README.rst` on the path, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the synthesis, layout, simulation and
equivalence tools is in `tools/`.

The project's sign-off is the installed `signoff` command, which the project needs but does not
contain. Its configurations are `signoff/dbf_chip.toml` and `signoff/dbf_beam.toml`, and each
includes the locked limits of its level. The command's DRC runs the kit's deck with its recommended
rules, but the kit's recommended TopMetal2 spacing TM2.bR finds nothing between two wide lines
(each line's own edge shields the measurement), so it passed release 2.1's core ring, whose sides
broke the rule. The chip's configuration therefore adds the project's deck
`signoff/rules/recommended.drc`, which draws TM2.bR so that wide lines are checked against each
other, to that check (items `own/recommended/TM2.bR`); it stands in for the kit's rule
(`runs/ring_spacing.rst`). Only its `SIGNOFF PASS` counts as signed off. An item that
fails and cannot be closed stands in `signoff/pending`, one row each with its figure and reason. No
check of the command is open there; its rows, under the name `jaipur`, are the open findings above.
Run the command through make (`make beam-signoff`, `make chip-signoff`), which exports the location of
its SDC procedures that the beam's constraints read.

The test command, which CI runs on a clean checkout, is:

```sh
bash .ci/run
```

It runs these make targets and prints a count of passed and failed steps. The benches and the
unit tests run in the background beside the layout flow:

| Target | What it does |
|---|---|
| `make lock` | compares the locked limits |
| `make bench-beam`, `make bench-chip` | the command's design, testbench, coverage and mutant checks at each level |
| `make unit-tests` | unit benches of each unit against the reference models, and the error-path measurement |
| `make place` | synthesis, floorplan and placement of `dbf_beam` and its views, then of `dbf_chip` |
| `make early` | `signoff run --early` on each level's placed DEF |
| `make check-floorplan` | holds the placed DEFs to the floorplan and scan targets, and shows that bad floorplans are refused |
| `make route` | clock trees, routing and final layout of both levels, without the chip's fill |
| `make layout-checks` | the command's layout and timing checks on each final layout |
| `make own-checks` | equivalence with the RTL, flat timing and interface timing at each corner, netlist simulations of reset, BIST, scan and the drop count's saturation, the spare coverage, the kit's recommended TopMetal2 spacing (TM2.bR) on the routed chip, the bad-input cases of the power, hand-off, route-usage, layout-hash, spare, mutant-proof and TopMetal2 spacing checks, and the bench cases that must catch each mutant edit |

`make signoff` builds both levels from a clean checkout, fills the chip, runs a whole sign-off of
each level, then the project's own checks, the IR split and the router's solve of the chip's share
at the sign-off load (`make ir-split-router`), the power, drops and electromigration at the peak
workload (`make peak-power`, which runs `make em-check`), the drop across both levels at the chip's
crossings (`make peak-ir-hier`), the hand-off views with plain SDC (`make handoff`, into
`build/handoff`) and the SHA-256 of the final layouts (`make layout-hashes`). The bounded mutant
checks (`make mutant-bounded`, about an hour on one thread, outside CI) run beside the layout from
the start, and the beam's sign-off beside the chip's route (`scripts/make_signoff.sh`). `make
power-solvers` compares the drop and rail current of each supply solver on one row of cells.
`make signoff SIGNOFF_OPTIONS=--record` also renews `runs/signoff.csv`. `doc/integration.rst` tells
chip assembly and the board what they need, and `doc/release.rst` lists the deliverables.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common/`, `top/`, `beam/`) |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference models in Python |
| `tests/` | unit benches, netlist simulations, the error-path measurement, test inputs (`tests/cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pad ring, grid, scan, spare, clock tree, hold, routing and fill scripts of each level |
| `scripts/` | the project's own floorplan, power and flat-timing checks |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | description (`spec.rst`), interface (`interface.rst`), physical design, pad and pin tables, integration notes, design review, verification, release note |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
