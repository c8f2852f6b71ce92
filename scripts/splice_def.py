#!/usr/bin/env python3
"""Writes a DEF whose named nets come from a second DEF, all else from the first."""
import argparse
import re
import sys


def sections(lines, name):
    """Start and end line of a DEF section such as NETS or VIAS."""
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    if start is None:
        return None, None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Each entry of a section, by name, as its lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match and current is None:
            current = match.group(1)
            found[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"line outside an entry: {line.rstrip()}")
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"entry {current} is not closed")
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF that gives everything but the nets")
    parser.add_argument("--routed", required=True, help="DEF that gives the named nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--removed", help="file of net names that the output leaves out")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = open(args.base).readlines()
    routed = open(args.routed).readlines()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    removed = [line.strip() for line in open(args.removed) if line.strip()] if args.removed else []

    base_start, base_end = sections(base, "NETS")
    routed_start, routed_end = sections(routed, "NETS")
    base_nets, base_order = entries(base, base_start, base_end)
    routed_nets, _ = entries(routed, routed_start, routed_end)

    # Vias that the router defined for the new wires join the base's list.
    base_vias_start, base_vias_end = sections(base, "VIAS")
    routed_vias_start, routed_vias_end = sections(routed, "VIAS")
    new_vias = []
    if routed_vias_start is not None:
        routed_vias, routed_via_order = entries(routed, routed_vias_start, routed_vias_end)
        base_vias = entries(base, base_vias_start, base_vias_end)[0] if base_vias_start is not None else {}
        for name in routed_via_order:
            if name not in base_vias:
                new_vias.append(name)
            elif base_vias[name] != routed_vias[name]:
                raise SystemExit(f"via {name} differs between the two DEFs")

    missing = [name for name in names if name not in routed_nets]
    if missing:
        raise SystemExit(f"{len(missing)} nets are not in {args.routed}, such as {missing[0]}")
    for name in names:
        if "+ ROUTED" not in "".join(routed_nets[name]) and "ROUTED" not in "".join(routed_nets[name]):
            raise SystemExit(f"net {name} has no routing in {args.routed}")

    unknown = [name for name in removed if name not in base_nets]
    if unknown:
        raise SystemExit(f"{len(unknown)} nets to leave out are not in {args.base}, such as {unknown[0]}")
    order = [name for name in base_order if name not in removed] + [name for name in names if name not in base_nets]
    out = base[:base_start]
    if new_vias:
        if base_vias_start is None:
            raise SystemExit("the base DEF has no VIAS section for the router's new vias")
        count = int(re.match(r"VIAS\s+(\d+)", base[base_vias_start]).group(1))
        out = base[:base_vias_start] + [f"VIAS {count + len(new_vias)} ;\n"] + base[base_vias_start + 1:base_vias_end]
        for name in new_vias:
            out += routed_vias[name]
        out += base[base_vias_end:base_start]
    out.append(f"NETS {len(order)} ;\n")
    for name in order:
        out += routed_nets[name] if name in names else base_nets[name]
    out += base[base_end:]
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"{len(names)} nets taken from {args.routed} ({len(names) - len(set(names) & set(base_nets))} new), "
          f"{len(removed)} left out, "
          f"{len(new_vias)} vias added, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
