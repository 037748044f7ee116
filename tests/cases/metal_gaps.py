"""The planted case of the metal-gap deck (signoff/metal_gaps.drc).

  metal_gaps.py draw GDS     writes a small layout of 18 nm wires on M1, M2 and M3
  metal_gaps.py judge LYRDB  passes only if the deck's report marks exactly the planted gaps

Each layer holds one gap of 17 nm at a short edge, which the deck must mark, and one of
exactly 18 nm, which it must not:
  M3: a line end (an 18 nm edge) facing the side of a long wire, 17 nm off; 18 nm elsewhere
  M2: two line ends facing each other, 17 nm apart; 18 nm elsewhere
  M1: a pin shape (datatype 251) whose line end lies 17 nm from a drawn wire's side
"""
import sys
import xml.etree.ElementTree as ElementTree

TOP = "metal_gaps_case"
LAYERS = {"M1": 19, "M2": 20, "M3": 30}
DRAWN, PIN = 0, 251
WIDTH, BAD, GOOD = 18, 17, 18  # nm
EXPECTED = {"M1.S.1": 1, "M2.S.1": 1, "M3.S.1": 1}


def draw(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001  # 1 nm
    top = layout.create_cell(TOP)

    def rect(layer, datatype, left, bottom, right, top_y):
        top.shapes(layout.layer(LAYERS[layer], datatype)).insert(db.Box(left, bottom, right, top_y))

    # Each pair stands 2 um from the next, far beyond any spacing rule.
    for row, gap in enumerate((BAD, GOOD)):
        x = 2000 * row
        # M3: a horizontal wire 400 nm long, and a vertical wire whose line end stops gap nm below it.
        rect("M3", DRAWN, x, 1000, x + 400, 1000 + WIDTH)
        rect("M3", DRAWN, x + 191, 600, x + 191 + WIDTH, 1000 - gap)
        # M2: two horizontal wires on one track, line end to line end.
        rect("M2", DRAWN, x, 3000, x + 200, 3000 + WIDTH)
        rect("M2", DRAWN, x + 200 + gap, 3000, x + 400 + gap, 3000 + WIDTH)
        # M1: a drawn vertical wire and a pin shape whose line end points at its side.
        rect("M1", DRAWN, x + 300, 5000, x + 300 + WIDTH, 5400)
        rect("M1", PIN, x, 5191, x + 300 - gap, 5191 + WIDTH)
    layout.write(path)


def judge(path):
    root = ElementTree.parse(path).getroot()
    if root.findtext("top-cell") != TOP or root.find("items") is None:
        sys.exit(f"metal_gaps: {path} is no report on {TOP}")
    rules = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        found[rule] = found.get(rule, 0) + 1
    print(f"metal_gaps: rules {sorted(rules)}; markers {dict(sorted(found.items()))}")
    if rules != set(EXPECTED):
        sys.exit(f"metal_gaps: FAIL, the deck declared {sorted(rules)}, not {sorted(EXPECTED)}")
    if found != EXPECTED:
        sys.exit(f"metal_gaps: FAIL, markers {found}, expected one planted gap a layer {EXPECTED}")
    print("metal_gaps: the deck marked each planted 17 nm gap and none of the 18 nm ones")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("draw", "judge"):
        sys.exit(__doc__)
    (draw if sys.argv[1] == "draw" else judge)(sys.argv[2])
