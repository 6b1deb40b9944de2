#!/usr/bin/env python3
"""Holds a placed or routed level to the layout targets that sign-off does not judge."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KIT_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
            "fakeregfile_128x64.lef", "fakeregfile_32x46.lef")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FILL = ("FILLER", "DECAP")
MEMORY = ("fakeram", "fakeregfile")
SLICE_MASTER = "rate_slice"
BAND_CENTRES = (1 / 6, 1 / 2, 5 / 6)
BAND_LAYER = "M6"
EDGE = 1e-3

SLICE_ASPECT = 1.5
SLICE_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_MOST_UM = 12.0
SLVT_MOST_PCT = 28.0
HOLD_AREA_MOST_PCT = 10.0
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
# Port buffers from buffer_ports stand for their port.
PORT_BUFFER = re.compile(r"(^|/)(input|output)\d+$")
HOLD_CLASSES = ("sram_inputs", "slice_boundary", "top_ports", "scan_shift", "registers", "repair_buffers")

# spare islands
SPARE_MIX = Counter({"INVx2": 2, "BUFx4": 1, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1, "AOI22x1": 1,
                     "OAI22x1": 1, "XOR2x1": 1, "HB1xp67": 2, "SDFHx1": 2, "TIELOx1": 1})
SPARE_SUFFIX = "_ASAP7_75t_R"
SPARE_FLOP = "SDFHx1"
SPARE_TIE = "TIELOx1"
SPARE_NAME = re.compile(r"^spare_([a-z]\d\d)_(\d+)_([A-Za-z0-9]+)$")
SPARE_PREFIX = {"rate_slice": "s", "rate_est": "t"}
SPARE_SETTINGS = {
    "rate_slice": ("core_margin", "macro_halo", "spare_grid_rows", "spare_field_least", "spare_pin_keepout",
                   "spare_reach"),
    "rate_est": ("macro_halo", "spare_grid_rows", "spare_port_rows", "spare_reach"),
}
SPARE_LANE_LEAST = 3
SPARE_PORT_SIDE_LEAST = 1
TOP_REGIONS = ("south", "middle", "north")
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_IN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
# cells that a scan, scan enable or clock path passes through on its way to its port or flop
PASS_SCAN = re.compile(r"^(BUF|HB|INV)")
PASS_CLOCK = re.compile(r"^(BUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TRACE_DEPTH = 64


class CheckError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


# LEF

def read_lefs(paths):
    masters = {}
    layers = {}
    vias = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
            if kind:
                layers[match.group(1)] = {"type": kind.group(1), "width": float(width.group(1)) if width else 0.0}
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            vias[match.group(1)] = lef_shapes(match.group(2))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            directions = {}
            shapes = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
                shapes += lef_shapes(pin.group(2))
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
            if obstruction:
                shapes += lef_shapes(obstruction.group(1))
            if not size:
                raise CheckError(f"macro {name} in {path} has no size")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": kind.group(1).split()[0] if kind else "CORE",
                             "pins": directions, "shapes": shapes}
    return masters, layers, vias, sites


def lef_shapes(body):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 5 and words[0] == "RECT" and layer:
            values = [float(value) for value in words[-4:]]
            shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3])))
    return shapes


# DEF

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def numbers(words):
    return [float(word) for word in words]


def generated_via(words, units):
    """Shapes of a via written by its rule: cut size, spacing, enclosure and rows and columns."""
    options = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            options[key] = values
        else:
            index += 1
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in options:
            raise CheckError(f"via rule without {key}")
    cut_x, cut_y = numbers(options["CUTSIZE"])
    bottom, _, top = options["LAYERS"]
    space_x, space_y = numbers(options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = numbers(options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = numbers(options.get("ORIGIN", ["0", "0"]))
    offsets = numbers(options.get("OFFSET", ["0", "0", "0", "0"]))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                         (top, top_x, top_y, offsets[2], offsets[3])):
        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (centre_x - half_x - enclose_x) / units, (centre_y - half_y - enclose_y) / units,
                       (centre_x + half_x + enclose_x) / units, (centre_y + half_y + enclose_y) / units))
    return shapes


def read_vias(text, units):
    vias = {}
    body = section(text, "VIAS") or ""
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "VIARULE" in words:
            vias[words[1]] = generated_via(words[2:], units)
        else:
            shapes = []
            for match in re.finditer(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement):
                x1, y1, x2, y2 = (float(value) / units for value in match.groups()[1:])
                shapes.append((match.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            vias[words[1]] = shapes
    return vias


def orient_point(x, y, width, height, orient):
    """A point of a master, in the frame of its placed box, for each DEF orientation."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def orient_box(box, width, height, orient):
    x1, y1 = orient_point(box[0], box[1], width, height, orient)
    x2, y2 = orient_point(box[2], box[3], width, height, orient)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def route_shapes(words, units, layers, vias, rule=None):
    """Shapes of one wiring statement: the words after ROUTED, FIXED, COVER or NEW, for regular and special nets.
    A regular net's wires take their width from its non-default rule, if it has one, or from the layer."""
    rule = rule or {}

    def default_width(name):
        return rule.get(name, layers.get(name, {}).get("width", 0.0))

    shapes = []
    if not words:
        return shapes
    layer = words[0]
    index = 1
    special = index < len(words) and re.fullmatch(r"-?\d+", words[index]) is not None
    if special:
        width = float(words[index]) / units
        index += 1
    else:
        width = default_width(layer)
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            end = words.index(")", index)
            x = previous[0] if x == "*" else float(x) / units
            y = previous[1] if y == "*" else float(y) / units
            if previous is not None and width > 0:
                half = width / 2
                shapes.append((layer, min(previous[0], x) - half, min(previous[1], y) - half,
                               max(previous[0], x) + half, max(previous[1], y) + half))
            previous = (x, y)
            index = end + 1
        elif word == "RECT":
            values = [float(value) / units for value in (words[index + 2], words[index + 3], words[index + 4],
                                                         words[index + 5])]
            if previous is None:
                raise CheckError("a RECT patch before any point")
            shapes.append((layer, previous[0] + values[0], previous[1] + values[1], previous[0] + values[2],
                           previous[1] + values[3]))
            index += 7
        elif word == "VIRTUAL":
            end = words.index(")", index)
            previous = (previous[0] if words[index + 2] == "*" else float(words[index + 2]) / units,
                        previous[1] if words[index + 3] == "*" else float(words[index + 3]) / units)
            index = end + 1
        elif word in ("+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "DO", "BY", "STEP"):
            # Keywords and their values, which carry no metal of their own.
            index += 1 if word in ("+", "TAPER") else 2
        elif word in vias:
            if previous is None:
                raise CheckError(f"via {word} before any point")
            via_layers = []
            for via_layer, x1, y1, x2, y2 in vias[word]:
                shapes.append((via_layer, previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
                if layers.get(via_layer, {}).get("type") == "ROUTING":
                    via_layers.append(via_layer)
            others = [name for name in via_layers if name != layer]
            if others:
                layer = others[0]
                width = width if special else default_width(layer)
            index += 1
        elif re.fullmatch(r"-?\d+", word) or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        else:
            raise CheckError(f"unknown word {word} in wiring")
    return shapes


def split_wiring(text):
    """Wiring statements of one net: the words after ROUTED, FIXED, COVER or NOSHIELD, one list for each NEW."""
    statements = []
    for match in re.finditer(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s+(?:USE|WEIGHT|SOURCE|ORIGINAL|"
                             r"PATTERN|ESTCAP|NONDEFAULTRULE|SHIELDNET|VPIN|SUBNET|PROPERTY|FIXEDBUMP|FREQUENCY|"
                             r"ROUTED|FIXED|COVER|NOSHIELD|SHIELD|VOLTAGE|RECT|POLYGON|VIA)\b|$)", text, re.S):
        for part in re.split(r"\bNEW\b", match.group(1)):
            words = part.split()
            if words:
                statements.append(words)
    return statements


def read_def(path, masters, layers, lef_vias, sites):
    text = Path(path).read_text()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units_match or not die_match:
        raise CheckError(f"{path} gives no units or die area")
    units = float(units_match.group(1))
    design = {"units": units, "die": [float(value) / units for value in die_match.groups()]}
    vias = dict(lef_vias)
    vias.update(read_vias(text, units))

    # rows
    rows = []
    row_orients = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            raise CheckError(f"row of site {site}, which no LEF gives")
        site_width, site_height = sites[site]
        x, y = float(x) / units, float(y) / units
        width = (int(count_x) - 1) * float(step_x) / units + site_width
        height = (int(count_y) - 1) * float(step_y) / units + site_height
        rows.append((x, y, x + width, y + height))
        row_orients.append((x, y, x + width, orient))
        design["row_height"] = site_height
    design["rows"] = rows
    design["row_orients"] = row_orients

    # components
    body = section(text, "COMPONENTS")
    if body is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = {}
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            if statement.strip():
                raise CheckError(f"component unparsed: {statement.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        if master not in masters:
            raise CheckError(f"component {name} of {master}, which no LEF gives")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise CheckError(f"component {name} is not placed")
        components[name] = {"master": master, "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
                            "orient": place.group(4), "status": place.group(1)}
    design["components"] = components

    # pins
    pins = {}
    shapes = []
    for statement in (section(text, "PINS") or "").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)", rest)
        pins[name] = {"net": net, "direction": direction.group(1) if direction else "INOUT"}
        for port in re.split(r"\+\s+PORT\b", rest):
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            origin_x, origin_y = float(place.group(1)) / units, float(place.group(2)) / units
            for layer, *box in re.findall(r"LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = (float(value) / units for value in box)
                corners = [orient_point(x, y, 0, 0, place.group(3)) for x, y in ((x1, y1), (x2, y2))]
                shapes.append((layer, origin_x + min(c[0] for c in corners), origin_y + min(c[1] for c in corners),
                               origin_x + max(c[0] for c in corners), origin_y + max(c[1] for c in corners),
                               f"pin {name}"))
    design["pins"] = pins

    # supply wiring
    for statement in (section(text, "SPECIALNETS") or "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        for words in split_wiring(rest):
            for shape in route_shapes(words, units, layers, vias):
                shapes.append((*shape, f"supply {net}"))
        for layer, *box in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      rest):
            x1, y1, x2, y2 = (float(value) / units for value in box)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), f"supply {net}"))

        # A polygon counts as its bounding box, and a via statement places one via at each point.
        for layer, points in re.findall(r"\+\s+POLYGON\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)", rest):
            values = [float(value) / units for value in re.findall(r"-?\d+", points)]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys), f"supply {net}"))
        for name, points in re.findall(r"\+\s+VIA\s+(\S+)(?:\s+[NSEWF]{1,2})?((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)", rest):
            if name not in vias:
                raise CheckError(f"supply via {name}, which neither the DEF nor a LEF gives")
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points):
                for layer, x1, y1, x2, y2 in vias[name]:
                    shapes.append((layer, float(x) / units + x1, float(y) / units + y1, float(x) / units + x2,
                                   float(y) / units + y2, f"supply {net}"))

    # non-default rules: wire width by layer
    rules = {}
    for statement in (section(text, "NONDEFAULTRULES") or "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            rules[match.group(1)] = {layer: float(width) / units for layer, width in
                                     re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", match.group(2))}

    # signal nets: connections and wiring
    body = section(text, "NETS")
    if body is None:
        raise CheckError(f"{path} has no NETS section")
    nets = {}
    routed = 0
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            if statement.strip():
                raise CheckError(f"net unparsed: {statement.strip()[:80]}")
            continue
        net, rest = match.groups()
        head = re.split(r"\+", rest, maxsplit=1)[0]
        nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wiring = split_wiring(rest)
        if wiring:
            routed += 1
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", rest)
        if rule and rule.group(1) not in rules:
            raise CheckError(f"net {net} takes rule {rule.group(1)}, which the DEF does not define")
        for words in wiring:
            for shape in route_shapes(words, units, layers, vias, rules[rule.group(1)] if rule else None):
                shapes.append((*shape, f"net {net}"))
    design["nets"] = nets
    design["routed_nets"] = routed

    # metal fill
    for statement in (section(text, "FILLS") or "").split(";"):
        layer = re.search(r"LAYER\s+(\S+)", statement)
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (float(value) / units for value in box)
            shapes.append((layer.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "fill"))

    # metal inside placed macros, from their LEF
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK" or component["master"] == SLICE_MASTER:
            continue
        width, height = master["size"]
        for layer, *box in master["shapes"]:
            x1, y1, x2, y2 = orient_box(box, width, height, component["orient"])
            shapes.append((layer, component["x"] + x1, component["y"] + y1, component["x"] + x2, component["y"] + y2,
                           f"macro {name}"))
    design["shapes"] = shapes
    return design


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# targets

def bands_of(row_bottom, height, left, right):
    return [(left, row_bottom + centre * height - height / 18, right, row_bottom + centre * height + height / 18)
            for centre in BAND_CENTRES]


def band_metal(shapes, bands):
    found = []
    for layer, x1, y1, x2, y2, owner in shapes:
        if layer != BAND_LAYER:
            continue
        for index, band in enumerate(bands):
            if x1 < band[2] - EDGE and band[0] + EDGE < x2 and y1 < band[3] - EDGE and band[1] + EDGE < y2:
                found.append((index, owner, (x1, y1, x2, y2)))
    return found


def classify_hold_buffers(design, masters, level):
    """Each hold buffer, or chain of them, goes by what it feeds at its far end and what feeds it."""
    components = design["components"]
    # The spare islands' HB1xp67 are spare gates, not hold buffers.
    holds = {name for name, component in components.items() if not name.startswith("spare_")
             and (HOLD_NAME.search(name) or component["master"].startswith("HB"))}
    driver_of = {}
    loads_of = {}
    net_of_pin = {}
    for net, connections in design["nets"].items():
        loads = []
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
            # A top input port drives its net, and an output port is one of its loads.
            if instance == "PIN":
                driving = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                driving = masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT"
            if driving:
                driver_of[net] = (instance, pin)
            else:
                loads.append((instance, pin))
        loads_of[net] = loads

    def output_net(instance):
        master = masters[components[instance]["master"]]
        for pin, direction in master["pins"].items():
            if direction == "OUTPUT" and (instance, pin) in net_of_pin:
                return net_of_pin[(instance, pin)]
        return None

    def input_net(instance):
        master = masters[components[instance]["master"]]
        for pin, direction in master["pins"].items():
            if direction == "INPUT" and (instance, pin) in net_of_pin:
                return net_of_pin[(instance, pin)]
        return None

    def far_loads(instance, seen):
        ends = []
        for load in loads_of.get(output_net(instance), []):
            if load[0] in holds and load[0] not in seen:
                seen.add(load[0])
                ends += far_loads(load[0], seen)
            else:
                ends.append(load)
        return ends

    def far_source(instance):
        seen = {instance}
        while True:
            source = driver_of.get(input_net(instance))
            if source is None or source[0] not in holds or source[0] in seen:
                return source
            seen.add(source[0])
            instance = source[0]

    counts = Counter()
    areas = Counter()
    for name in holds:
        ends = far_loads(name, {name})
        source = far_source(name)
        end_masters = ["PIN" if end[0] not in components or PORT_BUFFER.search(end[0])
                       else components[end[0]]["master"] for end in ends]
        if source is None:
            source_master = None
        elif source[0] not in components or PORT_BUFFER.search(source[0]):
            source_master = "PIN"
        else:
            source_master = components[source[0]]["master"]
        if any(master.startswith("SDFH") and end[1] == "SI" for master, end in zip(end_masters, ends)):
            kind = "scan_shift"
        elif any(master.startswith(MEMORY) for master in end_masters):
            kind = "sram_inputs"
        elif level == "rate_slice" and ("PIN" in end_masters or source_master == "PIN"):
            kind = "slice_boundary"
        elif level == "rate_est" and (SLICE_MASTER in end_masters or source_master == SLICE_MASTER):
            kind = "slice_boundary"
        elif level == "rate_est" and ("PIN" in end_masters or source_master == "PIN"):
            kind = "top_ports"
        elif HOLD_NAME.search(name):
            kind = "registers"
        else:
            # an HB cell that slew, setup or port repair chose as a plain buffer
            kind = "repair_buffers"
        width, height = masters[components[name]["master"]]["size"]
        counts[kind] += 1
        areas[kind] += width * height
    return counts, areas


# spare islands

def read_settings(path, names):
    """Numeric settings of a level, as its settings file sets them"""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(-?\d+(?:\.\d*)?)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return values


class Wiring:
    """Drivers and loads of every signal net, and the net of every connected pin"""

    def __init__(self, design, masters):
        components = design["components"]
        self.masters = masters
        self.components = components
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    driving = design["pins"].get(pin, {}).get("direction") == "INPUT"
                elif instance in components:
                    driving = masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT"
                else:
                    raise CheckError(f"net {net} reaches {instance}, which is not placed")
                self.net_of[(instance, pin)] = net
                (self.drivers if driving else self.loads)[net].append((instance, pin))

    def pins(self, instance, direction):
        master = self.masters[self.components[instance]["master"]]
        return [pin for pin, kind in master["pins"].items() if kind == direction]

    def passes(self, instance, kinds):
        """A one-input cell of the given kinds that is not a spare, which a path may run through"""
        return (not instance.startswith("spare_") and kinds.match(self.components[instance]["master"]) is not None
                and len(self.pins(instance, "INPUT")) == 1 and len(self.pins(instance, "OUTPUT")) == 1)

    def source(self, net, kinds):
        """The far driver of a net through cells of the given kinds, and the inversions on the way"""
        if net is None:
            return None, 0, "no net"
        inversions = 0
        for _ in range(TRACE_DEPTH):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN" or not self.passes(instance, kinds):
                return drivers[0], inversions, None
            inversions += INVERTING.match(self.components[instance]["master"]) is not None
            pin = self.pins(instance, "INPUT")[0]
            net = self.net_of.get((instance, pin))
            if net is None:
                return None, inversions, f"{instance} {pin} is open"
        raise CheckError(f"the path back from net {net} is more than {TRACE_DEPTH} cells deep")

    def sink(self, net, kinds):
        """The one far load of a net through cells of the given kinds. Every net on the way must have
        exactly one load, so that nothing else reads the path."""
        for _ in range(TRACE_DEPTH):
            loads = self.loads.get(net, [])
            if len(loads) != 1:
                return None, f"net {net} has {len(loads)} loads, not one"
            instance, pin = loads[0]
            if instance == "PIN" or not self.passes(instance, kinds):
                return loads[0], None
            pin = self.pins(instance, "OUTPUT")[0]
            net = self.net_of.get((instance, pin))
            if net is None:
                return None, f"{instance} {pin} is open"
        raise CheckError(f"the path on from net {net} is more than {TRACE_DEPTH} cells deep")


def named(end):
    return f"port {end[1]}" if end[0] == "PIN" else f"{end[0]} {end[1]}"


def slice_grid(design, masters, settings):
    """Grid points of the slice, each with its column and field"""
    left, bottom, right, top = design["die"]
    margin = settings["core_margin"]
    core = (left + margin, bottom + margin, right - margin, top - margin)
    halo = settings["macro_halo"]
    least = settings["spare_field_least"]
    covered = sorted((box[0] - halo, box[2] + halo) for box in
                     (footprint(component, masters) for component in design["components"].values()
                      if masters[component["master"]]["class"] == "BLOCK"))
    fields = []
    x = core[0]
    for low, high in covered:
        if low > x + least:
            fields.append((x, low))
        x = max(x, high)
    if core[2] > x + least:
        fields.append((x, core[2]))
    if len(fields) != 2:
        raise CheckError(f"the memories leave {len(fields)} fields of rows clear over the whole height, "
                         "not the channel and the east field")
    channel, east = fields
    east = (east[0], east[1] - settings["spare_pin_keepout"])
    east_width = east[1] - east[0]
    rows = int(settings["spare_grid_rows"])
    columns = (("channel", (channel[0] + channel[1]) / 2, range(rows), channel),
               ("east_inner", east[0] + east_width / 4, range(0, rows, 2), east),
               ("east_outer", east[0] + 3 * east_width / 4, range(1, rows, 2), east))
    points = []
    for column, x, indices, field in columns:
        for index in indices:
            y = core[1] + (index + 0.5) * (core[3] - core[1]) / rows
            points.append({"name": f"{column} row {index}", "x": x, "y": y, "field": field})
    return points, {"channel": channel, "east": east, "middle": (core[1] + core[3]) / 2}


def top_grid(design, masters, settings):
    """Grid points of the top along the spine, each with the spine as its field"""
    slices = [footprint(component, masters) for component in design["components"].values()
              if component["master"] == SLICE_MASTER]
    if len(slices) != 4:
        raise CheckError(f"{len(slices)} slices placed, not 4")
    spine = (min(box[2] for box in slices), max(box[0] for box in slices))
    bottom, top = design["die"][1], design["die"][3]
    rows = int(settings["spare_grid_rows"])
    points = []
    for index in range(rows):
        y = bottom + (index + 0.5) * (top - bottom) / rows
        for fraction in (0.25, 0.75):
            x = spine[0] + fraction * (spine[1] - spine[0])
            points.append({"name": f"row {index} at {fraction} of the spine", "x": x, "y": y, "field": spine})
    return points


def spare_islands(components, masters, prefix, count):
    """Spare cells by island and index, held to the names and the mix"""
    failures = []
    islands = defaultdict(dict)
    for name, component in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or not match.group(1).startswith(prefix):
            failures.append(f"spare instance {name} is not named spare_{prefix}NN_<index>_<cell>")
            continue
        island, index, cell = match.groups()
        if component["master"] != cell + SPARE_SUFFIX:
            failures.append(f"{name} is {component['master']}, not {cell}{SPARE_SUFFIX}")
        if int(index) in islands[island]:
            failures.append(f"{name} and {islands[island][int(index)]} take the same index")
        islands[island][int(index)] = name

    expected = [f"{prefix}{number:02d}" for number in range(count)]
    if len(islands) != count:
        failures.append(f"{len(islands)} spare islands, not {count}")
    for island in expected:
        if island not in islands:
            failures.append(f"spare island {island} is missing")
    for island in sorted(set(islands) - set(expected)):
        failures.append(f"spare island {island} is not one of {expected[0]} to {expected[-1]}")

    size = sum(SPARE_MIX.values())
    for island, cells in sorted(islands.items()):
        mix = Counter(SPARE_NAME.match(name).group(3) for name in cells.values())
        if mix != SPARE_MIX:
            missing = ", ".join(f"{number} {cell}" for cell, number in (SPARE_MIX - mix).items())
            extra = ", ".join(f"{number} {cell}" for cell, number in (mix - SPARE_MIX).items())
            failures.append(f"island {island} lacks {missing or 'nothing'} and has {extra or 'nothing'} over the mix")
        if set(cells) != set(range(size)):
            failures.append(f"island {island} has indices {sorted(cells)}, not 0 to {size - 1}")

    area = 0.0
    for cells in islands.values():
        for name in cells.values():
            width, height = masters[components[name]["master"]]["size"]
            area += width * height
    figure("spare_islands", len(islands))
    figure("spare_cells", sum(len(cells) for cells in islands.values()))
    figure("spare_flops", sum(components[name]["master"] == SPARE_FLOP + SPARE_SUFFIX
                              for cells in islands.values() for name in cells.values()))
    figure("spare_area_um2", f"{area:.2f}")
    return islands, failures


def spare_boxes(design, masters, islands, halo):
    """Outline of each island, which must be two abutting rows of fixed cells in rows of their own
    orientation, clear of every memory's halo"""
    failures = []
    components = design["components"]
    row_height = design["row_height"]
    macros = [(name, footprint(component, masters)) for name, component in components.items()
              if masters[component["master"]]["class"] == "BLOCK"]
    boxes = {}
    for island, cells in sorted(islands.items()):
        placed = []
        loose = []
        outside = []
        for name in cells.values():
            component = components[name]
            width, height = masters[component["master"]]["size"]
            placed.append((component["y"], component["x"], width, height, name))
            if component["status"] != "FIXED":
                loose.append(f"{name} {component['status']}")
            if not any(abs(row_y - component["y"]) < EDGE and row_left - EDGE <= component["x"]
                       and component["x"] + width <= row_right + EDGE and orient == component["orient"]
                       for row_left, row_y, row_right, orient in design["row_orients"]):
                outside.append(f"{name} at ({component['x']:.3f}, {component['y']:.3f}) {component['orient']}")
        if loose:
            failures.append(f"island {island} has {len(loose)} cells not fixed, such as {loose[0]}")
        if outside:
            failures.append(f"island {island} has {len(outside)} cells in no row of their orientation, such as "
                            f"{outside[0]}")

        heights = sorted({round(item[0], 3) for item in placed})
        if len(heights) != 2 or abs(heights[1] - heights[0] - row_height) > EDGE:
            failures.append(f"island {island} stands at y {heights}, not in two abutting rows")
        starts = set()
        for height in heights:
            row = sorted(item for item in placed if round(item[0], 3) == height)
            starts.add(round(row[0][1], 3))
            for before, after in zip(row, row[1:]):
                gap = after[1] - before[1] - before[2]
                if abs(gap) > EDGE:
                    failures.append(f"island {island} has a gap of {gap:.3f} um before {after[4]}")
        if len(starts) > 1:
            failures.append(f"the rows of island {island} start at x {sorted(starts)}")

        box = (min(item[1] for item in placed), min(item[0] for item in placed),
               max(item[1] + item[2] for item in placed), max(item[0] + item[3] for item in placed))
        boxes[island] = box
        for macro, outline in macros:
            if (box[0] < outline[2] + halo - EDGE and outline[0] - halo + EDGE < box[2]
                    and box[1] < outline[3] + halo - EDGE and outline[1] - halo + EDGE < box[3]):
                failures.append(f"island {island} lies in the halo of {macro}")
    return boxes, failures


def spare_places(boxes, points, reach, row_height):
    """Each island against its grid point, nearest first, and inside that point's field"""
    failures = []
    # The flow snaps its search to whole sites and rows, so each direction allows a row height more
    # than spare_reach.
    tolerance = reach + row_height
    candidates = []
    for island, box in boxes.items():
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for number, point in enumerate(points):
            dx, dy = centre[0] - point["x"], centre[1] - point["y"]
            if abs(dx) <= tolerance and abs(dy) <= tolerance:
                candidates.append((math.hypot(dx, dy), island, number, max(abs(dx), abs(dy))))
    matched = {}
    moves = []
    for _, island, number, move in sorted(candidates):
        if island not in matched and number not in matched.values():
            matched[island] = number
            moves.append(move)
    figure("spare_move_most_um", f"{max(moves):.3f}" if moves else "none")

    for island, box in sorted(boxes.items()):
        if island not in matched:
            failures.append(f"island {island} at ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}) is more "
                            f"than {reach} um from every free grid point")
            continue
        low, high = points[matched[island]]["field"]
        if box[0] < low - EDGE or box[2] > high + EDGE:
            failures.append(f"island {island} spans x {box[0]:.3f} to {box[2]:.3f}, outside its field {low:.3f} "
                            f"to {high:.3f}")
    for number, point in enumerate(points):
        if number not in matched.values():
            failures.append(f"grid point {point['name']} ({point['x']:.3f}, {point['y']:.3f}) has no island "
                            f"within {reach} um")
    return failures


def slice_regions(boxes, frame):
    """Islands of each lane's region and beside the port registers, by where each island stands"""
    failures = []
    lanes = Counter()
    port_side = 0
    channel, east = frame["channel"], frame["east"]
    for box in boxes.values():
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        south = y < frame["middle"]
        if channel[0] <= x <= channel[1]:
            lanes[2 if south else 3] += 1
        elif east[0] <= x <= east[1]:
            lanes[0 if south else 1] += 1
            port_side += x >= (east[0] + east[1]) / 2
    for lane in range(4):
        figure(f"spare_islands_lane{lane}", lanes[lane])
        if lanes[lane] < SPARE_LANE_LEAST:
            failures.append(f"lane {lane}'s region holds {lanes[lane]} spare islands, fewer than {SPARE_LANE_LEAST}")
    figure("spare_islands_port_side", port_side)
    if port_side < SPARE_PORT_SIDE_LEAST:
        failures.append(f"{port_side} spare islands beside the port registers, fewer than {SPARE_PORT_SIDE_LEAST}")
    return failures


def top_regions(design, boxes, port_rows):
    """Islands of each third of the spine, and none in the port registers' rows"""
    failures = []
    regions = Counter()
    bottom, top = design["die"][1], design["die"][3]
    lowest = min(row[1] for row in design["row_orients"]) + port_rows * design["row_height"]
    in_port_rows = 0
    for island, box in sorted(boxes.items()):
        third = min(2, int(3 * ((box[1] + box[3]) / 2 - bottom) / (top - bottom)))
        regions[TOP_REGIONS[third]] += 1
        if box[1] < lowest - EDGE:
            in_port_rows += 1
            failures.append(f"island {island} stands at y {box[1]:.3f}, in the port registers' rows under "
                            f"{lowest:.3f}")
    for region in TOP_REGIONS:
        figure(f"spare_islands_{region}", regions[region])
    figure("spare_port_rows_top_um", f"{lowest:.3f}")
    figure("spare_islands_in_port_rows", in_port_rows)
    return failures


def spare_flop(wiring, name, tie_net, stage):
    """Failures of one spare flop, and whether its clock and its place in a chain are sound"""
    failures = []
    components = wiring.components
    net = wiring.net_of.get((name, "D"))
    if net != tie_net:
        failures.append(f"spare flop {name} D is {'open' if net is None else 'on ' + net}, not on {tie_net}")

    end, inversions, problem = wiring.source(wiring.net_of.get((name, "SE")), PASS_SCAN)
    if problem:
        failures.append(f"spare flop {name} SE does not trace back to scan_en ({problem})")
    elif end != ("PIN", "scan_en") or inversions % 2:
        failures.append(f"spare flop {name} SE comes from {named(end)}"
                        f"{' through an odd number of inverters' if inversions % 2 else ''}, not from scan_en")

    # clock: the port's own net when placed, a clock tree net from the port when routed
    net = wiring.net_of.get((name, "CLK"))
    drivers = wiring.drivers.get(net, [])
    clocked = False
    if net is None:
        failures.append(f"spare flop {name} CLK is open")
    elif stage == "placed":
        clocked = drivers == [("PIN", "clk")]
        if not clocked:
            failures.append(f"spare flop {name} CLK is on {net}, not on the net of the clk port")
    elif drivers == [("PIN", "clk")]:
        failures.append(f"spare flop {name} CLK is on the clk port's own net, not on the clock tree")
    else:
        end, inversions, problem = wiring.source(net, PASS_CLOCK)
        clocked = (not problem and end == ("PIN", "clk") and inversions % 2 == 0
                   and wiring.passes(drivers[0][0], PASS_CLOCK))
        if not clocked:
            failures.append(f"spare flop {name} CLK is on {net}, which does not come from clk through clock tree "
                            f"buffers ({problem or 'it comes from ' + named(end)})")

    # chains
    end, _, problem = wiring.source(wiring.net_of.get((name, "SI")), PASS_SCAN)
    from_chain = not problem and (
        (end[0] == "PIN" and SCAN_IN.match(end[1]) is not None)
        or (end[0] != "PIN" and end[1] == "QN" and SCAN_FLOP.match(components[end[0]]["master"]) is not None))
    if problem:
        failures.append(f"spare flop {name} SI does not trace back to a scan flop or scan_in ({problem})")
    elif not from_chain:
        failures.append(f"spare flop {name} SI comes from {named(end)}, not from a scan flop or scan_in")
    net = wiring.net_of.get((name, "QN"))
    end, problem = wiring.sink(net, PASS_SCAN) if net else (None, "QN is open")
    to_chain = not problem and (
        (end[0] == "PIN" and SCAN_OUT.match(end[1]) is not None)
        or (end[0] != "PIN" and end[1] == "SI" and SCAN_FLOP.match(components[end[0]]["master"]) is not None))
    if problem:
        failures.append(f"spare flop {name} QN does not reach a scan flop's SI or scan_out alone ({problem})")
    elif not to_chain:
        failures.append(f"spare flop {name} QN goes to {named(end)}, not to a scan flop's SI or scan_out")
    return failures, clocked, from_chain and to_chain


def spare_connections(design, masters, islands, stage):
    """Tie nets, gate inputs and outputs, and the spare flops"""
    failures = []
    components = design["components"]
    wiring = Wiring(design, masters)
    tied = opened = clocked = chained = 0
    for island, cells in sorted(islands.items()):
        members = set(cells.values())
        tie_net = f"spare_{island}_tie"
        ties = [name for name in members if components[name]["master"] == SPARE_TIE + SPARE_SUFFIX]
        if tie_net not in design["nets"]:
            failures.append(f"island {island} has no tie net {tie_net}")
        else:
            drivers = wiring.drivers.get(tie_net, [])
            if len(ties) != 1 or drivers != [(ties[0], "L")]:
                failures.append(f"{tie_net} is driven by {', '.join(map(named, drivers)) or 'nothing'}, "
                                f"not by its island's {SPARE_TIE} alone")
            outside = [end for end in drivers + wiring.loads.get(tie_net, []) if end[0] not in members]
            if outside:
                failures.append(f"{tie_net} reaches {', '.join(map(named, outside[:3]))} outside its island")

        for name in sorted(members):
            master = components[name]["master"]
            if master == SPARE_TIE + SPARE_SUFFIX:
                continue
            if master == SPARE_FLOP + SPARE_SUFFIX:
                flop_failures, flop_clocked, flop_chained = spare_flop(wiring, name, tie_net, stage)
                failures += flop_failures
                clocked += flop_clocked
                chained += flop_chained
                continue
            for pin in wiring.pins(name, "INPUT"):
                net = wiring.net_of.get((name, pin))
                if net == tie_net:
                    tied += 1
                else:
                    failures.append(f"spare input {name} {pin} is {'open' if net is None else 'on ' + net}, "
                                    f"not on {tie_net}")
            for pin in wiring.pins(name, "OUTPUT"):
                net = wiring.net_of.get((name, pin))
                if net is None:
                    opened += 1
                else:
                    failures.append(f"spare output {name} {pin} is on net {net}, not left open")
    figure("spare_inputs_tied", tied)
    figure("spare_outputs_open", opened)
    figure("spare_flops_clocked", clocked)
    figure("spare_flops_in_chains", chained)
    return failures


def check_spares(design, masters, settings, level, stage):
    if design.get("row_height") is None:
        raise CheckError("the DEF has no rows")
    if level == "rate_slice":
        points, frame = slice_grid(design, masters, settings)
    else:
        points = top_grid(design, masters, settings)
    figure("spare_grid_points", len(points))
    if not points:
        raise CheckError("the settings give no spare grid points")
    islands, failures = spare_islands(design["components"], masters, SPARE_PREFIX[level], len(points))
    boxes, more = spare_boxes(design, masters, islands, settings["macro_halo"])
    failures += more
    failures += spare_places(boxes, points, settings["spare_reach"], design["row_height"])
    if level == "rate_slice":
        failures += slice_regions(boxes, frame)
    else:
        failures += top_regions(design, boxes, settings["spare_port_rows"])
    failures += spare_connections(design, masters, islands, stage)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("rate_slice", "rate_est"), required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as the slice's abstract")
    parser.add_argument("--slice-def", help="the slice's DEF, whose metal the top's bands must also be free of")
    parser.add_argument("--settings", required=True, help="the level's settings, which give its spare grid")
    arguments = parser.parse_args()

    failures = []
    try:
        kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
        lefs = [kit / name for name in KIT_LEFS] + [Path(path) for path in arguments.lef]
        for path in lefs + [Path(arguments.def_path), Path(arguments.settings)]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        settings = read_settings(arguments.settings, SPARE_SETTINGS[arguments.level])
        masters, layers, lef_vias, sites = read_lefs(lefs)
        design = read_def(arguments.def_path, masters, layers, lef_vias, sites)
        components = design["components"]
        left, bottom, right, top = design["die"]
        width, height = right - left, top - bottom
        figure("level", arguments.level)
        figure("stage", arguments.stage)
        figure("def", arguments.def_path)
        figure("die_um", f"{width:.3f}x{height:.3f}")
        if arguments.stage == "routed" and not design["routed_nets"]:
            failures.append("a routed stage was named, but no signal net has wiring")
        figure("routed_nets", design["routed_nets"])

        # utilization: cells, taps and macros over the core
        macros = {name: component for name, component in components.items()
                  if masters[component["master"]]["class"] == "BLOCK"}
        boxes = design["rows"] + [footprint(component, masters) for component in macros.values()]
        if not boxes:
            raise CheckError("no rows or macros to give the core")
        core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        cell_area = 0.0
        cells = Counter()
        for name, component in components.items():
            master = component["master"]
            size = masters[master]["size"]
            if master.startswith(FILL):
                continue
            used += size[0] * size[1]
            if name in macros or master.startswith(PHYSICAL):
                continue
            cell_area += size[0] * size[1]
            threshold = re.search(r"_(R|L|SL)$", master)
            cells[threshold.group(1) if threshold else "other"] += 1
        utilization = 100 * used / core_area
        figure("core_area_um2", f"{core_area:.1f}")
        figure("utilization_pct", f"{utilization:.2f}")
        if arguments.level == "rate_slice":
            figure("utilization_target_pct", SLICE_UTILIZATION_PCT)
            if arguments.stage == "routed" and abs(utilization - SLICE_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
                failures.append(f"utilization {utilization:.2f}%, not {SLICE_UTILIZATION_PCT}% "
                                f"within {UTILIZATION_TOLERANCE_PCT} point")
            if arguments.stage == "placed":
                print("NOTE the utilization target binds the routed slice, and is only reported here")

        # outline
        if arguments.level == "rate_slice":
            aspect = height / width
            figure("aspect", f"{aspect:.4f}")
            if abs(aspect - SLICE_ASPECT) > 0.01 * SLICE_ASPECT:
                failures.append(f"aspect {aspect:.4f}, not {SLICE_ASPECT}")

        # channels between the north and south slices of each side
        slices = {name: footprint(component, masters) for name, component in components.items()
                  if component["master"] == SLICE_MASTER}
        if arguments.level == "rate_est":
            if len(slices) != 4:
                raise CheckError(f"{len(slices)} slices placed, not 4")
            middle = (left + right) / 2
            for side, members in (("west", [box for box in slices.values() if box[2] <= middle]),
                                  ("east", [box for box in slices.values() if box[0] >= middle])):
                if len(members) != 2:
                    raise CheckError(f"{len(members)} slices on the {side} side, not 2")
                south, north = sorted(members, key=lambda box: box[1])
                channel = north[1] - south[3]
                figure(f"channel_{side}_um", f"{channel:.3f}")
                if channel > CHANNEL_MOST_UM + EDGE or channel < 0:
                    failures.append(f"{side} channel {channel:.3f} um, outside 0 to {CHANNEL_MOST_UM}")

        # thresholds
        logic_cells = sum(cells.values())
        if not logic_cells:
            raise CheckError("no standard cells found")
        slvt = 100 * cells["SL"] / logic_cells
        figure("cells", logic_cells)
        figure("cells_rvt", cells["R"])
        figure("cells_lvt", cells["L"])
        figure("cells_slvt", cells["SL"])
        figure("slvt_pct", f"{slvt:.2f}")
        if slvt > SLVT_MOST_PCT:
            failures.append(f"SLVT {slvt:.2f}% of cells, over {SLVT_MOST_PCT}%")

        # hold buffers
        counts, areas = classify_hold_buffers(design, masters, arguments.level)
        hold_area = sum(areas.values())
        share = 100 * hold_area / cell_area
        figure("cell_area_um2", f"{cell_area:.1f}")
        figure("hold_buffers", sum(counts.values()))
        figure("hold_buffer_area_um2", f"{hold_area:.2f}")
        figure("hold_buffer_area_pct", f"{share:.2f}")
        for kind in HOLD_CLASSES:
            figure(f"hold_buffers_{kind}", counts[kind])
        if share > HOLD_AREA_MOST_PCT:
            failures.append(f"hold buffers take {share:.2f}% of cell area, over {HOLD_AREA_MOST_PCT}%")

        # M6 bands
        shapes = list(design["shapes"])
        if arguments.level == "rate_slice":
            bands = bands_of(bottom, height, left, right)
        else:
            slice_height = masters[SLICE_MASTER]["size"][1]
            bands = [band for row in sorted({round(box[1], 3) for box in slices.values()})
                     for band in bands_of(row, slice_height, left, right)]
            if arguments.slice_def:
                inner = read_def(arguments.slice_def, masters, layers, lef_vias, sites)
                inner_left, inner_bottom = inner["die"][0], inner["die"][1]
                slice_width, slice_height = masters[SLICE_MASTER]["size"]
                inner_size = (inner["die"][2] - inner_left, inner["die"][3] - inner_bottom)
                if abs(inner_size[0] - slice_width) > EDGE or abs(inner_size[1] - slice_height) > EDGE:
                    raise CheckError(f"the slice DEF is {inner_size[0]:.3f} x {inner_size[1]:.3f} um, and its "
                                     f"abstract {slice_width:.3f} x {slice_height:.3f}")
                for name, component in components.items():
                    if component["master"] != SLICE_MASTER:
                        continue
                    for layer, x1, y1, x2, y2, owner in inner["shapes"]:
                        if layer != BAND_LAYER:
                            continue
                        box = orient_box((x1 - inner_left, y1 - inner_bottom, x2 - inner_left, y2 - inner_bottom),
                                         slice_width, slice_height, component["orient"])
                        shapes.append((layer, component["x"] + box[0], component["y"] + box[1],
                                       component["x"] + box[2], component["y"] + box[3], f"{name} {owner}"))
                figure("slice_metal_included", "yes")
            else:
                print("NOTE no slice DEF was given, so only the top's own metal was held to the bands")
                figure("slice_metal_included", "no")
        for index, band in enumerate(bands):
            figure(f"band_{index}_um", f"{band[1]:.3f}-{band[3]:.3f}")
        found = band_metal(shapes, bands)
        by_owner = Counter(owner.split()[0] if not owner.startswith("u_slice") else owner.split()[0] + "_"
                           + owner.split()[1] for _, owner, _ in found)
        figure("band_m6_shapes", len(found))
        for owner, count in sorted(by_owner.items()):
            figure(f"band_m6_shapes_{owner}", count)
        if found:
            examples = "; ".join(f"band {index} {owner} at {box[0]:.3f},{box[1]:.3f}"
                                 for index, owner, box in found[:3])
            failures.append(f"{len(found)} M6 shapes lie in the bands, such as {examples}")

        # spare islands
        failures += check_spares(design, masters, settings, arguments.level, arguments.stage)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}" if not isinstance(error, CheckError) else str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
