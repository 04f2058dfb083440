#!/usr/bin/env bash
# =============================================================================
# signoff.sh : every stage to the GDS, the own layout checks and signoff run
# =============================================================================
# Usage: [RUN_NAME=name] scripts/signoff.sh [--record]
# Runs for hours and outside CI. Each step's log is under build/signoff_steps;
# sign-off's own reports are under build/signoff/derby_dmap. The script fails
# where a step fails or the verdict is neither PASS nor OPEN.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/derby_dmap.toml
out=build/signoff_steps
record=()
for argument in "$@"; do
    case $argument in
        --record) record=(--record) ;;
        *) echo "usage: scripts/signoff.sh [--record]"; exit 2 ;;
    esac
done
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# -----------------------------------------------------------------------------
# Every stage, from synthesis to the GDS
# -----------------------------------------------------------------------------
# A GDS left by an earlier run must not be judged after a failed stage.
step flow make finish
if [ "$failed" -ne 0 ] || [ ! -f build/flow/final.gds ]; then
    echo "signoff: the flow did not build the GDS, so nothing further is run"
    exit 1
fi

# -----------------------------------------------------------------------------
# Sign-off, both modes and every corner, beside the own checks
# -----------------------------------------------------------------------------
# Both only read the final layout and write apart, so the sign-off run starts
# first and the own checks run while it does.
signoff_start=$SECONDS
signoff run "$config" -j 8 "${record[@]}" > "$out/signoff.log" 2>&1 &
signoff_pid=$!
# The strict antenna check reads the GDS for about half an hour on 4 threads,
# beside sign-off and the other own checks.
step_background antenna-strict make antenna-strict

# -----------------------------------------------------------------------------
# Own checks on the final layout, each with the bad input it must fail
# -----------------------------------------------------------------------------
step clock-checks make -k clock-checks
step cell-lists make cell-lists
step clock-check-cases make backend-check-cases
step floorplan-final env CHECK_ODB=build/flow/final.odb openroad -no_init -no_splash -exit checks/floorplan.tcl
step scan-shift scripts/scan_shift.sh final --selftest
step xcheck scripts/xcheck.sh --selftest
step formal make formal
step formal-mutants make formal-mutants
step views make views
step views-cases make views-check-cases
run_name="${RUN_NAME:-make signoff} (commit $(git rev-parse --short HEAD))"
step rc-check make rc-check RUN_NAME="$run_name"
step margins make margins-check RUN_NAME="$run_name"
step hold-cells make hold-cells
step antenna-strict-cases make antenna-strict-cases
wait_step antenna-strict

# -----------------------------------------------------------------------------
# Sign-off verdict
# -----------------------------------------------------------------------------
wait "$signoff_pid"
signoff_status=$?
verdict=$(grep -E '^SIGNOFF ' "$out/signoff.log" | tail -n 1)
echo "${verdict:-signoff: no verdict line in $out/signoff.log}"
case $verdict in
    "SIGNOFF PASS"* | "SIGNOFF OPEN"*)
        passed=$((passed + 1))
        echo "PASS  signoff  ($((SECONDS - signoff_start)) s, exit $signoff_status)" ;;
    *)
        failed=$((failed + 1))
        echo "FAIL  signoff  ($((SECONDS - signoff_start)) s, exit $signoff_status), last lines of $out/signoff.log:"
        tail -n 25 "$out/signoff.log" | sed 's/^/      /' ;;
esac

echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
