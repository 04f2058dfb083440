#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state Icarus simulation of derby_dmap
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

root=build/xcheck
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "xcheck: $tool is not installed"; exit 1; }
done
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "xcheck: $model is missing"; exit 1; }
done

# One simulation: its name, then the optional script that breaks a copy of the RTL
simulate() {
    local name=$1 broken=${2:-} dir=$root/$1
    rm -rf "$dir"
    mkdir -p "$dir"
    local files
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    if [ -n "$broken" ]; then
        mkdir -p "$dir/rtl"
        cp rtl/*.sv "$dir/rtl/"
        python3 "$broken" "$dir/rtl" || { echo "xcheck: $broken does not apply"; return 2; }
        files=${files//rtl\//$dir/rtl/}
    fi
    # the kit's cell models give a "sorry" for each timing path, which is not used here
    if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$dir/sim" $files "${models[@]}" tests/xcheck_tb.sv \
            > "$dir/compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$dir/compile.log"
        echo "xcheck: $name does not compile"
        return 2
    fi
    timeout 600 vvp -n "$dir/sim" > "$dir/sim.log" 2>&1 || true
    grep "^xcheck:" "$dir/sim.log" | sed "s/^/  $name: /"
    [ "$(grep -E "^XCHECK (PASS|FAIL)" "$dir/sim.log" | tail -n 1)" = "XCHECK PASS" ]
}

if [ "${1:-}" = "--selftest" ]; then
    simulate rtl || { echo "xcheck selftest: the RTL fails"; exit 1; }
    for broken in tests/cases/xcheck_*.py; do
        status=0
        simulate "$(basename "$broken" .py)" "$broken" || status=$?
        case $status in
            0) echo "xcheck selftest: $broken passes but must fail"; exit 1 ;;
            1) echo "xcheck selftest: $broken fails as it must" ;;
            *) echo "xcheck selftest: $broken could not run"; exit 1 ;;
        esac
    done
    echo "XCHECK SELFTEST PASS"
elif [ -n "${1:-}" ]; then
    simulate "$(basename "$1" .py)" "$1" && echo "XCHECK PASS" || { echo "XCHECK FAIL"; exit 1; }
else
    simulate rtl && echo "XCHECK PASS" || { echo "XCHECK FAIL"; exit 1; }
fi
