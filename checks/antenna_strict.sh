#!/usr/bin/env bash
# =============================================================================
# antenna_strict.sh : the kit's antenna deck, with diodes and drivers counted
#                     only from the metal that joins them, on a GDS
# =============================================================================
# Usage: checks/antenna_strict.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck counts a net's diode or driver at every metal step
# once any layer joins it, so a gate whose Metal2 reaches its driver only
# through Metal3 passes there. This check runs a copy of that deck, written
# into OUT_DIR at run time, in which a layer's metal counts for nothing only
# where a diffusion of over 0.16 um2 (a diode or a driver) is joined through
# that layer and the ones below, and never otherwise. It reads the gates
# inside the SRAMs from their GDS, which check_antennas does not see.
#
# Verdict: every marker is listed in OUT_DIR/antenna_strict.txt with its
# cumulative ratio. The check fails on any metal-ratio marker above 220 (the
# ratio that may stand under this deck; the technology LEF's limit is 200),
# on any other marker, and where the deck cannot be written, does not run to
# its last rule, or leaves no report. KLayout uses 4 threads.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
    echo "usage: checks/antenna_strict.sh GDS TOPCELL OUT_DIR"
    exit 2
fi
gds=$1
topcell=$2
out=$3
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

if [ ! -f "$gds" ]; then echo "antenna_strict: FAIL, no GDS at $gds"; exit 1; fi
if [ ! -f "$decks/antenna.drc" ]; then echo "antenna_strict: FAIL, no antenna deck at $decks"; exit 1; fi
mkdir -p "$out"
# KLayout takes a relative report path from the input's folder.
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log" "$out/antenna_strict.txt"

# The diode flag is dropped, and each layer's ratio is taken only where no
# diffusion is joined so far. Each edit must match exactly where expected:
# a changed deck stops the check.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
edits=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [ "$edits" -ne 4 ] \
    || ! grep -q "put('has_diode', 0)" "$out/strict.drc" \
    || ! grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" \
    || ! grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc"; then
    echo "antenna_strict: FAIL, the kit's antenna deck did not take the expected edits ($edits lines changed)"
    exit 1
fi

start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd threads=4 > "$out/klayout.log" 2>&1
status=$?
echo "antenna_strict: klayout exit $status after $((SECONDS - start)) s on $gds"
if [ "$status" -ne 0 ] || ! grep -q "Executing rule Ant.i" "$out/klayout.log" || [ ! -s "$out/antenna.lyrdb" ]; then
    echo "antenna_strict: FAIL, the deck did not run to its last rule; last lines of $out/klayout.log:"
    tail -n 15 "$out/klayout.log"
    exit 1
fi
"$python" checks/antenna_report.py "$out/antenna.lyrdb" "$topcell" "$out/antenna_strict.txt"
