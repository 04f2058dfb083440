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
    "$@" > "$out/$name.log" 2>&1
    judge "$name" $? "$start"
}

# A step started in the background: its name, then its command. wait_step
# NAME judges it.
declare -A step_pids step_starts
step_background() {
    local name=$1
    shift
    step_starts[$name]=$SECONDS
    "$@" > "$out/$name.log" 2>&1 &
    step_pids[$name]=$!
}
wait_step() {
    wait "${step_pids[$1]}"
    judge "$1" $? "${step_starts[$1]}"
}

# Counts and prints a step's result: its name, exit status and start time.
judge() {
    local name=$1 status=$2 start=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/      /'
    fi
}
