#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_netlist import NetlistError, read_netlist, write_cell_models

CONTROL_OUTPUTS = ["ctrl_tx_ready", "ctrl_rx_valid", "ctrl_link_up", "phy_lane_enable",
                   "apb_pready", "apb_pslverr", "apb_irq"]
LEVELS = ["mll_lane_pair", "mll_flit", "mll_top"]
RESET_NS = 60
CHECK_FROM_NS = 45
RUN_NS = 460
DEFAULT_INPUTS = {"phy_rx_lane_ok": "8'hff"}


class CheckError(Exception):
    pass


def read_inputs(path):
    """Port values in place of the defaults, one 'PORT VALUE' a line."""
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise CheckError(f"{path}: line not understood: {line}")
        values[words[0]] = words[1]
    return values


def testbench(module, overrides):
    lines = ["`timescale 1ns/10ps", "module xprop_tb;"]
    for port, (direction, width) in module.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{port};")
    lines.append("  integer unknown [0:%d];" % (len(CONTROL_OUTPUTS) - 1))
    lines.append("  integer early [0:%d];" % (len(CONTROL_OUTPUTS) - 1))
    lines.append("  real first [0:%d];" % (len(CONTROL_OUTPUTS) - 1))
    lines.append("  integer index;")
    connections = ", ".join(f".{port}({port})" for port in module.order)
    lines.append(f"  mll_top dut ({connections});")
    lines += ["  always #0.5 core_clk = ~core_clk;", "  always #5 apb_pclk = ~apb_pclk;"]

    lines.append("  initial begin")
    values = {port: "0" for port, (direction, _) in module.ports.items() if direction == "input"}
    unknown_ports = sorted(set(overrides) - set(values))
    if unknown_ports:
        raise CheckError(f"no input ports {', '.join(unknown_ports)}")
    values.update(DEFAULT_INPUTS)
    values.update(overrides)
    for port, value in values.items():
        lines.append(f"    {port} = {value};")
    lines.append("    for (index = 0; index < %d; index = index + 1) begin" % len(CONTROL_OUTPUTS))
    lines += ["      unknown[index] = 0;", "      early[index] = 0;", "      first[index] = 0.0;", "    end"]
    lines += [f"    #{RESET_NS};"]
    lines += [f"    {port} = 1'b1;" for port in ("core_rst_n", "apb_preset_n") if port not in overrides]
    lines += [f"    #{RUN_NS - RESET_NS};"]
    for index, port in enumerate(CONTROL_OUTPUTS):
        lines.append(f'    $display("XPROP {port} early %0d unknown %0d first %0.1f", '
                     f'early[{index}], unknown[{index}], first[{index}]);')
    lines += ['    $display("XPROP done");', "    $finish;", "  end"]

    lines.append("  // sampled at each falling core edge, judged once the resets have acted")
    lines.append("  always @(negedge core_clk) if ($realtime < %d) begin" % CHECK_FROM_NS)
    for index, port in enumerate(CONTROL_OUTPUTS):
        lines.append(f"    if ((^{port}) === 1'bx) early[{index}] = early[{index}] + 1;")
    lines.append("  end else begin")
    for index, port in enumerate(CONTROL_OUTPUTS):
        lines.append(f"    if ((^{port}) === 1'bx) begin")
        lines.append(f"      if (unknown[{index}] == 0) first[{index}] = $realtime;")
        lines.append(f"      unknown[{index}] = unknown[{index}] + 1;")
        lines.append("    end")
    lines += ["  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--inputs", help="port values in place of the defaults")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = dict(item.split("=", 1) for item in args.netlist)

    try:
        for level in LEVELS:
            if level not in netlists or not Path(netlists[level]).exists():
                raise CheckError(f"missing input {netlists.get(level, level)}")
        top = read_netlist(netlists["mll_top"])["mll_top"]
        overrides = read_inputs(args.inputs) if args.inputs else {}
        bench = out / "xprop_tb.v"
        bench.write_text(testbench(top, overrides))
        files = write_cell_models(out / "models") + [netlists[level] for level in LEVELS] + [str(bench)]
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL check_xprop: {error}")
        return 1
    (out / "files.f").write_text("\n".join(files) + "\n")
    if overrides:
        print("NOTE inputs in place of the defaults: " + ", ".join(f"{k}={v}" for k, v in overrides.items()))

    log = out / "xprop.log"
    command = shlex.split(args.sim) + ["-f", str(out / "files.f"), "--top", "xprop_tb"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL check_xprop: simulation {error}")
        return 1
    text = log.read_text()
    found = {match.group(1): (int(match.group(2)), int(match.group(3)), float(match.group(4)))
             for match in re.finditer(r"^XPROP (\w+) early (\d+) unknown (\d+) first ([0-9.]+)$", text, re.M)}
    if result.returncode != 0 or "XPROP done" not in text or set(found) != set(CONTROL_OUTPUTS):
        print(f"FAIL check_xprop: simulation ended badly (exit {result.returncode}), see {log}")
        return 1

    failed = 0
    for port in CONTROL_OUTPUTS:
        early, count, first = found[port]
        if count:
            failed += 1
            print(f"FAIL {port}: unknown at {count} falling edges, first at {first:.1f} ns")
        else:
            print(f"PASS {port}: known from {CHECK_FROM_NS} ns to {RUN_NS} ns ({early} unknown edges before)")
    if failed:
        print(f"FAIL check_xprop: {failed} control outputs unknown after reset")
        return 1
    print(f"PASS check_xprop: every control output known after reset, {RUN_NS - RESET_NS} ns past its release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
