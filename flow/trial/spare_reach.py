#!/usr/bin/env python3

import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

# platform M4 values, per um
RESISTANCE_OHM = 20.3083
CAPACITANCE_FF = 0.189434
SEGMENTS = 20
LENGTHS_UM = [0.5, 30, 70]
DRIVERS = ["BUFx4f", "NAND2x1"]

out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/trial/spare_reach")
out.mkdir(parents=True, exist_ok=True)
nldm = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
libraries = []
for group in ["SIMPLE", "INVBUF"]:
    source = sorted(nldm.glob(f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib.gz"))[0]
    target = out / f"{group}.lib"
    target.write_bytes(gzip.decompress(source.read_bytes()))
    libraries.append(target)


def spef(length):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "reach"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "none"',
             '*VERSION "0"', '*DESIGN_FLOW "none"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    lines += [f"*D_NET route {length * CAPACITANCE_FF:.4f}", "*CONN", "*I driver:Y O", "*I load:A I", "*CAP"]
    lines += [f"{i} route:{i} {length * CAPACITANCE_FF / SEGMENTS:.5f}" for i in range(1, SEGMENTS + 1)]
    lines.append("*RES")
    node = "driver:Y"
    for i in range(1, SEGMENTS + 1):
        lines.append(f"{i} {node} route:{i} {length * RESISTANCE_OHM / SEGMENTS:.4f}")
        node = f"route:{i}"
    lines += [f"{SEGMENTS + 1} {node} load:A 0.001", "*END"]
    return "\n".join(lines) + "\n"


# a spare driving a NAND2x1 input at the end of the wire, at SS
print("driver    length um  path ps  wire ps")
for driver in DRIVERS:
    inputs = ".A(a), .B(a)" if driver.startswith("NAND") else ".A(a)"
    (out / "reach.v").write_text(
        "module reach(input a, output y);\n  wire route;\n"
        f"  {driver}_ASAP7_75t_L driver ({inputs}, .Y(route));\n"
        "  NAND2x1_ASAP7_75t_L load (.A(route), .B(a), .Y(y));\nendmodule\n")
    base = None
    for length in LENGTHS_UM:
        (out / "reach.spef").write_text(spef(length))
        script = "".join(f"read_liberty {lib}\n" for lib in libraries) + \
            f"read_verilog {out}/reach.v\nlink_design reach\nread_spef {out}/reach.spef\n" \
            "set_input_transition 20 [get_ports a]\nset_load 0.6 [get_ports y]\n" \
            "report_checks -from [get_ports a] -to [get_ports y] -unconstrained -digits 1\n"
        (out / "reach.tcl").write_text(script)
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(out / "reach.tcl")],
                                capture_output=True, text=True, check=True)
        match = re.search(r"^\s*([\d.]+)\s+data arrival time", result.stdout, re.M)
        if not match:
            sys.exit(f"no arrival time in the report for {driver} at {length} um")
        path = float(match.group(1))
        base = path if base is None else base
        print(f"{driver:9} {length:9.1f}  {path:7.1f}  {path - base:7.1f}")
