#!/usr/bin/env bash
# Continuous-integration steps: sources, bench, coverage and mutants, the
# release 1.1 copy's sources and bench, the replica flow through placement,
# equivalence, early sign-off of both levels and floorplan targets.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
    local name="$1"
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# A sign-off run passes here on PASS, OPEN (every miss listed as pending) or
# PARTIAL (a run limited by --only or --early).
signoff_step() {
    local name="$1"
    local log="build/ci/$name.log"
    shift
    signoff "$@" --out "build/ci/signoff-$name" -j 4 2>&1 | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step signoff-rosefinch signoff_step rosefinch run signoff/rosefinch.toml --only lock,design,bench,coverage,mutants
step signoff-replica signoff_step replica run signoff/replica.toml --only lock,design,bench,coverage,mutants
# Release 1.1: the patched copy of the RTL and bench, then its lock, design and bench with the scrub's runs.
step eco-source make eco-source
step signoff-rosefinch-eco signoff_step rosefinch-eco run signoff/rosefinch-eco.toml --only lock,design,bench
step eco-bench make eco-bench
step replica-flow make ci-flow
step equivalence make equivalence
step chains make check-chains NETLIST=build/replica/place.v
step floorplan-targets make check-floorplan DEF=build/replica/place.def
step top-synthesis make synth-rosefinch
# The chip's sign-off configuration reads the pad and bond pad views that its
# floorplan writes, and the floorplan reads the replica's views.
step top-floorplan make views-replica floorplan-rosefinch
step early-replica signoff_step early-replica run signoff/replica.toml --early build/replica/place.def
step early-rosefinch signoff_step early-rosefinch run signoff/rosefinch.toml --early build/rosefinch/synth.v

echo
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
