import os
import re
from pathlib import Path

KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MEMORY_MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeregfile_64x64.sv"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def write_cell_models(out_dir):
    """Writes the kit's cell models for the R, L and SL flavours from its R
    models. A UDP is defined once for all files. Sequential outputs get 10 ps
    of delay, because a zero-delay clock tree would otherwise let a flop see
    its neighbour's new value on the same edge."""
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    primitives = {}
    bodies = []
    for name in KIT_MODEL_FILES:
        text = (source / name).read_text()
        for match in re.finditer(r"primitive\s+(\w+).*?endprimitive", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"primitive\s+(\w+).*?endprimitive", "", text, flags=re.S)
        if "_SEQ_" in name:
            text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
        bodies.append(text)
    if not primitives or not bodies:
        raise NetlistError(f"no cell models read from {source}")
    body = "\n".join(bodies)
    text = "`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n"
    text += body
    for flavour in ("L", "SL"):
        text += body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / "cells.v"
    path.write_text(text)
    return [str(path)] + MEMORY_MODELS


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_terms(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [clean(term) for term in text[1:-1].split(",")]
    return [clean(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, width)
        self.order = []
        self.instances = {}      # name: (cell, {pin: [nets, msb first]})
        self.aliases = []        # (left, right) of each assign

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = re.match(r"module\s+(\S+)\s*\((.*)\)$", statement)
        if match:
            module = Module(match.group(1))
            module.order = [clean(port) for port in match.group(2).split(",")]
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module: {statement[:60]}")
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if match:
            if match.group(1) != "wire":
                width = 1 if match.group(2) is None else abs(int(match.group(3)) - int(match.group(4))) + 1
                for name in match.group(5).split(","):
                    module.ports[clean(name)] = (match.group(1), width)
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            module.aliases.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if match:
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3)):
                pins[pin] = split_terms(net) if net else []
            module.instances[clean(match.group(2))] = (match.group(1), pins)
            continue
        raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
