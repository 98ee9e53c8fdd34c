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
# Release 2.1 at both levels, the replica first since the chip reads its views, then the metal-only ECO of release
# 2.2 on release 2.1's chip, which goes on beside the replica's sign-off run.
replica_built=0
chip_built=0
eco_built=0
step build-replica "$make_command" gds-replica views-replica && replica_built=1
if [ "$replica_built" -eq 1 ]; then
    step build-rosefinch "$make_command" gds-rosefinch && chip_built=1
else
    skip build-rosefinch "the replica did not build"
fi

background_step() {
    local name="$1"
    step "$@" > "$build/checks/signoff/$name.log" 2>&1
}
# The ECO's make takes release 2.1's finished files as they are (-o), so that it never rewrites their input records
# while the sign-off runs' make reads them.
if [ "$chip_built" -eq 1 ]; then
    background_step build-rosefinch-eco "$make_command" eco -o "$build/rosefinch/final.gds" \
        -o "$build/rosefinch/final.odb" -o "$build/replica/final.gds" -o "$build/replica/views/done" &
    eco_job=$!
fi

# WHOLE SIGN-OFF RUNS
# One at a time, replica first, since each chip's run reads the replica's verdict.
if [ "$replica_built" -eq 1 ]; then
    step signoff-replica signoff_level replica
else
    skip signoff-replica "the replica did not build"
fi
if [ "$chip_built" -eq 1 ]; then
    step signoff-rosefinch signoff_level rosefinch
    wait "$eco_job"
    cat "$build/checks/signoff/build-rosefinch-eco.log"
    grep -q '^=== build-rosefinch-eco: pass' "$build/checks/signoff/build-rosefinch-eco.log" && eco_built=1
    [ "$dry_run" -eq 1 ] && eco_built=1
else
    skip signoff-rosefinch "the chip did not build"
    skip build-rosefinch-eco "the chip did not build"
fi
if [ "$eco_built" -eq 1 ]; then
    step signoff-rosefinch-eco signoff_level rosefinch-eco
else
    skip signoff-rosefinch-eco "the ECO did not build"
fi
note=""

# PROJECT CHECKS
# On the replica's final netlist and layout and on the ECO chip's, which release 2.2 hands off. A check whose input
# is missing fails, and one that runs on a level that did not rebuild says so in the summary.
if [ "$replica_built" -eq 0 ] || [ "$eco_built" -eq 0 ]; then
    note="on layouts that were not rebuilt"
fi
eco_checks=(CHIP=rosefinch-eco CHIP_SDC="$build/rosefinch-eco/src/constraints/rosefinch.sdc"
    RTL_DIR="$build/rosefinch-eco/src/rtl" TB_FILES="$build/rosefinch-eco/files.f" CHECKS_DIR="$build/checks-eco")
step check-chains "$make_command" check-chains NETLIST="$build/replica/final.v"
step check-scan-shift "$make_command" check-scan-shift "${eco_checks[@]}" NETLIST="$build/rosefinch-eco/final.v" \
    REPLICA_NETLIST="$build/replica/final.v"
step check-four-state "$make_command" check-four-state "${eco_checks[@]}" NETLIST="$build/rosefinch-eco/final.v" \
    REPLICA_NETLIST="$build/replica/final.v"
step check-floorplan "$make_command" check-floorplan DEF="$build/replica/final.def"
step check-floorplan-chip "$make_command" eco-floorplan
step check-flat-timing "$make_command" check-flat-timing "${eco_checks[@]}"
step check-tm2-spacing "$make_command" check-tm2-spacing "${eco_checks[@]}"
step check-electromigration "$make_command" check-electromigration "${eco_checks[@]}"
step check-separation-utilisation "$make_command" check-separation-utilisation "${eco_checks[@]}"
step check-clock-slew "$make_command" check-clock-slew "${eco_checks[@]}"
step check-board-transition "$make_command" check-board-transition "${eco_checks[@]}"
step check-pad-list "$make_command" check-pad-list "${eco_checks[@]}"
step eco-equivalence "$make_command" eco-equivalence
step eco-base-layers-final "$make_command" eco-base-layers-final

note=""

# SCRUB, EXIT CRITERIA AND ANTENNAS
# The long runs go side by side: the patched bench's scrub runs on the ECO's netlists, one core each, the exit
# criteria on the ECO's netlist, whose run with the stuck SRAM bit takes most of their time, and the strict antenna
# deck on both GDS files. Each step logs on its own.
background_step scrub-netlist-bench "$make_command" eco-scrub-netlist-bench NETLIST_JOBS=8 &
background_step exit-criteria "$make_command" eco-exit-criteria &
background_step check-antenna-strict "$make_command" check-antenna-strict CHIP=rosefinch-eco &
wait
cat "$build/checks/signoff/scrub-netlist-bench.log" "$build/checks/signoff/exit-criteria.log" \
    "$build/checks/signoff/check-antenna-strict.log"
step scrub-bench "$make_command" eco-scrub-bench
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
