import sys

import klayout.db as kdb

source, target = sys.argv[1:]

layout = kdb.Layout()
layout.read(source)

# The merge stamps the time of the run into the library header and into every structure header.
# Those fields are written as zero here, so the same layout always gives the same bytes.
options = kdb.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)

# READ BACK
written = kdb.Layout()
written.read(target)
if not kdb.LayoutDiff().compare(layout, written):
    sys.exit(f"{target}: the written layout differs from {source}")
print(f"{target}: {written.cells()} cells, the layout of {source} without time stamps")
