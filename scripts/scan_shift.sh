#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : gate-level shift test of every scan chain
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

stage=detail_place
selftest=0
for argument in "$@"; do
    case $argument in
        detail_place | final) stage=$argument ;;
        --selftest) selftest=1 ;;
        *) echo "usage: scripts/scan_shift.sh [detail_place|final] [--selftest]"; exit 2 ;;
    esac
done

flow_dir=${FLOW_DIR:-build/flow}
root=build/scan_shift/$stage
odb=$flow_dir/$stage.odb
chain_report=$flow_dir/reports/scan_chains.txt
chain_lists=$flow_dir/scan_chains.txt
broken_case=tests/cases/scan_shift_broken_chain.py
margin=100
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
stdcell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------
for tool in openroad iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "scan_shift: $tool is not installed"; exit 2; }
done
for file in "$odb" "$chain_report" "$chain_lists" "$stdcell_model" "${models[@]}" tests/scan_shift_tb.sv "$broken_case"; do
    [ -f "$file" ] || { echo "scan_shift: $file is missing"; exit 2; }
done
if [ "$chain_report" -nt "$odb" ]; then
    echo "scan_shift: note: $chain_report is newer than $odb"
fi
rm -rf "$root"
mkdir -p "$root"

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------
# The report gives one line per chain, and the member lists must agree with
# it. Chains 0 to 6 must be on clk_core and chain 7 on clk_reg.
plusargs=$(python3 - "$chain_report" "$chain_lists" << 'EOF'
import re
import sys

report, lists = sys.argv[1:3]
domains = {"clk_core": 0, "clk_reg": 1}
planned = {chain: "clk_core" for chain in range(7)} | {7: "clk_reg"}

chains = {}
for number, line in enumerate(open(report), 1):
    if not line.strip():
        continue
    match = re.fullmatch(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+\S+ \.\. \S+\s*", line)
    if not match:
        sys.exit(f"scan_shift: {report}:{number}: unparsed line '{line.strip()}'")
    chain, clock, length = int(match[1]), match[2], int(match[3])
    if chain in chains:
        sys.exit(f"scan_shift: {report}: chain {chain} is listed twice")
    if planned.get(chain) != clock:
        sys.exit(f"scan_shift: {report}: chain {chain} is on {clock}, planned on {planned.get(chain)}")
    if length < 1:
        sys.exit(f"scan_shift: {report}: chain {chain} is empty")
    chains[chain] = (clock, length)
if sorted(chains) != sorted(planned):
    sys.exit(f"scan_shift: {report}: chains {sorted(chains)} found, 0 to 7 expected")

members = {}
current = None
for number, line in enumerate(open(lists), 1):
    line = line.strip()
    match = re.fullmatch(r"chain (\d+) (\w+)", line)
    if match:
        current = int(match[1])
        members[current] = 0
    elif current is None or not line:
        sys.exit(f"scan_shift: {lists}:{number}: unparsed line '{line}'")
    else:
        members[current] += 1
for chain, (clock, length) in sorted(chains.items()):
    if members.get(chain) != length:
        sys.exit(f"scan_shift: chain {chain} has {length} flops in {report} and {members.get(chain)} in {lists}")

print(" ".join(f"+length{chain}={length} +domain{chain}={domains[clock]}" for chain, (clock, length) in sorted(chains.items())))
EOF
) || exit 2

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
cat > "$root/write_netlist.tcl" << 'EOF'
read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_NETLIST)
EOF
if ! SCAN_SHIFT_ODB=$odb SCAN_SHIFT_NETLIST=$root/netlist.v \
        openroad -no_init -no_splash -threads 2 -exit "$root/write_netlist.tcl" > "$root/write_netlist.log" 2>&1 \
        || [ ! -s "$root/netlist.v" ]; then
    tail -20 "$root/write_netlist.log"
    echo "scan_shift: no netlist written from $odb"
    exit 2
fi

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit's flops switch Q in the same time step as the clock edge, so a flop
# behind more clock buffers than its neighbour can take the neighbour's new
# value. Every flop and latch output gets 0.1 ns in a run-time copy of the
# models to avoid that race.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$stdcell_model" > "$root/sg13g2_stdcell_delayed_q.v"
if ! grep -q 'buf #(0.1) (Q, ' "$root/sg13g2_stdcell_delayed_q.v"; then
    echo "scan_shift: no flop output found in $stdcell_model"
    exit 2
fi
models=("$root/sg13g2_stdcell_delayed_q.v" "${models[@]}")

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# One simulation: its name and netlist. Exit status 0 passes, 1 fails and 2
# could not run.
simulate() {
    local name=$1 netlist=$2 dir=$root/$1
    mkdir -p "$dir"
    # the kit's cell models give a "sorry" for each conditional timing path, which is not used here
    if ! iverilog -g2012 -s scan_shift_tb -o "$dir/sim" tests/scan_shift_tb.sv "$netlist" "${models[@]}" \
            > "$dir/compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$dir/compile.log" | head -20
        echo "scan_shift: $name does not compile"
        return 2
    fi
    # shellcheck disable=SC2086
    timeout 900 vvp -n "$dir/sim" +margin=$margin $plusargs > "$dir/sim.log" 2>&1 || true
    if [ "$(grep -c '^scan_shift: chain [0-9]' "$dir/sim.log")" != 8 ]; then
        grep '^scan_shift:' "$dir/sim.log" | head -20
        echo "scan_shift: $name did not finish, see $dir/sim.log"
        return 2
    fi
    case $(grep -E '^SCAN_SHIFT (PASS|FAIL)$' "$dir/sim.log" | tail -n 1) in
        "SCAN_SHIFT PASS") return 0 ;;
        "SCAN_SHIFT FAIL") return 1 ;;
        *) echo "scan_shift: $name gave no verdict"; return 2 ;;
    esac
}

# Per-chain table of one simulation
show() {
    local name=$1
    echo "$name ($stage, margin $margin):"
    printf "  %-6s %-9s %7s  %s\n" chain clock length result
    awk '/^scan_shift: chain [0-9]/ {
        result = ($15 == "PASS") ? "pass" : sprintf("FAIL: %d mismatched and %d unknown of %d from pulse %d,", $10, $12, $8, $14)
        for (field = 16; field <= NF; field++) result = result " " $field
        printf "  %-6s %-9s %7s  %s\n", $3, $4, $6, result
    }' "$root/$name/sim.log"
    grep '^scan_shift: [0-9]* cycles' "$root/$name/sim.log" | sed 's/^scan_shift: /  /'
}

if [ "$selftest" = 0 ]; then
    status=0
    simulate netlist "$root/netlist.v" || status=$?
    [ "$status" = 2 ] && exit 2
    show netlist
    [ "$status" = 0 ] && echo "SCAN_SHIFT PASS" || { echo "SCAN_SHIFT FAIL"; exit 1; }
    exit 0
fi

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# The real netlist must pass, and the broken copy must fail on exactly the
# chains that its case damaged. Both run at once.
damaged=$(python3 "$broken_case" "$root/netlist.v" "$root/broken_chain.v" | sed -n 's/^damaged chains: //p') || true
if [ -z "$damaged" ] || [ ! -s "$root/broken_chain.v" ]; then
    echo "scan_shift selftest: $broken_case does not apply"
    exit 2
fi

simulate netlist "$root/netlist.v" &
real_job=$!
simulate broken_chain "$root/broken_chain.v" &
broken_job=$!
real_status=0
broken_status=0
wait "$real_job" || real_status=$?
wait "$broken_job" || broken_status=$?

[ "$real_status" != 2 ] && show netlist
[ "$broken_status" != 2 ] && show broken_chain
if [ "$real_status" != 0 ]; then
    echo "scan_shift selftest: the netlist does not pass"
    exit "$real_status"
fi
if [ "$broken_status" != 1 ]; then
    [ "$broken_status" = 0 ] && echo "scan_shift selftest: $broken_case passes but must fail"
    echo "SCAN_SHIFT SELFTEST FAIL"
    exit 1
fi
failing=$(awk '/^scan_shift: chain [0-9]/ && $15 != "PASS" { printf "%s ", $3 }' "$root/broken_chain/sim.log")
if [ "${failing% }" != "$damaged" ]; then
    echo "scan_shift selftest: $broken_case damaged chains $damaged, but chains ${failing% } fail"
    echo "SCAN_SHIFT SELFTEST FAIL"
    exit 1
fi
echo "scan_shift selftest: $broken_case fails on chains $damaged as it must"
echo "SCAN_SHIFT SELFTEST PASS"
