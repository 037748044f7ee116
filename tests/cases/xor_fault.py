import sys

import klayout.db as db

SITE_UM = 0.054


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # The first logic cell that the top cell places moves one site east.
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            break
    else:
        sys.exit(f"xor_fault: {source} places no logic cell")
    start = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE_UM, 0.0))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"xor_fault: {name} at ({start.x:.3f}, {start.y:.3f}) moved {SITE_UM} um east")


if __name__ == "__main__":
    main(*sys.argv[1:])
