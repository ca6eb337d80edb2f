# Streams a routed DEF to GDS with the cells' layouts, in KLayout's Python module.
# LEF files: technology first, then cells, macros and blocks. A cell that the DEF places
# and no GDS holds stops the merge unless it matches --empty; a cell name that two sources
# hold with different contents stops it too.

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="")
arguments = parser.parse_args()
def_file = arguments.def_file
out_file = arguments.out
lef_files = arguments.lef
gds_files = arguments.gds
empty_pattern = arguments.empty

# Layer numbers of the kit's layer map
metals = {"M%d" % n: 10 * n for n in range(2, 10)}
metals["M1"] = 19
vias = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
map_lines = ["BOUNDARY : 100/0", "DIEAREA : 235/0"]
for name, number in metals.items():
    map_lines += ["%s : %d/0" % (name, number), "%s.PIN : %d/251" % (name, number),
                  "%s.LABEL : %d/2" % (name, number)]
for name, number in vias.items():
    map_lines.append("%s : %d/0" % (name, number))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = True
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_routing = True
config.routing_datatype = 0
config.dbu = 0.00025
config.layer_map = db.LayerMap.from_string("\n".join(map_lines))
config.create_other_layers = False
options.lefdef_config = config

layout = db.Layout()
layout.dbu = 0.00025
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the DEF places, with their LEF views in them
placed = {layout.cell(index).name for index in top.called_cells()}
lef_macros = set()
for lef in lef_files:
    with open(lef) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                lef_macros.add(found.group(1))
abstract = sorted(placed & lef_macros)
for name in abstract:
    layout.cell(name).clear()

# Cell layouts, each read on its own first, so that a cell name that the
# layout already holds with other contents (a via of the DEF, or a cell of
# an earlier file) is seen
# Shapes by layer, in units of 0.25 nm whatever the file's unit
def contents(layout, cell):
    scale = db.ICplxTrans(layout.dbu / 0.00025)
    shapes = {}
    for layer in layout.layer_indexes():
        region = db.Region(cell.shapes(layer)).transformed(scale)
        if not region.is_empty():
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = region
    return shapes, cell.child_instances()


def same(first, second):
    first_shapes, first_children = first
    second_shapes, second_children = second
    if first_children != second_children or set(first_shapes) != set(second_shapes):
        return False
    return all((first_shapes[key] ^ second_shapes[key]).is_empty() for key in first_shapes)


found = set()
for gds in gds_files:
    part = db.Layout()
    part.read(gds)
    stem = re.sub(r"\W", "_", gds.rsplit("/", 1)[-1].rsplit(".", 1)[0])
    renamed = 0
    for cell in list(part.each_cell()):
        mine = layout.cell(cell.name)
        if mine is None or mine.is_empty():
            continue
        if same(contents(part, cell), contents(layout, mine)):
            continue
        # A via or other local cell of a block's own DEF may share a name with
        # one of this layout's and differ; it keeps its contents under a name
        # of its block. A library cell may not differ.
        if cell.name in lef_macros or cell.name == top.name:
            sys.exit("merge_gds: %s differs between %s and the layout" % (cell.name, gds))
        cell.name = "%s_%s" % (stem, cell.name)
        renamed += 1
    if renamed:
        print("merge_gds: %d cells of %s renamed after their block" % (renamed, gds))
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "part.gds")
        part.write(copy)
        reader = db.LoadLayoutOptions()
        reader.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(copy, reader)
    for cell in part.each_cell():
        if cell.name in placed:
            found.add(cell.name)

missing = [name for name in abstract if name not in found]
allowed = [name for name in missing if empty_pattern and re.fullmatch(empty_pattern, name)]
stop = [name for name in missing if name not in allowed]
if stop:
    sys.exit("merge_gds: no layout for %s" % ", ".join(stop))
for name in allowed:
    print("merge_gds: %s stays empty" % name)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print("merge_gds: %s with %d cells from %d layouts, %d empty" % (out_file, len(placed), len(found), len(allowed)))
