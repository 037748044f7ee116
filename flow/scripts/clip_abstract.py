import re
import sys
from pathlib import Path

import klayout.db as db

# clip_abstract.py LEF BEYOND
#
# The abstract writer draws each covering obstruction a little beyond the block's outline,
# which shuts in the pins on the block's edges, so the level above finds no way onto them.
# Every obstruction is cut back to the outline that SIZE gives. The block's own metal that
# does reach beyond the outline (the supply grid's shapes on its edges, listed in BEYOND by
# views.tcl, one line each: layer and box in microns) is then added back as obstructions of
# its own, merged on each layer, so the level above keeps its spacing from that metal while
# the pins stay open. BEYOND is read whole: a line that is not a layer and four numbers, or a
# layer that the abstract does not close, stops the script.
if len(sys.argv) != 3:
    sys.exit("usage: clip_abstract.py LEF BEYOND")
path, beyond = Path(sys.argv[1]), Path(sys.argv[2])
text = path.read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
if not size:
    sys.exit(f"clip_abstract: {path} has no SIZE")
width, height = (float(value) for value in size.groups())


def clip(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.groups())
    x_low, y_low = max(x_low, 0.0), max(y_low, 0.0)
    x_high, y_high = min(x_high, width), min(y_high, height)
    return f"RECT {x_low:g} {y_low:g} {x_high:g} {y_high:g} ;"


number = r"(-?[0-9.]+)"
rect = re.compile(rf"RECT\s+{number}\s+{number}\s+{number}\s+{number}\s*;")
clipped = 0
parts = re.split(r"(\n\s*OBS\s*\n.*?\n\s*END\s*\n)", text, flags=re.DOTALL)
if len(parts) != 3:
    sys.exit(f"clip_abstract: {path} must hold one OBS section, not {(len(parts) - 1) // 2}")
parts[1], clipped = rect.subn(clip, parts[1])
if clipped == 0:
    sys.exit(f"clip_abstract: {path} has no obstructions")
closed = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", parts[1], re.MULTILINE))

# The grid's metal beyond the outline, merged on each layer, in database units of 1 nm.
UNITS = 1000
outline = db.Region(db.Box(0, 0, round(width * UNITS), round(height * UNITS)))
regions = {}
for line_number, line in enumerate(beyond.read_text().splitlines(), 1):
    words = line.split()
    try:
        layer, box = words[0], [round(float(value) * UNITS) for value in words[1:]]
    except (IndexError, ValueError):
        box = []
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        sys.exit(f"clip_abstract: {beyond}:{line_number} is no layer and box: {line!r}")
    if layer not in closed:
        sys.exit(f"clip_abstract: {beyond}:{line_number}: the abstract does not close layer {layer}")
    regions.setdefault(layer, db.Region()).insert(db.Box(*box))

# Each added obstruction starts one database unit off the outline. Touching the outline's own
# obstruction, it would be joined with it into one polygon, and the router takes the largest
# rectangles of that polygon: a grid strap's end beyond one edge then reads as a wide shape
# across the whole block, whose wide-metal spacing shut in the pins beside that strap's column
# on the opposite edge. The unit left open is narrower than any spacing, so no wire enters it.
GAP = 1
apart = db.Region(db.Box(-GAP, -GAP, round(width * UNITS) + GAP, round(height * UNITS) + GAP))
added = []
for layer in sorted(regions):
    outside = (regions[layer] - apart).merged()
    pieces = [piece for polygon in outside.each() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
    if not all(piece.is_box() for piece in pieces):
        sys.exit(f"clip_abstract: the metal beyond the outline on {layer} does not break into rectangles")
    boxes = sorted((piece.bbox() for piece in pieces), key=lambda box: (box.bottom, box.left))
    if boxes:
        added.append(f"    LAYER {layer} ;\n" + "".join(
            f"     RECT {box.left / UNITS:g} {box.bottom / UNITS:g} {box.right / UNITS:g} {box.top / UNITS:g} ;\n"
            for box in boxes))
        print(f"clip_abstract: {layer}: {len(boxes)} obstructions for the metal beyond the outline")
parts[1] = re.sub(r"(\n\s*END\s*\n)$", lambda end: "\n" + "".join(added).rstrip("\n") + end.group(1),
                  parts[1]) if added else parts[1]
path.write_text("".join(parts))
print(f"clip_abstract: {clipped} obstructions of {path} cut back to {width:g} x {height:g} um")
