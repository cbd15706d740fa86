#!/usr/bin/env python3
"""usage: check_nested_pins.py RULE VIOLATIONS TOP.def PARTITION.def... -- MACRO.lef...

Passes when every marker of RULE in the sign-off's violation list lies on a
supply or signal pin of a memory that has no layout, placed inside a
partition of the top. Such a pin is drawn in no GDS, so the top's deck sees
the vias that land on it without the pin under them.
"""

import re
import sys

TOLERANCE = 0.001


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        size = None
        layer = None
        rects = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    rects = []
                elif words[0] == "SIZE" and macro:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "OBS":
                    layer = None
                elif words[0] == "RECT" and layer:
                    rects.append((layer, *[float(v) for v in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    pins[macro] = (size, rects)
                    macro = None
        if not pins:
            sys.exit(f"no macro in {path}")
    return pins


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    name = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in pattern.finditer(section):
        inst, master, x, y, orient = match.groups()
        placed.append((inst, master, float(x) / units, float(y) / units, orient))
    return name, placed


def place(rect, size, x, y, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        sys.exit(f"orientation {orient} not handled")
    return (x + x1, y + y1, x + x2, y + y2)


def main():
    args = sys.argv[1:]
    if "--" not in args or len(args) < 5:
        sys.exit(__doc__)
    split = args.index("--")
    rule, violations, top_def = args[0], args[1], args[2]
    partition_defs = args[3:split]
    macros = read_lef_pins(args[split + 1:])
    partitions = {}
    for path in partition_defs:
        name, placed = read_components(path)
        partitions[name] = [item for item in placed if item[1] in macros]
    die = read_components(top_def)[1]
    partition_sizes = {}
    for path in partition_defs:
        text = open(path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        area = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        partitions_name = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
        partition_sizes[partitions_name] = (area[2] - area[0], area[3] - area[1])

    rects = []
    for inst, master, x, y, orient in die:
        if master not in partitions:
            continue
        for _, macro, mx, my, morient in partitions[master]:
            size, pins = macros[macro]
            for layer, *rect in pins:
                local = place(rect, size, mx, my, morient)
                rects.append((layer, place(local, partition_sizes[master], x, y, orient)))
    if not rects:
        sys.exit("FAIL check_nested_pins: no memory pins found inside the partitions")

    markers = []
    with open(violations) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"FAIL check_nested_pins: unparsed line: {line.strip()}")
            if words[0] == rule:
                markers.append([float(v) for v in words[1:]])
    layer = rule.split(".")[0]
    outside = []
    for x1, y1, x2, y2 in markers:
        inside = any(
            name == layer
            and min(x1, x2) >= box[0] - TOLERANCE and max(x1, x2) <= box[2] + TOLERANCE
            and min(y1, y2) >= box[1] - TOLERANCE and max(y1, y2) <= box[3] + TOLERANCE
            for name, box in rects)
        if not inside:
            outside.append((x1, y1, x2, y2))
    for marker in outside[:10]:
        print("marker off every memory pin: %.3f %.3f %.3f %.3f" % marker)
    if outside:
        print(f"FAIL check_nested_pins: {len(outside)} of {len(markers)} {rule} markers lie off the memories' pins")
        sys.exit(1)
    print(f"PASS check_nested_pins: all {len(markers)} {rule} markers lie on pins of memories that have no layout")


if __name__ == "__main__":
    main()
