#!/bin/sh
set -u
[ $# -ge 3 ] || { echo "usage: run_proof.sh PROOF RTL_DIR WORK_DIR [expect-fail MUTANT]" >&2; exit 2; }

proof=$1
rtl_dir=$2
work_dir=$3
expect=${4:-pass}
here=$(cd "$(dirname "$0")" && pwd)
label="proof $proof"
[ "$expect" = expect-fail ] && label="scrub-proof-fault ${5:-$proof}"

# STAGE
rm -rf "$work_dir" && mkdir -p "$work_dir/rtl" || exit 1
cp "$rtl_dir"/*.v "$rtl_dir"/*.vh "$work_dir/rtl/" || { echo "$label: FAIL, no RTL in $rtl_dir"; exit 1; }
cp "$here/$proof.sby" "$here/${proof}_check.sv" "$here/cell_models.v" "$work_dir/" || {
  echo "$label: FAIL, proof files missing"; exit 1; }

# RUN
if ! command -v sby > /dev/null; then
  echo "$label: FAIL, sby not found"
  exit 1
fi
start=$(date +%s)
(cd "$work_dir" && timeout 900 sby -f "$proof.sby") > "$work_dir/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))
status=$(cut -d' ' -f1 "$work_dir/$proof/status" 2>/dev/null)
status=${status:-NONE}
failed=$(grep -o 'failed assertion .* at [^ ]*' "$work_dir/sby.log" | sed 's/.* at //' | sort -u | tr '\n' ' ')

# VERDICT
# Only a complete proof passes. A failing property, an undecided induction, a time-out or a tool error does not.
# A mutant is killed by a counterexample from reset or by a property whose induction no longer closes. Scrubs lie
# 2^20 cycles or more past reset, so most mutants can only be caught the second way.
if [ "$expect" = expect-fail ]; then
  case $status in
    FAIL)    how="counterexample from reset" ;;
    UNKNOWN) how="induction fails" ;;
    *)       how="" ;;
  esac
  if [ -n "$how" ] && [ -n "$failed" ]; then
    echo "$label: PASS, $proof fails on the mutant in $seconds s, $how at ${failed% }, log $work_dir/sby.log"
    exit 0
  fi
  echo "$label: FAIL, $proof returned $status on the mutant, log $work_dir/sby.log"
  exit 1
fi
if [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$work_dir/sby.log"; then
  echo "$label: PASS, complete proof by k-induction in $seconds s, log $work_dir/sby.log"
  exit 0
fi
case $status in
  FAIL)    reason="counterexample for ${failed% }" ;;
  UNKNOWN) reason="undecided, induction failed at ${failed% }" ;;
  TIMEOUT) reason="time-out" ;;
  *)       reason="status $status" ;;
esac
echo "$label: FAIL, $reason, after $seconds s, log $work_dir/sby.log"
exit 1
