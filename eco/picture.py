"""Picture of a metal-only ECO: the final layout's routing round the patch, with
every shape that differs from the base in red.

    picture.py BASE.gds FINAL.gds TOP X0 Y0 X1 Y1 OUT.png   (box in um)
"""
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

base_path, final_path, top_name = sys.argv[1:4]
x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])
out = sys.argv[8]
convert = os.environ.get("CONVERT", "convert")
PIXELS = 1000

# stream layers of the kit and their colours, lowest first
LAYERS = [("M1", 19, "#d8d8d8"), ("V1", 21, "#a0a0a0"), ("M2", 20, "#9fc5e8"), ("V2", 25, "#6fa8dc"),
          ("M3", 30, "#b6d7a8"), ("V3", 35, "#93c47d"), ("M4", 40, "#f9cb9c"), ("V4", 45, "#f6b26b")]


def flat(layout, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    region = db.Region(layout.cell(top_name).begin_shapes_rec_touching(index, box))
    return (region & db.Region(box)).merged()


base = db.Layout()
base.read(base_path)
final = db.Layout()
final.read(final_path)
box = db.DBox(x0, y0, x1, y1).to_itype(final.dbu)

picture = db.Layout()
picture.dbu = final.dbu
cell = picture.create_cell(top_name)
styles = []
changed = db.Region()
for name, number, colour in LAYERS:
    after = flat(final, number, box)
    before = flat(base, number, box)
    changed += after ^ before
    target = picture.layer(db.LayerInfo(number, 0, name))
    cell.shapes(target).insert(after)
    styles.append((target, colour, 0))
target = picture.layer(db.LayerInfo(300, 0, "CHANGED"))
cell.shapes(target).insert(changed.merged())
styles.append((target, "#e00000", 0))

view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false"}.items():
    view.set_config(key, value)
for index, colour, pattern in styles:
    info = picture.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
area = box.to_dtype(picture.dbu)
height = round(PIXELS * area.height() / area.width())
view.save_image_with_options(out, PIXELS, height, oversampling=1, target=area)
caption = (f"{top_name}, {x0:g} to {x1:g} um by {y0:g} to {y1:g} um: M1 grey, M2 blue, M3 green, M4 orange, "
           f"shapes that differ from the base red")
subprocess.run([convert, out, "-gravity", "north", "-background", "#ffffff", "-splice", "0x28", "-font",
                "DejaVu-Sans", "-pointsize", "16", "-annotate", "+0+4", caption, f"PNG8:{out}"], check=True)
print(f"wrote {out}: {changed.merged().count()} changed shapes in the box")
