import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, overview_path, band_path = sys.argv[1:4]
# the reader takes a relative LEF path from the DEF's folder
lef_paths = [os.path.abspath(path) for path in sys.argv[4:] if path.endswith(".lef")]
partition_defs = [path for path in sys.argv[4:] if path.endswith(".def")]
convert = os.environ.get("CONVERT", "convert")


def reader_options():
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + lef_paths
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = "name"
    lefdef.special_routing_suffix = ".SPNET"
    lefdef.special_routing_datatype = 10
    lefdef.via_geometry_suffix = ".VIA"
    lefdef.via_geometry_datatype = 20
    lefdef.lef_pins_suffix = ".LEFPIN"
    lefdef.lef_pins_datatype = 3
    lefdef.obstructions_datatype = 4
    return options


# partitions and memories are the LEFs' blocks
blocks = set()
for path in lef_paths:
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)

layout = db.Layout()
layout.read(def_path, reader_options())
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for number, name in enumerate(["DIE", "PARTITION", "MEMORY", "TAP", "WINDOW", "SPARE"]):
    layers[name] = layout.layer(db.LayerInfo(200 + number, 0, name))

top.shapes(layers["DIE"]).insert(top.shapes(layers["OUTLINE"]))
top.shapes(layers["OUTLINE"]).clear()
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("FILLER")]:
    layout.delete_cell(cell.cell_index())
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("TAPCELL")]:
    cell.move(layers["OUTLINE"], layers["TAP"])

# spare cells, enlarged so that a group shows at the overview's scale
for inst in top.each_inst():
    if str(inst.property("name")).startswith("spare"):
        top.shapes(layers["SPARE"]).insert(inst.dbbox().enlarged(1.5, 1.5).to_itype(layout.dbu))

# partitions keep only their pins
labels = []
partitions = [inst for inst in top.each_inst() if inst.cell.name in blocks]
boxes = {inst.property("name"): inst.dbbox() for inst in partitions}
for name, box in boxes.items():
    top.shapes(layers["PARTITION"]).insert(box.to_itype(layout.dbu))
    labels.append((name, box, "partition"))
for cell in {inst.cell for inst in partitions}:
    for name, index in layers.items():
        if not name.endswith(".LEFPIN"):
            cell.shapes(index).clear()

# Memories come from the partitions' own DEFs. Each is named by the first
# level of its instance path that differs from the others in its partition.
for path in partition_defs:
    partition = db.Layout()
    partition.read(path, reader_options())
    memories = [inst for inst in partition.top_cell().each_inst() if inst.cell.name in blocks]
    names = {}
    for memory in memories:
        levels = memory.property("name").split(".")
        others = [other.property("name").split(".") for other in memories if other is not memory]
        differing = [level for depth, level in enumerate(levels)
                     if all(other[depth:depth + 1] != [level] for other in others)]
        names[memory.property("name")] = (differing or levels)[0]
    for inst in [inst for inst in partitions if inst.cell.name == partition.top_cell().name]:
        for memory in memories:
            box = memory.dbbox().transformed(inst.dcplx_trans)
            top.shapes(layers["MEMORY"]).insert(box.to_itype(layout.dbu))
            labels.append((names[memory.property("name")], box, "memory"))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for key, value in {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "inst-visible": "false",
    "text-visible": "false",
    "drawing-workers": "4",
}.items():
    view.set_config(key, value)


# dither patterns of the view
SOLID = 0
HOLLOW = 1


def render(path, styles, area, pixels, label_styles, caption):
    scale = pixels / area.width()
    view.clear_layers()
    for name, fill, frame, pattern, frame_width in styles:
        info = layout.get_info(layers[name])
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = max(1, round(frame_width * scale))
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(path, pixels, round(area.height() * scale), oversampling=1, target=area)

    # labels are set with ImageMagick, since the layout's own font has capitals only
    command = [convert, path, "-font", "DejaVu-Sans", "-undercolor", "#ffffffd0", "-gravity", "center"]
    for text, box, kind in labels:
        if kind in label_styles and area.contains(box.center()):
            size, colour = label_styles[kind]
            x = (box.center().x - area.center().x) * scale
            y = (area.center().y - box.center().y) * scale
            angle = "270x270" if box.height() > 2 * box.width() else "0x0"
            command += ["-pointsize", f"{size * scale:.0f}", "-fill", colour,
                        "-annotate", f"{angle}{x:+.0f}{y:+.0f}", text]
    if caption:
        size, text = caption
        command += ["-gravity", "northwest", "-pointsize", f"{size * scale:.0f}", "-fill", "#000000",
                    "-annotate", f"+{size * scale / 2:.0f}+{size * scale / 3:.0f}", text]
    subprocess.run(command + [path], check=True)


# Stretch of the band over the channel between slices 1 and 2, drawn in
# four panels of the same area, because its lower layers are full there and
# would hide each other and the cells.
channel = (boxes["u_lane_pair1"].right + boxes["u_lane_pair2"].left) / 2
band = (boxes["u_lane_pair1"].top + boxes["u_flit"].bottom) / 2
band_area = db.DBox(channel - 15, band - 10, channel + 15, band + 10)
colours = {"M2": 0x2ca02c, "M3": 0x8c564b, "M4": 0xff7f0e, "M5": 0x1f77b4, "M6": 0x9467bd, "M7": 0x17a2b8}
faint_cells = [("OUTLINE", 0xf0f0f0, 0xd4d4d4, SOLID, 0.05), ("TAP", 0xf0f0f0, 0xd4d4d4, SOLID, 0.05)]
panels = [
    ("cells, M1 rails, M5 to M7 straps", [
        ("OUTLINE", 0xc6dcc6, 0x3f5f3f, SOLID, 0.05),
        ("TAP", 0x707070, 0x404040, SOLID, 0.05),
        ("M1.SPNET", 0xb0b0b0, 0xb0b0b0, SOLID, 0.05),
        ("M6.SPNET", colours["M6"], colours["M6"], SOLID, 0),
        ("M5.SPNET", colours["M5"], colours["M5"], SOLID, 0),
        ("M7.SPNET", colours["M7"], colours["M7"], SOLID, 0),
    ]),
    ("M2 and M3", faint_cells + [(layer, colours[layer], colours[layer], SOLID, 0.05) for layer in ["M2", "M3"]]),
    ("M4 and M5", faint_cells + [(layer, colours[layer], colours[layer], SOLID, 0.05) for layer in ["M4", "M5"]]),
    ("M6 and M7", faint_cells + [(layer, colours[layer], colours[layer], SOLID, 0.05) for layer in ["M6", "M7"]]),
]
panel_width = int(os.environ.get("BAND_WIDTH", "2400")) // 2
with tempfile.TemporaryDirectory() as folder:
    panel_paths = [os.path.join(folder, f"panel{number}.png") for number in range(len(panels))]
    for panel_path, (caption, styles) in zip(panel_paths, panels):
        render(panel_path, styles, band_area, panel_width, {}, (0.65, caption))
    subprocess.run([convert, *panel_paths, "-bordercolor", "#808080", "-border", "1",
                    "(", "-clone", "0,1", "+append", ")", "(", "-clone", "2,3", "+append", ")",
                    "-delete", "0-3", "-append", "+repage", band_path], check=True)
print(f"wrote {band_path}")

# whole die, with the band's stretch marked
top.shapes(layers["WINDOW"]).insert(band_area.to_itype(layout.dbu))
render(overview_path, [
    ("M7.SPNET", 0xdcdcdc, 0xdcdcdc, SOLID, 0),
    ("PARTITION", 0x1f3b73, 0x1f3b73, HOLLOW, 0.9),
    ("MEMORY", 0xfbe3c6, 0xa65300, SOLID, 0.45),
    ("M6", 0xb49ad6, 0xb49ad6, SOLID, 0.45),
    ("M7", 0x4fb8c8, 0x4fb8c8, SOLID, 0.45),
    ("TAP", 0xb8b8b8, 0xb8b8b8, SOLID, 0),
    ("OUTLINE", 0x3f7a3f, 0x3f7a3f, SOLID, 0),
    ("SPARE", 0xe0218a, 0xe0218a, SOLID, 0),
    ("M5.LEFPIN", 0xd62728, 0xd62728, SOLID, 0.9),
    ("M4.PIN", 0xd62728, 0xd62728, SOLID, 0.9),
    ("M5.PIN", 0xd62728, 0xd62728, SOLID, 0.9),
    ("M7.PIN", 0xd62728, 0xd62728, SOLID, 0.9),
    ("WINDOW", 0x000000, 0x000000, HOLLOW, 0.9),
    ("DIE", 0x000000, 0x000000, HOLLOW, 0.45),
], top.dbbox().enlarged(2, 2), int(os.environ.get("WIDTH", "4000")),
    {"partition": (6.0, "#1f3b73"), "memory": (3.6, "#7a3d00")}, None)
print(f"wrote {overview_path}")
