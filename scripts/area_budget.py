#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

HALO = 10.0

UNITS = (
    [f"tone {tone}" for tone in range(8)]
    + [
        "classifier",
        "readout controller",
        "reset sequencer",
        "rx bridge",
        "ADC capture",
        "record writer and result path",
        "register port and crossings",
        "pulse request crossings",
        "tx bridge and pulse table",
    ]
    + [f"pulse player {line}" for line in range(4)]
    + ["clock and reset control", "clock tree", "taps", "other"]
)

# hierarchical name prefixes, first match wins
NAME_RULES = [
    (re.compile(r"u_rx_core\.g_tone\[(\d+)\]\."), "tone {}"),
    (re.compile(r"u_rx_core\.u_classifier\."), "classifier"),
    (re.compile(r"u_rx_core\.u_readout_controller\."), "readout controller"),
    (re.compile(r"u_rx_core\.u_reset_sequencer\."), "reset sequencer"),
    (re.compile(r"u_rx_core\.u_rx_bridge\."), "rx bridge"),
    (re.compile(r"u_rx_core\.u_adc_capture\."), "ADC capture"),
    (re.compile(r"(u_rx_core\.u_record_writer|u_result_fifo|u_result_port)\."), "record writer and result path"),
    (re.compile(r"(u_register_port|u_rx_register_crossing|u_tx_register_crossing)\."), "register port and crossings"),
    (re.compile(r"g_pulse_channel\[\d+\]\."), "pulse request crossings"),
    (re.compile(r"u_tx_core\.gen_line\[(\d+)\]\."), "pulse player {}"),
    (re.compile(r"u_tx_core\."), "tx bridge and pulse table"),
    (re.compile(r"u_clock_reset_control\."), "clock and reset control"),
]


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters


# DEF

def read_def(path):
    design = {"cells": {}, "nets": {}, "rows": [], "tracks": {}, "dbu": None}
    section = None
    declared = {}
    statement = []
    net = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[0] == "TRACKS":
                    design["tracks"][(words[-2], words[1])] = int(words[6])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or net is not None:
                    raise InputError(f"{path}:{number}: unterminated statement in {section}")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                add_component(design, statement, path, number)
                statement = []
            else:
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise InputError(f"{path}:{number}: unreadable net")
                    net = unescape(words[1])
                    connections = []
                    reading = True
                    words = words[2:]
                if reading:
                    for word in words:
                        if word in ("+", ";"):
                            reading = False
                            break
                        connections.append(word)
                if line.rstrip().endswith(";"):
                    add_net(design, net, connections, path, number)
                    net = None
    if section is not None or "COMPONENTS" not in declared:
        raise InputError(f"{path}: no complete COMPONENTS section")
    for key, table in (("COMPONENTS", "cells"), ("NETS", "nets")):
        if key in declared and declared[key] != len(design[table]):
            raise InputError(f"{path}: {key} declares {declared[key]}, read {len(design[table])}")
    if design["dbu"] is None:
        raise InputError(f"{path}: no UNITS line")
    return design


def add_component(design, words, path, number):
    if words[0] != "-" or len(words) < 4:
        raise InputError(f"{path}:{number}: unreadable component {' '.join(words[:4])}")
    name = unescape(words[1])
    cell = {"master": words[2], "location": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise InputError(f"{path}:{number}: unreadable location of {name}")
            cell["location"] = (int(words[index + 2]), int(words[index + 3]))
            cell["orient"] = words[index + 5]
    design["cells"][name] = cell


def add_net(design, net, words, path, number):
    pins = []
    if len(words) % 4:
        raise InputError(f"{path}:{number}: unreadable connections in net {net}")
    for index in range(0, len(words), 4):
        if words[index] != "(" or words[index + 3] != ")":
            raise InputError(f"{path}:{number}: unreadable connection in net {net}")
        if words[index + 1] != "PIN":
            pins.append((unescape(words[index + 1]), words[index + 2]))
    design["nets"][net] = pins


# structural Verilog, as synthesis writes it

def read_verilog(path):
    design = {"cells": {}, "nets": defaultdict(list), "rows": [], "dbu": None}
    header = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    connection = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    instance = None
    declaring = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("/*") or stripped.startswith("//"):
                continue
            if declaring:
                declaring = not stripped.endswith(";")
                continue
            if instance is not None:
                if stripped == ");":
                    instance = None
                    continue
                match = connection.match(stripped)
                if not match:
                    raise InputError(f"{path}:{number}: unreadable connection {stripped[:60]}")
                pin, expression = match.groups()
                bits = expression.strip().strip("{}").split(",")
                for bit in bits:
                    bit = unescape(bit.strip())
                    if not bit:
                        continue
                    if "'" in bit:
                        raise InputError(f"{path}:{number}: constant {bit} on {instance}/{pin} is not supported")
                    design["nets"][bit].append((instance, pin))
                continue
            first = stripped.split()[0]
            if first in ("module", "input", "output", "inout", "wire"):
                declaring = not stripped.endswith(";")
                continue
            if first == "endmodule":
                continue
            match = header.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unreadable line {stripped[:60]}")
            instance = unescape(match.group(2))
            design["cells"][instance] = {"master": match.group(1), "location": None, "orient": None}
    if instance is not None:
        raise InputError(f"{path}: instance {instance} is not terminated")
    return design


# labels

def kind_of(master):
    kind = master["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP":
        return "tap"
    return "cell"


def name_label(name):
    for pattern, unit in NAME_RULES:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


def signal_pins(master, direction):
    return [pin for pin, data in master["pins"].items()
            if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]


def label_cells(design, masters, fanout):
    cells = design["cells"]
    missing = sorted({cell["master"] for cell in cells.values() if cell["master"] not in masters})
    if missing:
        raise InputError(f"masters in no LEF: {', '.join(missing[:5])}" + (" ..." if len(missing) > 5 else ""))
    labels = {}
    for name, cell in cells.items():
        kind = kind_of(masters[cell["master"]])
        if kind == "tap":
            labels[name] = "taps"
        elif kind != "fill":
            unit = name_label(name)
            if unit is not None:
                labels[name] = unit
            elif kind == "macro":
                raise InputError(f"macro {name} has no unit")

    # clock nets, traced back from clock pins through buffers and inverters
    pins_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))
    clock_nets = set()
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance not in cells:
                raise InputError(f"net {net} connects {instance}, which is no component")
            master = masters[cells[instance]["master"]]
            data = master["pins"].get(pin)
            if kind_of(master) == "macro":
                if pin.startswith("clk"):
                    clock_nets.add(net)
            elif data is None:
                raise InputError(f"net {net} connects pin {pin}, which {cells[instance]['master']} lacks")
            elif data["use"] == "CLOCK" and data["direction"] == "INPUT":
                clock_nets.add(net)
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in labels:
                continue
            master = masters[cell["master"]]
            if kind_of(master) != "cell":
                continue
            inputs = signal_pins(master, "INPUT")
            outputs = signal_pins(master, "OUTPUT")
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            connected = dict(pins_of[name])
            dummy = outputs[0] not in connected and connected.get(inputs[0]) in clock_nets
            if connected.get(outputs[0]) in clock_nets or dummy:
                labels[name] = "clock tree"
                if inputs[0] in connected and not dummy:
                    clock_nets.add(connected[inputs[0]])
                changed = True

    # numbered gates and repair buffers follow their neighbours
    # Small nets go first, since they stay inside a unit. Buffers and
    # inverters between two large nets only then take the unit that most of
    # their large nets' pins belong to.
    open_cells = [name for name, cell in cells.items()
                  if name not in labels and kind_of(masters[cell["master"]]) == "cell"]
    rounds = []
    for limit in (fanout, None):
        neighbours = defaultdict(list)
        for net, pins in design["nets"].items():
            if net in clock_nets or len(pins) < 2 or (limit is not None and len(pins) > limit):
                continue
            members = [instance for instance, _ in pins]
            for instance in members:
                neighbours[instance].append(members)
        count = 0
        while open_cells:
            found = {}
            for name in open_cells:
                votes = Counter()
                for members in neighbours[name]:
                    for other in members:
                        if other != name and other in labels:
                            votes[labels[other]] += 1
                if votes:
                    best = max(votes.values())
                    found[name] = min((unit for unit, number in votes.items() if number == best), key=UNITS.index)
            if not found:
                break
            labels.update(found)
            open_cells = [name for name in open_cells if name not in found]
            count += 1
        rounds.append(count)
    for name in open_cells:
        labels[name] = "other"
    return labels, rounds, len(open_cells)


# zones

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def macro_short(name):
    match = re.match(r"u_rx_core\.g_tone\[(\d+)\]\.", name)
    if match:
        return f"K{match.group(1)}"
    match = re.match(r"u_tx_core\.gen_line\[(\d+)\]\.", name)
    if match:
        return f"P{match.group(1)}"
    if name.startswith("u_rx_core.u_classifier."):
        return "B"
    raise InputError(f"macro {name} has no short name")


def core_and_macros(design, masters):
    scale = design["dbu"]
    if not design["rows"]:
        raise InputError("no rows, so no core area")
    height = min(master["size"][1] for master in masters.values() if kind_of(master) == "tap")
    core = (
        min(row[0] for row in design["rows"]) / scale,
        min(row[1] for row in design["rows"]) / scale,
        max(row[0] + row[2] * row[4] for row in design["rows"]) / scale,
        max(row[1] for row in design["rows"]) / scale + height,
    )
    macros = []
    for name, cell in design["cells"].items():
        master = masters[cell["master"]]
        if kind_of(master) != "macro":
            continue
        if cell["location"] is None:
            raise InputError(f"macro {name} is not placed")
        width, tall = master["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x, y = (value / scale for value in cell["location"])
        macros.append((macro_short(name), (x, y, x + width, y + tall)))
    return core, macros


def make_zones(design, masters):
    core, macros = core_and_macros(design, masters)
    middle = (core[1] + core[3]) / 2
    north = sorted((m for m in macros if m[1][1] + m[1][3] > 2 * middle), key=lambda m: m[1][0])
    south = sorted((m for m in macros if m[1][1] + m[1][3] <= 2 * middle), key=lambda m: m[1][0])
    east = max(box[2] for _, box in macros)
    south_top = max(box[1] for _, box in south)
    band_bottom = min(box[3] for _, box in south)
    band_top = max(box[1] for _, box in north)
    north_bottom = min(box[3] for _, box in north)

    zones = []
    kernels = [m for m in north if m[0].startswith("K")]
    for index, (short, box) in enumerate(kernels):
        left = core[0] if index == 0 else box[0]
        right = north[north.index((short, box)) + 1][1][0]
        below = [s for s, b in south if min(b[2], box[2]) - max(b[0], box[0]) > (box[2] - box[0]) / 2]
        title = f"band, {short}" + (f" over {below[0]}" if below else "")
        zones.append((title, [(left, band_bottom, right, band_top)]))
    zones.append(("band east of the kernels", [(right, band_bottom, east, band_top)]))
    # The flow keeps the north strip over the two east macros for wires.
    kept = north[-2][1][0]
    zones.append((f"north strip, {north[0][0]} to {north[-3][0]}", [(core[0], north_bottom, kept, core[3])]))
    zones.append((f"north strip, {north[-2][0]} and {north[-1][0]}", [(kept, north_bottom, east, core[3])]))
    # The south row may end west of the north row, and its east strip then
    # starts at its own last macro.
    east_south = max(box[2] for _, box in south)
    zones.append(("south strip", [(core[0], core[1], east_south, south_top)]))
    zones.append(("east strip", [(east_south, core[1], core[2], band_bottom), (east, band_bottom, core[2], core[3])]))
    channels = []
    register_gap = None
    for row, bottom, top in ((north, band_top, north_bottom), (south, south_top, band_bottom)):
        for (_, left), (_, right) in zip(row, row[1:]):
            piece = (left[2], bottom, right[0], top)
            if row is south and (register_gap is None or piece[2] - piece[0] > register_gap[2] - register_gap[0]):
                if register_gap is not None:
                    channels.append(register_gap)
                register_gap = piece
            else:
                channels.append(piece)
        if row[0][1][0] > core[0]:
            channels.append((core[0], bottom, row[0][1][0], top))
    zones.append(("register gap", [register_gap]))
    zones.append(("channels between macros", channels))

    keep_out = [(max(b[0] - HALO, core[0]), max(b[1] - HALO, core[1]),
                 min(b[2] + HALO, core[2]), min(b[3] + HALO, core[3])) for _, b in macros]
    result = []
    for title, rects in zones:
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        blocked = sum(overlap(r, k) for r in rects for k in keep_out)
        result.append({"name": title, "rects": rects, "capacity": area - blocked})
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum((k[2] - k[0]) * (k[3] - k[1]) for k in keep_out)
    return result, core, free


def zone_of(zones, point):
    for index, zone in enumerate(zones):
        for r in zone["rects"]:
            if r[0] <= point[0] < r[2] and r[1] <= point[1] < r[3]:
                return index
    return None


# east end, around the pulse macros of the south row
# The zones here overlap those above, so they form a table of their own. The
# rest of the core closes the list, which keeps the capacity check exact.
def east_zones(design, masters):
    core, macros = core_and_macros(design, masters)
    middle = (core[1] + core[3]) / 2
    pulse = sorted((m for m in macros if m[0].startswith("P") and m[1][1] + m[1][3] <= 2 * middle),
                   key=lambda m: m[1][0])
    north = [box for _, box in macros if box[1] + box[3] > 2 * middle]
    if len(pulse) != 3 or not north:
        raise InputError(f"the east zones need three pulse macros in the south row, found {len(pulse)}")
    (first, left), (second, centre), (third, right) = pulse
    bottom = min(box[1] for _, box in pulse)
    top = max(box[3] for _, box in pulse)
    band_top = min(box[1] for box in north if box[2] > left[0])
    east = max(box[2] for _, box in macros)
    north_bottom = min(box[1] for box in north if box[2] > east - HALO)
    zones = [
        (f"east strip beside {third}", [(right[2], core[1], core[2], top)]),
        ("east strip beside the band", [(east, top, core[2], north_bottom)]),
        ("east strip beside the north row", [(east, north_bottom, core[2], core[3])]),
        (f"channel {first} to {second}", [(left[2], bottom, centre[0], top)]),
        (f"channel {second} to {third}", [(centre[2], bottom, right[0], top)]),
        (f"strip under {first} to {third}", [(left[0], core[1], right[2], bottom)]),
        (f"band over {first} to {third}", [(left[0], top, right[2], band_top)]),
    ]
    keep_out = [(max(b[0] - HALO, core[0]), max(b[1] - HALO, core[1]),
                 min(b[2] + HALO, core[2]), min(b[3] + HALO, core[3])) for _, b in macros]
    die = tuple(value / design["dbu"] for value in design.get("die", (0, 0, 0, 0)))
    if die[2] <= die[0]:
        raise InputError("no DIEAREA, so no east zones")

    def open_area(rects):
        out = [tuple(edge if edge != limit else other for edge, limit, other in zip(r, core, die)) for r in rects]
        return sum((r[2] - r[0]) * (r[3] - r[1]) - sum(overlap(r, b) for _, b in macros) for r in out)

    result = []
    for title, rects in zones:
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        blocked = sum(overlap(r, k) for r in rects for k in keep_out)
        result.append({"name": title, "rects": rects, "capacity": area - blocked, "open": open_area(rects)})
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum((k[2] - k[0]) * (k[3] - k[1]) for k in keep_out)
    result.append({"name": "rest of the core", "rects": [core], "capacity": free - sum(z["capacity"] for z in result),
                   "open": open_area([core]) - sum(z["open"] for z in result)})
    return result


# global route in the east zones
# Demand is the length of guide on each layer between the centres of its
# end gcells, clipped to the zone, in um of one track. Capacity is the
# zone's area outside the macros over the layer's track pitch, with the
# grid's straps not deducted. The congestion report lists only gcell edges
# short of tracks, each at the gcell that it leaves. Zones at the core's
# edge reach out to the die's edge for routes.
def layer_directions(path):
    counts = defaultdict(Counter)
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 5:
                x0, y0, x1, y1 = map(int, words[:4])
                if x1 - x0 != y1 - y0:
                    counts[words[4]]["horizontal" if x1 - x0 > y1 - y0 else "vertical"] += 1
    return {layer: kinds.most_common(1)[0][0] for layer, kinds in counts.items()}


def guide_demand(path, zones, scale):
    directions = layer_directions(path)
    demand = defaultdict(Counter)
    core = zones[-1]["rects"][0]
    rects = [(index, tuple(edge if edge != limit else sign * float("inf")
                           for edge, limit, sign in zip(r, core, (-1, -1, 1, 1))))
             for index, zone in enumerate(zones[:-1]) for r in zone["rects"]]
    outside = Counter()
    lines = 0
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if len(words) != 5:
                if len(words) > 1:
                    raise InputError(f"{path}:{number}: unreadable guide line")
                continue
            lines += 1
            x0, y0, x1, y1 = (int(word) / scale for word in words[:4])
            layer = words[4]
            direction = directions.get(layer)
            if direction is None:
                continue
            if direction == "horizontal":
                gcell = y1 - y0
                start, end, across = x0 + gcell / 2, x1 - gcell / 2, (y0 + y1) / 2
            else:
                gcell = x1 - x0
                start, end, across = y0 + gcell / 2, y1 - gcell / 2, (x0 + x1) / 2
            if end <= start:
                continue
            found = 0.0
            for index, r in rects:
                low, high, side = (r[0], r[2], (r[1], r[3])) if direction == "horizontal" else (r[1], r[3], (r[0], r[2]))
                if side[0] <= across < side[1]:
                    piece = min(end, high) - max(start, low)
                    if piece > 0:
                        demand[index][layer] += piece
                        found += piece
            outside[layer] += end - start - found
    if not lines:
        raise InputError(f"{path}: no guide could be read")
    demand[len(zones) - 1] = outside
    return demand, directions


def read_congestion(path):
    text = open(path).read()
    entries = re.findall(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
                         r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type") != len(entries):
        raise InputError(f"{path}: read {len(entries)} of {text.count('violation type')} entries")
    return [(kind, int(overflow), ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
            for kind, capacity, usage, overflow, x0, y0, x1, y1 in entries]


# report

def stage_summary(path, masters, fanout):
    design = read_verilog(path) if path.endswith(".v") else read_def(path)
    labels, rounds, unreached = label_cells(design, masters, fanout)
    areas = Counter()
    counts = Counter()
    fill = 0.0
    for name, cell in design["cells"].items():
        master = masters[cell["master"]]
        kind = kind_of(master)
        if kind == "macro":
            continue
        area = master["size"][0] * master["size"][1]
        if kind == "fill":
            fill += area
            continue
        areas[labels[name]] += area
        counts[labels[name]] += 1
    return design, labels, areas, counts, {"rounds": rounds, "unreached": unreached, "fill": fill}


def place_by_zone(design, masters, labels, zones):
    scale = design["dbu"]
    matrix = defaultdict(Counter)
    unplaced = 0
    for name, cell in design["cells"].items():
        master = masters[cell["master"]]
        if kind_of(master) in ("macro", "fill"):
            continue
        if cell["location"] is None:
            unplaced += 1
            continue
        width, tall = master["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        centre = (cell["location"][0] / scale + width / 2, cell["location"][1] / scale + tall / 2)
        index = zone_of(zones, centre)
        if index is None:
            raise InputError(f"{name} at {centre[0]:.1f}, {centre[1]:.1f} um lies in no zone")
        matrix[index][labels[name]] += master["size"][0] * master["size"][1]
    if unplaced:
        raise InputError(f"{unplaced} cells are not placed")
    return matrix


def table(header, rows, rst):
    if rst:
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {value}" for value in row[1:])
        return "\n".join(lines) + "\n"
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser(description="Standard cell area by unit and by floorplan zone.")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--stage", action="append", required=True, metavar="TITLE=FILE",
                        help="netlist (.v) or DEF of one stage, in flow order, repeated")
    # Global placement runs the band at density 0.85. The north strip over
    # the west kernels held 41% of its capacity in cells when global routing
    # asked up to 136% of the detailed router's tracks there, so the strips
    # that carry port 0 wires, and the channels, are budgeted at 0.41 / 1.36.
    parser.add_argument("--band-share", type=float, default=0.85, help="usable share of band, gap and east strip")
    parser.add_argument("--strip-share", type=float, default=0.30, help="usable share of north and south strips and channels")
    parser.add_argument("--fanout", type=int, default=12, help="largest net that passes a label")
    parser.add_argument("--rst", action="store_true", help="write list-tables")
    parser.add_argument("--matrix", action="store_true", help="add units by zone for the last stage")
    parser.add_argument("--guides", help="global route guides; by default global_route.guide beside the last stage")
    parser.add_argument("--congestion", help="global route congestion report; by default "
                        "global_route.congestion.rpt beside the last stage")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        stages = []
        for entry in arguments.stage:
            title, _, path = entry.partition("=")
            if not path:
                raise InputError(f"stage {entry} is not TITLE=FILE")
            design, labels, areas, counts, notes = stage_summary(path, masters, arguments.fanout)
            placed = design["rows"] and all(cell["location"] is not None for cell in design["cells"].values())
            stages.append({"title": title, "path": path, "design": design, "labels": labels,
                           "areas": areas, "counts": counts, "notes": notes, "placed": placed})
            print(f"{title}: {path}, {sum(counts.values())} cells, {notes['rounds']} rounds of propagation, "
                  f"{notes['unreached']} cells reached no label, {number(notes['fill'])} um2 of fill left out",
                  file=sys.stderr)
        placed = [stage for stage in stages if stage["placed"]]
        if not stages[-1]["placed"]:
            raise InputError(f"the last stage, {stages[-1]['path']}, is not placed, so there are no zones")
        zones, core, free = make_zones(placed[-1]["design"], masters)
        east = east_zones(placed[-1]["design"], masters)
        for stage in placed:
            stage["matrix"] = place_by_zone(stage["design"], masters, stage["labels"], zones)
            stage["east"] = place_by_zone(stage["design"], masters, stage["labels"], east)
        routes = {}
        folder = os.path.dirname(placed[-1]["path"])
        for key, given, name in (("guides", arguments.guides, "global_route.guide"),
                                 ("congestion", arguments.congestion, "global_route.congestion.rpt")):
            path = given or os.path.join(folder, name)
            if given or os.path.exists(path):
                routes[key] = path
            else:
                print(f"area_budget: no {path}, so the east zones have no {key} columns", file=sys.stderr)
        scale = placed[-1]["design"]["dbu"]
        if "guides" in routes:
            routes["demand"], routes["directions"] = guide_demand(routes["guides"], east, scale)
            for layer in routes["directions"]:
                axis = "Y" if routes["directions"][layer] == "horizontal" else "X"
                if (layer, axis) not in placed[-1]["design"]["tracks"]:
                    raise InputError(f"{placed[-1]['path']} has no {axis} tracks on {layer}")
        if "congestion" in routes:
            routes["edges"] = read_congestion(routes["congestion"])
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"area_budget: {error}", file=sys.stderr)
        sys.exit(1)

    # units against stages
    first = stages[0]["areas"]
    header = ["unit"] + [stage["title"] for stage in stages] + ["growth"]
    rows = []
    for unit in UNITS + ["total"]:
        values = [sum(stage["areas"].values()) if unit == "total" else stage["areas"][unit] for stage in stages]
        start = sum(first.values()) if unit == "total" else first[unit]
        growth = f"{100 * (values[-1] / start - 1):+.0f}%" if start else ""
        if any(values):
            rows.append([unit] + [number(value) for value in values] + [growth])
    print("standard cell area by unit (um2)\n")
    print(table(header, rows, arguments.rst))

    # zones against capacity
    last = placed[-1]
    capacity = sum(zone["capacity"] for zone in zones)
    if abs(capacity - free) > 1.0:
        print(f"area_budget: zones hold {capacity:.0f} um2 of the {free:.0f} um2 free", file=sys.stderr)
        sys.exit(1)
    header = ["zone", "capacity", "usable"] + [stage["title"] for stage in placed] + ["over usable"]
    rows = []
    for index, zone in enumerate(zones):
        share = arguments.strip_share if zone["name"].startswith(("north", "south", "channels")) \
            else arguments.band_share
        usable = share * zone["capacity"]
        values = [sum(stage["matrix"][index].values()) for stage in placed]
        over = values[-1] - usable
        rows.append([zone["name"], number(zone["capacity"]), number(usable)]
                    + [f"{number(value)} ({100 * value / zone['capacity']:.0f}%)" for value in values]
                    + [number(over) if over > 0 else ""])
    totals = [sum(sum(stage["matrix"][index].values()) for index in range(len(zones))) for stage in placed]
    rows.append(["total", number(capacity), ""] + [f"{number(value)} ({100 * value / capacity:.0f}%)" for value in totals] + [""])
    print(f"standard cell area by zone (um2, share of capacity), usable share {arguments.band_share:.2f}, "
          f"north and south strips and channels {arguments.strip_share:.2f}\n")
    print(table(header, rows, arguments.rst))

    if arguments.matrix:
        short = [zone["name"].replace("band, ", "").replace(" over ", "/").replace("band east of the kernels", "east band")
                 .replace("north strip, ", "north ").replace(" strip", "").replace("channels between macros", "channels").replace("register gap", "gap")
                 for zone in zones]
        header = ["unit"] + short
        rows = []
        for unit in UNITS:
            values = [last["matrix"][index][unit] for index in range(len(zones))]
            if any(values):
                rows.append([unit] + [number(value) if value >= 0.5 else "" for value in values])
        print(f"standard cell area by unit and zone, {last['title']} (um2)\n")
        print(table(header, rows, arguments.rst))

    # east end
    capacity = sum(zone["capacity"] for zone in east)
    if abs(capacity - free) > 1.0:
        print(f"area_budget: east zones hold {capacity:.0f} um2 of the {free:.0f} um2 free", file=sys.stderr)
        sys.exit(1)
    header = ["zone", "capacity", "usable"] + [stage["title"] for stage in placed] + ["over usable"]
    rows = []
    for index, zone in enumerate(east):
        share = arguments.strip_share if zone["name"].startswith(("channel", "strip")) else arguments.band_share
        usable = share * zone["capacity"]
        values = [sum(stage["east"][index].values()) for stage in placed]
        over = values[-1] - usable
        rows.append([zone["name"], number(zone["capacity"]), number(usable)]
                    + [f"{number(value)} ({100 * value / zone['capacity']:.0f}%)" for value in values]
                    + [number(over) if over > 0 else ""])
    print("standard cell area by east zone (um2, share of capacity)\n")
    print(table(header, rows, arguments.rst))

    if "demand" in routes or "edges" in routes:
        design = placed[-1]["design"]
        layers = sorted(layer for layer in routes.get("directions", {}) if layer.startswith("met"))
        header = ["zone"] + [f"{layer} demand / tracks" for layer in layers] + ["edges over capacity", "overflow"]
        over = defaultdict(Counter)
        core = east[-1]["rects"][0]
        for kind, overflow, centre in routes.get("edges", []):
            inside = (min(max(centre[0], core[0]), core[2] - 0.001), min(max(centre[1], core[1]), core[3] - 0.001))
            index = zone_of(east, inside)
            over[index]["edges"] += 1
            over[index]["tracks"] += overflow
        rows = []
        for index, zone in enumerate(east):
            row = [zone["name"]]
            for layer in layers:
                axis = "Y" if routes["directions"][layer] == "horizontal" else "X"
                tracks = zone["open"] / (design["tracks"][(layer, axis)] / design["dbu"])
                used = routes["demand"][index][layer]
                row.append(f"{number(used)} / {number(tracks)} ({100 * used / tracks:.0f}%)")
            if "edges" in routes:
                row += [number(over[index]["edges"]), number(over[index]["tracks"])]
            else:
                row += ["", ""]
            rows.append(row)
        sources = " and ".join(os.path.basename(routes[key]) for key in ("guides", "congestion") if key in routes)
        print(f"global route by east zone (um of one track; {sources})\n")
        print(table(header, rows, arguments.rst))

    if arguments.matrix:
        header = ["unit"] + [zone["name"] for zone in east]
        rows = []
        for unit in UNITS:
            values = [last["east"][index][unit] for index in range(len(east))]
            if any(values):
                rows.append([unit] + [number(value) if value >= 0.5 else "" for value in values])
        print(f"standard cell area by unit and east zone, {last['title']} (um2)\n")
        print(table(header, rows, arguments.rst))


if __name__ == "__main__":
    main()
