#!/usr/bin/env bash
# ----------------------------------------------------------------------
# route_iterations.sh  Marker count of each detailed-route iteration
# ----------------------------------------------------------------------

set -euo pipefail

log=$1

# Every pass of the router ends with a "Number of violations" line, but
# it names only some passes in a "Start Nth optimization iteration" line
# and skips numbers of its schedule, so the passes are counted here and
# the router's number is shown where it gave one. A log without the end of
# detailed routing fails.
awk '
  BEGIN {
    named = "-"
    printf "%-6s %-10s %s\n", "Pass", "Iteration", "Markers"
  }
  /Start [0-9]+(st|nd|rd|th) optimization iteration/ {
    match($0, /Start [0-9]+/)
    named = substr($0, RSTART + 6, RLENGTH - 6)
  }
  /Number of violations = [0-9]+/ {
    match($0, /= [0-9]+/)
    markers = substr($0, RSTART + 2, RLENGTH - 2)
    printf "%-6d %-10s %s\n", count, named, markers
    named = "-"
    count++
    last = markers
  }
  /Complete detail routing/ { complete = 1 }
  END {
    if (count == 0 || !complete) {
      printf "route_iterations: %d passes read, detail routing %s\n", count, complete ? "complete" : "not complete" > "/dev/stderr"
      exit 1
    }
    printf "Final  %-10s %s\n", "", last
  }
' "${log}"
