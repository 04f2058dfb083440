#!/usr/bin/env python3
# =============================================================================
# integrator_replay.py : integrator run replayed through the reference model
# =============================================================================
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
from dmap_model import MASK48, dpll_update, signed  # noqa: E402

KP = 16
KI = 0
FREQ_INIT = 0xFFFF_FFFF
LINE = re.compile(r"^integrator update (\d+): w (\w+) phase (\w+) integ (\w+) word (\w+) integ_next (\w+)$")


def main(path):
    updates = 0
    overflows = 0
    failures = 0
    for text in pathlib.Path(path).read_text().splitlines():
        match = LINE.match(text)
        if not match:
            continue
        w, phase, integ, word, integ_next = (int(field, 16) for field in match.groups()[1:])
        integ = signed(integ, 48)
        model_phase, model_integ, model_word = dpll_update(w, phase, integ, True, KP, KI, FREQ_INIT)
        error = signed(((w & 0xFFFFFF) << 24) - phase, 48)
        if not -(1 << 47) <= integ + (error >> KI) < 1 << 47:
            overflows += 1
        if model_word != word or model_integ & MASK48 != integ_next:
            failures += 1
            print(f"update {match.group(1)}: bench word {word:08x} integ {integ_next:012x}, "
                  f"model word {model_word:08x} integ {model_integ & MASK48:012x}")
        updates += 1
    print(f"integrator replay: {updates} updates, {overflows} with I + s overflowing, {failures} differing")
    return 0 if updates and overflows and not failures else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
