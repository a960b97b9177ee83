#!/usr/bin/env bash
# ----------------------------------------------------------------------
# route_iterations.sh  Marker count of each detailed-route iteration
# ----------------------------------------------------------------------

set -euo pipefail

log=$1

# Each "Start Nth optimization iteration" is followed by its own
# "Number of violations" line. A log without them, or with an iteration
# left unfinished, fails.
awk '
  /Start [0-9]+(st|nd|rd|th) optimization iteration/ {
    match($0, /Start [0-9]+/)
    iteration = substr($0, RSTART + 6, RLENGTH - 6)
    open = 1
    started++
  }
  /Number of violations = [0-9]+/ && open {
    match($0, /= [0-9]+/)
    markers = substr($0, RSTART + 2, RLENGTH - 2)
    printf "%-10s %s\n", iteration, markers
    open = 0
    finished++
    last = markers
  }
  BEGIN { printf "%-10s %s\n", "Iteration", "Markers" }
  END {
    if (started == 0 || started != finished) {
      printf "route_iterations: %d iterations started, %d finished\n", started, finished > "/dev/stderr"
      exit 1
    }
    printf "Final      %s\n", last
  }
' "${log}"
