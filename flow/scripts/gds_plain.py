import sys

import klayout.db as db

# The flow's merge stamps the GDS with its write time. The copy carries none, so that a
# rebuild from the same sources gives the same file and the same checksum.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
if layout.top_cell() is None:
    sys.exit(f"gds_plain: {source} has no top cell")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
