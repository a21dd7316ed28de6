# =============================================================================
# gds_stream.py         A level's GDS written again without dates
# =============================================================================
#
# Run by KLayout (klayout -zz -r flow/gds_stream.py -rd in_gds=IN -rd
# out_gds=OUT). The flow's stream-out stamps its write date into the BGNLIB
# and BGNSTR records, so that two streams of one database differ. This
# script reads the streamed file and writes it again with the writer's
# timestamps turned off: every date field is zero, and the file depends on
# the layout alone. The library name, database unit and all cells, shapes
# and layers are kept as read. A failure raises, since KLayout exits 0 on
# sys.exit.

import klayout.db as db

try:
    source = in_gds      # noqa: F821 (set by -rd)
    target = out_gds     # noqa: F821
except NameError:
    raise RuntimeError("gds stream: FAIL give -rd in_gds=FILE -rd out_gds=FILE")

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("gds stream: FAIL %s has %d top cells" % (source, len(tops)))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print("gds stream: %s -> %s, top cell %s, %d cells, no dates"
      % (source, target, tops[0].name, layout.cells()))
