#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  The ECO script's stops on bad cone files
# ----------------------------------------------------------------------

# Usage: run.sh OUT_DIR  (THREADS and DONT_USE from the caller)
# The edit stage of eco/apply.tcl runs on a small placed database once for
# each bad cone file here, and each run must stop with its own message.
# The stops for a locked cell that moved and for a net left without wires
# need a placed and routed block and are not run here.

set -euo pipefail

out=$1
case_dir=tests/cases/eco_stops
rm -rf "${out}"
mkdir -p "${out}/base" "${out}/eco"

export FUNC_SDC=${case_dir}/eco.sdc FLOW_DIR=${out}/base ECO_FLOW=${out}/eco ECO_STEP=edit
openroad -no_splash -exit ${case_dir}/base.tcl > "${out}/base.log" 2>&1 \
  || { cat "${out}/base.log"; echo "FAIL  the small database was not built"; exit 1; }

failed=0
while IFS='|' read -r name message; do
  [ -z "${name}" ] && continue
  log=${out}/${name}.log
  if ECO_CONES=${case_dir}/${name}.txt openroad -no_splash -exit eco/apply.tcl > "${log}" 2>&1; then
    echo "FAIL  ${name}: the ECO went on"
    failed=1
  elif grep -q -F "ECO: ${message}" "${log}"; then
    echo "PASS  ${name}: ECO: ${message}"
  else
    echo "FAIL  ${name}: stopped without 'ECO: ${message}'"
    tail -3 "${log}"
    failed=1
  fi
done <<'CASES'
unknown_line|cannot read cone line: wire eco_n1
net_taken|net nand_y exists already
cell_taken|cell u_nand exists already
not_approved|A2O1A1Ixp33_ASAP7_75t_L is not approved
leaf_missing|leaf register u_missing is not in the database
register_missing|register u_missing is not in the database
CASES
exit ${failed}
