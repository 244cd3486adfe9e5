import os
import re
import sys

import pya

design_def = os.environ["STREAM_DEF"]
stream_out = os.environ["STREAM_GDS"]
lefs = os.environ["STREAM_LEFS"].split()
cell_layouts = os.environ["STREAM_CELLS"].split()

# Layer map and reader settings come from the kit's technology file. Its LEF
# paths count from the DEF's folder, so absolute ones take their place, or the
# signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.environ["STREAM_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
if top is None:
    sys.exit(f"{design_def}: no single top cell")

# The cells stand as empty placeholders until their own layouts fill them.
placed = {layout.cell(index).name for index in top.called_cells()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for cell_layout in cell_layouts:
    layout.read(cell_layout, merge)

# A hardened block's stream holds the kit's cells again. Its own top cell is
# read in beside the empty placeholder, whose instances then move over to
# it, and cells that the design already has keep their one layout.
block_streams = os.environ.get("STREAM_BLOCKS", "").split()
if block_streams:
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for block_stream in block_streams:
        block = pya.Layout()
        block.read(block_stream)
        name = block.top_cell().name
        placeholder = layout.cell(name)
        if placeholder is not None:
            placeholder.name = name + "_placeholder"
        layout.read(block_stream, skip)
        if placeholder is not None:
            stream_cell = layout.cell(name)
            for parent_index in list(placeholder.each_parent_cell()):
                for instance in layout.cell(parent_index).each_inst():
                    if instance.cell_index == placeholder.cell_index():
                        instance.cell_index = stream_cell.cell_index()
            placeholder.delete()

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != top.name:
        cell.prune_cell()

# cells that may stay empty, such as a macro that the kit ships without a layout
allowed_empty = os.environ.get("STREAM_ALLOW_EMPTY", "")
empty = sorted(name for name in placed if layout.cell(name).is_empty()
               and not (allowed_empty and re.fullmatch(allowed_empty, name)))
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

# without timestamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(stream_out, save)
print(f"stream: {stream_out}, {len(placed)} cell masters, top {top.name}")
