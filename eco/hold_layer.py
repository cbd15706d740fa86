"""Blockages on the free tracks of one routing layer inside a box of a routed
layout, so that a metal-only patch routed there leaves that layer as it was.

Each preferred-direction track in the box is covered where no wire or via pad
of the base lies, less an end gap beside each shape, and the result is
written as Tcl: one line 'LAYER X0 Y0 X1 Y1' in database units a blockage.
"""
import sys

import klayout.db as db

gds, top, layer_spec, name = sys.argv[1:5]
x0, y0, x1, y1, offset, pitch, width, end_gap, side_gap = (int(value) for value in sys.argv[5:14])
out = sys.argv[14]

layout = db.Layout()
layout.read(gds)
# the stream's unit is finer than the DEF's nanometre
scale = 0.001 / layout.dbu
if abs(scale - round(scale)) > 1e-9:
    sys.exit(f"hold_layer: a nanometre is not a whole number of {gds}'s units")
scale = round(scale)
x0, y0, x1, y1, offset, pitch, width, end_gap, side_gap = (value * scale for value in
                                                            (x0, y0, x1, y1, offset, pitch, width, end_gap, side_gap))
number, datatype = (int(part) for part in layer_spec.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"hold_layer: no layer {layer_spec} in {gds}")
box = db.Box(x0, y0, x1, y1)
shapes = [shape.bbox() for shape in
          db.Region(layout.cell(top).begin_shapes_rec_touching(index, box.enlarged(end_gap, side_gap))).each()]

# A track is free where no shape of the base comes within the side gap of it,
# less the end gap either side of each such shape. A shape on a neighbouring
# track also keeps the end gap free beside each of its ends, where the
# end-of-line rule looks sideways.
free = []
tracks = 0
first = offset + ((y0 - offset + pitch - 1) // pitch) * pitch
for y in range(first, y1 + 1, pitch):
    band = db.Box(x0, y - width // 2, x1, y + width // 2)
    tracks += 1
    spans = []
    for frame in shapes:
        if frame.top > band.bottom - side_gap and frame.bottom < band.top + side_gap:
            spans.append((frame.left - end_gap, frame.right + end_gap))
        elif frame.top > band.bottom - side_gap - pitch and frame.bottom < band.top + side_gap + pitch:
            spans.append((frame.left - end_gap, frame.left + end_gap))
            spans.append((frame.right - end_gap, frame.right + end_gap))
    spans.sort()
    start = x0
    for left, right in spans:
        if left > start:
            free.append(db.Box(start, band.bottom, left, band.top))
        start = max(start, right)
    if start < x1:
        free.append(db.Box(start, band.bottom, x1, band.top))

with open(out, "w") as handle:
    count = 0
    for frame in free:
        left, bottom = -(-frame.left // scale), -(-frame.bottom // scale)
        right, top_edge = frame.right // scale, frame.top // scale
        if right > left and top_edge > bottom:
            handle.write(f"{name} {left} {bottom} {right} {top_edge}\n")
            count += 1
print(f"hold_layer: {count} blockages on {name} over {tracks} tracks, {len(shapes)} shapes of the base")
