#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  The ECO script's stops on bad cone files and databases
# ----------------------------------------------------------------------

# Usage: run.sh OUT_DIR  (THREADS and DONT_USE from the caller)
# The edit stage of eco/apply.tcl runs on a small placed database once for
# each bad cone file here, and each run must stop with its own message.
# The final stage must stop on the same database because its nets have no
# wires, the legalisation of new cells must stop when a locked cell moves,
# and its stripe blockages on a copy without the M7 straps or without VDD.
# ECO_SCRIPT points the cases at another copy of the script.

set -euo pipefail

out=$1
case_dir=tests/cases/eco_stops
export ECO_SCRIPT=${ECO_SCRIPT:-eco/apply.tcl}
rm -rf "${out}"
mkdir -p "${out}/base" "${out}/eco" "${out}/final"

export FUNC_SDC=${case_dir}/eco.sdc FLOW_DIR=${out}/base
openroad -no_splash -exit ${case_dir}/base.tcl > "${out}/base.log" 2>&1 \
  || { cat "${out}/base.log"; echo "FAIL  the small database was not built"; exit 1; }

failed=0

# The command after the case name and message must stop with the message
expect_stop() {
  local name=$1 message=$2 log=${out}/$1.log
  shift 2
  if "$@" > "${log}" 2>&1; then
    echo "FAIL  ${name}: the ECO went on"
    failed=1
  elif grep -q -F "ECO: ${message}" "${log}"; then
    echo "PASS  ${name}: ECO: ${message}"
  else
    echo "FAIL  ${name}: stopped without 'ECO: ${message}'"
    tail -3 "${log}"
    failed=1
  fi
}

# ----------------------------------------------------------------------
# Bad cone files
# ----------------------------------------------------------------------

# The gate of leaf_buffer_taken reads ports b and c across the die and the
# register's output, so the register needs a leaf buffer, and the cone file
# has already used the buffer's name.
while IFS='|' read -r name message; do
  [ -z "${name}" ] && continue
  expect_stop "${name}" "${message}" env ECO_STEP=edit ECO_FLOW=${out}/eco ECO_CONES=${case_dir}/${name}.txt \
    openroad -no_splash -exit "${ECO_SCRIPT}"
done <<'CASES'
unknown_line|cannot read cone line: wire eco_n1
net_taken|net nand_y exists already
cell_taken|cell u_nand exists already
not_approved|A2O1A1Ixp33_ASAP7_75t_L is not approved
leaf_missing|leaf register u_missing is not in the database
register_missing|register u_missing is not in the database
port_missing|port d is not in the database
master_missing|no master NAND2x1_ASAP7_75t
leaf_buffer_taken|eco_leaf_1 exists already
CASES

# ----------------------------------------------------------------------
# Final step without wires
# ----------------------------------------------------------------------

# The placed database stands in for the repaired one, with its lists of
# the edit step. Its nine nets of two or more pins have no wires.
cp "${out}/base/6_final.odb" "${out}/final/6_3_eco_repaired.odb"
cp "${out}/base/eco_start_cells.txt" "${out}/base/eco_fillers.txt" "${out}/final/"
expect_stop unrouted "9 nets have no wires" env ECO_STEP=final ECO_FLOW=${out}/final \
  openroad -no_splash -exit "${ECO_SCRIPT}"
if [ -e "${out}/final/6_final.odb" ]; then
  echo "FAIL  unrouted: the final database was written"
  failed=1
fi

# ----------------------------------------------------------------------
# Legalisation of new cells
# ----------------------------------------------------------------------

log=${out}/legalize.log
status=0
openroad -no_splash -exit ${case_dir}/legalize.tcl > "${log}" 2>&1 || status=$?
grep -E "^(PASS|FAIL)  " "${log}" || true
if grep -q "^FAIL  " "${log}"; then
  failed=1
elif [ ${status} -ne 0 ] || ! grep -q "^PASS  no VDD net, stop" "${log}"; then
  echo "FAIL  legalize: openroad ended with status ${status} before the last case"
  tail -3 "${log}"
  failed=1
fi
exit ${failed}
