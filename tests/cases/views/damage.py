# =============================================================================
# damage.py : damaged copies of the hand-off views
# =============================================================================
# Usage: python3 tests/cases/views/damage.py moved_pin|shifted_arc|wrong_supply|broken_parasitics
# Writes $FLOW_DIR/cases/views_<case>/ with links to the views of
# $FLOW_DIR/views and one damaged view in their place.

import os
import re
import sys

flow_dir = os.environ["FLOW_DIR"]
views = os.path.abspath(os.path.join(flow_dir, "views"))
case = sys.argv[1]
target = os.path.join(flow_dir, "cases", f"views_{case}")
design = "derby_dmap"

os.makedirs(target, exist_ok=True)
for name in os.listdir(target):
    os.remove(os.path.join(target, name))
for name in os.listdir(views):
    if os.path.isfile(os.path.join(views, name)):
        os.symlink(os.path.join(views, name), os.path.join(target, name))


def rewrite(name, text):
    os.remove(os.path.join(target, name))
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)


def read(name):
    with open(os.path.join(views, name)) as handle:
        return handle.read()


# First pin on the west edge, moved to the east edge
if case == "moved_pin":
    lef = read(f"{design}.lef")
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", lef).group(1))
    pin = re.search(r"PIN (\S+)\n(?:(?!\s*END).*\n)*?\s+RECT\s+0 ([\d.]+) ([\d.]+) ([\d.]+) ;", lef)
    if not pin:
        sys.exit("no pin on the west edge")
    depth = float(pin.group(3))
    moved = f"RECT  {width - depth:.3f} {pin.group(2)} {width:g} {pin.group(4)} ;"
    start = pin.start(0) + pin.group(0).rindex("RECT")
    lef = lef[:start] + moved + lef[pin.end(0):]
    rewrite(f"{design}.lef", lef)
    print(f"{pin.group(1)} moved to the east edge")

# First setup constraint of the slow model, 200 ps later
elif case == "shifted_arc":
    model = read(f"{design}_slow.lib")
    arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', model)
    if not arc:
        sys.exit("no setup arc in the slow model")
    shifted = f"{float(arc.group(1)) + 0.200:.5f}"
    model = model[:arc.start(1)] + shifted + model[arc.end(1):]
    rewrite(f"{design}_slow.lib", model)
    print(f"setup constraint {arc.group(1)} ns made {shifted} ns")

# First VDD pin of the supplies netlist on VSS
elif case == "wrong_supply":
    netlist = read(f"{design}_supplies.v")
    netlist = netlist.replace(".VDD(VDD)", ".VDD(VSS)", 1)
    rewrite(f"{design}_supplies.v", netlist)
    print("first VDD pin tied to VSS")

# Fast SPEF cut in half and the shift SDC missing
elif case == "broken_parasitics":
    spef = read(f"{design}_fast.spef")
    rewrite(f"{design}_fast.spef", spef[:len(spef) // 2])
    os.remove(os.path.join(target, f"{design}_shift.sdc"))
    print("fast SPEF cut at half its length, shift SDC removed")

else:
    sys.exit(f"unknown case {case}")
