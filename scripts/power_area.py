#!/usr/bin/env python3

import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COPIES = {"mll_lane_pair": 4, "mll_flit": 1, "mll_top": 1}
PARTITIONS = ("mll_lane_pair", "mll_flit")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef")
MACRO_LEFS = ("fakeram7_64x256.lef", "fakeregfile_64x64.lef")
MACRO_LIBS = ("fakeram7_64x256.lib", "fakeregfile_64x64.lib")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = (("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SLVT", "_ASAP7_75t_SL"))
CORNER = (0.63, 100.0)

FUNCTIONS = ("spares", "registers", "clock gates", "clock tree", "hold repair", "port buffers", "logic")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHLx|DLLx)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
DELAY_CELL = re.compile(r"^(HB\w+?)_ASAP7_")
PORT_BUFFER = re.compile(r"^((input|output)\d+|(port|input)_buffer_\d+)$")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.MULTILINE)
NET = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)([^;]*);", re.MULTILINE)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")
PORT = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)[^;]*?\+\s+DIRECTION\s+(\w+)[^;]*;", re.MULTILINE)

LIBERTY_TOKEN = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)'
                           r'|\bcell_leakage_power\s*:\s*([-+\d.eE]+)'
                           r'|\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}')
LIBERTY_UNIT = re.compile(r'\bleakage_power_unit\s*:\s*"?\s*(\d+)\s*([pnum]?W)"?')
LIBERTY_VALUE = re.compile(r'\bvalue\s*:\s*"?([-+\d.eE]+)')
POWER_SCALE = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}


class ReportError(Exception):
    pass


def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def register_group(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$_[A-Za-z0-9_]*$", "", name)
    name = re.sub(r"(_reg)?(\[\d+\])+$", "", name)
    return re.sub(r"_reg$", "", name)


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.exists():
            raise ReportError(f"missing input {path}")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"area": None, "class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ReportError(f"{path}: SIZE of {macro} not understood: {line.strip()}")
                masters[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    missing = sorted(name for name, master in masters.items() if master["area"] is None)
    if missing:
        raise ReportError(f"no SIZE for {', '.join(missing[:5])} in the LEF files")
    return masters


def read_liberty(path, group):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = LIBERTY_UNIT.search(text)
    if unit is None:
        raise ReportError(f"{path}: no leakage_power_unit")
    scale = int(unit.group(1)) * POWER_SCALE[unit.group(2)]
    first = re.search(r"\bcell\s*\(", text)
    header = text[:first.start()] if first else text
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", header)
    temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.]+)", header)
    if voltage is None or temperature is None:
        raise ReportError(f"{path}: no nom_voltage or nom_temperature")

    # The kit's cells carry no cell_leakage_power. Their leakage_power group
    # without a when condition holds the mean over the input states, and is
    # taken in its place.
    found = {}
    name = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            name = match.group(1)
            found[name] = {"cell_leakage_power": None, "leakage_power": None}
        elif name is None:
            continue
        elif match.group(2):
            found[name]["cell_leakage_power"] = float(match.group(2)) * scale
        elif "when" not in match.group(3):
            value = LIBERTY_VALUE.search(match.group(3))
            if value is None:
                raise ReportError(f"{path}: leakage_power of {name} has no value")
            found[name]["leakage_power"] = (found[name]["leakage_power"] or 0.0) + float(value.group(1)) * scale
    if not found:
        raise ReportError(f"{path}: no cells")

    cells = {}
    for name, item in found.items():
        source = "cell_leakage_power" if item["cell_leakage_power"] is not None else "leakage_power"
        cells[name] = {"uW": item[source], "source": source, "group": group, "file": path.name}
    return cells, float(voltage.group(1)), float(temperature.group(1))


def read_libraries(platform):
    folder = platform / "lib" / "NLDM"
    cells = {}
    files = []
    for group in LIBRARY_GROUPS:
        for name, _ in FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{name}_SS_nldm_*.lib*"))
            found = [path for path in found if path.name.endswith((".lib", ".lib.gz"))]
            if len({path.name.removesuffix(".gz") for path in found}) != 1:
                raise ReportError(f"{len(found)} Liberty files for {group} {name} at SS in {folder}, expected one")
            path = found[0]
            library, voltage, temperature = read_liberty(path, group)
            if (voltage, temperature) != CORNER:
                raise ReportError(f"{path}: {voltage:g} V {temperature:g} C, not SS {CORNER[0]:g} V {CORNER[1]:g} C")
            cells.update(library)
            files.append(path.name)

    macros = {}
    corners = set()
    for name in MACRO_LIBS:
        path = folder / name
        if not path.exists():
            raise ReportError(f"missing input {path}")
        library, voltage, temperature = read_liberty(path, "macro")
        macros.update(library)
        corners.add(f"{voltage:g} V {temperature:g} C")
    return cells, macros, files, sorted(corners)


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    header = re.match(rf"\n{name}\s+(\d+)\s*;", text[start:start + 80]) if start >= 0 else None
    if header is None or end < 0:
        raise ReportError(f"{path}: no {name} section")
    return text[start + header.end():end], int(header.group(1))


def parse_all(pattern, body, count, path, what):
    statements = pattern.findall(body)
    if not len(statements) == count == body.count(";"):
        raise ReportError(f"{path}: {len(statements)} of {body.count(';')} {what} statements understood, "
                          f"{count} declared")
    return statements


class Layout:
    def __init__(self, name, path, masters, cells, macros):
        if not path.exists():
            raise ReportError(f"missing input {path}")
        text = path.read_text()
        self.name = name
        self.path = path
        self.masters = masters
        self.cells = cells

        body, count = section(text, "COMPONENTS", path)
        self.components = {}
        for instance, master, _ in parse_all(COMPONENT, body, count, path, "component"):
            if instance in self.components:
                raise ReportError(f"{path}: component {instance} given twice")
            self.components[instance] = master

        body, count = section(text, "PINS", path)
        self.ports = {port: direction for port, _, direction in parse_all(PORT, body, count, path, "pin")}

        body, count = section(text, "NETS", path)
        self.nets = {}
        self.pin_net = {}
        for net, connections, rest in parse_all(NET, body, count, path, "net"):
            rest = rest.strip()
            if rest and not rest.startswith("+"):
                raise ReportError(f"{path}: net {net} not understood: {rest[:80]}")
            use = NET_USE.search(rest[:400])
            pins = CONNECTION.findall(connections)
            self.nets[net] = (use.group(1) if use else "SIGNAL", pins)
            for pin in pins:
                if pin[0] != "PIN" and pin[0] not in self.components:
                    raise ReportError(f"{path}: net {net} joins {pin[0]}, which is no component")
                self.pin_net[pin] = net

        # masters
        faults = defaultdict(set)
        for master in set(self.components.values()):
            if master in PARTITIONS:
                continue
            if master not in masters:
                faults["no LEF size for"].add(master)
            if FILL.match(master) or TAP.match(master):
                continue
            library = macros if master in masters and masters[master]["class"] == "BLOCK" else cells
            if library.get(master, {}).get("uW") is None:
                faults["no leakage in the Liberty read for"].add(master)
            elif library is cells and flavour(master) is None:
                faults["no threshold-voltage suffix on"].add(master)
        if faults:
            raise ReportError(f"{path}: " + "; ".join(f"{fault} {', '.join(sorted(found)[:5])}"
                                                      for fault, found in sorted(faults.items())))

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

    def is_register(self, master):
        if self.kind(master) != "standard" or CLOCK_GATE.match(master):
            return False
        return bool(REGISTER.match(master)) or self.cells[master]["group"] == "SEQ"

    def is_tree_cell(self, master):
        return self.kind(master) == "standard" and bool(TREE_CELL.match(master))

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin))
        master = self.masters.get(self.components[instance])
        return master["pins"].get(pin) if master else None

    # A partition's pins have no direction here, so one is taken as the
    # driver only where no cell output or input port is on the net.
    def driver(self, net):
        unknown = None
        for instance, pin in self.nets[net][1]:
            direction = self.direction(instance, pin)
            if direction == "OUTPUT":
                return instance, pin
            if direction is None and unknown is None:
                unknown = (instance, pin)
        return unknown

    def trace_clock(self, instance, pin, known):
        net = self.pin_net.get((instance, pin))
        if net is None:
            return ("unconnected", f"{instance} {pin}"), []
        passed = []
        nets = []
        result = None
        while result is None:
            if net in known:
                result = known[net]
                break
            if net in nets:
                result = ("loop", net)
                break
            nets.append(net)
            source = self.driver(net)
            if source is None:
                result = ("undriven", net)
                break
            driver, driver_pin = source
            master = self.components.get(driver)
            if driver == "PIN":
                result = ("port", driver_pin)
            elif CLOCK_GATE.match(master) and driver_pin == "GCLK":
                result = ("clock gate", driver)
            elif not self.is_tree_cell(master):
                result = ("cell", f"{driver} {driver_pin}")
            else:
                passed.append(driver)
                net = self.pin_net.get((driver, "A"))
                if net is None:
                    result = ("unconnected", f"{driver} A")
        for item in nets:
            known[item] = result
        return result, passed


def classify(layout, hold_prefix):
    functions = {}
    on_clock_nets = set()
    for instance, master in layout.components.items():
        if layout.is_tree_cell(master):
            net = layout.pin_net.get((instance, "Y"))
            if net is not None and layout.nets[net][0] == "CLOCK":
                on_clock_nets.add(instance)

    # registers and their clock sources
    sources = {}
    traced = set()
    known = {}
    for instance, master in layout.components.items():
        if instance.startswith("spare"):
            continue
        if layout.is_register(master) or CLOCK_GATE.match(master):
            result, passed = layout.trace_clock(instance, "CLK", known)
            traced.update(passed)
            if layout.is_register(master):
                sources[instance] = result
    added = traced - on_clock_nets

    # Every tree cell between a register and its source is met on the
    # first trace through it, so the cached traces miss none.
    clock_tree = on_clock_nets | traced
    for instance, master in layout.components.items():
        if layout.kind(master) != "standard":
            continue
        if instance.startswith("spare"):
            function = "spares"
        elif layout.is_register(master):
            function = "registers"
        elif CLOCK_GATE.match(master):
            function = "clock gates"
        elif instance in clock_tree:
            function = "clock tree"
        elif instance.split("/")[-1].startswith(hold_prefix):
            function = "hold repair"
        elif PORT_BUFFER.match(instance):
            function = "port buffers"
        else:
            function = "logic"
        functions[instance] = function
    return functions, sources, len(on_clock_nets), len(added)


def measure(layout, hold_prefix, macros):
    functions, sources, on_clock_nets, added = classify(layout, hold_prefix)
    figures = {
        "functions": {function: [0, 0.0] for function in FUNCTIONS},
        "delay": defaultdict(lambda: [0, 0.0]),
        "delay unnamed": [0, 0.0],
        "fill": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "partitions": [0, 0.0],
        "flavours": {name: [0, 0.0, 0.0] for name, _ in FLAVOURS},
        "macro leakage": 0.0,
        "registers": 0, "gated": 0,
        "ungated groups": Counter(), "ungated sources": Counter(),
        "tree by net": on_clock_nets, "tree by trace": added,
    }
    for instance, master in layout.components.items():
        kind = layout.kind(master)
        area = layout.masters[master]["area"] if kind != "partition" else 0.0
        if kind == "partition":
            figures["partitions"][0] += 1
            continue
        if kind in ("fill", "tap"):
            key = "fill" if kind == "fill" else "taps"
            figures[key][0] += 1
            figures[key][1] += area
            continue
        if kind == "macro":
            figures["macros"][0] += 1
            figures["macros"][1] += area
            figures["macro leakage"] += macros[master]["uW"]
            continue

        entry = figures["functions"][functions[instance]]
        entry[0] += 1
        entry[1] += area
        entry = figures["flavours"][flavour(master)]
        entry[0] += 1
        entry[1] += area
        entry[2] += layout.cells[master]["uW"]
        delay = DELAY_CELL.match(master)
        if delay:
            figures["delay"][delay.group(1)][0] += 1
            figures["delay"][delay.group(1)][1] += area
            if not instance.split("/")[-1].startswith(hold_prefix):
                figures["delay unnamed"][0] += 1
                figures["delay unnamed"][1] += area

    for instance, (reached, where) in sources.items():
        if functions[instance] != "registers":
            continue
        figures["registers"] += 1
        if reached == "clock gate":
            figures["gated"] += 1
        else:
            figures["ungated groups"][register_group(instance)] += 1
            figures["ungated sources"][f"{reached} {where}" if reached == "port" else reached] += 1
    return figures


def design_total(results):
    total = {
        "functions": {function: [0, 0.0] for function in FUNCTIONS},
        "delay": defaultdict(lambda: [0, 0.0]),
        "delay unnamed": [0, 0.0],
        "fill": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "partitions": [0, 0.0],
        "flavours": {name: [0, 0.0, 0.0] for name, _ in FLAVOURS},
        "macro leakage": 0.0, "registers": 0, "gated": 0,
    }
    for level, figures in results.items():
        copies = COPIES[level]
        for function in FUNCTIONS:
            for index in range(2):
                total["functions"][function][index] += copies * figures["functions"][function][index]
        for name, entry in figures["delay"].items():
            for index in range(2):
                total["delay"][name][index] += copies * entry[index]
        for key in ("delay unnamed", "fill", "taps", "macros"):
            for index in range(2):
                total[key][index] += copies * figures[key][index]
        for name, _ in FLAVOURS:
            for index in range(3):
                total["flavours"][name][index] += copies * figures["flavours"][name][index]
        for key in ("macro leakage", "registers", "gated"):
            total[key] += copies * figures[key]
    return total


def standard_area(figures):
    return sum(area for _, area in figures["functions"].values())


def share(part, whole):
    return part / whole if whole else 0.0


def scopes(results):
    listed = [(f"{level} x{COPIES[level]}" if COPIES[level] > 1 else level, figures)
              for level, figures in results.items()]
    return listed + [("design", design_total(results))]


def print_report(results, notes):
    columns = scopes(results)
    width = 26
    print("cell area by function, um2 (lane pair per copy, design with every copy)")
    print(f"{'':<22}" + "".join(f"{name:>{width}}" for name, _ in columns))
    print(f"{'':<22}" + f"{'cells':>9}{'um2':>10}{'share':>7}" * len(columns))
    for function in FUNCTIONS:
        line = f"{function:<22}"
        for _, figures in columns:
            count, area = figures["functions"][function]
            line += f"{count:>9}{area:>10.1f}{share(area, standard_area(figures)):>7.1%}"
        print(line)
    line = f"{'standard cells':<22}"
    for _, figures in columns:
        count = sum(entry[0] for entry in figures["functions"].values())
        line += f"{count:>9}{standard_area(figures):>10.1f}{1:>7.0%}"
    print(line)

    delay_types = sorted({name for _, figures in columns for name in figures["delay"]})
    print("delay cells, overlapping the functions above")
    for name in delay_types + ["all HB*", "not named hold*"]:
        line = f"  {name:<20}"
        for _, figures in columns:
            if name == "all HB*":
                count = sum(entry[0] for entry in figures["delay"].values())
                area = sum(entry[1] for entry in figures["delay"].values())
            elif name == "not named hold*":
                count, area = figures["delay unnamed"]
            else:
                count, area = figures["delay"].get(name, (0, 0.0))
            line += f"{count:>9}{area:>10.1f}{share(area, standard_area(figures)):>7.1%}"
        print(line)
    print("outside the standard-cell area")
    for key, label in (("fill", "fill"), ("taps", "taps"), ("macros", "SRAM macros"), ("partitions", "partitions")):
        line = f"  {label:<20}"
        for name, figures in columns:
            count, area = figures[key]
            if key != "partitions":
                line += f"{count:>9}{area:>10.1f}{'':>7}"
            else:
                line += f"{count if name != 'design' else '':>9}{'':>17}"
        print(line)

    print()
    print(f"leakage at SS {CORNER[0]:g} V {CORNER[1]:g} C by threshold voltage, uW")
    print(f"{'':<22}" + "".join(f"{name:>{width}}" for name, _ in columns))
    print(f"{'':<22}" + f"{'cells':>9}{'um2':>10}{'uW':>7}" * len(columns))
    for name, _ in FLAVOURS:
        line = f"{name:<22}"
        for _, figures in columns:
            count, area, leakage = figures["flavours"][name]
            line += f"{count:>9}{area:>10.1f}{leakage:>7.1f}"
        print(line)
    line = f"{'standard cells':<22}"
    for _, figures in columns:
        entries = figures["flavours"].values()
        line += (f"{sum(e[0] for e in entries):>9}{sum(e[1] for e in entries):>10.1f}"
                 f"{sum(e[2] for e in entries):>7.1f}")
    print(line)
    line = f"{'fill and taps':<22}"
    for _, figures in columns:
        line += f"{figures['fill'][0] + figures['taps'][0]:>9}{figures['fill'][1] + figures['taps'][1]:>10.1f}{'n/a':>7}"
    print(line)
    line = f"{'SRAM macros, typical':<22}"
    for _, figures in columns:
        line += f"{figures['macros'][0]:>9}{figures['macros'][1]:>10.1f}{figures['macro leakage']:>7.1f}"
    print(line)

    print()
    print("registers behind a clock gate")
    print(f"{'':<22}{'registers':>10}{'gated':>8}{'share':>8}{'ungated':>9}")
    for name, figures in columns:
        registers, gated = figures["registers"], figures["gated"]
        print(f"{name:<22}{registers:>10}{gated:>8}{share(gated, registers):>8.1%}{registers - gated:>9}")
    for level, figures in results.items():
        sources = ", ".join(f"{source} {count}" for source, count in sorted(figures["ungated sources"].items()))
        print(f"{level}: ungated registers by clock source: {sources or 'none'}")
        for group, bits in widest(figures):
            print(f"  {bits:>5}  {group}")

    print()
    for note in notes:
        print(note)


def widest(figures, count=10):
    return sorted(figures["ungated groups"].items(), key=lambda item: (-item[1], item[0]))[:count]


def write_csv(folder, results):
    folder.mkdir(parents=True, exist_ok=True)
    columns = scopes(results)
    names = ["level"] + list(results) + ["design"]
    delay_types = sorted({name for _, figures in columns for name in figures["delay"]})

    with (folder / "area.csv").open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        header = ["level", "copies"]
        for function in FUNCTIONS + ("standard cells",):
            key = function.replace(" ", "_")
            header += [f"{key}_count", f"{key}_um2", f"{key}_share"]
        for name in delay_types + ["HB_all", "HB_not_hold"]:
            header += [f"{name}_count", f"{name}_um2"]
        header += ["fill_count", "fill_um2", "taps_count", "taps_um2", "macros_count", "macros_um2",
                   "partitions_count"]
        writer.writerow(header)
        for name, (_, figures) in zip(names[1:], columns):
            total = standard_area(figures)
            row = [name, COPIES.get(name, "")]
            for function in FUNCTIONS:
                count, area = figures["functions"][function]
                row += [count, f"{area:.3f}", f"{share(area, total):.4f}"]
            row += [sum(entry[0] for entry in figures["functions"].values()), f"{total:.3f}", "1.0000"]
            for delay in delay_types:
                count, area = figures["delay"].get(delay, (0, 0.0))
                row += [count, f"{area:.3f}"]
            row += [sum(entry[0] for entry in figures["delay"].values()),
                    f"{sum(entry[1] for entry in figures['delay'].values()):.3f}"]
            row += [figures["delay unnamed"][0], f"{figures['delay unnamed'][1]:.3f}"]
            for key in ("fill", "taps", "macros"):
                row += [figures[key][0], f"{figures[key][1]:.3f}"]
            row += [figures["partitions"][0] if name != "design" else ""]
            writer.writerow(row)

    with (folder / "leakage.csv").open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        header = ["level", "copies"]
        for name, _ in FLAVOURS:
            header += [f"{name}_count", f"{name}_um2", f"{name}_uW"]
        header += ["standard_count", "standard_um2", "standard_uW", "fill_taps_count", "fill_taps_um2",
                   "fill_taps_uW", "macros_count", "macros_uW_typical"]
        writer.writerow(header)
        for name, (_, figures) in zip(names[1:], columns):
            row = [name, COPIES.get(name, "")]
            for flavour_name, _ in FLAVOURS:
                count, area, leakage = figures["flavours"][flavour_name]
                row += [count, f"{area:.3f}", f"{leakage:.3f}"]
            entries = figures["flavours"].values()
            row += [sum(e[0] for e in entries), f"{sum(e[1] for e in entries):.3f}",
                    f"{sum(e[2] for e in entries):.3f}"]
            row += [figures["fill"][0] + figures["taps"][0], f"{figures['fill'][1] + figures['taps'][1]:.3f}", "n/a"]
            row += [figures["macros"][0], f"{figures['macro leakage']:.3f}"]
            writer.writerow(row)

    with (folder / "gating.csv").open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "copies", "registers", "gated", "ungated", "gated_share"])
        for name, (_, figures) in zip(names[1:], columns):
            registers, gated = figures["registers"], figures["gated"]
            writer.writerow([name, COPIES.get(name, ""), registers, gated, registers - gated,
                             f"{share(gated, registers):.4f}"])

    with (folder / "ungated_groups.csv").open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "rank", "group", "bits"])
        for level, figures in results.items():
            for rank, (group, bits) in enumerate(widest(figures), 1):
                writer.writerow([level, rank, group, bits])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default="final", help="stage of the DEF, such as final or 4_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="LEVEL=FILE in place of build/LEVEL/LAYOUT.def")
    parser.add_argument("--csv", help="folder for area.csv, leakage.csv, gating.csv and ungated_groups.csv")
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
        cells, macros, files, macro_corners = read_libraries(platform)

        results = {}
        for level in COPIES:
            path = given.get(level, Path(args.build) / level / f"{args.layout}.def")
            layout = Layout(level, path, masters, cells, macros)
            results[level] = measure(layout, args.hold_prefix, macros)
            print(f"{level}: {path}")
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL power_area: {error}")
        return 1

    by_net = ", ".join(f"{level} {figures['tree by net']}" for level, figures in results.items())
    by_trace = ", ".join(f"{level} {figures['tree by trace']}" for level, figures in results.items())
    notes = [
        f"clock tree: BUF, INV, CKINV and HB cells whose output net is USE CLOCK in the DEF ({by_net}), "
        f"and any more met on the way from a register or clock gate CLK pin to its source ({by_trace})",
        "port buffers: instances named inputN and outputN from port buffering, and port_buffer_N and "
        "input_buffer_N from the flow's own port scripts",
        f"hold repair: instances named {args.hold_prefix}*; delay cells: HB* masters under any name",
        "spares: instances named spare*; registers: the SEQ library's cells other than ICG*",
        "share: of the level's standard-cell area, fill, taps, SRAM macros and partitions excluded",
        "gated: an ICG GCLK output lies between the register's CLK pin and its source, through BUF, INV, "
        "CKINV and HB cells only; spare flops are left out",
        f"leakage: {len(files)} SS libraries at {CORNER[0]:g} V {CORNER[1]:g} C; the kit's cells carry no "
        "cell_leakage_power, so the leakage_power group without a when condition (the mean over input "
        "states) is used",
        "fill and taps: no model in the kit's Liberty, so no leakage figure",
        f"SRAM macros: cell_leakage_power of {', '.join(MACRO_LIBS)}, typical only ({', '.join(macro_corners)}), "
        "an estimate",
    ]
    print_report(results, notes)
    if args.csv:
        try:
            write_csv(Path(args.csv), results)
        except OSError as error:
            print(f"FAIL power_area: {error}")
            return 1
        print(f"tables written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
