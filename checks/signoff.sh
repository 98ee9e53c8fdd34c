#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
build=${BUILD:-build}
mkdir -p "$build/checks/signoff"
summary="$build/checks/signoff/steps.txt"
: > "$summary"

# Under make -n every step below only prints its commands, since each one is a make call.
dry_run=0
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
    dry_run=1
fi

failed=0
note=""

step() {
    local name="$1"
    shift
    local started=$SECONDS
    local result
    echo "=== $name"
    if "$@"; then
        result=pass
        [ "$dry_run" -eq 1 ] && result=shown
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-28s %-6s %6d s  %s\n' "$name" "$result" $((SECONDS - started)) "$note" >> "$summary"
    echo "=== $name: $result"
    [ "$result" != FAIL ]
}

skip() {
    echo "=== $1: not run, $2"
    printf '%-28s %-6s %s\n' "$1" "FAIL" "not run, $2" >> "$summary"
    failed=$((failed + 1))
}

# Only SIGNOFF PASS signs a level off. OPEN passes the command but leaves misses on the pending list.
signoff_level() {
    local level="$1"
    "$make_command" "signoff-$level" SIGNOFF_ONLY= || return 1
    [ "$dry_run" -eq 1 ] && return 0
    local verdict
    verdict=$(tail -n 1 "$build/$level/signoff.log")
    echo "$level: $verdict"
    note="${verdict%%:*}"
    [[ $verdict == "SIGNOFF PASS "* ]]
}

# BUILDS
# Both levels, the replica first since the chip reads its views.
replica_built=0
chip_built=0
step build-replica "$make_command" gds-replica views-replica && replica_built=1
if [ "$replica_built" -eq 1 ]; then
    step build-rosefinch "$make_command" gds-rosefinch && chip_built=1
else
    skip build-rosefinch "the replica did not build"
fi

# WHOLE SIGN-OFF RUNS
# One at a time, replica first, since the chip's run reads the replica's verdict.
if [ "$replica_built" -eq 1 ]; then
    step signoff-replica signoff_level replica
else
    skip signoff-replica "the replica did not build"
fi
if [ "$chip_built" -eq 1 ]; then
    step signoff-rosefinch signoff_level rosefinch
else
    skip signoff-rosefinch "the chip did not build"
fi
note=""

# PROJECT CHECKS
# On the final netlists and layouts. A check whose input is missing fails, and one that runs on a level that did not
# rebuild says so in the summary.
if [ "$replica_built" -eq 0 ] || [ "$chip_built" -eq 0 ]; then
    note="on layouts that were not rebuilt"
fi
step check-chains "$make_command" check-chains NETLIST="$build/replica/final.v"
step check-scan-shift "$make_command" check-scan-shift NETLIST="$build/rosefinch/final.v" \
    REPLICA_NETLIST="$build/replica/final.v"
step check-four-state "$make_command" check-four-state NETLIST="$build/rosefinch/final.v" \
    REPLICA_NETLIST="$build/replica/final.v"
step check-floorplan "$make_command" check-floorplan DEF="$build/replica/final.def"
step check-floorplan-chip "$make_command" check-floorplan DEF="$build/rosefinch/final.def"
step check-flat-timing "$make_command" check-flat-timing
step check-tm2-spacing "$make_command" check-tm2-spacing
step check-electromigration "$make_command" check-electromigration
step check-separation-utilisation "$make_command" check-separation-utilisation
step check-clock-slew "$make_command" check-clock-slew
step check-board-transition "$make_command" check-board-transition
step check-electrical-limits "$make_command" check-electrical-limits
step check-pad-list "$make_command" check-pad-list
step equivalence-chip "$make_command" equivalence-rosefinch
note=""

# SCRUB, EXIT CRITERIA AND ANTENNAS
# The long runs go side by side: the scrub's runs on the chip's netlists, one core each, the exit criteria, whose
# netlist run with the stuck SRAM bit takes most of their time, and the strict antenna deck on both GDS files. Each
# step logs on its own.
background_step() {
    local name="$1"
    step "$@" > "$build/checks/signoff/$name.log" 2>&1
}
background_step scrub-netlist-bench "$make_command" scrub-netlist-bench NETLIST_JOBS=8 &
background_step exit-criteria "$make_command" exit-criteria &
background_step check-antenna-strict "$make_command" check-antenna-strict &
wait
cat "$build/checks/signoff/scrub-netlist-bench.log" "$build/checks/signoff/exit-criteria.log" \
    "$build/checks/signoff/check-antenna-strict.log"
step scrub-bench "$make_command" scrub-bench
step proofs "$make_command" proofs
step scrub-proofs-fault "$make_command" scrub-proofs-fault

# HAND-OFF
step handoff "$make_command" handoff

# SUMMARY
echo
echo "SIGN-OFF SUMMARY"
cat "$summary"
if [ "$dry_run" -eq 1 ]; then
    echo "dry run: the commands above were printed, and nothing was built, signed off or checked"
    exit 0
fi
steps=$(wc -l < "$summary")
failed=$(awk '$2 == "FAIL"' "$summary" | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "SIGN-OFF FAIL: $failed of $steps steps failed"
    exit 1
fi
echo "SIGN-OFF PASS: all $steps steps passed"
