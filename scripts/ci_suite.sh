#!/usr/bin/env bash
# ======================================================================
# ci_suite.sh    Landing test suite: function, flow to placement, checks
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/pearlite}
THREADS=${THREADS:-8}
LOGS=build/ci
export BUILD THREADS

# The function run takes half the threads, because it runs beside the
# flow stages, which pin four threads each.
JOBS=$((THREADS / 2 > 0 ? THREADS / 2 : 1))

mkdir -p "$LOGS"
rm -f "$LOGS"/*.status
suite_start=$SECONDS

# Steps in the order of the summary
STEPS="function reset_x reset_x_cases synth floorplan pad_ring pad_ring_cases place scan early
       floorplan_targets signal_layers check_cases scan_shift scan_shift_cases stitched_targets
       stitched_cases"

# One step: name, then the command. Steps run in lanes side by side, so
# each leaves its result in a status file for the summary.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$LOGS/$name.status"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee "$LOGS/$name.status"
        return 1
    fi
}

# A step that cannot run for want of its input fails
blocked() {
    local name
    for name in "$@"; do
        echo "not run: the flow stopped before it" >"$LOGS/$name.log"
        echo "FAIL $name (not run, the flow stopped)" | tee "$LOGS/$name.status"
    done
}

# Signoff verdict must be PASS, OPEN or PARTIAL
signoff_step() {
    local out=$1
    shift
    local transcript="$LOGS/$(basename "$out").verdict"
    signoff run signoff/pearlite.toml --out "$out" "$@" | tee "$transcript"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$transcript" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------

# Function and the four-state reset check need no flow, so they run
# beside it: lock, design, bench, mutants and coverage first.
function_lane() {
    step function signoff_step build/signoff/ci-function -j "$JOBS" \
        --only lock,design,bench,mutants,coverage
    step reset_x       make check_reset_x
    step reset_x_cases make check_reset_x_cases
}

# Flow through placement and scan stitching. The checks of the placed
# database run beside scan stitching, and those of the stitched database
# in two lanes after it. The stages are keyed, so a later make only reads
# the keys of the stages before.
flow_lane() {
    if step synth make synth && step floorplan make floorplan; then
        # The kit's decks on the pad ring, beside placement
        {
            step pad_ring       make check_pad_ring
            step pad_ring_cases make check_pad_ring_cases
        } &
    else
        blocked pad_ring pad_ring_cases
    fi
    if ! { [ -e "$LOGS/floorplan.status" ] && grep -q '^PASS' "$LOGS/floorplan.status" && step place make place; }; then
        for name in synth floorplan place; do
            [ -e "$LOGS/$name.status" ] || blocked "$name"
        done
        wait
        blocked scan early floorplan_targets signal_layers check_cases scan_shift scan_shift_cases \
            stitched_targets stitched_cases
        return
    fi

    {
        step floorplan_targets make check_floorplan
        step check_cases       make check_cases
    } &
    if step scan make scan; then
        {
            step early signoff_step build/signoff/ci-early -j "$THREADS" --early "$BUILD/4_1_scan.odb"
            step signal_layers make check_signal_layers LAYER_DB="$BUILD/4_1_scan.odb" LAYER_FLAGS=
        } &
        {
            step scan_shift       make check_scan_shift
            step scan_shift_cases make check_scan_shift_cases
        } &
        {
            step stitched_targets make check_floorplan_final FLOORPLAN_DB="$BUILD/4_1_scan.odb"
            step stitched_cases   make check_floorplan_final_cases
        } &
    else
        blocked early signal_layers scan_shift scan_shift_cases stitched_targets stitched_cases
    fi
    wait
}

function_lane &
flow_lane &
wait

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

passed=0
failed=0
failures=""
for name in $STEPS; do
    if grep -q '^PASS' "$LOGS/$name.status" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo
        echo "--- $name: $(cat "$LOGS/$name.status" 2>/dev/null || echo 'FAIL, no result'), end of $LOGS/$name.log"
        tail -n 40 "$LOGS/$name.log" 2>/dev/null
    fi
done

echo
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed in $((SECONDS - suite_start)) s"
[ "$failed" -eq 0 ]
