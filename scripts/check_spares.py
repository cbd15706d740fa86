#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

# um, Euclidean between centres: legalisation moves cells off the group's three short rows
TOLERANCE = 15.0

FLOP_KINDS = ("flop", "dff")
TREE_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_PINS = {"TIELO": "L", "TIEHI": "H"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef")
MACRO_LEFS = ("fakeram7_64x256.lef", "fakeregfile_64x64.lef")
NAME = re.compile(r"^spare(\d\d)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.MULTILINE)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)([^;]*);", re.MULTILINE)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PORT = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)[^;]*?\+\s+DIRECTION\s+(\w+)[^;]*;", re.MULTILINE)


class CheckError(Exception):
    pass


def read_table(path, columns):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing input {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(missing)}")
        rows = []
        for row in reader:
            if None in row or any(row[column] is None for column in columns):
                raise CheckError(f"{path}: line {reader.line_num} not understood")
            rows.append({column: row[column].strip() for column in columns})
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def read_plan(groups_file, cells_file):
    groups = defaultdict(dict)
    for row in read_table(groups_file, ("Level", "Group", "X um", "Y um", "Clock", "Flop clock")):
        if not re.fullmatch(r"\d\d", row["Group"]) or not row["Clock"] or row["Flop clock"] not in ("tree", "tied"):
            raise CheckError(f"{groups_file}: row {row} not understood")
        if row["Group"] in groups[row["Level"]]:
            raise CheckError(f"{groups_file}: group {row['Level']} {row['Group']} given twice")
        try:
            centre = (float(row["X um"]), float(row["Y um"]))
        except ValueError:
            raise CheckError(f"{groups_file}: row {row} not understood")
        groups[row["Level"]][row["Group"]] = {"centre": centre, "clock": row["Clock"],
                                              "tree": row["Flop clock"] == "tree"}

    kinds = defaultdict(dict)
    for row in read_table(cells_file, ("Level", "Kind", "Cell", "Per group", "Reach um")):
        kind, cell = row["Kind"], row["Cell"]
        if not re.fullmatch(r"[a-z][a-z0-9]*", kind) or kind in kinds[row["Level"]]:
            raise CheckError(f"{cells_file}: kind {row['Level']} {kind} not understood or given twice")
        tie = cell.startswith(tuple(TIE_PINS))
        try:
            count = int(row["Per group"])
            reach = None if tie and not row["Reach um"] else float(row["Reach um"])
        except ValueError:
            raise CheckError(f"{cells_file}: row {row} not understood")
        if count < 1 or (tie and reach is not None):
            raise CheckError(f"{cells_file}: row {row} not understood")
        kinds[row["Level"]][kind] = {"cell": cell, "count": count, "reach": reach, "tie": tie}
    return groups, kinds


def read_used(path):
    used = defaultdict(dict)
    for row in read_table(path, ("Level", "Cell", "Release", "Use")):
        if not NAME.match(row["Cell"]) or not row["Release"] or not row["Use"]:
            raise CheckError(f"{path}: row {row} not understood")
        if row["Cell"] in used[row["Level"]]:
            raise CheckError(f"{path}: {row['Level']} {row['Cell']} given twice")
        used[row["Level"]][row["Cell"]] = row["Use"]
    return used


def read_lefs(paths, standard):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}, "standard": standard}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"no size for {name} in the LEF files")
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                pin["direction"] = "SUPPLY"
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    header = re.match(rf"\n{name}\s+(\d+)\s*;", text[start:start + 80]) if start >= 0 else None
    if header is None or end < 0:
        raise CheckError(f"{path}: no {name} section")
    return text[start + header.end():end], int(header.group(1))


def parse_all(pattern, body, count, path, what):
    statements = pattern.findall(body)
    if not len(statements) == count == body.count(";"):
        raise CheckError(f"{path}: {len(statements)} of {body.count(';')} {what} statements understood, "
                         f"{count} declared")
    return statements


def read_def(path, masters):
    text = Path(path).read_text()
    units = re.search(r"\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text[:100000])
    if units is None:
        raise CheckError(f"{path}: no units")
    scale = float(units.group(1))

    body, count = section(text, "COMPONENTS", path)
    cells = {}
    unknown = set()
    for name, master, rest in parse_all(COMPONENT, body, count, path, "component"):
        if master not in masters:
            unknown.add(master)
            continue
        if PHYSICAL.match(master):
            continue
        place = PLACEMENT.search(rest)
        if place is None:
            raise CheckError(f"{path}: {name} is not placed")
        width, height = masters[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / scale + width / 2
        y = int(place.group(2)) / scale + height / 2
        cells[name] = (master, x, y)
    if unknown:
        raise CheckError(f"{path}: no LEF for {', '.join(sorted(unknown)[:5])}")

    body, count = section(text, "PINS", path)
    ports = {name: direction for name, _, direction in parse_all(PORT, body, count, path, "pin")}

    body, count = section(text, "NETS", path)
    net_pins = {}
    pin_net = {}
    for net, connections, rest in parse_all(NET, body, count, path, "net"):
        rest = rest.strip()
        if rest and not rest.startswith("+"):
            raise CheckError(f"{path}: net {net} not understood: {rest[:80]}")
        pins = CONNECTION.findall(connections)
        net_pins[net] = pins
        for pin in pins:
            pin_net[pin] = net
    return cells, ports, net_pins, pin_net


class Level:
    def __init__(self, name, cells, ports, net_pins, pin_net, masters):
        self.name = name
        self.cells = cells
        self.ports = ports
        self.net_pins = net_pins
        self.pin_net = pin_net
        self.masters = masters

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        master = self.masters.get(self.cells.get(instance, (None,))[0])
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                if self.direction(instance, pin) != "INPUT"]

    def describe(self, instance, pin):
        if instance == "PIN":
            return f"port {pin}"
        return f"{instance} {pin} ({self.cells.get(instance, ('?',))[0]})"

    def trace_clock(self, net, port):
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                found = ", ".join(self.describe(*driver) for driver in drivers) or "nothing"
                return f"net {net} is driven by {found}"
            instance, pin = drivers[0]
            if instance == "PIN":
                return None if pin == port else f"reaches port {pin}"
            master = self.cells[instance][0]
            inputs = [name for name, item in self.masters[master]["pins"].items() if item["direction"] == "INPUT"]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                inputs = ["CLK"]
            elif not TREE_CELLS.match(master) or len(inputs) != 1:
                return f"reaches {self.describe(instance, pin)}"
            net = self.pin_net.get((instance, inputs[0]))
            if net is None:
                return f"reaches {self.describe(instance, inputs[0])}, unconnected"
        return f"loops at net {net}"


def name_spares(level, kinds, failures):
    spares = {}
    for instance in level.cells:
        if not instance.startswith("spare"):
            continue
        match = NAME.match(instance)
        readings = []
        if match:
            for kind in kinds:
                index = re.fullmatch(rf"{kind}_(\d+)", match.group(2))
                if index:
                    readings.append((kind, int(index.group(1))))
        if len(readings) != 1:
            reason = "ambiguous name" if readings else "no kind of the plan"
            failures.append(f"{level.name} {instance}: not in the plan, {reason}")
            continue
        spares[instance] = (match.group(1), *readings[0])
    return spares


def check_groups(level, groups, kinds, spares, failures):
    members = defaultdict(list)
    for instance, (group, kind, index) in sorted(spares.items()):
        if group not in groups:
            failures.append(f"{level.name} {instance}: not in the plan, no group {group}")
            continue
        if index >= kinds[kind]["count"]:
            failures.append(f"{level.name} {instance}: not in the plan, a group holds {kinds[kind]['count']} {kind}")
            continue
        taken = [other for other in members[group, kind] if spares[other][2] == index]
        if taken:
            failures.append(f"{level.name} {instance}: not in the plan, index {index} taken by {taken[0]}")
            continue
        members[group, kind].append(instance)

        master, x, y = level.cells[instance]
        if master != kinds[kind]["cell"]:
            failures.append(f"{level.name} {instance}: {master} in place of {kinds[kind]['cell']}")
        centre_x, centre_y = groups[group]["centre"]
        distance = float(numpy.hypot(x - centre_x, y - centre_y))
        if distance > TOLERANCE:
            failures.append(f"{level.name} {instance}: {distance:.1f} um from the group centre "
                            f"({centre_x:g}, {centre_y:g}), tolerance {TOLERANCE:g} um")

    for group in sorted(groups):
        planned = sum(kind["count"] for kind in kinds.values())
        if not any(members[group, kind] for kind in kinds):
            failures.append(f"{level.name} group {group}: group missing, none of its {planned} cells placed")
            continue
        for kind, plan in kinds.items():
            if len(members[group, kind]) != plan["count"]:
                failures.append(f"{level.name} group {group}: {kind} has {len(members[group, kind])} "
                                f"of {plan['count']} cells")


def in_use(level, instance, spares):
    master = level.masters[level.cells[instance][0]]
    for pin, item in master["pins"].items():
        net = level.pin_net.get((instance, pin))
        if net is None:
            continue
        if item["direction"] == "OUTPUT":
            if any(other != (instance, pin) for other in level.net_pins.get(net, [])):
                return True
        elif item["direction"] == "INPUT":
            if any(driver[0] not in spares for driver in level.drivers(net)):
                return True
    return False


def check_connections(level, groups, kinds, spares, used, failures):
    for instance in sorted(used):
        if instance not in spares:
            failures.append(f"{level.name} {instance}: listed as used, but not a spare of the plan")
        elif not in_use(level, instance, spares):
            failures.append(f"{level.name} {instance}: listed as used, but its inputs are tied and its outputs free")
    for instance, (group, kind, _) in sorted(spares.items()):
        if group not in groups or instance in used:
            continue
        master = level.masters[level.cells[instance][0]]

        # tie outputs
        if kinds[kind]["tie"]:
            for pin, item in master["pins"].items():
                if item["direction"] != "OUTPUT":
                    continue
                net = level.pin_net.get((instance, pin))
                for other, other_pin in level.net_pins.get(net, []):
                    if (other, other_pin) == (instance, pin):
                        continue
                    load = spares.get(other)
                    if other in used:
                        continue
                    if load is None or load[0] != group or level.direction(other, other_pin) != "INPUT":
                        failures.append(f"{level.name} {instance} {pin}: loads {level.describe(other, other_pin)}, "
                                        f"not a spare input of group {group}")
            continue

        for pin, item in sorted(master["pins"].items()):
            net = level.pin_net.get((instance, pin))

            # unloaded outputs
            if item["direction"] == "OUTPUT":
                loads = [other for other in level.net_pins.get(net, []) if other != (instance, pin)]
                if loads:
                    more = f" and {len(loads) - 1} more" if len(loads) > 1 else ""
                    failures.append(f"{level.name} {instance} {pin}: drives {level.describe(*loads[0])}{more} "
                                    f"on net {net}")
                continue
            if item["direction"] != "INPUT":
                continue
            if net is None:
                failures.append(f"{level.name} {instance} {pin}: unconnected")
                continue

            # clock pins of flip-flops on the tree; tied ones are judged as other inputs
            if kind in FLOP_KINDS and pin == "CLK" and groups[group]["tree"]:
                fault = level.trace_clock(net, groups[group]["clock"])
                if fault:
                    failures.append(f"{level.name} {instance} CLK: not on the {groups[group]['clock']} tree, {fault}")
                continue

            # tied inputs
            drivers = level.drivers(net)
            tied = len(drivers) == 1 and drivers[0][0] in spares
            if tied:
                driver, driver_pin = drivers[0]
                driver_group, driver_kind, _ = spares[driver]
                driver_master = level.cells[driver][0]
                tie_pin = next((value for key, value in TIE_PINS.items() if driver_master.startswith(key)), None)
                tied = driver_group == group and kinds[driver_kind]["tie"] and driver_pin == tie_pin
            if not tied:
                found = ", ".join(level.describe(*driver) for driver in drivers) or "nothing"
                failures.append(f"{level.name} {instance} {pin}: net {net} is driven by {found}, "
                                f"not a tie cell of group {group}")


def check_reach(level, kinds, spares, used, failures, report):
    logic = [(x, y, name) for name, (master, x, y) in level.cells.items()
             if level.masters[master]["standard"] and name not in spares]
    if not logic:
        failures.append(f"{level.name} reach: no standard cells")
        return None
    points = numpy.array([(x, y) for x, y, _ in logic])
    worst = None
    for kind, plan in kinds.items():
        if plan["tie"]:
            continue
        placed = numpy.array([level.cells[instance][1:] for instance, item in spares.items()
                              if item[1] == kind and instance not in used])
        if not len(placed):
            failures.append(f"{level.name} reach {kind}: no spare placed")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for spare in placed:
            numpy.minimum(nearest, numpy.hypot(points[:, 0] - spare[0], points[:, 1] - spare[1]), out=nearest)
        far = int(numpy.argmax(nearest))
        distance = float(nearest[far])
        line = f"{level.name} reach {kind}: {distance:.1f} um at {logic[far][2]}, limit {plan['reach']:g} um"
        if distance > plan["reach"]:
            failures.append(line)
        else:
            report.append(line)
        if worst is None or distance / plan["reach"] > worst[0] / worst[2]:
            worst = (distance, kind, plan["reach"])
    return worst


def judge(name, path, masters, groups, kinds, used, failures):
    if not groups:
        failures.append(f"{name}: no spare group planned")
        return []
    if not kinds:
        failures.append(f"{name}: no spare cells planned")
        return []
    unknown = sorted(plan["cell"] for plan in kinds.values() if plan["cell"] not in masters)
    if unknown:
        failures.append(f"{name}: planned cells not in the LEF files: {', '.join(unknown)}")
        return []

    level = Level(name, *read_def(path, masters), masters)
    spares = name_spares(level, kinds, failures)
    check_groups(level, groups, kinds, spares, failures)
    check_connections(level, groups, kinds, spares, used, failures)
    report = []
    worst = check_reach(level, kinds, spares, used, failures, report)

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    cell_area = sum(area(master) for master, _, _ in level.cells.values() if masters[master]["standard"])
    spare_area = sum(area(level.cells[instance][0]) for instance in spares)
    placed = len({group for group, _, _ in spares.values() if group in groups})
    share = spare_area / cell_area if cell_area else 0.0
    reach = f"reach {worst[0]:.1f} um ({worst[1]}, limit {worst[2]:g} um)" if worst else "reach not measured"
    free = len(spares) - len(used)
    report.append(f"spares {name}: {placed} of {len(groups)} groups, {len(spares)} cells ({free} free, "
                  f"{len(used)} used), {spare_area:.2f} um2 "
                  f"({share:.2%} of {cell_area:.0f} um2 of standard cells, fill, decap and taps "
                  f"left out), {reach}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="spare groups, one a row")
    parser.add_argument("--cells", required=True, help="cells of a group at each level")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a partition")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--used", help="spares that a change has taken, which are spares no more")
    args = parser.parse_args()

    failures = []
    try:
        lef_dir = Path(args.platform) / "lef"
        cell_lefs = [lef_dir / name for name in CELL_LEFS]
        other_lefs = [lef_dir / name for name in MACRO_LEFS] + [Path(lef) for lef in args.block_lef]
        for path in cell_lefs + other_lefs:
            if not path.exists():
                raise CheckError(f"missing input {path}")
        masters = read_lefs(other_lefs, False)
        masters.update(read_lefs(cell_lefs, True))
        groups, kinds = read_plan(args.plan, args.cells)
        used = read_used(args.used) if args.used else {}
        if not args.defs:
            raise CheckError("no DEF given")
        layouts = dict(item.split("=", 1) for item in args.defs)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL check_spares: {error}")
        return 1

    for name, path in layouts.items():
        print(f"{name}: {path}")
        findings = []
        report = []
        try:
            if not Path(path).exists():
                raise CheckError(f"missing input {path}")
            report = judge(name, path, masters, groups.get(name, {}), kinds.get(name, {}), used.get(name, {}), findings)
        except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
            findings.append(f"{name}: {error}")
        for finding in findings:
            print(f"FAIL {finding}")
        for line in report:
            print(line)
        failures += findings

    levels = ", ".join(layouts)
    if failures:
        print(f"FAIL check_spares: {len(failures)} finding{'s' if len(failures) > 1 else ''} in {levels}")
        return 1
    print(f"PASS check_spares: {levels}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
