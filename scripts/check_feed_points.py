#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

PITCH = 50.0
INSET = 10.0
BUNDLE = (-3.333, 0.0, 3.333)
RAILS = ("VDD", "VSS")
LAYER = "M9"
TOLERANCE = 0.005


class Fault(Exception):
    pass


# LEF
def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] in ("MACRO", "END"):
                site = None
    return sites


# DEF
def read_layout(path, sites):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        if row[1] not in sites:
            raise Fault(f"site {row[1]} is in no LEF")
        width, height = sites[row[1]]
        x, y = int(row[2]) / scale, int(row[3]) / scale
        rows.append((x, y, x + int(row[4]) * width, y + int(row[5]) * height))
    if not rows:
        raise Fault(f"{path} has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path} has no SPECIALNETS section")
    straps = {}
    for entry in section[1].split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            straps[name[1]] = wires_of(entry, scale)
    return core, straps


def wires_of(entry, scale):
    boxes = []
    for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW)\b", entry)[1:]:
        head = re.match(r"\s*(\S+)\s+(\d+)", segment)
        if not head or head[1] != LAYER:
            continue
        half = int(head[2]) / scale / 2
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    for x1, y1, x2, y2 in re.findall(rf"\+\s*RECT\s+{LAYER}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
        boxes.append(tuple(int(value) / scale for value in (x1, y1, x2, y2)))
    return boxes


# CONFIGURATION
def read_sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources")
    if not isinstance(sources, dict):
        raise Fault(f"{path} has no [power] sources")
    found = {}
    for rail in RAILS:
        found[rail] = []
        for point in sources.get(rail, []):
            if len(point) != 3:
                raise Fault(f"{rail} source {point} is not [layer, x, y]")
            found[rail].append((str(point[0]), float(point[1]), float(point[2])))
    return found


# Bump sites every 50 um on the core's mid-line, as many as fit 10 um inside
# it, centred, VDD first. A bump lands across its rail's bundle of three
# straps, so each site is a point on each of them.
def model_of(core):
    width = core[2] - core[0]
    count = int((width - 2 * INSET) / PITCH + 1e-9) + 1
    first = core[0] + (width - PITCH * (count - 1)) / 2
    middle = (core[1] + core[3]) / 2
    points = {rail: [] for rail in RAILS}
    for index in range(count):
        for shift in BUNDLE:
            points[RAILS[index % 2]].append((LAYER, first + index * PITCH + shift, middle))
    return points


# CHECKS
def check_model(core, straps, sources):
    model = model_of(core)
    outline = f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f})"
    faults = []
    for rail in RAILS:
        if len(sources[rail]) != len(model[rail]):
            faults.append(f"{len(sources[rail])} {rail} sources where the model has {len(model[rail])}")
            continue
        for given, wanted in zip(sorted(sources[rail], key=lambda point: point[1]), model[rail]):
            if given[0] != LAYER or abs(given[1] - wanted[1]) > TOLERANCE or abs(given[2] - wanted[2]) > TOLERANCE:
                faults.append(f"{rail} {given[0]} ({given[1]:.3f}, {given[2]:.3f}) where the model has "
                              f"{LAYER} ({wanted[1]:.3f}, {wanted[2]:.3f})")
    if faults:
        raise Fault(f"{len(faults)} differences for the {outline}, such as " + "; ".join(faults[:2]))
    counts = ", ".join(f"{len(model[rail]) // len(BUNDLE)} sites on {rail}" for rail in RAILS)
    return (f"{counts}, from x {model['VDD'][1][1]:.3f} every {PITCH:g} um at y {model['VDD'][1][2]:.3f}, "
            f"each on {len(BUNDLE)} straps")


def check_landing(core, straps, sources):
    faults = []
    for rail in RAILS:
        if not straps.get(rail):
            faults.append(f"{rail} has no {LAYER} wires")
    for rail in RAILS:
        for layer, x, y in sources[rail]:
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in straps.get(rail, [])):
                continue
            others = [other for other in RAILS if other != rail
                      and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in straps.get(other, []))]
            where = f"on a {others[0]} strap" if others else "off every strap"
            faults.append(f"{rail} source ({x:.3f}, {y:.3f}) is {where}")
    if faults:
        raise Fault("; ".join(faults))
    total = sum(len(sources[rail]) for rail in RAILS)
    straps_found = ", ".join(f"{len(straps[rail])} {rail}" for rail in RAILS)
    return f"{total} sources on {LAYER} straps of their own rail ({straps_found} straps)"


CHECKS = {"model": check_model, "landing": check_landing}


def main():
    parser = argparse.ArgumentParser(description="Holds sign-off's power sources to the feed-point model and the layout's M9 straps.")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the supply grid")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define the row site")
    args = parser.parse_args()
    try:
        core, straps = read_layout(args.layout, read_sites(args.lef))
        sources = read_sources(args.config)
    except (Fault, OSError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: could not read them ({error})")
        return 1
    failed = 0
    for name, check in CHECKS.items():
        try:
            print(f"PASS {name}: {check(core, straps, sources)}")
        except Fault as fault:
            print(f"FAIL {name}: {fault}")
            failed += 1
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
