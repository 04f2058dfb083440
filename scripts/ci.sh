#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous integration checks, one line each
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/derby_dmap.toml
out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# -----------------------------------------------------------------------------
# Function: lock, design, testbench, mutants and coverage
# -----------------------------------------------------------------------------
step function signoff run "$config" --only lock,design,bench,mutants,coverage --out "$out/signoff_function" -j 6

# -----------------------------------------------------------------------------
# Own RTL check: four-state simulation and its broken cases
# -----------------------------------------------------------------------------
step xcheck scripts/xcheck.sh --selftest

# -----------------------------------------------------------------------------
# Own layout check: the strict antenna deck on its bad and good layouts
# -----------------------------------------------------------------------------
step antenna-cases make antenna-strict-cases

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
