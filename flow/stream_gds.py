# ==============================================================================
# stream_gds.py
# GDS of a routed level from its DEF and the cells' layouts
# ==============================================================================

# Every cell takes its drawn layout from the cell libraries. A macro without
# one (the kit's fakeram) stays an empty cell of its own name, which sign-off
# treats as a black box.

import sys

import pya

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------

# The technology gives the layer map and database unit. Its own LEF path is
# relative to wherever it is read from, so the views are named in full here.
technology = pya.Technology.create_technology("stream")
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_layout_files = cell_files.split()
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)

empty = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        empty.append(cell.name)
        cell.ghost_cell = False
print("gds: empty cells " + (", ".join(sorted(empty)) or "none"))

top = layout.top_cells()
if len(top) != 1:
    sys.exit("gds: %d top cells" % len(top))
# The GDS carries no dates, so that the same layout streams to the same file
# and sign-off can match a partition's GDS with the run that judged it.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("gds: wrote %s, top cell %s" % (gds_file, top[0].name))
