"""usage: congestion_map.py GUIDES DEF GROUTE_LOG OUT.ppm LEF...

Each gcell is coloured by the fullest of M4, M6 and M7, with only M7 over the
partitions, whose views block M1 to M6. Capacity is the layer's tracks across
a gcell times the share that the router's resource table keeps after its
adjustments and the straps.
"""

import re
import sys

import numpy

GCELL_NM = 570
PITCH_NM = {"M4": 48, "M6": 64, "M7": 64}
HORIZONTAL = {"M4", "M6"}
PARTITIONS = ("mll_lane_pair", "mll_flit")


def derated_shares(log_path):
    shares = {}
    pattern = re.compile(r"^(M\d)\s+\w+\s+(\d+)\s+(\d+)\s+[\d.]+%")
    with open(log_path) as log:
        for line in log:
            match = pattern.match(line)
            if match and int(match.group(2)) > 0:
                shares[match.group(1)] = int(match.group(3)) / int(match.group(2))
    missing = set(PITCH_NM) - set(shares)
    if missing:
        sys.exit(f"no resource figures for {sorted(missing)} in {log_path}")
    return shares


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def die_and_partitions(def_path, sizes):
    partitions = []
    with open(def_path) as design:
        text = design.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        if master in PARTITIONS:
            width, height = sizes[master]
            partitions.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    return die, partitions


def demand(guide_path, columns, rows):
    # A guide along its layer's direction crosses the edges between the
    # gcells it covers. Each crossing is counted on the gcell before the
    # edge, and a one-gcell guide, which only holds a via, counts nothing.
    usage = {layer: numpy.zeros((rows, columns)) for layer in PITCH_NM}
    with open(guide_path) as guides:
        for line in guides:
            words = line.split()
            if len(words) != 5 or words[4] not in usage:
                continue
            column1, row1, column2, row2 = (int(v) // GCELL_NM for v in words[:4])
            if words[4] in HORIZONTAL:
                usage[words[4]][row1:max(row2, row1 + 1), column1:column2 - 1] += 1
            else:
                usage[words[4]][row1:row2 - 1, column1:max(column2, column1 + 1)] += 1
    return usage


def colour(ratio):
    # blue through green and yellow to red at full, magenta past it
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 140, 60)), (0.7, (230, 220, 40)), (1.0, (230, 40, 30))]
    image = numpy.zeros(ratio.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        inside = (ratio >= low) & (ratio < high)
        t = ((ratio - low) / (high - low))[..., None]
        image[inside] = (numpy.array(low_rgb) + t * (numpy.array(high_rgb) - numpy.array(low_rgb)))[inside]
    image[ratio >= 1.0] = (230, 40, 30)
    image[ratio > 1.0] = (255, 0, 255)
    return image


def main():
    guide_path, def_path, log_path, out_path = sys.argv[1:5]
    shares = derated_shares(log_path)
    die, partitions = die_and_partitions(def_path, macro_sizes(sys.argv[5:]))
    columns = (die[2] + GCELL_NM - 1) // GCELL_NM
    rows = (die[3] + GCELL_NM - 1) // GCELL_NM
    usage = demand(guide_path, columns, rows)

    covered = numpy.zeros((rows, columns), dtype=bool)
    for x1, y1, x2, y2 in partitions:
        covered[y1 // GCELL_NM:y2 // GCELL_NM, x1 // GCELL_NM:x2 // GCELL_NM] = True
    ratio = numpy.zeros((rows, columns))
    for layer, pitch in PITCH_NM.items():
        capacity = GCELL_NM / pitch * shares[layer]
        layer_ratio = usage[layer] / capacity
        if layer in HORIZONTAL:
            layer_ratio[covered] = 0.0
        ratio = numpy.maximum(ratio, layer_ratio)

    image = colour(ratio)
    for x1, y1, x2, y2 in partitions:
        c1, r1, c2, r2 = x1 // GCELL_NM, y1 // GCELL_NM, x2 // GCELL_NM - 1, y2 // GCELL_NM - 1
        image[r1:r2 + 1, [c1, c2]] = 255
        image[[r1, r2], c1:c2 + 1] = 255
    image = numpy.flipud(image).astype(numpy.uint8)
    with open(out_path, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (columns, rows))
        out.write(image.tobytes())
    print(f"{out_path}: {columns} x {rows} gcells, fullest {ratio.max():.2f}, "
          f"over capacity {(ratio > 1.0).sum()} gcells")


if __name__ == "__main__":
    main()
