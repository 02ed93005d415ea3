# Jaipur-DBF build and checks

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

include tools/flow.mk
include flow/dbf_beam/Makefile.inc
include flow/dbf_chip/Makefile.inc
include flow/netlist/Makefile.inc
include flow/power/Makefile.inc
include flow/signoff/Makefile.inc
include flow/mutants/Makefile.inc
include flow/handoff/Makefile.inc
include flow/routing/Makefile.inc
include flow/images/Makefile.inc
include flow/spares/Makefile.inc

.PHONY: all ci lock bench bench-beam bench-chip unit-tests unit-top-control error-path place views early check-floorplan images \
        route layout-checks layout-checks-beam layout-checks-chip own-checks signoff

all: place

# locked limits
lock:
	$(SIGNOFF) lock

# design description, testbench, coverage and mutants on the RTL, both levels
bench: bench-beam bench-chip

bench-beam:
	$(SIGNOFF) run signoff/dbf_beam.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff_ci/dbf_beam_bench

bench-chip:
	$(SIGNOFF) run signoff/dbf_chip.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff_ci/dbf_chip_bench

# unit benches against the reference models
BENCH_RUN = BENCH_SIMULATOR="$(BENCH_SIMULATOR)"
TOP_CONTROL_BUILD ?= build/top_control/sim

unit-tests: error-path
	$(BENCH_RUN) $(PYTHON) tests/beam_loop/run.py
	$(BENCH_RUN) $(PYTHON) tests/beam/run.py
	$(BENCH_RUN) TOP_CONTROL_BUILD=$(TOP_CONTROL_BUILD) bash tests/top_control/run.sh
	$(BENCH_RUN) bash tests/top_bus/run

# top control benches alone
unit-top-control:
	$(BENCH_RUN) TOP_CONTROL_BUILD=$(TOP_CONTROL_BUILD) bash tests/top_control/run.sh

# error path: y(m) leaving the combiner to e(m) at the lanes
error-path:
	$(BENCH_RUN) $(PYTHON) tests/error_path/run.py

# full-size flow through placement, both levels
# The chip is synthesized and placed only on the beam's routed views, so this routes the beam.
place: beam-place beam-views chip-place

early: beam-early chip-early

check-floorplan: chip-check-floorplan chip-check-floorplan-cases

images: beam-image chip-image beam-routed-image chip-routed-image chip-grid-image

# clock tree, routing and final layout of both levels, with the beam's routed views for the top
# The chip's fill, which takes most of the time after routing, is left to make signoff.
route: beam-final beam-routed-views chip-final

# The command's layout and timing checks on each level's final layout. Anything that fails here
# and is not in signoff/pending stops CI: unconstrained endpoints, constraints matching nothing,
# illegal macros, unconnected supplies, unrouted nets, router DRC and negative slack.
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions,clocks,electrical,crossings,structure
layout-checks: layout-checks-beam layout-checks-chip

layout-checks-beam:
	$(SIGNOFF) run signoff/dbf_beam.toml --only $(LAYOUT_CHECKS) -j $(JOBS) --out build/signoff_ci/dbf_beam_layout

layout-checks-chip:
	$(SIGNOFF) run signoff/dbf_chip.toml --only $(LAYOUT_CHECKS) -j $(JOBS) --out build/signoff_ci/dbf_chip_layout

# the project's own checks on the routed levels, each with its bad inputs
own-checks: beam-views-cases chip-check-routed equivalence equivalence-cases flat-timing flat-timing-cases interface-timing \
            interface-timing-cases netlist-sims power-cases handoff-cases route-usage-cases mutant-proofs \
            bench-mutants bench-mutants-bad layout-hashes-cases spare-coverage spare-coverage-cases \
            chip-layout-rules chip-layout-rules-cases

# whole sign-off of both levels from a clean checkout, then the own checks that read its reports
# Each step is a make of its own, as in CI. The bounded mutant checks and the beam's sign-off run
# beside the layout (scripts/make_signoff.sh).
signoff:
	MAKE="$(MAKE)" bash scripts/make_signoff.sh

# what CI runs
ci: lock bench unit-tests place early check-floorplan route layout-checks own-checks
