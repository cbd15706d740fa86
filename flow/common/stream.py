# Streams a routed DEF to GDS with KLayout: the DEF's wires and vias, the
# kit's cell layouts and any macro layouts, merged by cell name. The cells'
# LEFs must be read with the DEF, since a flipped instance is placed by its
# cell's size, and a cell without one lands off its site. Pin shapes
# are copied from the pin datatype to the drawing one, so that the metal of a
# partition's pins is there for the top's wires to land on.
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design, def_path, gds_path = sys.argv[1:4]
cell_lefs = [path for path in sys.argv[4:] if path.endswith(".lef")]
cell_gds = [path for path in sys.argv[4:] if not path.endswith(".lef")]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} kept as a black box")
        else:
            print(f"error: no layout for cell {cell.name}")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

copied = 0
for info in list(merged.layer_infos()):
    if info.datatype == 251:
        source = merged.layer(info)
        target = merged.layer(db.LayerInfo(info.layer, 0))
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape.polygon if not shape.is_box() else shape.box)
            copied += 1
print(f"pin shapes copied to drawing layers: {copied}")

# without timestamps, a rebuild writes the same bytes, and its checksum can be
# compared with a release's
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(gds_path, save)
print(f"wrote {gds_path}")
sys.exit(1 if errors else 0)
