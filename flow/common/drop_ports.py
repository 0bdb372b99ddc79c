#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : turn output ports of a netlist into plain wires
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(";") + 1
    header = body[:header_end]
    rest = body[header_end:]

    for port in ports:
        pattern = r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|\))"
        header, count = re.subn(pattern, r"\1", header)
        if count != 1:
            sys.exit(f"drop_ports: port {port} not found in the header of {top}")
        rest, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", rest, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {top}")

    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
