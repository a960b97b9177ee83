#!/usr/bin/env bash
# ----------------------------------------------------------------------
# compare_views.sh  Which hand-off views of release 1.1 differ from 1.0's
# ----------------------------------------------------------------------

# Usage: compare_views.sh RELEASE_1_0_VIEWS RELEASE_1_1_VIEWS
# Each view of the first folder is compared with its namesake in the
# second, byte for byte, and a text view also line by line. A view that
# is missing on either side stops the comparison.

set -euo pipefail

base=$1
eco=$2

printf "%-24s %-10s %s\n" "View" "Result" "Lines that differ (text views)"
count=0
for path in "${base}"/haast_lsu*; do
  name=$(basename "${path}")
  if [ ! -f "${eco}/${name}" ]; then
    echo "compare_views: ${eco}/${name} is missing" >&2
    exit 1
  fi
  count=$((count + 1))
  if cmp -s "${path}" "${eco}/${name}"; then
    printf "%-24s %-10s\n" "${name}" "identical"
  elif [ "${name##*.}" = "gds" ]; then
    printf "%-24s %-10s %s\n" "${name}" "differs" "-"
  else
    lines=$(diff "${path}" "${eco}/${name}" | grep -c '^[<>]' || true)
    printf "%-24s %-10s %s\n" "${name}" "differs" "${lines}"
  fi
done
if [ "${count}" -eq 0 ]; then
  echo "compare_views: no views in ${base}" >&2
  exit 1
fi
