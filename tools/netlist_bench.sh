#!/usr/bin/env bash
# Runs chip bench runs on gate-level netlists in Poppy, one core a run, side by side.
#
#   netlist_bench.sh OUT_DIR JOBS "RUN ..." START ...
#
# A START is LABEL,INITIAL,CHIP_NETLIST,REPLICA_NETLIST, where INITIAL is Poppy's -initreg value: 1 for all ones,
# random:SEED for a random start of every flip-flop. TB_FILES, RTL_DIR and BENCH_PLUSARGS come from the environment,
# as the Makefile's bench target takes them. A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL.
set -u

out_dir="$1"
jobs="$2"
runs="$3"
shift 3
time_limit="${NETLIST_TIME_LIMIT:-3600}"

mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.result

for file in "$TB_FILES" "$RTL_DIR"; do
    [ -e "$file" ] || { echo "netlist bench: missing $file"; exit 1; }
done

run_one() {
    local label="$1" initial="$2" chip="$3" replica="$4" run="$5"
    local log="$out_dir/${label}_$run.log"
    local started=$SECONDS status=0 reason=""
    timeout "$time_limit" poppy sim --threads 1 --build-threads 1 +define+FUNCTIONAL -nospecify -initreg "$initial" \
        -I "$RTL_DIR" checks/bondpad_70x70.v -f "$TB_FILES" "$chip" "$replica" --top rosefinch_tb \
        +test="$run" $BENCH_PLUSARGS +period_ns=10 > "$log" 2>&1 || status=$?
    local seconds=$((SECONDS - started))
    [ "$status" -eq 0 ] || reason="$reason, simulator status $status"
    [ "$(tail -n 1 "$log")" = "BENCH PASS" ] || reason="$reason, no BENCH PASS"
    ! grep -q '^BENCH FAIL' "$log" || reason="$reason, $(grep -m 1 '^BENCH FAIL' "$log")"
    if [ -z "$reason" ]; then
        echo "$label $run: pass ($seconds s)" | tee "$out_dir/${label}_$run.result"
    else
        echo "$label $run: FAIL$reason, log $log ($seconds s)" | tee "$out_dir/${label}_$run.result"
    fi
}

# LAUNCH
count=0
for start in "$@"; do
    IFS=, read -r label initial chip replica <<< "$start"
    for file in "$chip" "$replica"; do
        [ -e "$file" ] || { echo "netlist bench: missing netlist $file"; exit 1; }
    done
    for run in $runs; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$label" "$initial" "$chip" "$replica" "$run" &
        count=$((count + 1))
    done
done
wait

# VERDICT
passed=$(cat "$out_dir"/*.result 2>/dev/null | grep -c ': pass (')
if [ "$passed" -eq "$count" ]; then
    echo "netlist bench: PASS, $passed of $count runs, logs in $out_dir"
else
    echo "netlist bench: FAIL, $passed of $count runs passed, logs in $out_dir"
    exit 1
fi
