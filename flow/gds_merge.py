# ==============================================================================
# gds_merge.py    Routed DEF and cell layouts to one GDS
# ==============================================================================

import fnmatch
import subprocess
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The layout settings are Tcl, so tclsh reads them, and the file names come
# back one to a line.
query = """
source flow/settings.tcl
foreach name {design_top gds_layer_file tech_lef} { puts "$name [set $name]" }
foreach name {cell_lefs macro_lefs cell_gds_files gds_empty_cells} { puts "$name [join [set $name] { }]" }
"""
settings = {}
for line in subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.splitlines():
    name, _, value = line.partition(" ")
    settings[name] = value.split()

# klayout -rd def_file=... -rd gds_file=... gives the two file names.
top_name = settings["design_top"][0]

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# The LEF files are named by full path. The technology file names them from
# the folder of the DEF, which would drop the vias with only a warning.
technology = db.Technology()
technology.load(settings["gds_layer_file"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
lefdef.read_lef_with_def = False

# Cells come in empty from the DEF and take their drawn layout from the kit's
# GDS below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
for path in settings["cell_gds_files"]:
    layout.read(path)

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_merge: no top cell {top_name} in {def_file}")

empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
unexpected = [name for name in empty
              if not any(fnmatch.fnmatch(name, pattern) for pattern in settings["gds_empty_cells"])]
if unexpected:
    sys.exit(f"gds_merge: {len(unexpected)} cells have no layout, first {unexpected[0]}")

# Only the design's own tree is written, with no cell above its top. Pins
# stay on datatype 251 and their labels on 2, as the kit's layer map has
# them, and need no copy on another datatype.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

# No time stamps, so that the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(gds_file, save_options)
print(f"gds_merge: {gds_file}, {len(list(output.each_cell()))} cells, empty: {' '.join(empty) or 'none'}")
