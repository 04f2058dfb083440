#!/usr/bin/env bash
# =============================================================================
# saturation.sh : saturation proofs and their mutated-bound cases
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

root=build/formal
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    formal/sg13g2_slgcp_1.sv
)
for tool in sby yosys yosys-smtbmc z3 verilator python3 timeout; do
    command -v "$tool" >/dev/null || { echo "saturation: $tool is not installed"; exit 1; }
done
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "saturation: $model is missing"; exit 1; }
done

# -----------------------------------------------------------------------------
# Mutated bounds
# -----------------------------------------------------------------------------
# Each case names its unit, the check that must fail, and the sed edit.
cases=(
    "tdev|rtl/dmap_octave_tdev.sv|formal/dmap_octave_tdev_saturation.sby|s/result <= '1;/result <= 48'hFFFF_FFFF_FFFE;/"
    "terms|rtl/dmap_octave_terms.sv|formal/dmap_octave_terms_saturation.sby|s/next_value <= '1;/next_value <= 32'hFFFF_FFFE;/"
    "dpll|rtl/dmap_dpll.sv|integrator|s/integ_saturated = {integ_sum\[48\], {47{~integ_sum\[48\]}}};/integ_saturated = {~integ_sum[48], {47{integ_sum[48]}}};/"
)

# Copy of a unit with one edit, which must change exactly one line
mutate() {
    local name=$1 unit=$2 edit=$3 dir=$root/mutants/$1
    mkdir -p "$dir"
    sed "$edit" "$unit" > "$dir/$(basename "$unit")"
    if [ "$(diff "$unit" "$dir/$(basename "$unit")" | grep -c '^>')" != 1 ]; then
        echo "saturation: the $name edit does not apply to $unit" >&2
        return 1
    fi
    echo "$dir/$(basename "$unit")"
}

# -----------------------------------------------------------------------------
# Proof: one task of an sby file, optionally on a mutated unit
# -----------------------------------------------------------------------------
# Prints the task's status: PASS, FAIL, or anything else for a run that
# decided nothing (UNKNOWN, TIMEOUT, ERROR, or no status at all).
prove() {
    local name=$1 config=$2 task=$3 unit=${4:-} mutant=${5:-}
    local dir=$root/$name/$task start=$SECONDS status
    mkdir -p "$root/$name"
    if [ -n "$mutant" ]; then
        sed "s#^$unit\$#$mutant#" "$config" > "$root/$name/$(basename "$config")"
        config=$root/$name/$(basename "$config")
    fi
    timeout 3600 sby -f -d "$dir" "$config" "$task" > "$root/$name/$task.log" 2>&1
    status=$(awk 'NR == 1 {print $1}' "$dir/status" 2>/dev/null)
    echo "  $name $task: ${status:-NO STATUS} ($((SECONDS - start)) s)" >&2
    echo "${status:-NONE}"
}

# -----------------------------------------------------------------------------
# Integrator run of the bench, optionally on a mutated DPLL
# -----------------------------------------------------------------------------
# Returns 0 when the run and its replay through the model pass, 1 when
# either fails, and 2 when the bench cannot be built or gives no verdict.
integrator() {
    local name=$1 mutant=${2:-} dir=$root/$1 start=$SECONDS files verdict
    rm -rf "$dir"
    mkdir -p "$dir"
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    [ -n "$mutant" ] && files=${files//rtl\/dmap_dpll.sv/$mutant}
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --build-jobs 3 --Mdir "$dir/obj" \
            --top-module derby_dmap_tb -o bench "${models[@]}" $files tb/derby_dmap_tb.sv > "$dir/build.log" 2>&1; then
        echo "  $name: the bench does not build, see $dir/build.log" >&2
        return 2
    fi
    timeout 300 "$dir/obj/bench" +test=integrator +period_ns=8.695 > "$dir/run.log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$dir/run.log" | tail -n 1)
    grep "^BENCH FAIL" "$dir/run.log" | head -n 3 | sed "s/^/  $name: /" >&2
    python3 formal/integrator_replay.py "$dir/run.log" | sed "s/^/  $name: /" >&2
    local replay=${PIPESTATUS[0]}
    echo "  $name: ${verdict:-no verdict} ($((SECONDS - start)) s)" >&2
    case $verdict in
        "BENCH PASS") [ "$replay" -eq 0 ] && return 0 || return 1 ;;
        "BENCH FAIL"*) return 1 ;;
        *) return 2 ;;
    esac
}

# -----------------------------------------------------------------------------
# Proofs on the RTL
# -----------------------------------------------------------------------------
if [ "${1:-}" != "--mutants" ]; then
    failed=0
    for config in formal/dmap_octave_tdev_saturation.sby formal/dmap_octave_terms_saturation.sby; do
        name=$(basename "$config" .sby)
        for task in prove cover; do
            status=$(prove "$name" "$config" "$task")
            [ "$status" = PASS ] || failed=$((failed + 1))
        done
    done
    if [ "$failed" -eq 0 ]; then
        echo "FORMAL PASS"
    else
        echo "FORMAL FAIL: $failed of 4 tasks not passed"
        exit 1
    fi
    exit 0
fi

# -----------------------------------------------------------------------------
# Mutated bounds: the integrator run must pass on the RTL and every check
# must fail on its mutated copy
# -----------------------------------------------------------------------------
failed=0
integrator integrator
status=$?
if [ "$status" -ne 0 ]; then
    echo "saturation mutants: the integrator run fails on the RTL"
    failed=$((failed + 1))
fi
for entry in "${cases[@]}"; do
    IFS='|' read -r name unit check edit <<< "$entry"
    mutant=$(mutate "$name" "$unit" "$edit") || { failed=$((failed + 1)); continue; }
    if [ "$check" = integrator ]; then
        integrator "mutant_$name" "$mutant"
        status=$?
        case $status in
            1) result=FAIL ;;
            0) result=PASS ;;
            *) result=NONE ;;
        esac
    else
        result=$(prove "mutant_$name" "$check" prove "$unit" "$mutant")
    fi
    case $result in
        FAIL) echo "saturation mutants: $name fails as it must" ;;
        PASS) echo "saturation mutants: $name passes but must fail"; failed=$((failed + 1)) ;;
        *)    echo "saturation mutants: $name decided nothing ($result)"; failed=$((failed + 1)) ;;
    esac
done
if [ "$failed" -eq 0 ]; then
    echo "SATURATION MUTANTS PASS"
else
    echo "SATURATION MUTANTS FAIL"
    exit 1
fi
