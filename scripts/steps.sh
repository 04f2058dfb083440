# =============================================================================
# steps.sh : one line for each step of a check script, with its log kept
# =============================================================================
# Sourced by scripts/ci.sh and scripts/signoff.sh, which set $out first.

passed=0
failed=0

# One step: its name, then its command. Its log is kept as $out/NAME.log.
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
