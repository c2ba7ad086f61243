#!/usr/bin/env python3
import argparse
import re
import sys


def remove_port(text, module, port):
    """The text with the output port turned into a plain wire of the module."""
    start = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(", text)
    if not start:
        raise SystemExit(f"remove_ports: module {module} not found")
    head_end = text.index(");", start.end())
    head = text[start.end():head_end]
    names = [name.strip() for name in head.split(",")]
    if port not in names:
        raise SystemExit(f"remove_ports: {module} has no port {port}")
    head = ",".join(part for part in head.split(",") if part.strip() != port)
    body_end = text.index("endmodule", head_end)
    body = text[head_end:body_end]
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", body, count=1, flags=re.M)
    if not count:
        raise SystemExit(f"remove_ports: no output declaration of {port} in {module}")
    return text[:start.end()] + head + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    for port in args.port:
        text = remove_port(text, args.top, port)
    with open(args.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
