#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 53.0
UTILIZATION_MARGIN = 1.0
ASPECT = 5.0
ASPECT_MARGIN = {"core": 0.01, "die": 0.025}
BUFFER_ZONE = (100.0, 286.0)
LINK_ZONE = 50.0
CHANNEL = 10.0
PAIR_GAP = 4.0
HALO = 2.0
TAP_REACH = 30.0
MUX_REACH = 10.0
CHAINS = {**{chain: "core" for chain in range(6)}, 6: "link0", 7: "link1"}
OFF_CHAIN = {r"u_core_rst\.": 2, r"u_slot[01]\.u_link_rst\.": 4, r"u_slot[01]\.u_clk_mux\.": 8}
FIRST_STAGE = re.compile(r"^(.*[./]u_sync[^./]*\.)sync_q1(.*?)(\$_[A-Z0-9_]*)?$")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
EPSILON = 0.0015


class Fault(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {"": {"sites": {}}}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and name is None and site:
                masters[""]["sites"][site] = (float(words[1]), float(words[3]))
                site = None
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF
def read_def(path, masters):
    text = Path(path).read_text()
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {}, "groups": {}, "rows": []}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = layout["dbu"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = masters[""]["sites"][row[1]]
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        layout["rows"].append((x / scale, y / scale, x / scale + count_x * site[0], y / scale + count_y * site[1]))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"][name] = {"master": master, "status": status, "x": int(x) / scale,
                                          "y": int(y) / scale, "orient": orient}
        elif re.search(r"-\s+(\S+)\s+(\S+)", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            layout["components"][name] = {"master": master, "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section[1].split(";\n") if section else []:
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        name, net = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layout["pins"][name] = {"net": net, "layer": layer[1] if layer else None,
                                "x": int(place[1]) / scale if place else None,
                                "y": int(place[2]) / scale if place else None,
                                "use": use[1] if use else "SIGNAL",
                                "direction": direction[1] if direction else ""}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
            for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                layout["blockages"].append(tuple(int(value) / scale for value in box.groups()))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        found = re.search(r"-\s+(\S+)", entry)
        if found:
            layout["regions"][found[1]] = [tuple(int(value) / scale for value in box)
                                           for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        found = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
        if found:
            layout["groups"][found[1]] = {"region": found[3], "members": found[2].split()}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section[1].split(";\n") if section else []:
        found = re.search(r"-\s+(\S+)", entry)
        if found:
            layout["nets"][found[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return layout


def box_of(layout, masters, name):
    component = layout["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def core_of(layout):
    rows = layout["rows"]
    if not rows:
        raise Fault("the layout has no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))


def under(name, path):
    pattern = "^" + path.replace(".", r"[./]").replace("*", r"[^./]*") + r"([./\\]|$)"
    return re.search(pattern, name) is not None


def is_std(masters, master):
    return masters[master]["class"].startswith("CORE")


# CHECKS
def check_outline(layout, masters, args):
    lx, ly, ux, uy = layout["die"]
    core = core_of(layout)
    for what, (width, height) in (("die", (ux - lx, uy - ly)), ("core", (core[2] - core[0], core[3] - core[1]))):
        if abs(width / height - ASPECT) > ASPECT * ASPECT_MARGIN[what]:
            raise Fault(f"{what} is {width:.2f} x {height:.2f} um, {width / height:.3f}:1, not {ASPECT:g}:1")
    return f"die {ux - lx:.2f} x {uy - ly:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um"


def check_utilization(layout, masters, args):
    if not args.floorplan:
        raise Fault("no floorplan DEF given (--floorplan)")
    floorplan = read_def(args.floorplan, masters)
    core = core_of(floorplan)
    area = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    share = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    if abs(share - UTILIZATION) > UTILIZATION_MARGIN:
        raise Fault(f"utilization at the floorplan is {share:.2f}%, planned {UTILIZATION:g} +/- {UTILIZATION_MARGIN:g}%")
    return f"{share:.2f}% at the floorplan"


def macros_of(layout, masters):
    return {name: component for name, component in layout["components"].items()
            if masters[component["master"]]["class"].startswith("BLOCK")}


def check_macros(layout, masters, args):
    core = core_of(layout) if layout["rows"] else None
    macros = macros_of(layout, masters)
    if len(macros) != 9:
        raise Fault(f"{len(macros)} macros, 9 planned")
    top = max(box_of(layout, masters, name)[3] for name in macros)
    if core and abs(top - core[3]) > EPSILON:
        raise Fault(f"the macros' north edge is at {top:.3f} um, the core's at {core[3]:.3f} um")
    left = core[0] if core else layout["die"][0]
    faults = []
    pairs = {}
    for name, component in macros.items():
        box = box_of(layout, masters, name)
        orient = ORIENT.get(component["orient"], component["orient"])
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is {component['status']}, not fixed")
        if abs(box[3] - top) > EPSILON:
            faults.append(f"{name} is not flush with the north edge")
        found = re.search(r"u_slot(\d)[./]u_buf[./]u_bank(\d)_(lo|hi)", name)
        if found:
            slot, bank, half = found.groups()
            planned = "MY" if half == "lo" else "R0"
            pairs.setdefault((int(slot), int(bank)), {})[half] = box
        elif under(name, "u_desc_buf.u_sram"):
            planned = "MY"
            if box[0] - left < BUFFER_ZONE[1] - EPSILON:
                faults.append(f"{name} is west of the NoC zone")
        else:
            faults.append(f"{name} is not in the plan")
            continue
        if orient != planned:
            faults.append(f"{name} is {orient}, planned {planned}")
        for other in macros:
            if other != name and overlap(box, box_of(layout, masters, other)):
                faults.append(f"{name} overlaps {other}")
    order = sorted(pairs)
    if order != [(0, 0), (0, 1), (1, 0), (1, 1)]:
        faults.append(f"data buffer pairs found: {order}")
    previous = None
    for key in order:
        pair = pairs[key]
        if set(pair) != {"lo", "hi"}:
            faults.append(f"slot {key[0]} bank {key[1]} lacks a macro")
            continue
        channel = pair["hi"][0] - pair["lo"][2]
        if abs(channel - CHANNEL) > EPSILON:
            faults.append(f"slot {key[0]} bank {key[1]} channel is {channel:.3f} um, planned {CHANNEL:g}")
        if pair["lo"][0] - left < BUFFER_ZONE[0] - EPSILON or pair["hi"][2] - left > BUFFER_ZONE[1] + EPSILON:
            faults.append(f"slot {key[0]} bank {key[1]} lies outside the buffer zone")
        if previous and abs(pair["lo"][0] - previous["hi"][2] - PAIR_GAP) > EPSILON:
            faults.append(f"slot {key[0]} bank {key[1]} stands {pair['lo'][0] - previous['hi'][2]:.3f} um from its neighbour")
        previous = pair
    if faults:
        raise Fault("; ".join(faults))
    return "9 macros as planned"


def check_keepouts(layout, masters, args):
    macros = macros_of(layout, masters)
    pairs = {}
    for name in macros:
        found = re.search(r"u_slot(\d)[./]u_buf[./]u_bank(\d)_(lo|hi)", name)
        if found:
            pairs.setdefault(found.groups()[:2], {})[found[3]] = box_of(layout, masters, name)
    keepouts = []
    for key, pair in pairs.items():
        channel = (pair["lo"][2], min(pair["lo"][1], pair["hi"][1]) - HALO, pair["hi"][0], max(pair["lo"][3], pair["hi"][3]))
        if not any(b[0] <= channel[0] + EPSILON and b[2] >= channel[2] - EPSILON and b[1] <= channel[1] + EPSILON
                   and b[3] >= channel[3] - EPSILON for b in layout["blockages"]):
            raise Fault(f"the channel of slot {key[0]} bank {key[1]} has no placement blockage")
        keepouts.append(channel)
    for name in macros:
        box = box_of(layout, masters, name)
        keepouts.append((box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO))
    intruders = [name for name, component in layout["components"].items()
                 if is_std(masters, component["master"]) and component["status"] != "UNPLACED"
                 and any(overlap(box_of(layout, masters, name), keepout) for keepout in keepouts)]
    if intruders:
        raise Fault(f"{len(intruders)} cells in macro halos or channels, such as {intruders[0]}")
    return f"{len(keepouts)} keep-outs clear"


def check_taps(layout, masters, args):
    taps = {}
    height = None
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if "WELLTAP" in master["class"]:
            width, height = master["size"]
            taps.setdefault(round(component["y"] / height), []).append(component["x"] + width / 2)
    if not taps:
        raise Fault("no tap cells")
    far = []
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or "WELLTAP" in master["class"] or component["status"] == "UNPLACED":
            continue
        row = round(component["y"] / height)
        centre = component["x"] + master["size"][0] / 2
        reach = min((abs(x - centre) for near in (row - 1, row, row + 1) for x in taps.get(near, [])), default=None)
        if reach is None or reach > TAP_REACH:
            far.append(name)
    if far:
        raise Fault(f"{len(far)} cells stand over {TAP_REACH:g} um from a tap, such as {far[0]}")
    return f"{sum(len(row) for row in taps.values())} taps, every cell within {TAP_REACH:g} um"


def check_pins(layout, masters, args):
    lx, ly, ux, uy = layout["die"]
    core = core_of(layout)
    middle = (core[1] + core[3]) / 2
    faults = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M9":
                faults.append(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        if pin["layer"] not in ("M4", "M6"):
            faults.append(f"{name} on {pin['layer']}")
        side = "west" if abs(pin["x"] - lx) < 1.0 else "east" if abs(pin["x"] - ux) < 1.0 else "north or south"
        found = re.match(r"phy(\d)_", name)
        if found:
            wanted = ("west", pin["y"] >= middle) if found[1] == "0" else ("west", pin["y"] <= middle)
            if side != "west" or not wanted[1]:
                faults.append(f"{name} is on the {side} edge at y {pin['y']:.2f}, planned west {'north' if found[1] == '0' else 'south'} half")
        elif side != "east":
            faults.append(f"{name} is on the {side} edge, planned east")
    if faults:
        raise Fault(f"{len(faults)} pins out of plan: " + "; ".join(faults[:8]))
    return f"{len(layout['pins'])} pins on their sides"


def check_regions(layout, masters, args):
    core = core_of(layout)
    middle = (core[1] + core[3]) / 2
    faults = []
    for slot in (0, 1):
        group = layout["groups"].get(f"link{slot}")
        if not group:
            faults.append(f"no group link{slot}")
            continue
        boxes = layout["regions"].get(group["region"], [])
        for box in boxes:
            north = box[1] >= middle - EPSILON
            if box[0] < core[0] - EPSILON or box[2] > core[0] + LINK_ZONE + EPSILON or north != (slot == 0):
                faults.append(f"region link{slot} box {box} is outside its zone")
        outside = [name for name in group["members"] if name in layout["components"]
                   and layout["components"][name]["status"] != "UNPLACED"
                   and not any(box_of(layout, masters, name)[0] >= b[0] - EPSILON and box_of(layout, masters, name)[2] <= b[2] + EPSILON
                               and box_of(layout, masters, name)[1] >= b[1] - EPSILON and box_of(layout, masters, name)[3] <= b[3] + EPSILON
                               for b in boxes)]
        if outside:
            faults.append(f"{len(outside)} cells of link{slot} outside it, such as {outside[0]}")
        pins = [layout["pins"].get(f"phy{slot}_clk_full"), layout["pins"].get(f"phy{slot}_clk_half")]
        for name, component in layout["components"].items():
            if (under(name, f"u_slot{slot}.u_clk_mux") or under(name, f"u_slot{slot}.u_test_mux")) and component["master"].startswith("NAND2"):
                box = box_of(layout, masters, name)
                reach = min(abs((box[0] + box[2]) / 2 - pin["x"]) + abs((box[1] + box[3]) / 2 - pin["y"]) for pin in pins if pin)
                if reach > MUX_REACH:
                    faults.append(f"{name} stands {reach:.1f} um from its clock pins")
    if faults:
        raise Fault("; ".join(faults))
    return "link regions and muxes in place"


def driver_of(layout, masters, net):
    for instance, pin in layout["nets"].get(net, []):
        if instance == "PIN":
            if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = masters[layout["components"][instance]["master"]]
        if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (instance, pin)
    return None


def clock_domain(layout, masters, net, cache, depth=0):
    if net in cache:
        return cache[net]
    domain = "unknown"
    driver = driver_of(layout, masters, net)
    roots = {"u_core_clk_mux": "core", "u_slot0.u_test_mux": "link0", "u_slot1.u_test_mux": "link1"}
    if driver and driver[0] == "PIN":
        domain = "core" if driver[1] == "core_clk" else f"port {driver[1]}"
    elif driver and depth < 64:
        instance = driver[0]
        master = layout["components"][instance]["master"]
        root = [value for path, value in roots.items() if under(instance, path)]
        if root:
            domain = root[0]
        elif re.match(r"(BUF|INV|CKINV|HB|ICG)", master):
            pin = "CLK" if master.startswith("ICG") else "A"
            inputs = [net_name for net_name, pins in pins_of(layout, instance).items() if pin in pins]
            if inputs:
                domain = clock_domain(layout, masters, inputs[0], cache, depth + 1)
    cache[net] = domain
    return domain


def pins_of(layout, instance):
    table = layout.setdefault("by_instance", {})
    if not table:
        for net, connections in layout["nets"].items():
            for name, pin in connections:
                table.setdefault(name, {}).setdefault(net, []).append(pin)
    return table.get(instance, {})


def behind_buffers(layout, net, levels=24):
    """The net and the nets that buffers and inverters repeat it on, port buffers and repair chains included."""
    reached = {net}
    frontier = [net]
    for _ in range(levels):
        following = []
        for current in frontier:
            for instance, pin in layout["nets"].get(current, []):
                if instance == "PIN" or pin != "A" or not re.match(r"(BUF|HB|INV|CKINV)", layout["components"][instance]["master"]):
                    continue
                for output, pins in pins_of(layout, instance).items():
                    if "Y" in pins and output not in reached:
                        reached.add(output)
                        following.append(output)
        frontier = following
    return reached


def check_scan(layout, masters, args):
    flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDFH")}
    if not flops:
        raise Fault("no scan flops")
    si_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if pin == "SI" and instance in flops:
                si_of.setdefault(net, []).append(instance)
    cache = {}
    seen = set()
    faults = []
    lengths = []
    for chain, wanted in CHAINS.items():
        port = layout["pins"].get(f"scan_in[{chain}]")
        out = layout["pins"].get(f"scan_out[{chain}]")
        if not port or not out:
            raise Fault(f"no ports scan_in[{chain}] and scan_out[{chain}]")
        net = port["net"]
        members = []
        ended = False
        while True:
            nets = behind_buffers(layout, net)
            following = [flop for reached in nets for flop in si_of.get(reached, [])]
            if not following:
                ended = out["net"] in nets
                break
            if len(following) != 1:
                faults.append(f"chain {chain} forks after {members[-1] if members else 'its input'}")
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            members.append(flop)
            outputs = [name for name, pins in pins_of(layout, flop).items() if "QN" in pins]
            if not outputs:
                break
            net = outputs[0]
        if not members:
            faults.append(f"chain {chain} is empty")
            continue
        domains = {clock_domain(layout, masters, [name for name, pins in pins_of(layout, flop).items() if "CLK" in pins][0], cache)
                   for flop in members}
        if domains != {wanted}:
            faults.append(f"chain {chain} has flops on {sorted(domains)}, planned {wanted} alone")
        if FIRST_STAGE.match(members[-1]):
            faults.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
        for flop, following in zip(members, members[1:] + [None]):
            found = FIRST_STAGE.match(flop)
            if found and (following is None or not re.match(re.escape(found[1] + "sync_q2" + found[2]) + r"(\$_[A-Z0-9_]*)?$", following)):
                faults.append(f"chain {chain} follows synchronizer first stage {flop} with {following}, not its second stage")
        if not ended:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(len(members))
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    plain = sorted(name for name, component in layout["components"].items()
                   if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", component["master"]))
    off_chain = dict(OFF_CHAIN)
    for entry in args.off_chain or []:
        pattern, _, count = entry.rpartition("=")
        off_chain[pattern] = int(count)
    for pattern, count in off_chain.items():
        listed = [name for name in plain if re.match(pattern, name)]
        if len(listed) != count:
            faults.append(f"{len(listed)} flops off the chains under {pattern}, planned {count}")
    unlisted = [name for name in plain if not any(re.match(pattern, name) for pattern in off_chain)]
    if unlisted:
        faults.append(f"{len(unlisted)} flops off the chains and not listed, such as {unlisted[0]}")
    if faults:
        raise Fault("; ".join(faults))
    return ("8 chains of " + ", ".join(str(length) for length in lengths) + " flops, "
            + f"{len(plain)} listed flops off them")


def check_layers(layout, masters, args):
    faults = []
    settings = []
    for script in sorted(Path(args.flow).glob("*.tcl")):
        for line in script.read_text().splitlines():
            found = re.match(r"\s*set_routing_layers\s+(.*)", line)
            if found:
                settings.append((script.name, found[1]))
    if not settings:
        faults.append("the flow sets no routing layers")
    for script, words in settings:
        for kind, span in re.findall(r"-(signal|clock)\s+(\S+)", words):
            if span != "M2-M7":
                faults.append(f"{script} routes {kind} nets on {span}, planned M2-M7")
    grid = (Path(args.flow) / "pdn.tcl").read_text() if (Path(args.flow) / "pdn.tcl").exists() else ""
    if not re.search(r"define_pdn_grid .*-pins M9", grid):
        faults.append("the grid's pins are not on M9")
    for layer in ("M8", "M9"):
        if not re.search(rf"add_pdn_stripe .*-layer {layer}\b", grid):
            faults.append(f"the grid has no {layer} straps")
    for name, pin in layout["pins"].items():
        if pin["use"] == "SIGNAL" and pin["layer"] in ("M8", "M9"):
            faults.append(f"signal pin {name} on {pin['layer']}")
    if faults:
        raise Fault("; ".join(faults))
    return "signals on M2-M7, supply mesh and pins on M8/M9"


CHECKS = {"outline": check_outline, "utilization": check_utilization, "macros": check_macros,
          "keepouts": check_keepouts, "taps": check_taps, "pins": check_pins, "regions": check_regions, "scan": check_scan,
          "layers": check_layers}


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan plan.")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    parser.add_argument("--off-chain", action="append", metavar="PATTERN=COUNT",
                        help="a further group of flops planned off the chains, as an ECO adds them")
    args = parser.parse_args()
    chosen = args.only.split(",") if args.only else list(CHECKS)
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")
    masters = read_lef(args.lef)
    layout = read_def(args.placed, masters)
    failed = 0
    for name in chosen:
        try:
            print(f"PASS {name}: {CHECKS[name](layout, masters, args)}")
        except Fault as fault:
            print(f"FAIL {name}: {fault}")
            failed += 1
        except (KeyError, IndexError, ValueError, OSError) as error:
            print(f"FAIL {name}: could not run ({type(error).__name__}: {error})")
            failed += 1
    print(f"{len(chosen) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
