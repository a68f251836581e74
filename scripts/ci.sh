#!/usr/bin/env bash
# Runs the landing checks, the sign-off subset beside the flow, and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
failures=()

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (log: $logs/$name.log)"
        tail -n 30 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# FUNCTION CHECKS, BESIDE THE FLOW
make signoff-function > "$logs/signoff-function.log" 2>&1 &
function_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
make ci-flow > "$logs/ci-flow.log" 2>&1
record ci-flow $?

make equivalence > "$logs/equivalence.log" 2>&1
record equivalence $?

make equivalence-release16 > "$logs/equivalence-release16.log" 2>&1
record equivalence-release16 $?

make signoff-early > "$logs/signoff-early.log" 2>&1
record signoff-early $?

make check-floorplan > "$logs/check-floorplan.log" 2>&1
record check-floorplan $?

make check-floorplan-selftest > "$logs/check-floorplan-selftest.log" 2>&1
record check-floorplan-selftest $?

# SCAN AND FOUR-STATE CHECKS ON THE STITCHED NETLIST
stitched="NETLIST=$PWD/build/osier_apg/3_2_scan_stitch.v"
for target in scan-flush scan-flush-selftest xcheck-rtl xcheck-netlist xcheck-selftest; do
    make "$target" "$stitched" > "$logs/$target.log" 2>&1
    record "$target" $?
done

# STUCK-AT PATTERNS ON THE STITCHED NETLIST
# A short random set without the chain test and the SAT stage, its STIL read back, and a drawn share
# of it simulated serially, beside the generator's and the checks' self-tests.
scan_test="ATPG_NETLIST=$PWD/build/osier_apg/3_2_scan_stitch.v ATPG_CHAINS=$PWD/build/osier_apg/reports/scan_chains.rpt"
scan_test="$scan_test ATPG_DIR=$PWD/build/ci_atpg ATPG_OPTIONS='--no-sat --skip-chain --random-patterns 256'"
scan_test="$scan_test NETLIST=$PWD/build/osier_apg/3_2_scan_stitch.v PATTERNS=$PWD/build/ci_atpg/patterns.json"
scan_test="$scan_test FAULTS=$PWD/build/ci_atpg/faults.tsv SHARE=0.25 FAULT_SAMPLE='--detected 20 --untestable 10 --chain 0'"
for target in atpg-selftest atpg check-stil check-stil-selftest pattern-check pattern-check-selftest; do
    eval make "$target" "$scan_test" > "$logs/$target.log" 2>&1
    record "$target" $?
done

# TRANSITION PATTERNS ON THE STITCHED NETLIST
# A short random launch-on-capture set, its masks against the at-speed constraints, its
# STIL read back, and a drawn share simulated serially with a fault sample.
transition="ATPG_NETLIST=$PWD/build/osier_apg/3_2_scan_stitch.v ATPG_CHAINS=$PWD/build/osier_apg/reports/scan_chains.rpt"
transition="$transition ATPG_TRANSITION_DIR=$PWD/build/ci_atpg_transition ATPG_TRANSITION_OPTIONS='--no-sat --random-patterns 256'"
transition="$transition NETLIST=$PWD/build/osier_apg/3_2_scan_stitch.v TRANSITION_PATTERNS=$PWD/build/ci_atpg_transition/patterns.json"
transition="$transition TRANSITION_FAULTS=$PWD/build/ci_atpg_transition/faults.tsv SHARE=0.25"
transition="$transition TRANSITION_SAMPLE='--detected 20 --untestable 10'"
for target in atpg-transition check-atspeed-masks check-atspeed-masks-selftest check-stil-transition \
        check-stil-transition-selftest pattern-check-transition pattern-check-transition-selftest; do
    eval make "$target" "$transition" > "$logs/$target.log" 2>&1
    record "$target" $?
done

# MEMORY BIST FAULTS ON THE RTL
for target in mbist-faults-rtl mbist-faults-selftest; do
    make "$target" > "$logs/$target.log" 2>&1
    record "$target" $?
done

# CROSSTALK AND GLITCH CHECKS ON THEIR FIXTURES
for target in crosstalk-ci glitch-ci; do
    make "$target" > "$logs/$target.log" 2>&1
    record "$target" $?
done

wait "$function_pid"
record signoff-function $?

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
