#!/usr/bin/env python3

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_netlist import NetlistError, OUTPUT_PINS, read_netlist, write_cell_models

PARTITIONS = ("mll_lane_pair", "mll_flit")
# top scan bits of each partition copy, from the scan plan
TOP_COPIES = {"u_lane_pair0": ("mll_lane_pair", 0), "u_lane_pair1": ("mll_lane_pair", 4),
              "u_lane_pair2": ("mll_lane_pair", 8), "u_lane_pair3": ("mll_lane_pair", 12),
              "u_flit": ("mll_flit", 16)}
SPARE_FLOP = re.compile(r"spare\d\d_flop_\d+")
CHAIN_LINE = re.compile(r"^scan chain (\d+) on (\w+) from the \w+ edge: (\d+) flops$")
EXTRA_CYCLES = 48
HALF_PERIOD_NS = 5


class CheckError(Exception):
    pass


class Graph:
    """Loads and drivers of the nets of one module, with assigned nets joined."""

    def __init__(self, module, modules):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if cell in modules:
                    bits = modules[cell].port_bits(pin)
                    direction = modules[cell].ports[pin][0]
                    if len(bits) != len(nets):
                        raise CheckError(f"{module.name}: {name}.{pin} has {len(nets)} nets for {len(bits)} bits")
                else:
                    bits = [pin]
                    direction = "output" if pin in OUTPUT_PINS else "input"
                for bit, net in zip(bits, nets):
                    if direction == "output":
                        self.outputs[(name, bit)] = find(net)
                    else:
                        self.loads.setdefault(find(net), []).append((name, cell, bit))
        self.port_of = {}
        for port, (direction, _) in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.port_of[find(bit)] = bit


def scan_targets(graph, net, parity):
    """Scan inputs and scan_out ports reached from a net through buffers and
    inverters."""
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in graph.port_of and graph.port_of[net].startswith("scan_out"):
            found.append(("port", graph.port_of[net], parity))
        for name, cell, pin in graph.loads.get(net, []):
            if cell.startswith(("BUF", "HB")) and pin == "A":
                pending.append((graph.outputs.get((name, "Y")), parity))
            elif cell.startswith("INV") and pin == "A":
                pending.append((graph.outputs.get((name, "Y")), parity ^ 1))
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, parity))
            elif pin.startswith("scan_in["):
                found.append(("block", (name, pin), parity))
    return found


def trace_level(level, modules, partition_chains):
    """Chains of one level from scan_in[b]: {b: (length, parity, flops)}, and
    the faults found on the way."""
    module = modules[level]
    graph = Graph(module, modules)
    chains = {}
    faults = []
    for bit in reversed(module.port_bits("scan_in")):
        index = int(bit[bit.index("[") + 1:-1])
        try:
            chains[index] = trace_chain(level, module, graph, bit, index, partition_chains)
        except CheckError as error:
            faults.append(str(error))

    # spare flops stay off the chains until a metal change uses them
    own = {name for name, (cell, _) in module.instances.items()
           if cell.startswith("SDF") and not SPARE_FLOP.fullmatch(name)}
    chained = {flop for _, _, flops in chains.values() for flop in flops}
    missing = own - chained
    if missing and not faults:
        faults.append(f"{level}: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    return chains, faults


def trace_chain(level, module, graph, bit, index, partition_chains):
    net = graph.find(bit)
    length = 0
    parity = 0
    flops = []
    while True:
        targets = scan_targets(graph, net, parity)
        if len(targets) != 1:
            where = flops[-1] if flops else bit
            raise CheckError(f"{level} chain {index}: {len(targets)} scan loads after {where}")
        kind, target, parity = targets[0]
        if kind == "port":
            end = int(target[target.index("[") + 1:-1])
            if end != index:
                raise CheckError(f"{level} chain {index} ends at {target}")
            return length, parity, flops
        if kind == "flop":
            flops.append(target)
            length += 1
            parity ^= 1
            net = graph.outputs.get((target, "QN"))
        else:
            name, pin = target
            cell = module.instances[name][0]
            inner = int(pin[pin.index("[") + 1:-1])
            if inner not in partition_chains.get(cell, {}):
                raise CheckError(f"{level} chain {index}: {cell} chain {inner} is not known")
            inner_length, inner_parity = partition_chains[cell][inner][:2]
            length += inner_length
            parity ^= inner_parity
            flops.append(f"{name}/chain{inner}")
            net = graph.outputs.get((name, f"scan_out[{inner}]"))
        if net is None or length > 5000:
            raise CheckError(f"{level} chain {index}: no way on after {flops[-1]}")


def read_chain_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        raise CheckError(f"{path}: no chain lines")
    return lengths


def testbench(level, module, chains):
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES
    width = module.ports["scan_in"][1]
    rng = random.Random(level)
    lines = ["`timescale 1ns/10ps", "module scan_tb;"]
    for port, (direction, port_width) in module.ports.items():
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{port};")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{width - 1}];")
    lines.append(f"  integer length [0:{width - 1}];")
    lines.append(f"  reg parity [0:{width - 1}];")
    lines.append(f"  integer errors [0:{width - 1}];")
    lines.append(f"  reg [{width - 1}:0] checked;")
    lines.append("  integer shifts, chain;")
    connections = ", ".join(f".{port}({port})" for port in module.order)
    lines.append(f"  {level} dut ({connections});")
    lines.append("  initial begin")
    for port, (direction, port_width) in module.ports.items():
        if direction != "input":
            continue
        value = {"scan_en": 1, "scan_mode": 1, "core_rst_n": 1, "apb_preset_n": 1}.get(port, 0)
        lines.append(f"    {port} = {port_width}'d{value};")
    lines.append(f"    checked = {width}'d0;")
    for chain in range(width):
        lines.append(f"    errors[{chain}] = 0;")
        lines.append(f"    length[{chain}] = 0;")
    for chain, (length, parity) in sorted(chains.items()):
        lines.append(f"    checked[{chain}] = 1'b1;")
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
        lines.append(f"    length[{chain}] = {length};")
        lines.append(f"    parity[{chain}] = 1'b{parity};")
    clocks = [port for port in ("core_clk", "apb_pclk") if port in module.ports]
    lines += [
        "    // scan_in changes and scan_out is sampled at the falling edge",
        f"    for (shifts = 0; shifts < {cycles}; shifts = shifts + 1) begin",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "        if (!checked[chain]) begin",
        "          scan_in[chain] = 1'b0;",
        "        end else if (shifts < length[chain]) begin",
        "          if (scan_out[chain] !== 1'bx) errors[chain] = errors[chain] + 1;",
        "        end else if (scan_out[chain] !== (pattern[chain][shifts - length[chain]] ^ parity[chain])) begin",
        "          errors[chain] = errors[chain] + 1;",
        "        end",
        "        if (checked[chain]) scan_in[chain] = pattern[chain][shifts];",
        "      end",
        f"      #{HALF_PERIOD_NS};",
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append(f"      #{HALF_PERIOD_NS};")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += [
        "    end",
        f"    for (chain = 0; chain < {width}; chain = chain + 1)",
        "      if (checked[chain])",
        "        $display(\"SCAN chain %0d length %0d errors %0d\", chain, length[chain], errors[chain]);",
        "    $display(\"SCAN done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", cycles


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^\w]", re.sub(r"\[\d+\]$", "", name)) else name


def apply_edit(path, out_path, edit, chains):
    """Test input: the flop after the skipped one takes the skipped flop's
    scan input, so that the chain forks and runs one flop short."""
    flops = chains[edit["level"]][edit["chain"]][2]
    skipped, after = flops[edit["skip"]], flops[edit["skip"] + 1]
    text = Path(path).read_text()
    source = re.search(re.escape(verilog_name(skipped)) + r"\s*\(.*?\.SI\(([^()]*?)\)", text, re.S)
    target = re.search(re.escape(verilog_name(after)) + r"\s*\(.*?\.SI\(([^()]*?)\)", text, re.S)
    if source is None or target is None:
        raise CheckError(f"test edit: {skipped} or {after} not found")
    text = text[:target.start(1)] + source.group(1) + text[target.end(1):]
    Path(out_path).write_text(text)
    return f"{edit['level']} chain {edit['chain']}: {after} takes the scan input of {skipped}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=chain report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--edit", help="test case: a chain edit in JSON")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = dict(item.split("=", 1) for item in args.netlist)
    reports = dict(item.split("=", 1) for item in args.report)
    edit = json.loads(Path(args.edit).read_text()) if args.edit else None

    failed = []
    chains = {}
    modules = {}
    for level, path in netlists.items():
        try:
            modules[level] = read_netlist(path)
        except (NetlistError, OSError) as error:
            failed.append(f"{level} netlist")
            print(f"FAIL {level}: netlist {path} not read: {error}")
    try:
        models = write_cell_models(out / "models")
    except (NetlistError, OSError) as error:
        print(f"FAIL check_scan: {error}")
        return 1

    for level in list(PARTITIONS) + ["mll_top"]:
        if level not in modules:
            continue
        linked = dict(modules[level])
        for partition in PARTITIONS:
            if partition != level and partition in modules:
                linked.update(modules[partition])
        try:
            chains[level], faults = trace_level(level, linked, chains)
            if edit and level == edit["level"]:
                edited = out / f"{level}_edited.v"
                note = apply_edit(netlists[level], edited, edit, chains)
                print(f"NOTE test edit: {note}; simulated against the chains before the edit")
                netlists[level] = str(edited)
                modules[level] = read_netlist(edited)
                linked.update(modules[level])
                faults = trace_level(level, linked, chains)[1]
        except (CheckError, NetlistError, KeyError, ValueError) as error:
            faults = [str(error)]
        for fault in faults:
            failed.append(f"trace {fault}")
            print(f"FAIL trace {fault}")

    for level, module_set in modules.items():
        if level not in chains:
            continue
        module = module_set[level]
        try:
            report = read_chain_report(reports[level])
        except (CheckError, OSError, KeyError) as error:
            failed.append(f"{level} chain report: {error}")
            print(f"FAIL {level} chain report: {error}")
            continue
        expected = {}
        for chain, (length, parity, _) in sorted(chains[level].items()):
            if chain in report:
                stated = report[chain][1]
            elif level == "mll_top":
                try:
                    partition, first = next((cell, base) for cell, base in TOP_COPIES.values()
                                            if base <= chain < base + len(chains.get(cell, {})))
                    stated = read_chain_report(reports[partition])[chain - first][1]
                except (StopIteration, CheckError, OSError, KeyError) as error:
                    failed.append(f"{level} chain {chain}: no stated length")
                    print(f"FAIL {level} chain {chain}: no stated length ({error})")
                    continue
            else:
                failed.append(f"{level} chain {chain}: not in the chain report")
                print(f"FAIL {level} chain {chain}: not in the chain report")
                continue
            if stated != length:
                print(f"NOTE {level} chain {chain}: the netlist holds {length} flops, the report {stated}")
            expected[chain] = (stated, parity)

        bench, cycles = testbench(level, module, expected)
        bench_path = out / f"{level}_tb.v"
        bench_path.write_text(bench)
        files = models + [netlists[partition] for partition in PARTITIONS
                          if level == "mll_top" and partition in netlists] + [netlists[level], str(bench_path)]
        (out / f"{level}.f").write_text("\n".join(files) + "\n")
        command = shlex.split(args.sim) + ["-f", str(out / f"{level}.f"), "--top", "scan_tb"]
        log = out / f"{level}.log"
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            failed.append(f"{level} simulation: {error}")
            print(f"FAIL {level} simulation: {error}")
            continue
        text = log.read_text()
        results = {int(match.group(1)): (int(match.group(2)), int(match.group(3)))
                   for match in re.finditer(r"^SCAN chain (\d+) length (\d+) errors (\d+)$", text, re.M)}
        if result.returncode != 0 or "SCAN done" not in text or set(results) != set(expected):
            failed.append(f"{level} simulation ended badly")
            print(f"FAIL {level} simulation ended badly (exit {result.returncode}), see {log}")
            continue
        for chain, (length, errors) in sorted(results.items()):
            verdict = "PASS" if errors == 0 else "FAIL"
            if errors:
                failed.append(f"{level} chain {chain}")
            print(f"{verdict} {level} chain {chain}: {length} flops, {errors} of {cycles} shifts wrong")

    if failed or not chains:
        print(f"FAIL check_scan: {len(failed)} items failed")
        return 1
    total = sum(len(level_chains) for level_chains in chains.values())
    print(f"PASS check_scan: {total} chains on {len(chains)} levels shift their exact length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
