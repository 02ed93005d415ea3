#!/bin/bash
# Whole sign-off of both levels
set -uo pipefail

make_step() {
  echo "make signoff: make $*"
  "${MAKE:-make}" --no-print-directory -j1 "$@"
}

# start a target in the background, with a log of its own
background() {
  local name="$1"
  shift
  echo "make signoff: make $* in the background, log build/make_signoff/$name.log"
  ( "${MAKE:-make}" --no-print-directory -j1 "$@" > "build/make_signoff/$name.log" 2>&1
    echo $? > "build/make_signoff/$name.status" ) &
}

# wait for a background target, print its log and give its status
collect() {
  local name="$1" pid="$2" code
  wait "$pid"
  echo "make signoff: === $name"
  cat "build/make_signoff/$name.log"
  code=$(cat "build/make_signoff/$name.status" 2>/dev/null || echo 1)
  echo "make signoff: $name ended with status $code"
  return "$code"
}

mkdir -p build/make_signoff
rm -f build/make_signoff/*.status
start=$SECONDS

# The bounded mutant checks read the RTL alone and run on one thread for about an hour, so they
# go beside the layout.
background mutant-bounded mutant-bounded
mutants=$!

fail() {
  echo "make signoff: FAIL at $1 after $(( (SECONDS - start) / 60 )) min"
  pkill -TERM -P "$mutants" 2>/dev/null
  exit 1
}

make_step place || fail place
make_step beam-final beam-routed-views || fail beam-final

# The beam's sign-off runs while the chip is routed on its views.
background beam-signoff beam-signoff
beam=$!
make_step chip-final || { wait "$beam"; fail chip-final; }
collect beam-signoff "$beam" || fail beam-signoff

make_step chip-signoff || fail chip-signoff
make_step own-checks ir-split ir-split-router unit-tests check-floorplan || fail own-checks
make_step peak-power || fail peak-power
make_step peak-ir-hier || fail peak-ir-hier
make_step handoff || fail handoff
make_step layout-hashes || fail layout-hashes

collect mutant-bounded "$mutants" || fail mutant-bounded
echo "make signoff: PASS in $(( (SECONDS - start) / 60 )) min"
