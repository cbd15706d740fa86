#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.08
DELAY_LIMIT = 0.08
COPIES = {"mll_lane_pair": 4, "mll_flit": 1, "mll_top": 1}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    pass


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes, site_height):
    units = None
    rows = []
    components = []
    in_components = False
    pending = ""
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("ROW "):
            words = text.split()
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x, y, count, step))
        elif text.startswith("COMPONENTS"):
            in_components = True
        elif text.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending += " " + text
            if text.endswith(";"):
                words = pending.split()
                pending = ""
                if len(words) < 3 or words[0] != "-":
                    raise CheckError(f"{path}: component line not understood: {' '.join(words)}")
                components.append((words[1], words[2]))
    if units is None or not rows or not components:
        raise CheckError(f"{path}: units, rows or components missing")

    x_low = min(x for x, _, _, _ in rows) / units
    y_low = min(y for _, y, _, _ in rows) / units
    x_high = max(x + count * step for x, _, count, step in rows) / units
    y_high = max(y for _, y, _, _ in rows) / units + site_height
    core = (x_high - x_low) * (y_high - y_low)

    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        raise CheckError(f"{path}: no size for {', '.join(unknown[:5])}")
    return core, components


def measure(path, sizes, hold_prefix, site_height):
    core, components = read_def(path, sizes, site_height)
    figures = {"core": core, "placed": 0.0, "cells": 0, "slvt": 0, "logic_area": 0.0,
               "hold_area": 0.0, "hold_count": 0, "delay_area": 0.0}
    for name, master in components:
        area = sizes[master]
        if not FILL.match(master):
            figures["placed"] += area
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or PHYSICAL.match(master):
            continue
        figures["cells"] += 1
        figures["logic_area"] += area
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if master.startswith("HB"):
            figures["delay_area"] += area
        if name.split("/")[-1].startswith(hold_prefix):
            figures["hold_area"] += area
            figures["hold_count"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="stage of the DEF, such as final or 4_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a partition")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="LEVEL=FILE in place of build/LEVEL/LAYOUT.def")
    args = parser.parse_args()

    failed = 0
    platform = Path(args.platform)
    lefs = [platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
            platform / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
            platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
            platform / "lef" / "fakeram7_64x256.lef",
            platform / "lef" / "fakeregfile_64x64.lef"]
    lefs += [Path(lef) for lef in args.block_lef]
    given = dict(item.split("=", 1) for item in args.defs)
    try:
        for path in lefs:
            if not path.exists():
                raise CheckError(f"missing input {path}")
        sizes = read_sizes(lefs)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL check_cells: {error}")
        return 1

    site_height = 0.27
    results = {}
    for level in COPIES:
        path = Path(given.get(level, Path(args.build) / level / f"{args.layout}.def"))
        try:
            if not path.exists():
                raise CheckError(f"missing input {path}")
            results[level] = measure(path, sizes, args.hold_prefix, site_height)
            print(f"{level}: {path}")
        except (CheckError, OSError, ValueError, IndexError) as error:
            failed += 1
            print(f"FAIL {level}: {error}")

    print(f"hold buffers are instances named {args.hold_prefix}*; delay cells are the kit's HB cells under any "
          f"name; each is judged against {DELAY_LIMIT:.0%} of cell area")
    print(f"{'level':<14} {'copies':>6} {'core um2':>10} {'util':>6} {'cells':>7} {'SLVT':>6} "
          f"{'hold bufs':>9} {'hold area':>9} {'delay area':>10}")
    total = {"cells": 0, "slvt": 0, "logic_area": 0.0, "hold_area": 0.0, "delay_area": 0.0}
    for level, copies in COPIES.items():
        if level not in results:
            continue
        figures = results[level]
        utilisation = figures["placed"] / figures["core"]
        slvt = figures["slvt"] / figures["cells"]
        hold = figures["hold_area"] / figures["logic_area"]
        delay = figures["delay_area"] / figures["logic_area"]
        print(f"{level:<14} {copies:>6} {figures['core']:>10.0f} {utilisation:>6.1%} {figures['cells']:>7} "
              f"{slvt:>6.1%} {figures['hold_count']:>9} {hold:>9.2%} {delay:>10.2%}")
        for key in total:
            total[key] += copies * figures[key]
        if slvt > SLVT_LIMIT:
            failed += 1
            print(f"FAIL {level}: SLVT {slvt:.1%} of cells, limit {SLVT_LIMIT:.0%}")
        if hold > HOLD_LIMIT:
            failed += 1
            print(f"FAIL {level}: hold buffers {hold:.2%} of cell area, limit {HOLD_LIMIT:.0%}")
        if delay > DELAY_LIMIT:
            failed += 1
            print(f"FAIL {level}: delay cells {delay:.2%} of cell area, limit {DELAY_LIMIT:.0%}")

    if len(results) < len(COPIES):
        print(f"FAIL check_cells: {failed} items failed; the whole design needs every level")
        return 1
    slvt = total["slvt"] / total["cells"]
    hold = total["hold_area"] / total["logic_area"]
    delay = total["delay_area"] / total["logic_area"]
    print(f"{'whole design':<14} {'':>6} {'':>10} {'':>6} {total['cells']:>7} {slvt:>6.1%} {'':>9} {hold:>9.2%} "
          f"{delay:>10.2%}")
    if slvt > SLVT_LIMIT:
        failed += 1
        print(f"FAIL whole design: SLVT {slvt:.1%} of cells, limit {SLVT_LIMIT:.0%}")
    if hold > HOLD_LIMIT:
        failed += 1
        print(f"FAIL whole design: hold buffers {hold:.2%} of cell area, limit {HOLD_LIMIT:.0%}")
    if delay > DELAY_LIMIT:
        failed += 1
        print(f"FAIL whole design: delay cells {delay:.2%} of cell area, limit {DELAY_LIMIT:.0%}")

    if failed:
        print(f"FAIL check_cells: {failed} items over their limits")
        return 1
    print(f"PASS check_cells: SLVT {slvt:.1%} of cells, hold buffers {hold:.2%} and delay cells {delay:.2%} "
          f"of cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
