# =============================================================================
# layout_image.py : floorplan picture of a placed or routed DEF
# =============================================================================
# Usage: $PYTHON_EXE flow/layout_image.py DEF PNG

import fnmatch
import os
import re
import sys

import numpy
import klayout.db as kdb
import klayout.lay as klay


def fail(message):
    sys.exit(f"layout_image: {message}")


if len(sys.argv) != 3:
    fail("usage: layout_image.py DEF PNG")
def_file, png_file = sys.argv[1], sys.argv[2]
if not os.path.isfile(def_file):
    fail(f"no DEF file {def_file}")

# -----------------------------------------------------------------------------
# Cell sizes from the kit
# -----------------------------------------------------------------------------
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]

sizes = {}
classes = {}
outputs = set()
sites = {}
for path in lef_files:
    macro = site = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, site = words[1], None
        elif words[0] == "SITE" and len(words) == 2:
            macro, site = None, words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "CLASS" and macro:
            classes[macro] = "SPACER" if "SPACER" in words else words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
            outputs.add((macro, pin))
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
            if macro:
                sizes[macro] = size
            elif site:
                sites[site] = size

# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------
units = None
die = None
rows = []
components = {}
regions = {}
groups = []
clock_pins = []
found = set()


def corners(text):
    return [kdb.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


section = None
statement = ""
for line in open(def_file):
    words = line.split()
    if not words:
        continue

    # Header statements
    if section is None:
        if words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "NETS"):
            section = words[0]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = corners(line)
            die = kdb.Polygon(kdb.Box(*points) if len(points) == 2 else points)
        elif words[0] == "ROW":
            rows.append(words)
        continue
    if words[0] == "END" and words[1:2] == [section]:
        found.add(section)
        section = None
        continue

    # Clock nets, routing skipped
    if section == "NETS":
        if words[0] == "-":
            net_pins, net_clock, connecting = [], False, True
        if connecting:
            head = line.split("+")[0]
            net_pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            connecting = "+" not in line
        if "USE CLOCK" in line:
            net_clock = True
        if words[-1] == ";" and net_clock:
            clock_pins += net_pins
        continue

    statement += " " + line.strip()
    if not statement.endswith(";"):
        continue
    words, statement = statement.split(), ""

    if section == "COMPONENTS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                components[words[1]] = (words[2], x, y, words[index + 5])
                break
    elif section == "REGIONS":
        text = " ".join(words)
        points = corners(text)
        boxes = [kdb.Box(*pair) for pair in zip(points[0::2], points[1::2])]
        regions[words[1]] = (boxes, "TYPE FENCE" in text)
    elif section == "GROUPS":
        members = words[2:words.index("+")] if "+" in words else words[2:-1]
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        groups.append((words[1], members, region))

# Required content
for name in ("COMPONENTS", "REGIONS", "GROUPS", "NETS"):
    if name not in found:
        fail(f"{def_file} has no complete {name} section")
if units is None or die is None or not rows:
    fail(f"{def_file} lacks UNITS, DIEAREA or ROW statements")
if any(words[2] not in sites for words in rows):
    fail(f"{def_file} has rows of a site that the LEF files do not define")
fences = {name: boxes for name, (boxes, fence) in regions.items() if fence}
if not fences:
    fail(f"{def_file} has no region of TYPE FENCE")
fence_groups = [group for group in groups if group[2] in fences]
if not fence_groups:
    fail(f"{def_file} has no group placed in a fence region")
unknown = {master for master, x, y, orient in components.values() if master not in sizes}
if unknown:
    fail(f"no LEF size for {', '.join(sorted(unknown))}")

# -----------------------------------------------------------------------------
# Floorplan geometry
# -----------------------------------------------------------------------------
fence_cells = set()
for name, members, region in fence_groups:
    for member in members:
        if "*" in member or "?" in member:
            fence_cells.update(fnmatch.filter(components, member))
        else:
            fence_cells.add(member)

# Core from the rows
core = kdb.Box()
for words in rows:
    site_width, site_height = sites[words[2]]
    x, y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
    width = max(step_x, round(site_width * units)) * (count_x - 1) + round(site_width * units)
    height = max(step_y, round(site_height * units)) * (count_y - 1) + round(site_height * units)
    core += kdb.Box(x, y, x + width, y + height)
row_height = round(sites[rows[0][2]][1] * units)

# Instance boxes
macros = []
cells = []
for name, (master, x, y, orient) in components.items():
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = kdb.Box(x, y, x + width, y + height)
    if classes.get(master) == "BLOCK":
        macros.append((name, box))
    elif classes.get(master) != "SPACER":
        cells.append((name, box))
if not cells:
    fail(f"{def_file} has no placed standard cells")

# A clock tree cell is one whose output pin drives a net of USE CLOCK.
clock_cells = {component for component, pin in clock_pins
               if component in components and (components[component][0], pin) in outputs}

# -----------------------------------------------------------------------------
# Cell area per bin
# -----------------------------------------------------------------------------
# Bins span whole rows, so the row pitch leaves no stripes in the shading.
rows_per_bin = 6
levels = 5
bin_height = rows_per_bin * row_height
bin_width = bin_height
columns = -(-core.width() // bin_width)
lines = -(-core.height() // bin_height)
logic_area = numpy.zeros((lines, columns))
fence_area = numpy.zeros((lines, columns))
for name, box in cells:
    centre = box.center()
    column = min(max((centre.x - core.left) // bin_width, 0), columns - 1)
    line = min(max((centre.y - core.bottom) // bin_height, 0), lines - 1)
    target = fence_area if name in fence_cells else logic_area
    target[line, column] += box.area()

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
width_px = 800
margin_px = 8
legend_px = 48
outline = die.bbox()
scale = outline.width() / (width_px - 2 * margin_px)
height_px = round(outline.height() / scale) + 2 * margin_px + legend_px
pad = round(margin_px * scale)
bottom = outline.top + pad - round(height_px * scale)
frame = kdb.Box(outline.left - pad, bottom, outline.right + pad, outline.top + pad)

layout = kdb.Layout()
layout.dbu = 1 / units
top = layout.create_cell("picture")
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def layer(fill, edge, pattern=0, width=1, style=0):
    number = layout.layers() + 1
    properties = klay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = fill
    properties.frame_color = edge
    properties.dither_pattern = pattern
    properties.width = width
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(layout.layer(number, 0))


# Colours
logic_shades = [0xdce8f5, 0xaac7e8, 0x6f9fd6, 0x3a73b8, 0x1b4a87]
fence_shades = [0xfde4c6, 0xfbbf7e, 0xf3913d, 0xd4661a, 0x9c430b]
macro_fill   = 0xbfc3ca
macro_edge   = 0x4a4f58
fence_edge   = 0xc2189b
clock_fill   = 0x111111
core_edge    = 0x808080
die_edge     = 0x000000
white        = 0xffffff
hollow       = 1
dashed       = 2

# Density shading
fence_region = kdb.Region()
for boxes in fences.values():
    fence_region.insert(boxes)
logic_layers = [layer(shade, shade) for shade in logic_shades]
fence_layers = [layer(shade, shade) for shade in fence_shades]
for area, layers, clip in ((logic_area, logic_layers, kdb.Region(core) - fence_region),
                           (fence_area, fence_layers, fence_region & kdb.Region(core))):
    level = numpy.minimum((area / (bin_width * bin_height) * levels).astype(int), levels - 1)
    for index, shapes in enumerate(layers):
        bins = kdb.Region()
        for line, column in zip(*numpy.nonzero((area > 0) & (level == index))):
            x = core.left + int(column) * bin_width
            y = core.bottom + int(line) * bin_height
            bins.insert(kdb.Box(x, y, x + bin_width, y + bin_height))
        shapes.insert(bins & clip)

# Clock tree cells
dot = round(0.5 * scale)
clock_layer = layer(clock_fill, clock_fill)
for name in clock_cells:
    master, x, y, orient = components[name]
    centre = kdb.Box(x, y, x + round(sizes[master][0] * units), y + row_height).center()
    clock_layer.insert(kdb.Box(centre.x - dot, centre.y - dot, centre.x + dot, centre.y + dot))

# Outlines
core_layer = layer(white, core_edge, hollow, 1, dashed)
core_layer.insert(core)
fence_layer = layer(white, fence_edge, hollow, 2)
for boxes in fences.values():
    for box in boxes:
        fence_layer.insert(box)

# Macros and labels
macro_layer = layer(macro_fill, macro_edge)
label_layer = layer(0, macro_fill, 0, 0)
for name, box in macros:
    macro_layer.insert(box)
    match = re.search(r"u_([a-z]+)_sram_(\d+)", name)
    label = kdb.Text(f"{match.group(1)} {match.group(2)}" if match else name, kdb.Trans(box.center()))
    label.halign = kdb.HAlign.HAlignCenter
    label.valign = kdb.VAlign.VAlignCenter
    label_layer.insert(label)

layer(white, die_edge, hollow, 2).insert(die)

# Legend
legend_text = layer(0, white, 0, 0)
swatch = round(10 * scale)
square = kdb.Box(0, 0, swatch, swatch)
wide = kdb.Box(0, 0, 2 * swatch, swatch)
point = kdb.Box(swatch // 2 - dot, swatch // 2 - dot, swatch // 2 + dot, swatch // 2 + dot)


def legend_entry(x_px, row, keys, text):
    x = outline.left + round(x_px * scale)
    y = outline.bottom - round((margin_px + 6 + 18 * row) * scale) - swatch
    for shapes, key in keys:
        shapes.insert(key.moved(x, y))
        x += max(key.right, swatch)
    label = kdb.Text(text, kdb.Trans(kdb.Point(x + round(4 * scale), y + swatch // 2)))
    label.valign = kdb.VAlign.VAlignCenter
    legend_text.insert(label)
    return (x - outline.left) / scale + 4 + 8 * len(text) + 20


position = legend_entry(0, 0, [(shapes, square) for shapes in logic_layers], "logic")
group_names = ", ".join(group[0] for group in fence_groups)
position = legend_entry(position, 0, [(shapes, square) for shapes in fence_layers], f"{group_names} (fence group)")
legend_entry(position, 0, [], f"shade: cell area per {bin_width / units:.0f} um bin, 20 % steps")
position = legend_entry(0, 1, [(macro_layer, wide)], "SRAM macro")
position = legend_entry(position, 1, [(fence_layer, wide)], f"fence {', '.join(fences)}")
position = legend_entry(position, 1, [(core_layer, wide)], "core")
legend_entry(position, 1, [(clock_layer, point)], f"clock tree cell ({len(clock_cells)})")

# Output
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.save_image_with_options(png_file, width_px, height_px, 0, 1, 0, frame.to_dtype(layout.dbu), False)
print(f"wrote {png_file}: {len(cells)} cells, {len(fence_cells)} in the fence group, "
      f"{len(macros)} macros, {len(clock_cells)} clock tree cells")
