# Jaipur-DBF

Jaipur-DBF is a four-beam LMS beamformer for a digital-array satellite terminal, built as a full chip
in IHP SG13G2 with a 3.3 V pad ring. It takes 48 array elements (4-bit I and Q at 12.5 Msps each)
over a source-synchronous double-data-rate bus, forms four independently steered beams with
decision-directed normalized LMS at 155 MHz, and sends each beam's QPSK soft symbols to the modem
over a byte-wide output bus. The top level `dbf_chip` holds the pad ring, the shared top logic and
four copies of the beam partition `dbf_beam`, which is hardened once with its four SRAMs.

<img src="doc/images/dbf_chip_placed.png" width="360" alt="dbf_chip placed">

## Status

The RTL is frozen (`doc/spec.rst`, RTL freeze). Both levels reach GDS, rebuilt from an empty build
folder on 22 December 2026. `dbf_beam` is signed off on the frozen RTL: its whole run of the sign-off
command gave `SIGNOFF PASS` (commit `69149c9`). `dbf_chip` is **not signed off**: its whole runs (the last `SIGNOFF OPEN`, figures recorded) on the
filled GDS passed DRC with density, LVS, timing, IR, gate simulation and the levels check, and two
items stay open in `signoff/pending` with their figures and causes: mutants (25 of 30 caught against
85%) and the routing check's count of the bond pads on TopMetal2, a fault of the command that
`make chip-check-routed` stands in for (`runs/dbf_chip_signoff_second.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, `dbf_beam` | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | `runs/dbf_beam_signoff_first.rst` (run on the frozen RTL) |
| Sign-off verdict, `dbf_chip` | `SIGNOFF PASS` | not signed off: mutants and routing open (see Status) | `runs/dbf_chip_signoff_second.rst` |
| Setup, slow corner, `dbf_beam` (both modes, three corners) | no negative slack at 6.45 ns | +0.332 ns | same |
| Hold, `dbf_beam` | no negative slack | +0.063 ns | same |
| Setup and hold, `dbf_chip` final layout | no negative slack | +0.748 ns, +0.086 ns | `runs/dbf_chip_signoff_second.rst` (whole run) |
| Flat timing across the hierarchy (func) | no negative slack | setup +0.336 ns, hold +0.099 ns | `runs/flat_timing_first.rst` |
| Placed setup, slow corner, scan and clock gates in | >= -0.32 ns | beam +0.621 ns, chip +0.468 ns | `runs/dbf_beam_floorplan_pin_registers.rst`, `runs/dbf_chip_route_first.rst` |
| Error path, y(m) leaving the combiner to e(m) at the lanes | at most 16 cycles | 10 cycles | `tests/error_path/run.py` |
| Dropped sample vectors at the 50 MHz bus (workload run) | 0 | 0 | bench `test=workload` |
| Core cycles a combined sample (capacity run) | at most 12.05 | 12.00 | bench `test=capacity` |
| Static IR drop, `dbf_beam` | 0.6% | 0.077% | `runs/dbf_beam_signoff_first.rst` |
| Static IR drop, `dbf_chip` with the beams' power | 0.9% | VDD 0.73%, VSS 0.69% | `runs/dbf_chip_signoff_second.rst` (whole run) |
| Total drop at 1.25 times peak (both levels) | 24 mV | VDD 12.49 mV, VSS 11.28 mV | `runs/dbf_chip_signoff_first.rst` (`make ir-split`) |
| Electromigration at 1.25 x 1.034 times the workload | 70% of the DC limit | beam 24.4%, chip 58.7% | `runs/power_first.rst` |
| DRC and LVS, `dbf_beam` | clean | clean | `runs/dbf_beam_signoff_first.rst` |
| DRC with density and LVS, `dbf_chip` | clean | clean, Metal2 35.62% of the die (at least 35%) | `runs/dbf_chip_signoff_second.rst` |
| Power, `dbf_chip` workload, typical corner | - | 218.3 mW | `runs/dbf_chip_signoff_second.rst` |
| Cells, `dbf_beam` (L = 4) | 60,000 planned | 46,843 | sign-off figure `synth_cells` |
| Coverage of the testbench | 90% lines and branches | 99.6% lines, 98.7% branches (chip) | bench at RTL freeze |

The beam came out at 1.6 times the architecture's estimate of 30,000 cells, and fewer lanes would
save only a sixth of its area while missing the throughput goals, so `LANES` stays at 4
(`runs/dbf_beam_synth_first.rst`).

## Building and testing

You need the tools listed in `tools/README.rst` on the path, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the synthesis, layout, simulation and
equivalence tools is in `tools/`.

The project's sign-off is the installed `signoff` command, which the project needs but does not
contain. Its configurations are `signoff/dbf_chip.toml` and `signoff/dbf_beam.toml`, and each
includes the locked limits of its level. Only its `SIGNOFF PASS` counts as signed off. Open items
stand in `signoff/pending`, one row each with its figure and reason. Where the command itself cannot
judge an item, the row's reason starts with `tool:` and names the project's own check that stands
in.

The test command, which CI runs on a clean checkout, is:

```sh
bash .ci/run
```

It runs these make targets in turn and prints a count of passed and failed steps:

| Target | What it does |
|---|---|
| `make lock` | compares the locked limits |
| `make bench` | the command's design, testbench, coverage and mutant checks at both levels |
| `make unit-tests` | unit benches of each unit against the reference models, and the error-path measurement |
| `make place` | synthesis, floorplan and placement of `dbf_beam` and its views, then of `dbf_chip` |
| `make early` | `signoff run --early` on each level's placed DEF |
| `make check-floorplan` | holds the placed DEFs to the floorplan and scan targets, and shows that bad floorplans are refused |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make layout-checks` | the command's layout and timing checks on each final layout |
| `make own-checks` | equivalence with the RTL, flat timing, netlist simulations of reset, BIST and scan, power-check cases |

`make signoff` builds both levels from a clean checkout, runs a whole sign-off of each, and then
the project's own checks that read those reports (electromigration and the IR split).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common/`, `top/`, `beam/`) |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference models in Python |
| `tests/` | unit benches, netlist simulations, the error-path measurement, test inputs (`tests/cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pad ring, grid, scan, clock tree, routing and fill scripts of each level |
| `scripts/` | the project's own floorplan, power and flat-timing checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | description (`spec.rst`), interface (`interface.rst`), design review, verification |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
