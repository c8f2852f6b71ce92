#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PIN_OPTIONS_SKIPPED = {"NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL",
                       "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
                       "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                       "ANTENNAPINMAXCUTCAR"}
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING",
                  "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK"}
LEF_NAMED_BLOCKS = {"VIARULE", "SITE", "NONDEFAULTRULE"}
LEF_BLOCKS = {"PROPERTYDEFINITIONS", "SPACING"}
SHOWN = 5


class Fault(Exception):
    pass


def orient_point(orient, x, y):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def shown(items):
    items = sorted(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(str(item) for item in items[:SHOWN]) + more


# LEF
class Words:
    def __init__(self, path):
        text = Path(path).read_text()
        # Strings go first, as LEF58 properties hold ';' and '#' inside them.
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)
        self.words = text.replace(";", " ; ").split()
        self.at = 0
        self.path = path

    def peek(self, ahead=0):
        return self.words[self.at + ahead] if self.at + ahead < len(self.words) else None

    def next(self):
        if self.at >= len(self.words):
            raise Fault(f"{self.path} ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def block(self, name):
        words = []
        while not (self.peek() == "END" and self.peek(1) == name):
            words.append(self.next())
        self.at += 2
        return words


def read_geometry(words, where):
    shapes = []
    layer = None
    while True:
        word = words.next()
        if word == "END":
            return shapes
        statement = words.statement()
        if word == "LAYER":
            layer = statement[0]
        elif word == "RECT":
            if statement[:1] == ["MASK"]:
                statement = statement[2:]
            if layer is None or len(statement) != 4:
                raise Fault(f"{words.path}: RECT {' '.join(statement)} in {where} does not parse")
            shapes.append((layer, tuple(float(value) for value in statement)))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            raise Fault(f"{words.path}: {word} in {where} is not read by this check")


def read_macro(words, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                raise Fault(f"{words.path}: MACRO {name} ends out of order")
            return macro
        if word == "PIN":
            pin_name = words.next()
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            while not (words.peek() == "END" and words.peek(1) == pin_name):
                word = words.next()
                if word == "PORT":
                    pin["shapes"].extend(read_geometry(words, f"pin {pin_name}"))
                    continue
                statement = words.statement()
                if word == "DIRECTION":
                    pin["direction"] = statement[0]
                elif word == "USE":
                    pin["use"] = statement[0]
            words.at += 2
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            macro["obs"].extend(read_geometry(words, "OBS"))
        else:
            statement = words.statement()
            if word == "SIZE":
                macro["size"] = (float(statement[0]), float(statement[2]))
            elif word == "ORIGIN":
                macro["origin"] = (float(statement[0]), float(statement[1]))


def read_lef(path):
    words = Words(path)
    library = {"units": None, "layers": {}, "vias": {}, "macros": {}}
    while words.peek() is not None:
        word = words.next()
        if word == "END" and words.peek() == "LIBRARY":
            break
        if word == "UNITS":
            for found in re.finditer(r"DATABASE MICRONS (\d+) ;", " ".join(words.block("UNITS"))):
                library["units"] = int(found[1])
        elif word == "LAYER":
            name = words.next()
            body = words.block(name)
            kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
            library["layers"][name] = kind
        elif word == "VIA":
            name = words.next()
            body = words.block(name)
            layers = {body[index + 1] for index, word in enumerate(body) if word == "LAYER"}
            for index, word in enumerate(body):
                if word == "LAYERS":
                    layers.update(body[index + 1:index + 4])
            library["vias"][name] = layers
        elif word == "MACRO":
            name = words.next()
            library["macros"][name] = read_macro(words, name)
        elif word in LEF_NAMED_BLOCKS:
            words.block(words.next())
        elif word in LEF_BLOCKS:
            words.block(word)
        elif word in LEF_STATEMENTS:
            words.statement()
        else:
            raise Fault(f"{path}: {word} at the top level is not read by this check")
    return library


# DEF
def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise Fault(f"{path} has no {name} section")
    statements = [entry.split() for entry in found[2].split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(found[1]) or any(words[0] != "-" for words in statements):
        raise Fault(f"{path}: {name} declares {found[1]} entries, {len(statements)} were read")
    return statements


def read_pin(words, path):
    name = words[1]
    pin = {"direction": "", "use": "SIGNAL", "ports": [{"shapes": [], "place": None}]}
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise Fault(f"{path}: pin {name} does not parse near {word}")
    for group in groups:
        key = group[0]
        port = pin["ports"][-1]
        if key == "DIRECTION":
            pin["direction"] = group[1]
        elif key == "USE":
            pin["use"] = group[1]
        elif key == "PORT":
            if port["shapes"] or port["place"]:
                pin["ports"].append({"shapes": [], "place": None})
        elif key == "LAYER":
            numbers = [int(word) for word in group[2:] if re.fullmatch(r"-?\d+", word)]
            if group[2:3] == ["MASK"] or group[2:3] == ["SPACING"] or group[2:3] == ["DESIGNRULEWIDTH"]:
                numbers = numbers[1:]
            if len(numbers) != 4:
                raise Fault(f"{path}: pin {name} layer {group[1]} does not parse")
            port["shapes"].append((group[1], tuple(numbers)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
                raise Fault(f"{path}: pin {name} placement {' '.join(group)} does not parse")
            port["place"] = (int(group[2]), int(group[3]), group[5])
        elif key not in PIN_OPTIONS_SKIPPED:
            raise Fault(f"{path}: pin {name} has + {key}, which this check does not read")
    shapes = []
    for port in pin["ports"]:
        if port["shapes"] and port["place"] is None:
            raise Fault(f"{path}: pin {name} is not placed")
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            x, y, orient = port["place"]
            corners = [orient_point(orient, x1, y1), orient_point(orient, x2, y2)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    pin["shapes"] = shapes
    return name, pin


def read_wiring(words, usage, vias, path):
    """Counts the wires of one net by layer and its vias by name."""
    routing = False
    layer_next = False
    index = 2
    while index < len(words):
        word = words[index]
        if layer_next:
            usage[word]["wires"] += 1
            layer_next = False
        elif word == "+":
            index += 1
            key = words[index]
            if key in ROUTE_KINDS:
                routing = layer_next = True
            elif key == "SHIELD":
                index += 1
                routing = layer_next = True
            elif routing and key in ("SHAPE", "MASK", "STYLE"):
                index += 1
            elif key in ("RECT", "POLYGON"):
                routing = False
                index += 1
                usage[words[index]]["wires"] += 1
            elif key == "VIA":
                routing = False
                index += 1
                vias[words[index]] += 1
            elif key == "SUBNET":
                raise Fault(f"{path}: net {words[1]} has a SUBNET, which this check does not read")
            else:
                routing = False
        elif routing:
            if word == "NEW":
                layer_next = True
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif word == "DO":
                index += 6
            elif word[0] in "-0123456789" or word in ("(", ")", "*", "TAPER", "RECT", "VIRTUAL") or word in ORIENTS:
                pass
            else:
                vias[word] += 1
        index += 1


def read_def(path):
    text = Path(path).read_text()
    layout = {}
    found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not found:
        raise Fault(f"{path} names no design")
    layout["design"] = found[1]
    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not found:
        raise Fault(f"{path} gives no units")
    layout["units"] = int(found[1])
    found = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not found:
        raise Fault(f"{path} has no DIEAREA")
    points = [tuple(int(value) for value in point)
              for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found[1])]
    if len(points) != 2:
        raise Fault(f"{path}: DIEAREA has {len(points)} points, a rectangle is needed for a block abstract")
    layout["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))

    layout["vias"] = {}
    if re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M):
        for words in section(text, "VIAS", path):
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    layers.add(words[index + 1])
            layout["vias"][words[1]] = layers

    layout["pins"] = dict(read_pin(words, path) for words in section(text, "PINS", path))

    layout["usage"] = defaultdict(Counter)
    layout["via_uses"] = Counter()
    for name in ("SPECIALNETS", "NETS"):
        for words in section(text, name, path):
            read_wiring(words, layout["usage"], layout["via_uses"], path)
    return layout


# GDS
def read_layer_map(path):
    options = ElementTree.parse(path).getroot().find("reader-options/lefdef")
    if options is None or options.find("layer-map") is None:
        raise Fault(f"{path} has no LEF/DEF layer map")
    mapping = {name: (int(layer), int(datatype)) for name, layer, datatype
               in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", options.find("layer-map").text)}
    outline = options.findtext("cell-outline-layer")
    if outline not in mapping:
        raise Fault(f"{path}: the cell outline layer {outline} is not in the layer map")
    mapping["outline"] = mapping[outline]
    return mapping


def read_gds(path, design):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(design)
    if top is None:
        raise Fault(f"{path} has no cell {design}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise Fault(f"{path} has top cells {shown(tops)}, {design} alone was expected")
    return layout, top


# CHECKS
def to_units(value, units, what):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise Fault(f"{what} {value} is off the {1 / units:g} um grid")
    return round(scaled)


def abstract_shapes(macro, units, what):
    ox = to_units(macro["origin"][0], units, "ORIGIN")
    oy = to_units(macro["origin"][1], units, "ORIGIN")
    shapes = []
    for layer, rect in what:
        x1, y1, x2, y2 = (to_units(value, units, f"RECT on {layer}") for value in rect)
        shapes.append((layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy)))
    return shapes


def microns(rect, units):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


def check_size(abstract, layout):
    units = layout["units"]
    x1, y1, x2, y2 = layout["die"]
    width = to_units(abstract["size"][0], units, "SIZE")
    height = to_units(abstract["size"][1], units, "SIZE")
    if (width, height) != (x2 - x1, y2 - y1):
        raise Fault(f"LEF SIZE {abstract['size'][0]:g} x {abstract['size'][1]:g} um, "
                    f"DEF DIEAREA {(x2 - x1) / units:g} x {(y2 - y1) / units:g} um")
    return (f"LEF SIZE {width / units:g} x {height / units:g} um equals DEF DIEAREA ({x1} {y1}) ({x2} {y2}), "
            f"LEF ORIGIN {abstract['origin'][0]:g} {abstract['origin'][1]:g} placed on the die's lower-left corner")


def check_outline(gds, top, layer_map, layout):
    scale = round(1 / (gds.dbu * layout["units"]))
    if abs(scale * gds.dbu * layout["units"] - 1) > 1e-9:
        raise Fault(f"GDS unit {gds.dbu} um is not a divisor of the DEF unit")
    die = db.Box(*(value * scale for value in layout["die"]))
    index = gds.find_layer(*layer_map["outline"])
    boxes = [shape.box for shape in top.shapes(index).each()] if index is not None else []
    outline = "/".join(str(value) for value in layer_map["outline"])
    if boxes != [die]:
        raise Fault(f"{top.name} on {outline} holds {shown(str(box) for box in boxes) or 'nothing'}, "
                    f"the die is {die}")
    if not top.bbox().inside(die):
        raise Fault(f"{top.name} extends to {top.dbbox()}, past the die {die.to_dtype(gds.dbu)}")
    fit = "equals" if top.bbox() == die else "lies inside"
    return (f"{top.name} outline on {outline} is the die {die.to_dtype(gds.dbu)} um and its bounding box {fit} it, "
            f"exact on the {gds.dbu * 1000:g} nm GDS grid")


def check_pin_names(abstract, layout):
    lef, placed = abstract["pins"], layout["pins"]
    faults = []
    if set(lef) - set(placed):
        faults.append(f"LEF pins not in the DEF: {shown(set(lef) - set(placed))}")
    if set(placed) - set(lef):
        faults.append(f"DEF pins not in the LEF: {shown(set(placed) - set(lef))}")
    for key in ("use", "direction"):
        differ = [f"{name} {lef[name][key]}/{placed[name][key]}" for name in set(lef) & set(placed)
                  if lef[name][key] != placed[name][key]]
        if differ:
            faults.append(f"{key} differs (LEF/DEF) on {shown(differ)}")
    supplies = {use: sorted(name for name, pin in lef.items() if pin["use"] == use) for use in ("POWER", "GROUND")}
    for use, names in supplies.items():
        if not names:
            faults.append(f"no {use} pin")
    if faults:
        raise Fault(", ".join(faults))
    signals = sum(pin["use"] == "SIGNAL" for pin in lef.values())
    return (f"{len(lef)} pins in both, {signals} SIGNAL, {' '.join(supplies['POWER'])} POWER, "
            f"{' '.join(supplies['GROUND'])} GROUND, uses and directions agree")


def check_pin_shapes(abstract, layout):
    units = layout["units"]
    x0, y0 = layout["die"][:2]
    differ = []
    layers = Counter()
    for name, pin in abstract["pins"].items():
        lef = set(abstract_shapes(abstract, units, pin["shapes"]))
        placed = {(layer, (x1 - x0, y1 - y0, x2 - x0, y2 - y0))
                  for layer, (x1, y1, x2, y2) in layout["pins"].get(name, {"shapes": []})["shapes"]}
        if not lef:
            differ.append(f"{name} has no shape in the LEF")
        elif lef != placed:
            only_lef = " ".join(f"{layer} {microns(rect, units)}" for layer, rect in sorted(lef - placed))
            only_def = " ".join(f"{layer} {microns(rect, units)}" for layer, rect in sorted(placed - lef))
            differ.append(f"{name} LEF {only_lef or '-'} DEF {only_def or '-'}")
        layers.update(layer for layer, rect in lef)
    if differ:
        raise Fault(f"{len(differ)} of {len(abstract['pins'])} pins differ: {shown(differ)}")
    return (f"{sum(layers.values())} shapes of {len(abstract['pins'])} pins equal the placed DEF pins, "
            + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))


def check_gds_pins(abstract, layout, gds, top, layer_map):
    scale = round(1 / (gds.dbu * layout["units"]))
    x0, y0 = layout["die"][:2]
    wanted = defaultdict(set)
    faults = []
    for name, pin in abstract["pins"].items():
        for layer, (x1, y1, x2, y2) in abstract_shapes(abstract, layout["units"], pin["shapes"]):
            box = db.Box((x1 + x0) * scale, (y1 + y0) * scale, (x2 + x0) * scale, (y2 + y0) * scale)
            wanted[layer].add((name, box))
    found_shapes = found_labels = 0
    used = []
    for layer in sorted(wanted):
        if f"{layer}.PIN" not in layer_map or f"{layer}.LABEL" not in layer_map:
            raise Fault(f"no GDS pin or label layer for {layer} in the layer map")
        pin_layer, label_layer = layer_map[f"{layer}.PIN"], layer_map[f"{layer}.LABEL"]
        used.append(f"{layer} {pin_layer[0]}/{pin_layer[1]} {label_layer[0]}/{label_layer[1]}")
        index = gds.find_layer(*pin_layer)
        boxes = Counter(shape.box for shape in top.shapes(index).each()) if index is not None else Counter()
        index = gds.find_layer(*label_layer)
        labels = [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each(db.Shapes.STexts)] \
            if index is not None else []
        missing = [name for name, box in wanted[layer] if boxes[box] == 0]
        if missing:
            faults.append(f"{layer} pin shapes missing on {pin_layer[0]}/{pin_layer[1]} ({len(missing)}): "
                          f"{shown(missing)}")
        extra = set(boxes) - {box for name, box in wanted[layer]}
        if extra:
            faults.append(f"shapes on {pin_layer[0]}/{pin_layer[1]} that are no LEF pin ({len(extra)}): "
                          f"{shown(str(box) for box in extra)}")
        labelled = {name for name, box in wanted[layer]
                    if any(text == name and box.contains(point) for text, point in labels)}
        unlabelled = {name for name, box in wanted[layer]} - labelled
        if unlabelled:
            faults.append(f"{layer} pins without a label on {label_layer[0]}/{label_layer[1]} inside their shape "
                          f"({len(unlabelled)}): {shown(unlabelled)}")
        strays = {text for text, point in labels if text not in abstract["pins"]}
        if strays:
            faults.append(f"labels on {label_layer[0]}/{label_layer[1]} that name no pin: {shown(strays)}")
        found_shapes += sum(boxes.values())
        found_labels += len(labels)
    if faults:
        raise Fault(", ".join(faults))
    return (f"{found_shapes} pin shapes and {found_labels} labels in {top.name} match the LEF pins "
            f"(layer, pin datatype, label datatype: {', '.join(used)})")


def check_obstruction(abstract, layout, library):
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    die = db.Region(db.Box(0, 0, x1 - x0, y1 - y0))
    routing = {name for name, kind in library["layers"].items() if kind == "ROUTING"}

    unknown = set(layout["via_uses"]) - set(layout["vias"]) - set(library["vias"])
    if unknown:
        raise Fault(f"vias in the DEF with no definition in the DEF or tech LEF: {shown(unknown)}")
    usage = defaultdict(Counter, {layer: Counter(counts) for layer, counts in layout["usage"].items()})
    for via, count in layout["via_uses"].items():
        for layer in layout["vias"].get(via) or library["vias"][via]:
            usage[layer]["vias"] += count
    strange = set(usage) - set(library["layers"])
    if strange:
        raise Fault(f"layers in the DEF wiring that the tech LEF does not define: {shown(strange)}")

    covers = defaultdict(db.Region)
    for layer, (ax1, ay1, ax2, ay2) in abstract_shapes(abstract, units, abstract["obs"]):
        covers[layer].insert(db.Box(ax1, ay1, ax2, ay2))
    openings = defaultdict(db.Region)
    for pin in abstract["pins"].values():
        for layer, (ax1, ay1, ax2, ay2) in abstract_shapes(abstract, units, pin["shapes"]):
            openings[layer].insert(db.Box(ax1, ay1, ax2, ay2))

    results = []
    for layer in sorted(set(usage) & routing, key=lambda name: (len(name), name)):
        carried = f"{usage[layer]['wires']} route segments and {usage[layer]['vias']} via ends in the DEF"
        if layer not in covers:
            results.append((layer, False, f"no OBS on {layer}, which carries {carried}"))
            continue
        cover = covers[layer].merged()
        outside = cover - die
        gap = die - cover - openings[layer]
        if not outside.is_empty():
            results.append((layer, False, f"OBS reaches past the block at {outside.bbox().to_dtype(1 / units)} um"))
        elif not gap.is_empty():
            results.append((layer, False, f"OBS leaves {gap.area() / units ** 2:g} um2 uncovered outside the pins, "
                                          f"within {gap.bbox().to_dtype(1 / units)} um, "
                                          f"on a layer that carries {carried}"))
        else:
            whole = "the whole block" if (die - cover).is_empty() else "the block apart from the pins"
            inside = (openings[layer] & cover).count()
            note = f", {inside} pin shapes lie under it" if inside else ""
            rects = covers[layer].count()
            plural = "s" if rects > 1 else ""
            results.append((layer, True, f"OBS covers {whole} with {rects} rect{plural}{note}, {carried}"))
    spare = sorted(set(covers) - (set(usage) & routing))
    cut_covered = sorted(layer for layer in covers if library["layers"].get(layer) == "CUT")
    return results, spare, cut_covered


def check_cells(gds, top, abstracts):
    placed = Counter(instance.cell.name for instance in top.each_inst())
    empty = {cell.name: placed[cell.name] for cell in gds.each_cell() if cell.is_empty()}
    listed = ", ".join(f"{name} ({count} placed)" for name, count in sorted(empty.items()))
    unnamed = set(empty) - set(abstracts)
    if unnamed:
        raise Fault(f"empty cells not named as abstracts: {listed}")
    if not empty:
        return "no cell is empty"
    return f"empty cells, each named as an abstract: {listed}"


def main():
    parser = argparse.ArgumentParser(description="Holds the block's LEF abstract to the final DEF and GDS.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="merged GDS")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--abstract", nargs="*", default=[], help="cells that may be empty in the GDS")
    args = parser.parse_args()

    # INPUTS
    try:
        library = read_lef(args.tech_lef)
        lef = read_lef(args.lef)
        layout = read_def(args.layout)
        design = layout["design"]
        if list(lef["macros"]) != [design]:
            raise Fault(f"{args.lef} has macros {shown(lef['macros']) or 'none'}, {design} alone was expected")
        abstract = lef["macros"][design]
        if abstract["size"] is None:
            raise Fault(f"{args.lef}: {design} has no SIZE")
        if lef["units"] not in (None, layout["units"]):
            raise Fault(f"{args.lef} has {lef['units']} units per um, the DEF {layout['units']}")
        layer_map = read_layer_map(args.technology)
        gds, top = read_gds(args.gds, design)
    except (Fault, OSError, ValueError, IndexError, KeyError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL check_abstract: could not read the inputs ({type(error).__name__}: {error})")
        return 1

    # ITEMS
    items = {
        "size": lambda: check_size(abstract, layout),
        "gds outline": lambda: check_outline(gds, top, layer_map, layout),
        "pin names": lambda: check_pin_names(abstract, layout),
        "pin shapes": lambda: check_pin_shapes(abstract, layout),
        "gds pins": lambda: check_gds_pins(abstract, layout, gds, top, layer_map),
        "gds cells": lambda: check_cells(gds, top, args.abstract),
    }
    failed = []
    for name, item in items.items():
        try:
            print(f"PASS {name}: {item()}")
        except Fault as fault:
            print(f"FAIL {name}: {fault}")
            failed.append(name)
        except Exception as error:
            print(f"FAIL {name}: could not run ({type(error).__name__}: {error})")
            failed.append(name)

    try:
        results, spare, cut_covered = check_obstruction(abstract, layout, library)
        if not results:
            raise Fault("no routing layer carries wires or vias in the DEF")
        for layer, passed, text in results:
            print(f"{'PASS' if passed else 'FAIL'} obstruction {layer}: {text}")
        short = [layer for layer, passed, text in results if not passed]
        failed.extend(f"obstruction {layer}" for layer in short)
        cuts = f"cut layers {' '.join(cut_covered)} have OBS" if cut_covered else "no cut layer has OBS"
        print(f"{'FAIL' if short else 'PASS'} obstruction: {len(results) - len(short)} of {len(results)} "
              f"routing layers with wiring in the DEF are covered, OBS also on {' '.join(spare) or 'no other layer'}, "
              f"{cuts}")
        count = len(items) + len(results)
    except Fault as fault:
        print(f"FAIL obstruction: {fault}")
        failed.append("obstruction")
        count = len(items) + 1
    except Exception as error:
        print(f"FAIL obstruction: could not run ({type(error).__name__}: {error})")
        failed.append("obstruction")
        count = len(items) + 1

    if failed:
        print(f"FAIL check_abstract: {len(failed)} of {count} items failed ({', '.join(failed)})")
        return 1
    print(f"PASS check_abstract: {count} items hold for {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
