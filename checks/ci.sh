#!/usr/bin/env bash
# Continuous-integration steps: sources, bench, coverage and mutants, the
# scrub's runs and proofs, the replica flow through placement, equivalence,
# early sign-off of both levels and floorplan targets.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results
rm -f "$results" build/ci/group-*.log

# Each step appends its verdict to the results file, since the groups below
# run in subshells of their own.
step() {
    local name="$1"
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "=== $name: pass ($((SECONDS - started)) s)"
        echo "pass $name" >> "$results"
    else
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
        echo "FAIL $name" >> "$results"
        return 1
    fi
}

# A sign-off run passes here on PASS, OPEN (every miss listed as pending) or
# PARTIAL (a run limited by --only or --early).
signoff_step() {
    local name="$1"
    local jobs="$2"
    local log="build/ci/$name.log"
    shift 2
    signoff "$@" --out "build/ci/signoff-$name" -j "$jobs" 2>&1 | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# GROUPS
# The groups share no build folder, so they run side by side. Within a group
# the steps run in order, and every step runs even when one before it failed.
# The chip's mutants, which run its bench and the scrub's second bench for
# every mutant, take longest, so its run gets most of the cores and the other
# groups run at a lower priority, on the cores that it leaves.
group_rosefinch() {
    step signoff-rosefinch signoff_step rosefinch 12 run signoff/rosefinch.toml \
        --only lock,design,bench,coverage,mutants
}

group_replica() {
    step signoff-replica signoff_step replica 4 run signoff/replica.toml --only lock,design,bench,coverage,mutants
}

# The scrub's runs of the chip's second bench, and the proofs of its edge rules
group_scrub() {
    step scrub-bench make scrub-bench
    step proofs make proofs
}

# The chip's sign-off configuration reads the pad and bond pad views that its
# floorplan writes, and the floorplan reads the replica's views.
group_flow() {
    step replica-flow make ci-flow
    step equivalence make equivalence
    step chains make check-chains NETLIST=build/replica/place.v
    step floorplan-targets make check-floorplan DEF=build/replica/place.def
    step top-synthesis make synth-rosefinch
    step top-floorplan make views-replica floorplan-rosefinch
    step top-placement make place-rosefinch
    step equivalence-chip make equivalence-rosefinch
    step floorplan-targets-chip make check-floorplan DEF=build/rosefinch/place.def
    step floorplan-faults make check-floorplan-replica-fault check-floorplan-rosefinch-fault \
        DEF=build/replica/place.def
    step early-replica signoff_step early-replica 4 run signoff/replica.toml --early build/replica/place.def
    step early-rosefinch signoff_step early-rosefinch 4 run signoff/rosefinch.toml --early build/rosefinch/synth.v
}

groups="rosefinch replica scrub flow"
started=$SECONDS
for group in $groups; do
    (
        [ "$group" = rosefinch ] || renice -n 10 "$BASHPID" > /dev/null
        "group_$group"
    ) > "build/ci/group-$group.log" 2>&1 &
done
wait

for group in $groups; do
    cat "build/ci/group-$group.log"
done

expected=16
passed=$(grep -c '^pass ' "$results" 2>/dev/null)
failures=$(awk '$1 == "FAIL" { printf " %s", $2 }' "$results" 2>/dev/null)
echo
echo "groups ended after $((SECONDS - started)) s"
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed of $expected steps passed"
[ -z "$failures" ] && [ "$passed" -eq "$expected" ]
