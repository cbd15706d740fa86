#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off draw took, and their union.

The sign-off's DRC report does not name its windows. Each draw leaves one clip
of the GDS a window (drc/windowN.gds), and the window is found from where the
clip lies: the die is divided into equal windows, as many as 10 um steps need
along each side, and the clip's centre falls in one of them.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
DIE_LAYER = (235, 0)


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
    sys.exit(f"drc_windows: no DIEAREA in {def_path}")


def clip_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    frame = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER or top.shapes(index).is_empty():
            continue
        box = db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
        # layers that the clip cut show the window; a layer with a few shapes inside it does not
        if 0.8 * WINDOW_UM < box.width() < 1.25 * WINDOW_UM and 0.8 * WINDOW_UM < box.height() < 1.25 * WINDOW_UM:
            frame = box if frame is None else frame + box
    if frame is None:
        sys.exit(f"drc_windows: no clipped layer in {path}")
    return frame.center()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="an area in um, such as a change's, whose windows are listed with the draws that took them")
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of a sign-off run's drc folder")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    print(f"die {width:.3f} x {height:.3f} um, {columns} x {rows} = {columns * rows} windows")
    union = set()
    taken = {}
    for item in args.draws:
        name, folder = item.split("=", 1)
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            sys.exit(f"drc_windows: no window clips in {folder}")
        windows = set()
        worst = 0.0
        for path in clips:
            centre = clip_centre(path)
            column, row = int(centre.x // pitch_x), int(centre.y // pitch_y)
            worst = max(worst, abs(centre.x / pitch_x - column - 0.5), abs(centre.y / pitch_y - row - 0.5))
            windows.add((column, row))
        if len(windows) != len(clips):
            sys.exit(f"drc_windows: {name} has {len(clips)} clips in {len(windows)} windows")
        taken[name] = windows
        new = len(windows - union)
        union |= windows
        print(f"{name:<24} {len(clips):>4} windows, {new:>4} new, union {len(union):>4} "
              f"({len(union) / (columns * rows):.1%}), clip centres within {worst:.2f} of a window's pitch")
    print(f"union of {len(args.draws)} draws: {len(union)} of {columns * rows} windows")
    if args.box:
        x0, y0, x1, y1 = args.box
        for column in range(int(x0 // pitch_x), int(x1 // pitch_x) + 1):
            for row in range(int(y0 // pitch_y), int(y1 // pitch_y) + 1):
                names = [name for name, windows in taken.items() if (column, row) in windows]
                print(f"window {column},{row} ({column * pitch_x:.1f} to {(column + 1) * pitch_x:.1f} um, "
                      f"{row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um): {', '.join(names) or 'no draw'}")


if __name__ == "__main__":
    main()
