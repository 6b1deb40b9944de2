"""Holds a placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

UTILIZATION_TARGET = 0.53
UTILIZATION_FLOOR = 0.40
ASPECT = 1.5
BAND_CENTRES = (1 / 6, 1 / 2, 5 / 6)
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6"}
LANE_PORTS = ("lvl_valid", "lvl_ready", "lvl_data", "blk_valid", "blk_data", "tbl_we")


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise ValueError(f"{path} has no {name} section")

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient, status)
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    design["components"] = components

    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layers = re.findall(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"USE\s+(\S+)", rest)
        pins[name] = {
            "layers": layers,
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    design["blockages"] = []
    for match in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             parts.get("BLOCKAGES", "")):
        design["blockages"].append((match.group(1), *[float(v) / units for v in match.groups()[1:]]))

    # special wires: (layer, x1, y1, x2, y2) from rectangles and paths
    wires = []
    for match in re.finditer(r"(?:NEW|ROUTED|FIXED|SHIELD \S+)\s+(M\d+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                             parts.get("SPECIALNETS", "")):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = float(width) / 2
        xs = sorted((float(x1), float(x2)))
        ys = sorted((float(y1), float(y2)))
        if xs[0] == xs[1]:
            xs = [xs[0] - half, xs[1] + half]
        if ys[0] == ys[1]:
            ys = [ys[0] - half, ys[1] + half]
        wires.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    for match in re.finditer(r"RECT\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             parts.get("SPECIALNETS", "")):
        wires.append((match.group(1), *[float(v) / units for v in match.groups()[1:]]))
    design["special_wires"] = wires
    # Via stacks leave landing pads and min-area patches (DRCFILL) on the layers between, which are no straps.
    design["special_layers"] = {layer for layer, width, shape in re.findall(
        r"(?:NEW|ROUTED|FIXED)\s+(M\d+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\S+))?", parts.get("SPECIALNETS", ""))
        if int(width) > 0 and shape != "DRCFILL"}

    nets = {}
    for entry in parts["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    design["nets"] = nets
    design["signal_layers"] = set(re.findall(r"\b(M\d+)\b", parts["NETS"]))
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def footprint(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def lane_of_port(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if not match or match.group(1) not in LANE_PORTS:
        return None
    port, bit = match.group(1), int(match.group(2))
    return bit // 32 if port in ("lvl_data", "blk_data") else bit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", default="flow/slice/floorplan.tcl")
    parser.add_argument("--limits", default="signoff/rate_slice.limits.toml")
    arguments = parser.parse_args()

    failures = Failures()
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes([os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")])
    design = read_def(arguments.def_path)
    limits = tomllib.load(open(arguments.limits, "rb"))

    # outline
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    failures.check(abs(width - float(settings["die_width"])) < 0.01 and abs(height - float(settings["die_height"])) < 0.01,
                   f"die {width:.3f} x {height:.3f} differs from the settings")
    failures.check(abs(height / width - ASPECT) <= 0.01 * ASPECT, f"aspect {height / width:.3f}, not {ASPECT}")
    margin = float(settings["core_margin"])
    core = (left + margin, bottom + margin, right - margin, top - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: cells, taps and memories over the core
    components = design["components"]
    unplaced = [name for name, component in components.items() if component[4] == "UNPLACED"]
    failures.check(not unplaced, f"{len(unplaced)} components unplaced, such as {unplaced[:3]}")
    missing = sorted({component[0] for component in components.values() if component[0] not in sizes})
    failures.check(not missing, f"masters without a size: {missing[:5]}")
    placed = {name: component for name, component in components.items()
              if component[4] != "UNPLACED" and component[0] in sizes}
    used = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in placed.values())
    utilization = used / core_area
    failures.check(UTILIZATION_FLOOR <= utilization <= UTILIZATION_TARGET,
                   f"utilization {utilization:.3f} outside {UTILIZATION_FLOOR} to {UTILIZATION_TARGET}")

    # memories: orientation, columns and keep-outs
    halo = float(settings["macro_halo"])
    memories = {name: component for name, component in placed.items() if component[0].startswith(("fakeram", "fakeregfile"))}
    cost_tables = {name: component for name, component in memories.items() if component[0] == "fakeram_256x128"}
    failures.check(len(cost_tables) == 4, f"{len(cost_tables)} cost tables, not 4")
    failures.check(len(memories) == 10, f"{len(memories)} memories, not 10")
    tall = core[3] - core[1] >= 2 * 84.0 + 2 * halo
    for name, component in memories.items():
        failures.check(component[4] == "FIXED", f"memory {name} is not fixed")
        box = footprint(component, sizes)
        failures.check(core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1]
                       and box[3] <= core[3] + 1e-3, f"memory {name} leaves the core")
    if tall:
        column_a = core[0]
        column_b = column_a + 16.72 + float(settings["column_gap"])
        for name, component in cost_tables.items():
            failures.check(component[3] == "FN", f"cost table {name} is {component[3]}, not FN (pins to the east)")
            failures.check(min(abs(component[1] - column_a), abs(component[1] - column_b)) < 0.054,
                           f"cost table {name} at x {component[1]:.3f} stands in neither column")
        for name, component in memories.items():
            if component[0] != "fakeram_256x128":
                failures.check(column_a + 16.72 < component[1] < column_b,
                               f"register file {name} is not between the columns")
    for name, component in placed.items():
        if name in memories:
            continue
        box = footprint(component, sizes)
        for memory, macro in memories.items():
            outline = footprint(macro, sizes)
            keep_out = (outline[0] - halo + 1e-3, outline[1] - halo + 1e-3, outline[2] + halo - 1e-3, outline[3] + halo - 1e-3)
            if overlap(box, keep_out):
                failures.append(f"{name} lies in the keep-out of {memory}")
                break

    # M6 bands
    bands = [(0.0, centre * height - height / 18, width, centre * height + height / 18) for centre in BAND_CENTRES]
    blocked = [blockage for blockage in design["blockages"] if blockage[0] == "M6"]
    for band in bands:
        failures.check(any(b[1] <= band[0] + 0.01 and b[2] <= band[1] + 0.01 and b[3] >= band[2] - 0.01
                           and b[4] >= band[3] - 0.01 for b in blocked),
                       f"no M6 routing blockage covers the band {band[1]:.2f} to {band[3]:.2f}")
        for wire in design["special_wires"]:
            if wire[0] == "M6" and overlap(wire[1:], (band[0], band[1] + 1e-3, band[2], band[3] - 1e-3)):
                failures.append(f"supply metal on M6 in the band at {band[1]:.2f} to {band[3]:.2f}")
                break
    failures.check(design["special_layers"] <= SUPPLY_LAYERS,
                   f"supply wires on {sorted(design['special_layers'] - SUPPLY_LAYERS)}")
    failures.check(bool(design["special_wires"]), "no supply wires found")

    # pins: east edge, clk at the middle, lanes grouped
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    failures.check(supply_pins and all(set(pin["layers"]) == {"M6"} for pin in supply_pins.values()),
                   "supply pins are not all on M6")
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in supply_pins}
    lanes = {}
    for name, pin in signal_pins.items():
        if not failures.check(pin["place"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["place"]
        failures.check(abs(x - right) < 0.5, f"pin {name} at x {x:.3f} is off the east edge")
        lane = lane_of_port(name)
        if lane is not None:
            lanes.setdefault(lane, []).append(y)
    clock = signal_pins.get("clk", {}).get("place")
    failures.check(clock is not None and abs(clock[1] - height / 2) <= float(settings["pin_pitch"]),
                   "clk is not at the middle of the east edge")
    failures.check(sorted(lanes) == [0, 1, 2, 3], f"lane pins found for lanes {sorted(lanes)}")
    spans = {lane: (min(ys), max(ys)) for lane, ys in lanes.items()}
    for lane, span in spans.items():
        for other, ys in lanes.items():
            if other != lane and any(span[0] < y < span[1] for y in ys):
                failures.append(f"lane {other} pins lie among lane {lane}'s")
                break

    # routing layers of the flow and of the layout
    top_layer = limits["routing"]["top_layer"]
    layers = re.match(r"(M\d+)-(M\d+)$", settings.get("signal_layers", ""))
    failures.check(layers is not None and layers.group(2) == top_layer, f"signal layers do not end on {top_layer}")
    failures.check("set_routing_layers -signal $signal_layers" in open(arguments.floorplan).read(),
                   f"{arguments.floorplan} does not route on the signal layers of the settings")
    failures.check(limits["routing"]["top_supply_layer"] == "M6" and "-pins M6" in open(
        os.path.join(os.path.dirname(arguments.floorplan), "pdn.tcl")).read(), "supply pins are not on M6")
    highest = max((int(layer[1:]) for layer in design["signal_layers"]), default=0)
    failures.check(highest <= int(top_layer[1:]), f"signal wires on M{highest}, above {top_layer}")

    # scan chains: count, balance, and each link in the netlist
    chains = []
    for line in open(arguments.chains):
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip())
    failures.check(len(chains) == int(settings["scan_chains"]), f"{len(chains)} chains, not {settings['scan_chains']}")
    lengths = [len(chain) for chain in chains]
    failures.check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are not balanced")
    pin_net = {}
    driver = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            master = components.get(instance, ("",))[0]
            if pin in ("Y", "QN") or (instance == "PIN" and pin.startswith("scan_in")):
                driver[net] = (instance, pin, master)

    def source_of(net):
        """The flop or port behind a net, through buffers, and the number of inverters on the way."""
        inversions = 0
        while net in driver:
            instance, pin, master = driver[net]
            if master.startswith(("BUF", "HB")):
                net = pin_net.get((instance, "A"))
            elif master.startswith("INV"):
                inversions += 1
                net = pin_net.get((instance, "A"))
            else:
                return instance if instance != "PIN" else pin, inversions
        return None, inversions
    scan_flops = {name for name, component in components.items() if component[0].startswith("SDFH")}
    plain_flops = [name for name, component in components.items() if component[0].startswith("DFFHQN")]
    failures.check(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")
    chained = [name for chain in chains for name in chain]
    failures.check(set(chained) == scan_flops and len(chained) == len(scan_flops),
                   f"{len(scan_flops)} scan flops, {len(chained)} in chains")
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        for name in chain:
            source, inversions = source_of(pin_net.get((name, "SI")))
            failures.check(source == previous and inversions % 2 == 0,
                           f"chain {index}: {name} SI is not on the output of {previous}")
            previous = name
        source, inversions = source_of(pin_net.get(("PIN", f"scan_out[{index}]")))
        failures.check(source == previous and (inversions + len(chain)) % 2 == 0,
                       f"chain {index} does not reach scan_out[{index}] with scan_in's polarity")

    print(f"outline {width:.3f} x {height:.3f} um, aspect {height / width:.3f}")
    print(f"utilization {utilization:.3f} of a {core_area:.0f} um2 core")
    print(f"memories {len(memories)}, M6 bands {len(blocked)}, signal pins {len(signal_pins)}")
    print(f"scan chains {len(chains)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
