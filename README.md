# Jaipur-DBF

Jaipur-DBF is a four-beam LMS beamformer for a digital-array satellite terminal, built as a full chip
in IHP SG13G2 with a 3.3 V pad ring. It takes 48 array elements (4-bit I and Q at 12.5 Msps each)
over a source-synchronous double-data-rate bus, forms four independently steered beams with
decision-directed normalized LMS at 155 MHz, and sends each beam's QPSK soft symbols to the modem
over a byte-wide output bus. The top level `dbf_chip` holds the pad ring, the shared top logic and
four copies of the beam partition `dbf_beam`, which is hardened once with its four SRAMs.

<img src="doc/images/dbf_chip_placed.png" width="360" alt="dbf_chip placed">

## Status

Both levels are signed off. `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit
`70ac592` (22 December 2026) built both levels from the RTL on the outlines of the frozen netlist and
gave `SIGNOFF PASS` at `dbf_beam` and at `dbf_chip`, and the project's own checks that follow passed
(`runs/signoff_final.rst`). `signoff run --release` then passed at both levels on a clean checkout
of commit `2bf1408`, which adds that run's recorded figures and is tagged `v1.0` (`runs/release.rst`,
`doc/release.rst`). `signoff/pending` is empty and has been removed. The figures below come
from that run unless the last column names another; `runs/signoff.csv` holds its recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, `dbf_beam` | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | `runs/signoff_final.rst` |
| Sign-off verdict, `dbf_chip` | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | same |
| Die area, `dbf_beam` | at most 1,312,000 um2 | 1,308,299 um2 (1000.32 x 1307.88 um) | same |
| Die area, `dbf_chip` | at most 11,050,000 um2 | 11,045,762 um2 (3101 x 3562 um) | same |
| Setup, slow corner, `dbf_beam` (both modes, three corners) | no negative slack at 6.45 ns | +0.521 ns | same |
| Hold, `dbf_beam` | no negative slack | +0.078 ns | same |
| Setup and hold, `dbf_chip` | no negative slack | +0.989 ns, +0.132 ns | same |
| Flat timing across the hierarchy, each corner with its own extraction | no negative slack | func: setup +0.472 ns (slow), hold +0.097 ns (fast) | same (`make flat-timing`) |
| Error path, y(m) leaving the combiner to e(m) at the lanes | at most 16 cycles | 10 cycles | `tests/error_path/run.py` |
| Dropped sample vectors at the 50 MHz bus (workload run) | 0 | 0 | bench `test=workload` |
| Core cycles a combined sample (capacity run) | at most 12.05 | 12.00 | bench `test=capacity` |
| Static IR drop, `dbf_beam` | 0.6% | VDD 0.059%, VSS 0.080% | `runs/signoff_final.rst` |
| Static IR drop, `dbf_chip` with the beams' power | 0.9% | VDD 0.71% (8.47 mV), VSS 0.64% (7.71 mV) | same |
| Total static drop at 1.25 times peak (both levels) | 24 mV (2%) | VDD 13.7 mV, VSS 12.6 mV | `runs/power_peak.rst` |
| Electromigration at 1.25 times peak | 70% of the DC limit | beam 17.0%, chip 49.9% | same |
| Peak power against the workload | at most 1.034 times | beam 1.020, chip 1.022 | same |
| DRC with density, LVS, both levels | clean | clean; Metal2 39.44% of the die (at least 35%) | `runs/signoff_final.rst` |
| Mutants caught, `dbf_chip` | 85% | 28 of 30 (93%); one survivor proved equal | same, `doc/verification.rst` |
| Power, `dbf_chip` workload, typical corner | - | 217.6 mW | same |
| Cells, `dbf_beam` (L = 4) | 60,000 planned | 46,843 | sign-off figure `synth_cells` |
| Coverage of the testbench | 90% lines and branches | 99.6% lines, 99.4% branches (chip) | `doc/verification.rst` |
| CI wall time | aim 30 min | 18.4 min | `runs/ci_wall_time.rst` |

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
fails and cannot be closed stands in `signoff/pending`, one row each with its figure and reason;
there is none at present, so the file is absent.

The test command, which CI runs on a clean checkout, is:

```sh
bash .ci/run
```

It runs these make targets and prints a count of passed and failed steps. The two benches and the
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
| `make own-checks` | equivalence with the RTL, flat timing at each corner, netlist simulations of reset, BIST and scan, the bad-input cases of the power, hand-off and mutant-proof checks |

`make signoff` builds both levels from a clean checkout, fills the chip, runs a whole sign-off of
each level, then the project's own checks, electromigration and the IR split, the reports at the
peak workload (`make peak-power`) and the hand-off views (`make handoff`, into `build/handoff`).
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
| `flow/` | floorplan, pad ring, grid, scan, clock tree, routing and fill scripts of each level |
| `scripts/` | the project's own floorplan, power and flat-timing checks |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | description (`spec.rst`), interface (`interface.rst`), physical design, pad and pin tables, integration notes, design review, verification, release note |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
