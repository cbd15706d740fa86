"""usage: clock_picture.py DEF OUT.ppm

Cells of the slice as grey dots, the PHY output registers in red, the
buffers of their branch in yellow with a line to each load, and the
buffers of the ordinary tree in cyan.
"""

import re
import sys

import numpy

SCALE = 10  # pixels per um


def main():
    def_path, out_path = sys.argv[1:3]
    with open(def_path) as design:
        text = design.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    places = {}
    masters = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text):
        places[name] = (int(x) / units, int(y) / units)
        masters[name] = master
    nets = text[text.index("\nNETS"):]
    branch = {}
    for name, body in re.findall(r"- (phy_branch_\S+) (.*?);", nets, re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", body)
        driver = [inst for inst, pin in pins if pin == "Y"]
        branch[driver[0]] = [inst for inst, pin in pins if pin != "Y" and inst in places]

    width = int(die[2] / units * SCALE) + 1
    height = int(die[3] / units * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def dot(name, rgb, size):
        x, y = places[name]
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        image[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = rgb

    def line(start, end, rgb):
        (x1, y1), (x2, y2) = places[start], places[end]
        steps = int(max(abs(x2 - x1), abs(y2 - y1)) * SCALE) + 1
        for t in numpy.linspace(0.0, 1.0, steps):
            column = int((x1 + t * (x2 - x1)) * SCALE)
            row = height - 1 - int((y1 + t * (y2 - y1)) * SCALE)
            image[row, column] = rgb

    for name, master in masters.items():
        if not master.startswith(("TAPCELL", "FILLER")):
            dot(name, (200, 200, 200), 0)
    for statement in nets.split(";"):
        if "USE CLOCK" not in statement:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if pin == "Y" and not inst.startswith("phy_branch_"):
                dot(inst, (0, 170, 220), 3)
    for driver, loads in branch.items():
        for load in loads:
            line(driver, load, (230, 170, 0))
    for loads in branch.values():
        for load in loads:
            if not load.startswith("phy_branch_"):
                dot(load, (220, 0, 0), 2)
    for driver in branch:
        dot(driver, (230, 170, 0), 4)

    with open(out_path, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (width, height))
        out.write(image.tobytes())


if __name__ == "__main__":
    main()
