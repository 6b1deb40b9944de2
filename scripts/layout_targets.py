#!/usr/bin/env python3
"""Holds a placed or routed level to the layout targets that sign-off does not judge."""

import argparse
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
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            raise CheckError(f"row of site {site}, which no LEF gives")
        site_width, site_height = sites[site]
        x, y = float(x) / units, float(y) / units
        width = (int(count_x) - 1) * float(step_x) / units + site_width
        height = (int(count_y) - 1) * float(step_y) / units + site_height
        rows.append((x, y, x + width, y + height))
    design["rows"] = rows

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
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise CheckError(f"component {name} is not placed")
        components[name] = {"master": master, "x": float(place.group(1)) / units, "y": float(place.group(2)) / units,
                            "orient": place.group(3)}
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
    holds = {name for name, component in components.items()
             if HOLD_NAME.search(name) or component["master"].startswith("HB")}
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("rate_slice", "rate_est"), required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as the slice's abstract")
    parser.add_argument("--slice-def", help="the slice's DEF, whose metal the top's bands must also be free of")
    arguments = parser.parse_args()

    failures = []
    try:
        kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
        lefs = [kit / name for name in KIT_LEFS] + [Path(path) for path in arguments.lef]
        for path in lefs + [Path(arguments.def_path)]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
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
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}" if not isinstance(error, CheckError) else str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
