#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous integration checks, one line each
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/derby_dmap.toml
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# One step: its name, then its command. Its log is kept under build/ci.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/      /'
    fi
}

# -----------------------------------------------------------------------------
# Function: lock, design, testbench, mutants and coverage
# -----------------------------------------------------------------------------
step function signoff run "$config" --only lock,design,bench,mutants,coverage --out "$out/signoff_function" -j 6

# -----------------------------------------------------------------------------
# Own RTL check: four-state simulation and its broken cases
# -----------------------------------------------------------------------------
step xcheck scripts/xcheck.sh --selftest

# -----------------------------------------------------------------------------
# Flow through global placement, floorplan check and its damaged case
# -----------------------------------------------------------------------------
step flow make ci-flow

# -----------------------------------------------------------------------------
# Early sign-off of the placed database
# -----------------------------------------------------------------------------
step early signoff run "$config" --early build/flow/global_place.odb --out "$out/signoff_early" -j 6

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
