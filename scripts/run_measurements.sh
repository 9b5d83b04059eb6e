#!/usr/bin/env bash
# =============================================================================
# run_measurements.sh  Make targets side by side, each on cores of its own
# =============================================================================
# Usage: scripts/run_measurements.sh LOG_DIR "SLOT ..." TARGET ...
#
# Each SLOT is a CPU list for taskset, such as 0-3. A target runs on a free
# slot, with MEASURE_CPU_SET set to it, and writes LOG_DIR/TARGET.log; at most
# one target runs on a slot at a time. The verdict lines of each log are
# printed at the end. Exits 1 when any target exits non-zero, or when its log
# holds no verdict line (a run that ended before its verdict).
set -u
log_dir=$1
read -r -a slots <<< "$2"
shift 2
targets=("$@")
make_cmd=${MAKE:-make}
mkdir -p "$log_dir"

[ ${#slots[@]} -gt 0 ] || { echo "run_measurements: no slot given"; exit 1; }
[ ${#targets[@]} -gt 0 ] || { echo "run_measurements: no target given"; exit 1; }

declare -A slot_of target_of
declare -a free=("${slots[@]}")
status=0
failed=()

finish() {
  local pid=$1 rc=$2
  local target=${target_of[$pid]}
  free+=("${slot_of[$pid]}")
  unset "slot_of[$pid]" "target_of[$pid]"
  if [ "$rc" -ne 0 ]; then
    failed+=("$target (exit $rc)")
    status=1
  elif ! grep -q '^SIGNOFF ' "$log_dir/$target.log"; then
    failed+=("$target (no verdict line)")
    status=1
  fi
}

for target in "${targets[@]}"; do
  if [ ${#free[@]} -eq 0 ]; then
    wait -n -p done_pid
    finish "$done_pid" $?
  fi
  slot=${free[0]}
  free=("${free[@]:1}")
  echo "run_measurements: $target on cores $slot"
  "$make_cmd" --no-print-directory MEASURE_CPU_SET="$slot" "$target" > "$log_dir/$target.log" 2>&1 &
  slot_of[$!]=$slot
  target_of[$!]=$target
done
while [ ${#target_of[@]} -gt 0 ]; do
  wait -n -p done_pid
  finish "$done_pid" $?
done

for target in "${targets[@]}"; do
  echo "== $target ($log_dir/$target.log)"
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log_dir/$target.log" || true
done
if [ $status -ne 0 ]; then
  printf 'run_measurements: FAIL: %s\n' "${failed[@]}"
else
  echo "run_measurements: PASS: ${#targets[@]} of ${#targets[@]} targets"
fi
exit $status
