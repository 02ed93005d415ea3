# Jaipur-DBF

Jaipur-DBF is a four-beam LMS beamformer for a digital-array satellite terminal, built as a full chip
in IHP SG13G2 with a 3.3 V pad ring. It takes 48 array elements (4-bit I and Q at 12.5 Msps each)
over a source-synchronous double-data-rate bus, forms four independently steered beams with
decision-directed normalized LMS at 155 MHz, and sends each beam's QPSK soft symbols to the modem
over a byte-wide output bus. The top level `dbf_chip` holds the pad ring, the shared top logic and
four copies of the beam partition `dbf_beam`, which is hardened once with its four SRAMs.

<img src="doc/images/dbf_chip_placed.png" width="360" alt="dbf_chip placed">

## Status

Release 1.3.1 is revision 2 of the chip, a functional change made in metal alone on the routed 1.2
chip: `DROP_COUNT` holds at 0xFFFF instead of wrapping, and `ID` reads 0xDB24
(`doc/interface.rst`, Revision 2). The RTL and bench change is a patch in `eco/` on a copy of the
frozen sources, and `flow/dbf_chip_eco/eco.tcl` rewires six spare cells, the scan pins of the drop
counter and two revision ties on the 1.2 database, with no cell added, removed, moved or resized
(`doc/physical_chip.rst`, Revision 2 ECO; `runs/eco_rev2.rst`). `make signoff` builds 1.2, signs
it off, writes its hand-off, then builds, signs off and hands off revision 2, with the comparison
of its masks against 1.2.

Release 1.3 was not released: its sign-off ran in parts, at three commits and on a copy of a
build, and no release run was made. Release 1.3.1 closes that on the same layouts.
`make signoff SIGNOFF_OPTIONS=--record FLOW_THREADS=8` on a clean clone of commit `d86b93c`
(23 December 2026, from 23:59 UTC) gave `SIGNOFF PASS` at `dbf_beam`, `dbf_chip` and
`dbf_chip_eco` and ran every own check, the bounded mutant checks, the peak checks, `make
eco-paths`, both netlist simulation sets, the mask comparison and its cases, `make handoff` and
`make handoff-eco` to its end (`runs/signoff_final.rst`, `runs/eco_rev2.rst`). Its figures are
committed in `eee4c51`, and `signoff run --release` then passed for all three configurations on
that commit (`runs/release.rst`). The figures below come from the record run of `d86b93c` unless
the last column names another, and `runs/signoff.csv` holds them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, `dbf_beam` | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; `signoff run --release`: `SIGNOFF PASS`, 30 checks | `runs/signoff_final.rst`, `runs/release.rst` |
| Sign-off verdict, `dbf_chip` | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks; release run `SIGNOFF PASS`, 31 checks | same |
| Sign-off verdict, `dbf_chip_eco` (revision 2) | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks; release run `SIGNOFF PASS`, 32 checks | same |
| Revision 2: cells added, removed, moved, resized | 0 | 0, 0, 0, 0; 59 nets rerouted (51 touched, at most 64) | `runs/eco_rev2.rst` |
| Revision 2: masks against 1.2 | every front-end layer equal | 20 front-end layers and datatypes equal; 13 metal and via layers and datatypes differ | same (`make mask-compare`) |
| Revision 2: setup and hold, `dbf_chip` | at least +0.933 ns, +0.099 ns (1.2 less 10 ps) | +0.943 ns, +0.109 ns, as 1.2 | same |
| Die area, `dbf_beam` | at most 1,312,000 um2 | 1,308,299 um2 (1000.32 x 1307.88 um) | `runs/signoff_final.rst` |
| Die area, `dbf_chip` | at most 11,050,000 um2 | 11,045,762 um2 (3101 x 3562 um) | same |
| Setup, `dbf_beam` (both modes, three corners) | no negative slack at 6.45 ns | +0.616 ns (1.0: +0.521) | same |
| Hold, `dbf_beam` | no negative slack | +0.098 ns (1.0: +0.078) | same |
| Setup and hold, `dbf_chip` | no negative slack | +0.943 ns, +0.109 ns (1.1: +0.875, +0.152; 1.0: +0.989, +0.132) | same |
| Flat timing across the hierarchy, each corner with its own extraction | no negative slack | func: setup +0.540 ns (slow), hold +0.100 ns (fast) | same (`make flat-timing`) |
| Interface paths, beam views against flat timing | - | within 4 ps at every corner | same (`make interface-timing`) |
| Error path, y(m) leaving the combiner to e(m) at the lanes | at most 16 cycles | 10 cycles | `runs/signoff_final.rst` (`make unit-tests`) |
| Dropped sample vectors at the 50 MHz bus (workload run) | 0 | 0 | same (chip sign-off's bench, `test=workload`) |
| Core cycles a combined sample (capacity run) | at most 12.05 | 12.00 | same (`test=capacity`) |
| Static IR drop, `dbf_beam` | 0.6% | 0.065% (0.78 mV) | `runs/signoff_final.rst` |
| Static IR drop, `dbf_chip` with the beams' power | 0.9% | sign-off's solver: VDD 0.53% (6.33 mV), VSS 0.54% (6.53 mV); the router's: 0.70% (8.36 mV), 0.78% (9.31 mV) | same, `runs/chip_grid_drop.rst`, `make ir-split-router` (`runs/ir_share_router.rst`) |
| Total drop at 1.25 times peak, each beam fed at the chip's crossings | 24 mV (2%) | worst copy `u_beam0`: VDD 11.5 mV, VSS 12.8 mV (split of the two levels: 10.6, 11.8 mV), the router's network | `make peak-power`, `make peak-ir-hier` (`runs/signoff_final.rst`, `runs/ir_hierarchy.rst`) |
| Electromigration at 1.25 times peak | 70% of the DC limit | beam 12.6%, chip 24.1%, from the router's network solved in the circuit simulator | same |
| Peak power against the workload | at most 1.034 times | beam 1.020, chip 1.019 | same |
| DRC with density, LVS, both levels | clean | clean | same |
| Mutants caught, `dbf_beam` / `dbf_chip` | 85%, control 70% | 28 of 30 (93%) at each level; control 90% at each level | `runs/signoff_final.rst` (each level's sign-off) |
| Power, `dbf_chip` workload, typical corner | - | 224.4 mW | same |
| Cells, `dbf_beam` (L = 4) | 60,000 planned | 46,843 synthesized (45,449 without buffers and ties) | same (`synth_cells` in `runs/signoff.csv`, size check) |
| Coverage of the testbench | 90% lines and branches | beam 100% lines and branches; chip 99.75% lines, 99.52% branches | same |
| Spare groups, within 150 um of every register | - | beam 38 (532 cells), chip 26 (364 cells) | `doc/physical_chip.rst` |
| CI wall time | aim 30 min | 36.8 min, 11 of 11 steps (trial on `ce1c3db` beside the record run; 32.8 min on an idle machine at `11a1031`) | `runs/ci_wall_time.rst` |

The chip's margins stand below 1.0's. Setup (+0.943 ns) is inside the hub, from the broadcast data
register to the array power average (`u_core.u_broadcast.bc_data[6]` to
`u_core.u_power.group_power_q[9]`). The longer beam pin rows of 1.1 spread the hub's broadcast
registers over 258 um instead of 193, and the repair stops at its 0.4 ns margin, so the path keeps
what placement gives it. Hold (+0.109 ns) fell when the wider straps moved the placement, on the
bus side of the input FIFO (`u_core.u_deser.history[11][1]` to
`u_core.u_fifo.g_entry[1].stored[357]`), and was not repaired (`runs/chip_grid_drop.rst`).

Open findings, each also a row in `signoff/pending`:

- The chip's global route leaves 3,399 gcell edges over their real capacity, all on Metal4 by one
  to three tracks, in the spine and in the east column beside it, and 12,556 over the capacity that
  the router's layer adjustment leaves (11,774 in 1.1, 13,197 in 1.0). Detailed routing is clean.
  `make chip-route-usage` measures both, and the remedy is planned for the next base-layer revision
  (`runs/pin_plan.rst`).
- `flow/dbf_chip/pad_straps.tcl` still draws its straps and vias through the database. The grid
  ring's own pad connection, tried on the chip's floorplan, joins no north pad and no VDD pad
  directly, so the straps stay until the next base-layer revision moves the ring below TopMetal2
  (`runs/pad_ring_connect.rst`).

Other weaknesses, none of them a miss of a sign-off check:

- Of the chip's mutant survivors, the clock gate held open on beam 0's active error (lane 1) is caught
  by no run. No input sequence can show it (`doc/verification.rst`), and `make mutant-bounded` finds it
  equal for 100 cycles from reset on `beam_ctrl` with lane 1, a bounded result only, since the
  equivalence tool found no proof (`tools/README.rst`). Of its four control survivors, two are now caught by the
  chip bench, `pending_q` of beam 0 only by the beam bench (the chip's pins cannot show it), and the
  framer's `last_beam` edit is proved equal; the chip's control figure rose from 80% to 90%
  (`doc/verification.rst`).
- Revision 2 saturates the drop count through the counter's own scan multiplexers and stitches
  the counter as one run of its chain, because the two spare groups in reach hold too few gates
  for a 16-input compare. Test patterns of 1.2 must be generated again for revision 2, and the
  spare scheme's limits are the plan for the next base-layer revision (`doc/physical_chip.rst`,
  Revision 2 ECO).
- With every beam disabled the bus FIFO drops no vector at the rated clocks, since the broadcast
  takes one every grid slot whatever `BEAM_ENABLE` holds. Drops need a stopped or slow core clock
  or a fast bus (`doc/interface.rst`, Revision 2).
- In the pad connection trial the grid check of the router flagged three pad cells of the top row
  (`u_pad_scan_out_4_2`, `u_pad_scan_out_5_3`, `u_pad_scan_out_6_4`) as not joined to the core
  supply, in the flow's own floorplan database too. Sign-off's grid check passes, and the cause was
  not looked into (`runs/pad_ring_connect.rst`).
- The drop across both levels spreads each beam's current evenly over its pins in the chip's solve.
  Solved with every cell drawing its own current through both grids (`make peak-ir-flat`, outside
  `make signoff`), the total at `u_beam0` was up to 0.05 mV higher, 12.82 mV of 24
  (`runs/ir_hierarchy.rst`).

The beam came out at 1.6 times the architecture's estimate of 30,000 cells, and fewer lanes would
save only a sixth of its area while missing the throughput goals, so `LANES` stays at 4
(`runs/dbf_beam_synth_first.rst`).

## Building and testing

You need the tools listed in `tools/README.rst` on the path, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the synthesis, layout, simulation and
equivalence tools is in `tools/`.

The project's sign-off is the installed `signoff` command, which the project needs but does not
contain. Its configurations are `signoff/dbf_chip.toml` and `signoff/dbf_beam.toml`, and each
includes the locked limits of its level. Only its `SIGNOFF PASS` counts as signed off. An item that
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
| `make own-checks` | equivalence with the RTL, flat timing and interface timing at each corner, netlist simulations of reset, BIST, scan and the drop count's saturation, the spare coverage, the bad-input cases of the power, hand-off, route-usage, layout-hash, spare and mutant-proof checks, and the bench cases that must catch each mutant edit |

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
