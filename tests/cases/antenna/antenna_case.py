"""Builds the bad and good inputs of the strict antenna check.

Usage: $PYTHON_EXE tests/cases/antenna/antenna_case.py OUT_DIR

Each case is a top cell, antenna_case, with one sg13g2_inv_1 and one
sg13g2_antennanp from the kit's cell GDS, read at run time. The inverter's
input is wired to a 400 um Metal2 line (80 um2 against a gate of about
0.24 um2, a ratio far above 200). In bad.gds the diode joins that line only
through Metal3, so that during the Metal2 step the gate has no diode: the
kit's own deck passes it, the strict check must fail it. In good.gds the
diode joins the line on Metal2 itself, and the strict check must pass it.
Both files are generated and written outside the repository.
"""

import os
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
LINE = 400.0  # um of Metal2 on the inverter's input
DIODE_X = 402.0  # um, the diode's origin


def build(path, diode_on_metal2):
    kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    kit = db.Layout()
    kit.read(kit_gds)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_case")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", DIODE_X)):
        source = kit.cell(name)
        if source is None:
            raise SystemExit(f"antenna case: {name} is not in {kit_gds}")
        copy = layout.create_cell(name)
        copy.copy_tree(source)
        top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(x, 0.0)))
    layers = {name: layout.layer(*spec) for name, spec in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    # Via1 on the inverter's input pin (Metal1 0.31..0.625 x 1.52..1.85),
    # then the Metal2 line to the east.
    box("Via1", 0.37, 1.59, 0.56, 1.78)
    box("Metal2", 0.32, 1.54, LINE, 1.83)
    # Via1 on the diode's pin (Metal1 0.38..0.63 x 1.13..2.68)
    diode_via = (DIODE_X + 0.41, 1.80, DIODE_X + 0.60, 1.99)
    box("Via1", *diode_via)
    if diode_on_metal2:
        box("Metal2", LINE - 1.0, 1.54, DIODE_X + 0.65, 2.04)
    else:
        # A Metal2 island on the diode, a Via2 on it and one at the line's
        # end, joined by Metal3.
        box("Metal2", DIODE_X + 0.36, 1.75, DIODE_X + 0.65, 2.64)
        box("Via2", DIODE_X + 0.41, 2.40, DIODE_X + 0.60, 2.59)
        box("Via2", LINE - 0.60, 1.59, LINE - 0.41, 1.78)
        box("Metal3", LINE - 0.65, 1.54, DIODE_X + 0.65, 2.64)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: antenna_case.py OUT_DIR")
    os.makedirs(sys.argv[1], exist_ok=True)
    build(os.path.join(sys.argv[1], "bad.gds"), diode_on_metal2=False)
    build(os.path.join(sys.argv[1], "good.gds"), diode_on_metal2=True)


if __name__ == "__main__":
    main()
