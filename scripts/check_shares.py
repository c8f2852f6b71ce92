#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 25.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fill and decaps carry no logic, and the SRAMs are no kit cells, so only
# the logic cells and ties are counted.
COUNTED_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


class Fault(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                classes[name] = ""
            elif name and words[0] == "CLASS" and not classes[name]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None
    return classes


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path} has no COMPONENTS section")
    masters = {}
    for entry in section[1].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if found:
            masters[found[1]] = found[2]
    if not masters:
        raise Fault(f"{path} has no components")
    return masters


def check_slvt(masters, classes):
    unknown = sorted({master for master in masters.values() if master not in classes})
    if unknown:
        raise Fault(f"{len(unknown)} masters are in no LEF, such as {unknown[0]}")
    counts = {"R": 0, "L": 0, "SL": 0}
    skipped = 0
    for master in masters.values():
        if classes[master] not in COUNTED_CLASSES:
            skipped += 1
            continue
        found = VT_SUFFIX.search(master)
        if not found:
            raise Fault(f"logic cell {master} has no threshold suffix")
        counts[found[1]] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise Fault("no logic cells to count")
    shares = {vt: 100.0 * count / cells for vt, count in counts.items()}
    summary = (f"{counts['SL']} of {cells} cells are SLVT ({shares['SL']:.1f}%), "
               + ", ".join(f"{VT_NAMES[vt]} {shares[vt]:.1f}%" for vt in ("R", "L"))
               + f", {skipped} taps, fill cells and macros left out")
    if shares["SL"] > SLVT_LIMIT:
        raise Fault(f"{summary}, over the {SLVT_LIMIT:g}% limit")
    return f"{summary}, limit {SLVT_LIMIT:g}%"


def main():
    parser = argparse.ArgumentParser(description="Holds a layout's share of SLVT cells to the specification's limit.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the placed or routed design")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        print(f"PASS slvt: {check_slvt(read_components(args.layout), read_classes(args.lef))}")
    except Fault as fault:
        print(f"FAIL slvt: {fault}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL slvt: could not run ({type(error).__name__}: {error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
