import sys

import klayout.db as db

# LAYERS UNDER V1
# From the kit's layer map (asap7.lyp in the platform's KLayout folder): the front end, V0 and
# M1 with every datatype the map gives them, the threshold and SRAM markers and the cell
# outlines. A metal-only change must leave all of them as they were.
LAYERS = [
    ("well", 1, [0, 251]),
    ("fin", 2, [0]),
    ("P_SUB", 3, [251]),
    ("gate", 7, [0, 2, 3, 251]),
    ("dummy", 8, [0]),
    ("GCut", 10, [0]),
    ("active", 11, [0]),
    ("Nselect", 12, [0]),
    ("Pselect", 13, [0]),
    ("LIG", 16, [0, 2, 3, 4, 251]),
    ("LISD", 17, [0, 2, 3, 4, 251]),
    ("V0", 18, [0, 4, 251]),
    ("V0.LABEL", 29, [0]),
    ("M1", 19, [0, 2, 3, 4, 251]),
    ("SDT", 88, [0, 4]),
    ("SLVT", 97, [0]),
    ("LVT", 98, [0]),
    ("SRAMDRC", 99, [0]),
    ("BOUNDARY", 100, [0]),
    ("SRAMVT", 110, [0]),
]


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer_xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


# Regions are kept in the cells' hierarchy, so that cells that both layouts share are compared once.
STORE = db.DeepShapeStore()


def shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), set()
    region = db.Region(top.begin_shapes_rec(index), STORE)
    texts = {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}
    return region, texts


def main(first_path, second_path):
    first, first_top = load(first_path)
    second, second_top = load(second_path)
    if first.dbu != second.dbu:
        sys.exit(f"layer_xor: database units differ ({first.dbu} and {second.dbu})")
    if first_top.name != second_top.name:
        sys.exit(f"layer_xor: top cells differ ({first_top.name} and {second_top.name})")

    differing = 0
    compared = 0
    print(f"{'layer':12} {'gds':>7} {'polygons':>9} {'area_um2':>12} {'texts':>6}")
    for name, layer, datatypes in LAYERS:
        for datatype in datatypes:
            first_region, first_texts = shapes(first, first_top, layer, datatype)
            second_region, second_texts = shapes(second, second_top, layer, datatype)
            xor = first_region ^ second_region
            polygons = xor.count()
            area = xor.area() * first.dbu * first.dbu
            texts = len(first_texts ^ second_texts)
            compared += 1
            if polygons or texts:
                differing += 1
            status = "FAIL" if polygons or texts else "same"
            print(f"{name:12} {layer:>3}/{datatype:<3} {polygons:>9} {area:>12.6f} {texts:>6}  {status}")

    print(f"layer_xor: {compared} layers compared, {differing} differ")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layer_xor.py FIRST.gds SECOND.gds")
    main(*sys.argv[1:])
