# GDS merge

import re
import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


# Read the layout with the kit's layer map
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = words("lefs")
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"gds: read {globals()['def']}, top cell {top.name}, {layout.cells()} cells")

# Find the cells that the LEF files and the GDS files define
macros = set()
blocks = {}
for path in words("lefs"):
    with open(path) as lef:
        text = lef.read()
    macros.update(re.findall(r"^MACRO\s+(\S+)", text, re.M))
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
        if re.search(r"^\s*CLASS\s+BLOCK", body, re.M) and size:
            blocks[name] = (float(size.group(1)), float(size.group(2)))
drawn = set()
for path in words("gds"):
    scratch = pya.Layout()
    scratch.read(path)
    drawn.update(cell.name for cell in scratch.each_cell())

# Empty every placed cell, so that each takes its drawn layout
# Via cells come from the DEF and stay. A cell that has no drawn layout must match
# the empty pattern, and is left without shapes as a black box.
allowed = re.compile(globals().get("empty", "") or "^$")
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    cell.clear_shapes()
    if cell.name in drawn:
        cell.ghost_cell = True
    elif allowed.match(cell.name):
        cell.ghost_cell = False
        print(f"gds: {cell.name} left empty")
    else:
        missing.append(cell.name)
if missing:
    print(f"gds: FAIL, no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# Take each cell from the first file that holds it
# Cells that are already drawn are skipped, so a block's GDS adds only the block.
reader = pya.LoadLayoutOptions()
reader.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in words("gds"):
    layout.read(path, reader)
    print(f"gds: merged {path}")
left = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).ghost_cell]
if left:
    print(f"gds: FAIL, {len(left)} cells not taken from the GDS files: {' '.join(sorted(left)[:10])}")
    sys.exit(1)

# Place the blocks again from the DEF
# The reader flips a block about the origin of its FOREIGN cell, which has no extent
# while the DEF is read, so a lane in MX (FS) came out one lane height too low. Each
# block instance is set from its DEF place, its orientation and its LEF size.
with open(globals()["def"]) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
places = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
    if master in blocks:
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
moved = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None or str(name).replace("\\", "") not in places:
        continue
    master, x, y, orient = places[str(name).replace("\\", "")]
    width, height = blocks[master]
    frames = {
        "N": pya.DTrans(pya.DTrans.R0, x, y),
        "S": pya.DTrans(pya.DTrans.R180, x + width, y + height),
        "FS": pya.DTrans(pya.DTrans.M0, x, y + height),
        "FN": pya.DTrans(pya.DTrans.M90, x + width, y),
    }
    if orient not in frames:
        print(f"gds: FAIL, {name} has orientation {orient}, which is not handled")
        sys.exit(1)
    instance.dcplx_trans = pya.DCplxTrans(frames[orient])
    moved += 1
print(f"gds: {moved} block instances placed from the DEF")

# Drop cells that nothing places
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(out)
print(f"gds: wrote {out}, {len(list(top.called_cells()))} cells below {top.name}")
