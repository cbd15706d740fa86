#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off draw took, and their union.

The sign-off's DRC report does not name its windows. Each draw leaves one clip
of the GDS a window (drc/windowN.gds), and the window is found from where the
clip lies: the die is divided into equal windows, as many as 10 um steps need
along each side, and the clip's centre falls in one of them. A clip in which
no layer spans the window, such as one beside a macro that has no layout, is
placed by its shapes instead.
"""
import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6
DIE_LAYER = (235, 0)
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "SHIELDNET", "XTALK", "FIXEDBUMP",
                  "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "+", "-", ";", "(", ")", "*"}
VIA_NAME = re.compile(r"[A-Za-z_][^\s();*]*$")


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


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
    return None if frame is None else frame.center()


def window_by_shapes(path, columns, rows, pitch_x, pitch_y):
    # A clip holds every shape that comes within 0.6 um of its window, whole, and also the nearest tap wherever it
    # lies, so its window is the one whose surround the most shapes reach.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    spans = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            spans[(max(0, math.ceil((box.left - MARGIN_UM) / pitch_x) - 1),
                   min(columns - 1, math.floor((box.right + MARGIN_UM) / pitch_x)),
                   max(0, math.ceil((box.bottom - MARGIN_UM) / pitch_y) - 1),
                   min(rows - 1, math.floor((box.top + MARGIN_UM) / pitch_y)))] += 1
    votes = collections.Counter()
    for (first_column, last_column, first_row, last_row), count in spans.items():
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                votes[(column, row)] += count
    ranked = votes.most_common(2)
    if not ranked:
        sys.exit(f"drc_windows: no shapes in {path}")
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        (first, _), (second, _) = ranked
        sys.exit(f"drc_windows: {path} reaches windows {first[0]},{first[1]} and {second[0]},{second[1]} alike")
    return ranked[0][0]


def wiring_by_window(def_path, columns, rows):
    """Signal wire length in um of every window, the total and the number of nets."""
    units = width = height = None
    lengths = [0] * (columns * rows)
    total = 0
    nets = 0
    in_nets = False
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", line)[:4])
                    # the clips' windows are placed from 0 0, not from the die's corner
                    if x0 or y0:
                        fail(f"{def_path}: the die starts at {x0} {y0}, not at 0 0")
                    width, height = x1, y1
                elif line.startswith("NETS "):
                    if units is None or width is None:
                        fail(f"{def_path}: no UNITS or DIEAREA ahead of NETS")
                    in_nets = True
                    net = None
                continue
            tokens = line.split()
            if tokens == ["END", "NETS"]:
                if net is not None:
                    fail(f"{def_path} line {number}: net {net} has no closing ;")
                break

            def refuse(reason):
                fail(f"{def_path} line {number}: {reason}: {line.strip()}")

            index = 0
            try:
                while index < len(tokens):
                    token = tokens[index]

                    # net header and connections
                    if net is None:
                        if token != "-" or index + 1 >= len(tokens):
                            refuse("expected a net")
                        net = tokens[index + 1]
                        nets += 1
                        mode = "connections"
                        index += 2
                        continue
                    if token == ";":
                        net = None
                        index += 1
                        continue
                    if token == "+":
                        keyword = tokens[index + 1]
                        if keyword in ROUTING:
                            mode = "routing"
                            layer = None
                            previous = None
                        elif keyword in NET_ATTRIBUTES:
                            mode = "attribute"
                        else:
                            refuse(f"unknown net keyword {keyword}")
                        index += 2
                        continue
                    if mode == "connections":
                        if token != "(":
                            refuse("expected a connection")
                        index = tokens.index(")", index) + 1
                        continue
                    if mode == "attribute":
                        if token in ("NEW", "("):
                            refuse("wiring without + ROUTED")
                        index += 1
                        continue

                    # routing
                    if token == "NEW":
                        layer = None
                        previous = None
                        index += 1
                        continue
                    if layer is None:
                        if token in KEYWORDS:
                            refuse("expected a layer")
                        layer = token
                        index += 1
                        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                            index += 1 if tokens[index] == "TAPER" else 2
                        continue
                    if token == "MASK":
                        int(tokens[index + 1])
                        index += 2
                        continue
                    if token == "RECT":
                        if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            refuse("malformed RECT")
                        for value in tokens[index + 2:index + 6]:
                            int(value)
                        index += 7
                        continue
                    virtual = token == "VIRTUAL"
                    if virtual:
                        index += 1
                        token = tokens[index]
                    if token != "(":
                        if virtual or previous is None or token in KEYWORDS or not VIA_NAME.match(token):
                            refuse(f"unexpected {token}")
                        index += 1
                        if index < len(tokens) and tokens[index] in ORIENTATIONS:
                            index += 1
                        continue

                    # point, with * for the previous coordinate and an optional extension
                    close = index + 3 if tokens[index + 3] == ")" else index + 4
                    if tokens[close] != ")":
                        refuse("malformed point")
                    if close == index + 4:
                        int(tokens[index + 3])
                    x, y = tokens[index + 1], tokens[index + 2]
                    if previous is None and "*" in (x, y):
                        refuse("* without a previous point")
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    index = close + 1
                    if not (0 <= x <= width and 0 <= y <= height):
                        refuse("point outside the die")
                    if previous is None or virtual:
                        previous = (x, y)
                        continue

                    # segment split at window boundaries
                    # A wire along a boundary goes to the window above or right of it, as a clip centre would,
                    # and one along the die's top or right edge to the last row or column.
                    if y == previous[1] and x != previous[0]:
                        row = min(y * rows // height, rows - 1)
                        start, end = sorted((x * columns, previous[0] * columns))
                        total += (end - start) * rows
                        column = start // width
                        while start < end:
                            step = min(end, (column + 1) * width) - start
                            lengths[column * rows + row] += step * rows
                            start += step
                            column += 1
                    elif x == previous[0] and y != previous[1]:
                        column = min(x * columns // width, columns - 1)
                        start, end = sorted((y * rows, previous[1] * rows))
                        total += (end - start) * columns
                        row = start // height
                        while start < end:
                            step = min(end, (row + 1) * height) - start
                            lengths[column * rows + row] += step * columns
                            start += step
                            row += 1
                    elif (x, y) != previous:
                        refuse("segment neither horizontal nor vertical")
                    previous = (x, y)
            except (IndexError, ValueError):
                refuse("incomplete or non-numeric field")
        else:
            fail(f"{def_path}: no NETS section" if not in_nets else f"{def_path}: no END NETS")
    if total == 0:
        fail(f"{def_path}: no routed signal wiring in NETS")
    scale = columns * rows * units
    by_window = {(index // rows, index % rows): length / scale for index, length in enumerate(lengths)}
    return by_window, total / scale, nets


def window_name(column, row, pitch_x, pitch_y):
    return (f"window {column},{row} ({column * pitch_x:.1f} to {(column + 1) * pitch_x:.1f} um, "
            f"{row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="an area in um, such as a change's, whose windows are listed with the draws that took them")
    parser.add_argument("--wiring", action="store_true",
                        help="also give the share of the DEF's signal wire length in the windows taken")
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of a sign-off run's drc folder")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    print(f"die {width:.3f} x {height:.3f} um, {columns} x {rows} = {columns * rows} windows")
    if args.wiring:
        wire, total, nets = wiring_by_window(args.def_path, columns, rows)
        print(f"signal wiring {total:.3f} um in {nets} nets, vias and patches not counted")
    union = set()
    taken = {}
    for item in args.draws:
        name, folder = item.split("=", 1)
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            sys.exit(f"drc_windows: no window clips in {folder}")
        windows = set()
        worst = 0.0
        by_shapes = 0
        for path in clips:
            centre = clip_centre(path)
            if centre is None:
                column, row = window_by_shapes(path, columns, rows, pitch_x, pitch_y)
                by_shapes += 1
            else:
                column, row = int(centre.x // pitch_x), int(centre.y // pitch_y)
                worst = max(worst, abs(centre.x / pitch_x - column - 0.5), abs(centre.y / pitch_y - row - 0.5))
            windows.add((column, row))
        if len(windows) != len(clips):
            sys.exit(f"drc_windows: {name} has {len(clips)} clips in {len(windows)} windows")
        taken[name] = windows
        new = len(windows - union)
        union |= windows
        placing = f"clip centres within {worst:.2f} of a window's pitch"
        if by_shapes == len(clips):
            placing = "every clip placed by its shapes"
        elif by_shapes:
            placing += f", {by_shapes} placed by {'its' if by_shapes == 1 else 'their'} shapes"
        print(f"{name:<24} {len(clips):>4} windows, {new:>4} new, union {len(union):>4} "
              f"({len(union) / (columns * rows):.1%}), {placing}")
        if args.wiring:
            drawn = sum(wire.get(window, 0.0) for window in windows)
            covered = sum(wire.get(window, 0.0) for window in union)
            print(f"{name:<24} wiring {drawn:.3f} um ({drawn / total:.1%}), "
                  f"union {covered:.3f} um ({covered / total:.1%})")
    print(f"union of {len(args.draws)} draws: {len(union)} of {columns * rows} windows")

    if args.wiring:
        untaken = sorted((window for window in wire if window not in union),
                         key=lambda window: (-wire[window], window))
        uncovered = sum(wire[window] for window in untaken)
        print(f"union of {len(args.draws)} draws: wiring {total - uncovered:.3f} of {total:.3f} um "
              f"({(total - uncovered) / total:.1%}), {uncovered:.3f} um ({uncovered / total:.1%}) "
              f"in the {len(untaken)} windows not taken")
        print("most wiring in a window not taken:")
        for column, row in untaken[:10]:
            length = wire[(column, row)]
            print(f"{window_name(column, row, pitch_x, pitch_y)}: {length:.3f} um ({length / total:.1%})")

    if args.box:
        x0, y0, x1, y1 = args.box
        for column in range(int(x0 // pitch_x), int(x1 // pitch_x) + 1):
            for row in range(int(y0 // pitch_y), int(y1 // pitch_y) + 1):
                names = [name for name, windows in taken.items() if (column, row) in windows]
                print(f"{window_name(column, row, pitch_x, pitch_y)}: {', '.join(names) or 'no draw'}")


if __name__ == "__main__":
    main()
