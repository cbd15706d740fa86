#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires.

usage: remove_ports.py TOP IN.v OUT.v PORT...
"""
import re
import sys


def main():
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"remove_ports: module {top} not found in {source}")
    end = text.index("endmodule", start.end())
    head_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():head_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    head = text[:start.end()] + ",\n    ".join(kept) + text[head_end:head_end + 2]
    body = text[head_end + 2:end]
    for port in ports:
        body, count = re.subn(r"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {top}")
    open(target, "w").write(head + body + text[end:])


if __name__ == "__main__":
    main()
