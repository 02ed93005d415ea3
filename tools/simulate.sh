#!/bin/bash
# Simulator call

set -u
if [ $# -lt 4 ]; then
  echo "usage: $0 FILELIST TOP SEED LOG [+PLUSARG ...]" >&2
  exit 2
fi
filelist=$1
top=$2
seed=$3
log=$4
shift 4

# Times on the command line are in ticks, which are ps under the timescale below.
ticks() {
  awk -v ns="$1" 'BEGIN { printf "%.0f", ns * 1000 }'
}

# Optional SAIF of one scope from a start time, and a stop time
options=()
if [ -n "${SIM_ACTIVITY:-}" ]; then
  options+=(--activity "$SIM_ACTIVITY" --activity-scope "${SIM_ACTIVITY_SCOPE:?SIM_ACTIVITY needs SIM_ACTIVITY_SCOPE}")
  if [ -n "${SIM_ACTIVITY_FROM_NS:-}" ]; then
    options+=(--activity-from "$(ticks "$SIM_ACTIVITY_FROM_NS")")
  fi
fi
if [ -n "${SIM_STOP_NS:-}" ]; then
  options+=(-timeout "$(ticks "$SIM_STOP_NS")" --status "$log.status" --status-ended)
fi

# Run four-state on one thread. Cell timing is left out, so netlists run as zero-delay gates.
poppy sim -f "$filelist" --top "$top" --seed "$seed" --threads 1 --build-threads 1 --repeat \
  --timescale 1ns/1ps -nospecify "${options[@]}" "$@" > "$log" 2>&1
status=$?

# A run cut at SIM_STOP_NS passes only if the stop ended it, not a finish before. The status
# gives the time of the last event before the stop.
if [ -n "${SIM_STOP_NS:-}" ]; then
  if grep -q "^timeout " "$log.status" 2>/dev/null; then
    echo "simulate.sh: stopped at $SIM_STOP_NS ns as asked, last event at $(awk '/^timeout/ { print $2 / 1000 }' "$log.status") ns" >> "$log"
    exit 0
  fi
  echo "simulate.sh: the run did not reach the stop at $SIM_STOP_NS ns ($(tr '\n' ' ' < "$log.status" 2>/dev/null))" >> "$log"
  exit 1
fi
exit $status
