#!/usr/bin/env python3
import argparse
import re
import sys


def strip_ports(text, names):
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit("ports not found: " + " ".join(missing))
    kept = [port for port in ports if port not in names]
    text = text[: header.start(2)] + ", ".join(kept) + text[header.end(2):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit("no output declaration for " + name)
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove", action="append", required=True, help="output port to turn into a wire")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as result:
        result.write(strip_ports(text, args.remove))


if __name__ == "__main__":
    main()
