#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_steps.sh  Run named make steps and count the results
# ----------------------------------------------------------------------
set -uo pipefail

# Each argument is a group of steps that run in order, and its VAR=VALUE
# words go to make for every step of the group. The groups up to a "--"
# run side by side, and the groups after it start once they have all
# ended.

log_dir=${STEP_LOG_DIR:-build/test}
mkdir -p "${log_dir}"
results=${log_dir}/results.txt
: >"${results}"

# ----------------------------------------------------------------------
# Steps and stages
# ----------------------------------------------------------------------

steps=()
stages=()
stage=()
for argument in "$@"; do
  if [ "${argument}" = "--" ]; then
    [ ${#stage[@]} -gt 0 ] && stages+=("$(printf '%s\n' "${stage[@]}")")
    stage=()
    continue
  fi
  [ -n "${argument// /}" ] || continue
  stage+=("${argument}")
  for word in ${argument}; do
    [[ "${word}" == *=* ]] && continue
    for known in "${steps[@]}"; do
      if [ "${known}" = "${word}" ]; then
        echo "run_steps.sh: step ${word} is listed twice" >&2
        exit 2
      fi
    done
    steps+=("${word}")
  done
done
[ ${#stage[@]} -gt 0 ] && stages+=("$(printf '%s\n' "${stage[@]}")")
if [ ${#steps[@]} -eq 0 ]; then
  echo "run_steps.sh: no steps given" >&2
  exit 2
fi

# ----------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------

# Each step prints its lines in one write, so that the groups running
# beside it cannot split them.
run_group() {
  local settings=() group_steps=() word step start seconds log text
  for word in $1; do
    if [[ "${word}" == *=* ]]; then
      settings+=("${word}")
    else
      group_steps+=("${word}")
    fi
  done

  for step in "${group_steps[@]}"; do
    log="${log_dir}/${step}.log"
    printf '=== %s%s\n' "${step}" "${settings[*]:+  (${settings[*]})}"
    start=$(date +%s)
    if make --no-print-directory "${settings[@]}" "${step}" >"${log}" 2>&1; then
      seconds=$(( $(date +%s) - start ))
      echo "${step} pass ${seconds}" >>"${results}"
      printf '    pass  %s  (%d s)\n' "${step}" "${seconds}"
    else
      seconds=$(( $(date +%s) - start ))
      echo "${step} FAIL ${seconds}" >>"${results}"
      text=$(printf '    FAIL  %s  (%d s), last lines of %s:\n' "${step}" "${seconds}" "${log}"
             tail -n 20 "${log}" | sed 's/^/    | /')
      printf '%s\n' "${text}"
    fi
  done
}

failures() {
  grep -c ' FAIL ' "${results}"
}

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# After a failure the groups of a stage run one after another instead.
# Their steps may share a prerequisite that failed, and several make
# processes rebuilding it at once would race on its files.
started=$(date +%s)
for stage in "${stages[@]}"; do
  mapfile -t groups <<<"${stage}"
  if [ ${#groups[@]} -eq 1 ]; then
    run_group "${groups[0]}"
  elif [ "$(failures)" -gt 0 ]; then
    echo "--- a step has failed, so the next ${#groups[@]} groups run one after another"
    for group in "${groups[@]}"; do
      run_group "${group}"
    done
  else
    echo "--- ${#groups[@]} groups side by side"
    pids=()
    for group in "${groups[@]}"; do
      run_group "${group}" &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do
      wait "${pid}"
    done
  fi
done

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# A step without a result line did not run to its end, so it counts as
# failed.
passed=0
failed=0
missed=()
for step in "${steps[@]}"; do
  status=$(awk -v step="${step}" '$1 == step { print $2 }' "${results}")
  if [ "${status}" = "pass" ]; then
    passed=$((passed + 1))
  else
    [ "${status}" = "FAIL" ] || echo "    FAIL  ${step}  (no result)"
    failed=$((failed + 1))
    missed+=("${step}")
  fi
done

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${missed[*]}"
fi
echo "${passed} passed, ${failed} failed in $(( $(date +%s) - started )) s"
[ "${failed}" -eq 0 ]
