#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_area import (CELL_LEFS, CLOCK_GATE, COMPONENT, CONNECTION, COPIES, DELAY_CELL, FILL, MACRO_LEFS,
                        NET, PARTITIONS, PORT, PORT_BUFFER, REGISTER, TAP, ReportError, parse_all, read_lefs,
                        section)

GROUPS = ("controller inputs", "crossbar inputs", "PHY inputs", "reset", "scan hops", "register pairs",
          "other inputs", "other")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
MASTER_TYPE = re.compile(r"^(\w+?)_ASAP7_")
RESET_NAME = re.compile(r"rst|reset", re.IGNORECASE)
CROSSBAR_PORT = re.compile(r"^(xbar|seq)_")
RESET_PINS = {"RESETN", "SETN"}
PORT_PREFIXES = ("ctrl", "xbar", "seq", "phy", "apb")

# load kinds that end a forward walk
DATA, SCAN, SCAN_ENABLE, RESET_PIN, CLOCK = "register data", "scan input", "scan enable", "reset pin", "clock pin"
OUTPUT_PORT, PARTITION_INPUT, MACRO_INPUT, GATE_INPUT = "output port", "partition input", "SRAM input", "clock gate"
LOGIC = "logic"


def bare(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def port_group(name):
    if name.startswith("ctrl_"):
        return "controller inputs"
    if CROSSBAR_PORT.match(name):
        return "crossbar inputs"
    if name.startswith("phy_"):
        return "PHY inputs"
    if RESET_NAME.search(name):
        return "reset"
    return "other inputs"


class Level:
    def __init__(self, name, path, masters):
        if not path.exists():
            raise ReportError(f"missing input {path}")
        text = path.read_text()
        self.name = name
        self.masters = masters

        body, count = section(text, "COMPONENTS", path)
        self.components = {}
        for instance, master, _ in parse_all(COMPONENT, body, count, path, "component"):
            if instance in self.components:
                raise ReportError(f"{path}: component {instance} given twice")
            self.components[instance] = master

        unknown = defaultdict(list)
        for instance, master in self.components.items():
            if master not in masters and master not in PARTITIONS:
                unknown[master].append(instance)
        if unknown:
            listed = "; ".join(f"{master} (used by {found[0]}" + (f" and {len(found) - 1} more)" if found[1:] else ")")
                               for master, found in sorted(unknown.items())[:5])
            raise ReportError(f"{path}: no LEF for {listed}")

        body, count = section(text, "PINS", path)
        self.ports = {port: direction for port, _, direction in parse_all(PORT, body, count, path, "pin")}

        body, count = section(text, "NETS", path)
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections, rest in parse_all(NET, body, count, path, "net"):
            rest = rest.strip()
            if rest and not rest.startswith("+"):
                raise ReportError(f"{path}: net {net} not understood: {rest[:80]}")
            drivers = []
            undirected = []
            loads = []
            for instance, pin in CONNECTION.findall(connections):
                if instance != "PIN" and instance not in self.components:
                    raise ReportError(f"{path}: net {net} joins {instance}, which is no component")
                self.pin_net[(instance, pin)] = net
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                elif direction is None and instance != "PIN" and self.components[instance] in PARTITIONS:
                    undirected.append((instance, pin))
                elif direction in ("INPUT", "INOUT"):
                    loads.append((instance, pin))
                else:
                    raise ReportError(f"{path}: net {net} joins {instance} {pin}, a pin of no known direction")

            # A partition pin carries no direction in the DEF, so it is taken
            # as the driver only where nothing else on the net drives.
            if not drivers and len(undirected) == 1:
                drivers = undirected
            else:
                loads += undirected
            if len(drivers) > 1:
                raise ReportError(f"{path}: net {net} has {len(drivers)} drivers: "
                                  + ", ".join(" ".join(item) for item in drivers))
            self.drivers[net] = drivers[0] if drivers else None
            self.loads[net] = loads

        self.back = {}
        self.ahead = {}
        self.cone = {}
        self.origins = {}

    def kind(self, master):
        if master in PARTITIONS:
            return "partition"
        if FILL.match(master):
            return "fill"
        if TAP.match(master):
            return "tap"
        if self.masters[master]["class"] == "BLOCK":
            return "macro"
        return "standard"

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                raise ReportError(f"{self.name}: net joins port {pin}, which is not in PINS")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin], self.ports[pin])
        master = self.masters.get(self.components[instance])
        return master["pins"].get(pin) if master else None

    def signal_pins(self, instance, direction):
        master = self.masters[self.components[instance]]
        return [pin for pin, found in master["pins"].items()
                if found == direction and pin not in ("VDD", "VSS")]

    def passes(self, instance):
        if instance == "PIN":
            return False
        master = self.components[instance]
        if self.kind(master) != "standard":
            return False
        if not (PASS_THROUGH.match(master) or PORT_BUFFER.match(instance)):
            return False
        return len(self.signal_pins(instance, "INPUT")) == 1 and len(self.signal_pins(instance, "OUTPUT")) == 1

    def is_register(self, instance):
        master = self.components.get(instance)
        return (master is not None and self.kind(master) == "standard" and bool(REGISTER.match(master))
                and not CLOCK_GATE.match(master))

    def input_net(self, instance):
        return self.pin_net.get((instance, self.signal_pins(instance, "INPUT")[0]))

    def output_nets(self, instance):
        nets = [self.pin_net.get((instance, pin)) for pin in self.signal_pins(instance, "OUTPUT")]
        return [net for net in nets if net is not None]

    # first driver behind buffers, inverters and delay cells
    def source(self, net):
        passed = []
        result = None
        while result is None:
            if net is None:
                result = ("unconnected", "")
            elif net in self.back:
                result = self.back[net]
            elif net in passed:
                result = ("loop", net)
            else:
                passed.append(net)
                driver = self.drivers[net]
                if driver is None:
                    result = ("undriven", net)
                elif self.passes(driver[0]):
                    net = self.input_net(driver[0])
                else:
                    result = self.start_point(*driver)
        for item in passed:
            self.back[item] = result
        return result

    def start_point(self, instance, pin):
        if instance == "PIN":
            return ("port", pin)
        master = self.components[instance]
        kind = self.kind(master)
        if kind == "partition":
            return ("partition", f"{instance} {pin}")
        if kind == "macro":
            return ("macro", f"{instance} {pin}")
        if self.is_register(instance):
            return ("register", instance)
        if CLOCK_GATE.match(master):
            return ("clock gate", instance)
        if TIE.match(master):
            return ("constant", instance)
        return ("logic", instance)

    def load_kind(self, instance, pin):
        if instance == "PIN":
            return SCAN if bare(pin) == "scan_out" else OUTPUT_PORT
        master = self.components[instance]
        kind = self.kind(master)
        if kind == "partition":
            return SCAN if pin == "scan_in" else PARTITION_INPUT
        if kind == "macro":
            return MACRO_INPUT
        if CLOCK_GATE.match(master):
            return GATE_INPUT
        if self.is_register(instance):
            if pin == "SI":
                return SCAN
            if pin == "SE":
                return SCAN_ENABLE
            if pin == "CLK":
                return CLOCK
            if pin in RESET_PINS:
                return RESET_PIN
            return DATA
        return LOGIC

    # load kinds ahead through buffers, inverters and delay cells
    def reach(self, net):
        if net in self.ahead:
            return self.ahead[net]
        found = Counter()
        loads = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.ahead and current != net:
                found.update(self.ahead[current][0])
                loads += self.ahead[current][1]
                continue
            for instance, pin in self.loads[current]:
                if self.passes(instance):
                    stack.extend(self.output_nets(instance))
                else:
                    found[self.load_kind(instance, pin)] += 1
                    loads.append((instance, pin))
        self.ahead[net] = (found, loads)
        return self.ahead[net]

    # endpoints reached through combinational logic
    def endpoints(self, instance):
        if instance in self.cone:
            return self.cone[instance]
        order = []
        stack = [(instance, False)]
        while stack:
            current, done = stack.pop()
            if current in self.cone:
                continue
            if done:
                kinds = set()
                for net in self.output_nets(current):
                    for load, pin in self.loads[net]:
                        kind = self.load_kind(load, pin)
                        if kind != LOGIC:
                            kinds.add(kind)
                        elif load in self.cone:
                            kinds |= self.cone[load]
                self.cone[current] = frozenset(kinds)
                continue
            if current in order:
                continue
            order.append(current)
            stack.append((current, True))
            for net in self.output_nets(current):
                for load, pin in self.loads[net]:
                    if self.load_kind(load, pin) == LOGIC and load not in self.cone:
                        stack.append((load, False))
        return self.cone[instance]

    # start points behind combinational logic
    def fan_in(self, instance):
        if instance in self.origins:
            return self.origins[instance]
        order = []
        stack = [(instance, False)]
        while stack:
            current, done = stack.pop()
            if current in self.origins:
                continue
            inputs = [self.pin_net.get((current, pin)) for pin in self.signal_pins(current, "INPUT")]
            starts = [self.start_point(*self.drivers[net]) if self.drivers[net] else ("undriven", net)
                      for net in inputs if net is not None]
            if done:
                labels = set()
                for kind, where in starts:
                    if kind == "logic":
                        labels |= self.origins.get(where, frozenset())
                    else:
                        labels.add(origin_label(kind, where))
                self.origins[current] = frozenset(labels)
                continue
            if current in order:
                continue
            order.append(current)
            stack.append((current, True))
            for kind, where in starts:
                if kind == "logic" and where not in self.origins:
                    stack.append((where, False))
        return self.origins[instance]


def origin_label(kind, where):
    if kind == "port":
        prefix = bare(where).split("_")[0]
        return f"{prefix}_* ports" if prefix in PORT_PREFIXES else bare(where)
    if kind == "partition":
        return f"partition {bare(where.split()[1]).split('_')[0]}_* pins"
    if kind == "macro":
        return "SRAM outputs"
    if kind == "constant":
        return "tie cells"
    return f"{kind}s"


def classify(level, instance):
    kind, where = level.source(level.input_net(instance))
    outputs = level.output_nets(instance)
    loads = Counter()
    reached = set()
    for net in outputs:
        found, terminals = level.reach(net)
        loads.update(found)
        for load, pin in terminals:
            if level.load_kind(load, pin) == LOGIC:
                reached |= level.endpoints(load)
    direct = set(loads) - {LOGIC}
    mixed = len(direct | reached) > 1
    scan_source = (kind == "register" or (kind == "port" and bare(where) == "scan_in")
                   or (kind == "partition" and where.split()[1] == "scan_out"))

    if kind == "port":
        group = port_group(bare(where))
        if group == "other inputs" and scan_source and set(loads) == {SCAN}:
            group = "scan hops"
    elif kind == "partition" and CROSSBAR_PORT.match(where.split()[1]):
        group = "crossbar inputs"
    elif kind in ("register", "logic") and RESET_NAME.search(where):
        group = "reset"
    elif loads and set(loads) <= {RESET_PIN}:
        group = "reset"
    elif scan_source and loads and set(loads) == {SCAN}:
        group = "scan hops"
    elif kind == "register" and DATA in direct | reached:
        group = "register pairs"
    else:
        group = "other"

    what = ""
    if group == "other":
        if kind == "logic":
            fed = ", ".join(sorted(level.fan_in(where))) or "nothing"
            origin = f"logic fed from {fed}"
        elif kind == "partition":
            origin = f"partition pin {bare(where.split()[1])}"
        else:
            origin = kind
        ends = sorted(direct | reached) or ["nothing"]
        what = f"{origin}, to {', '.join(ends)}"
    return group, mixed, what


def measure(level, hold_prefix):
    figures = {
        "groups": {group: {"count": 0, "area": 0.0, "hold": 0, "other": 0, "mixed": 0, "masters": Counter()}
                   for group in GROUPS},
        "standard": 0.0, "delay": defaultdict(lambda: [0, 0.0]), "hold": [0, 0.0],
        "other kinds": defaultdict(Counter),
    }
    for instance, master in level.components.items():
        if level.kind(master) != "standard":
            continue
        area = level.masters[master]["area"]
        figures["standard"] += area
        delay = DELAY_CELL.match(master)
        named = instance.split("/")[-1].startswith(hold_prefix)
        if delay:
            figures["delay"][delay.group(1)][0] += 1
            figures["delay"][delay.group(1)][1] += area
        if named:
            figures["hold"][0] += 1
            figures["hold"][1] += area
        if not (delay or named):
            continue

        if len(level.signal_pins(instance, "INPUT")) != 1 or len(level.signal_pins(instance, "OUTPUT")) != 1:
            raise ReportError(f"{level.name}: delay cell {instance} ({master}) is not a one-input cell")
        group, mixed, what = classify(level, instance)
        entry = figures["groups"][group]
        entry["count"] += 1
        entry["area"] += area
        entry["hold" if named else "other"] += 1
        entry["mixed"] += mixed
        found = MASTER_TYPE.match(master)
        entry["masters"][found.group(1) if found else master] += 1
        if what:
            figures["other kinds"][what][re.sub(r"\d+$", "", instance.split("/")[-1]) or instance] += 1
    return figures


def share(part, whole):
    return part / whole if whole else 0.0


def master_columns(results):
    found = {name for figures in results.values() for entry in figures["groups"].values()
             for name in entry["masters"]}
    return sorted(found, key=lambda name: (not name.startswith("HB"), name))


def rows(figures):
    for group in GROUPS:
        yield group, figures["groups"][group]
    total = {"count": 0, "area": 0.0, "hold": 0, "other": 0, "mixed": 0, "masters": Counter()}
    for entry in figures["groups"].values():
        for key in ("count", "area", "hold", "other", "mixed"):
            total[key] += entry[key]
        total["masters"].update(entry["masters"])
    yield "all", total


def print_report(results, hold_prefix, notes):
    masters = master_columns(results)
    for level, figures in results.items():
        print()
        print(f"{level}: delay cells by path group, standard-cell area {figures['standard']:.1f} um2")
        print(f"{'group':<20}{'cells':>7}{'um2':>9}{'share':>7}{hold_prefix + '*':>7}{'others':>7}{'mixed':>7}"
              + "".join(f"{name:>9}" for name in masters))
        for group, entry in rows(figures):
            part = share(entry["area"], figures["standard"])
            print(f"{group:<20}{entry['count']:>7}{entry['area']:>9.1f}{part:>7.1%}"
                  f"{entry['hold']:>7}{entry['other']:>7}{entry['mixed']:>7}"
                  + "".join(f"{entry['masters'][name]:>9}" for name in masters))
        for name, (count, area) in sorted(figures["delay"].items()):
            print(f"  {name:<18}{count:>7}{area:>9.1f}{share(area, figures['standard']):>7.2%}")
        count = sum(entry[0] for entry in figures["delay"].values())
        area = sum(entry[1] for entry in figures["delay"].values())
        print(f"  {'all HB*':<18}{count:>7}{area:>9.1f}{share(area, figures['standard']):>7.2%}")
        count, area = figures["hold"]
        print(f"  {'named ' + hold_prefix + '*':<18}{count:>7}{area:>9.1f}{share(area, figures['standard']):>7.2%}")
        if figures["other kinds"]:
            print("  other:")
            kinds = sorted(figures["other kinds"].items(), key=lambda item: (-sum(item[1].values()), item[0]))
            for what, names in kinds:
                listed = ", ".join(f"{name}* {count}" for name, count in names.most_common())
                print(f"  {sum(names.values()):>7}  {what} ({listed})")
    print()
    for note in notes:
        print(note)


def write_csv(folder, results):
    folder.mkdir(parents=True, exist_ok=True)
    masters = master_columns(results)
    with (folder / "hold_groups.csv").open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "group", "count", "area_um2", "share", "hold_named", "other_named", "mixed_loads"]
                        + masters)
        for level, figures in results.items():
            for group, entry in rows(figures):
                writer.writerow([level, group, entry["count"], f"{entry['area']:.3f}",
                                 f"{share(entry['area'], figures['standard']):.4f}", entry["hold"], entry["other"],
                                 entry["mixed"]] + [entry["masters"][name] for name in masters])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default="final", help="stage of the DEF, such as final or 5_route")
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="LEVEL=FILE in place of build/LEVEL/LAYOUT.def")
    parser.add_argument("--csv", help="folder for hold_groups.csv")
    args = parser.parse_args()

    platform = Path(args.platform)
    try:
        given = {}
        for item in args.defs:
            level, separator, path = item.partition("=")
            if not separator or level not in COPIES:
                raise ReportError(f"--def {item}: give LEVEL=FILE with LEVEL one of {', '.join(COPIES)}")
            given[level] = Path(path)
        masters = read_lefs([platform / "lef" / name for name in CELL_LEFS + MACRO_LEFS])

        results = {}
        for name in COPIES:
            path = given.get(name, Path(args.build) / name / f"{args.layout}.def")
            level = Level(name, path, masters)
            results[name] = measure(level, args.hold_prefix)
            print(f"{name}: {path}")
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL hold_groups: {error}")
        return 1

    notes = [
        f"delay cells: HB* masters under any name, and instances named {args.hold_prefix}* of any master",
        "driver: the first cell or port behind BUF, INV, CKINV and HB cells and port buffers (inputN, outputN, "
        "port_buffer_N, input_buffer_N); loads: the first cells or ports ahead of them",
        "controller, crossbar and PHY inputs: driven from ports ctrl_*, xbar_* or seq_*, and phy_*, or in the top "
        "from a partition output pin xbar_* or seq_*",
        "reset: driven from a port named *rst* or *reset*, from a register or gate named so (the reset "
        "synchronizers and their pipeline registers), or with RESETN or SETN register pins as every load",
        "scan hops: driven from a register, scan_in or a partition scan_out pin, with scan inputs (SI, a "
        "partition scan_in pin, the scan_out port) as every load",
        "register pairs: driven from a register, with a register data pin among the loads or behind "
        "combinational logic after them",
        "mixed: loads that end at more than one kind of pin (register data, scan input, scan enable, reset, "
        "SRAM, output port, partition input), logic loads followed to the registers and ports behind them; "
        "such a cell is counted in its driver's group",
        "other: listed under each level by driver and the pins its loads end at, with the instance names",
        "share: of the level's standard-cell area, fill, taps, SRAM macros and partitions excluded",
    ]
    print_report(results, args.hold_prefix, notes)
    if args.csv:
        try:
            write_csv(Path(args.csv), results)
        except OSError as error:
            print(f"FAIL hold_groups: {error}")
            return 1
        print(f"table written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
