#!/usr/bin/env bash
# =============================================================================
# eco_repeat.sh : two ECO runs on one routed database must give one layout
# =============================================================================
# Usage: scripts/eco_repeat.sh [--selftest] [ROUTE_ODB] [FIRST_ECO_ODB]
#
# Runs flow/eco.tcl on ROUTE_ODB (build/flow/route.odb by default) in
# build/eco_repeat/a, and in build/eco_repeat/b as well unless FIRST_ECO_ODB
# names the result of another ECO run on the same routed database, which may
# still be running, at the thread count that the ECO pins. Each result (eco.odb, or eco_failed.odb
# where the ECO stopped on a violation left) is written as DEF, and the two
# DEFs must match byte for byte. With --selftest the comparison must first
# fail on a copy of the first DEF with one component moved by one site.
# Hours long (one ECO run), outside CI.
set -uo pipefail
cd "$(dirname "$0")/.."

selftest=0
arguments=()
for argument in "$@"; do
    case $argument in
        --selftest) selftest=1 ;;
        -*) echo "usage: scripts/eco_repeat.sh [--selftest] [ROUTE_ODB] [FIRST_ECO_ODB]"; exit 2 ;;
        *) arguments+=("$argument") ;;
    esac
done
route_odb=$(realpath "${arguments[0]:-build/flow/route.odb}")
first_odb=${arguments[1]:-}
[ -n "$first_odb" ] && first_odb=$(realpath "$first_odb")
out=build/eco_repeat
tech=$(realpath "$(dirname "$route_odb")/tech")
for file in "$route_odb" "$tech/cells.tcl"; do
    [ -e "$file" ] || { echo "FAIL  eco_repeat: $file is missing"; exit 1; }
done

# One ECO run in its own flow folder; prints the database that it left.
run_eco() {
    local dir=$out/$1
    rm -rf "$dir"
    mkdir -p "$dir"
    ln -s "$tech" "$dir/tech"
    ln -s "$route_odb" "$dir/route.odb"
    FLOW_DIR=$dir openroad -no_init -no_splash -exit flow/eco.tcl > "$dir/eco.log" 2>&1
    echo "eco run $1: exit $?, $(grep -m1 '^after the rounds' "$dir/reports/eco.txt" 2>/dev/null || echo 'no closing line')" >&2
}

result_odb() {
    local dir=$out/$1
    if [ -f "$dir/eco.odb" ]; then echo "$dir/eco.odb"; elif [ -f "$dir/eco_failed.odb" ]; then echo "$dir/eco_failed.odb"; fi
}

write_def() {
    echo "read_db $1; write_def $2" | openroad -no_init -no_splash -exit > "$2.log" 2>&1
    [ -s "$2" ] && grep -q '^COMPONENTS [1-9]' "$2"
}

# The verdict: both DEFs present, with components, and equal.
compare() {
    if ! grep -q '^COMPONENTS [1-9]' "$1" || ! grep -q '^COMPONENTS [1-9]' "$2"; then
        echo "FAIL  eco_repeat: a DEF without components ($1, $2)"
        return 1
    fi
    if cmp -s "$1" "$2"; then
        echo "PASS  eco_repeat: $1 and $2 are equal ($(grep -m1 '^COMPONENTS' "$1"))"
        return 0
    fi
    echo "FAIL  eco_repeat: $1 and $2 differ in $(diff "$1" "$2" | grep -c '^[<>]') lines, the first:"
    diff "$1" "$2" | head -8 | sed 's/^/      /'
    return 1
}

mkdir -p "$out"
# An earlier ECO may still be running beside this one: its result, eco.odb
# or eco_failed.odb beside it, is awaited until no process holds it open,
# for at most four hours.
await_first() {
    local waited=0
    while [ "$waited" -lt 14400 ]; do
        for candidate in "$first_odb" "$(dirname "$first_odb")/eco_failed.odb"; do
            if [ -f "$candidate" ] && ! fuser -s "$candidate" 2>/dev/null; then
                echo "$candidate"
                return
            fi
        done
        sleep 60
        waited=$((waited + 60))
    done
}

if [ -n "$first_odb" ]; then
    run_eco b
    first=$(await_first)
else
    run_eco a &
    run_eco b &
    wait
    first=$(result_odb a)
fi
second=$(result_odb b)
if [ -z "$first" ] || [ -z "$second" ]; then
    echo "FAIL  eco_repeat: a run left no database (first: ${first:-none}, second: ${second:-none})"
    exit 1
fi
if [ "$(basename "$first")" != "$(basename "$second")" ]; then
    echo "FAIL  eco_repeat: one run stopped on a violation and the other did not ($first, $second)"
    exit 1
fi
write_def "$first" "$out/first.def" && write_def "$second" "$out/second.def" \
    || { echo "FAIL  eco_repeat: writing a DEF failed (logs $out/*.def.log)"; exit 1; }

if [ "$selftest" -eq 1 ]; then
    # A component one site (0.48 um) to the east must be told apart.
    awk 'done == 0 && /^ *- .* (PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/ {
            match($0, /\( [0-9-]+ /); x = substr($0, RSTART + 2, RLENGTH - 3)
            sub(/\( [0-9-]+ /, "( " (x + 480) " "); done = 1 } { print }' \
        "$out/first.def" > "$out/moved.def"
    if compare "$out/first.def" "$out/moved.def" > "$out/selftest.txt"; then
        echo "FAIL  eco_repeat: the comparison passed a DEF with a moved component"
        exit 1
    fi
    echo "eco_repeat: the comparison failed a DEF with a moved component, as it must"
fi
compare "$out/first.def" "$out/second.def"
