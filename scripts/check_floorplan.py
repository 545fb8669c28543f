#!/usr/bin/env python3
"""Hold a placed design and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

ASPECT_RANGE = (1.0, 1.3)
TILE_UTILIZATION_START = 0.58
# the tile outline is rounded up to a whole site in width and a whole row pair
# in height, which can take its start up to 0.56 points below 58%
TILE_UTILIZATION_TOLERANCE = 0.006
KEEPOUT_SIZE = 35.0
MAX_CHANNEL = 12.0
TILES = 16
TOP_CHAINS = 16
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PAD = 16.0
ORIENT_R0 = "N"
ORIENT_MX = "FS"
PIN_SIDES = [
    (r"s_axis_.*", "west"),
    (r"m_axis_.*", "east"),
    (r"cfg_.*|clk_cfg|rst_cfg_n|scan_.*|test_mode", "north"),
    (r"clk|rst_n", "west"),
]


class InputError(Exception):
    pass


class Report:
    def __init__(self, listed):
        self.failed = 0
        self.checked = 0
        self.missed = 0
        self.listed = listed

    # A miss listed in the pending file passes only with the figure that the
    # row gives, so a layout that moves from it fails again.
    def check(self, name, ok, detail):
        self.checked += 1
        key = "floorplan_" + re.sub(r"[^a-z0-9]+", "_", name)
        reason = self.listed.get(key)
        if reason is None:
            if not ok:
                self.failed += 1
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
            return
        figure = re.search(r"\d+(?:\.\d+)?%?", detail)
        if ok:
            self.failed += 1
            print(f"FAIL {name}: {detail}, met but still listed as {key} in the pending file")
        elif figure and re.search(rf"(?<![\d.]){re.escape(figure.group())}", reason):
            self.missed += 1
            print(f"MISS {name}: {detail}, listed as {key} in the pending file")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}, and {key} in the pending file gives another figure")

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")


def read_pending(path):
    listed = {}
    if path is None:
        return listed
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"pending file {path}: {error.strerror}")
    for line in text.splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith("floorplan_"):
            if len(fields) < 2:
                raise InputError(f"pending file {path}: {fields[0]} has no reason")
            listed[fields[0]] = fields[1]
    return listed


def read_config(path):
    settings = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"config {path}: {error.strerror}")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise InputError(f"config has no setting {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise InputError(f"config setting {name} = {settings[name]!r} is not a {kind.__name__}")


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"LEF {path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "pins": pins,
                "class": (re.search(r"^\s*CLASS\s+([^;]+);", body, re.M) or [None, ""])[1].strip(),
                "layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)),
            }
    return macros


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")
    design = {}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"DEF {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    def section(name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
        return found.group(1) if found else ""

    design["components"] = {}
    for entry in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise InputError(f"DEF {path}: unreadable component {entry[:60]!r}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][name] = {"master": master, "place": location}

    design["pins"] = {}
    for entry in statements(section("PINS")):
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise InputError(f"DEF {path}: unreadable pin {entry[:60]!r}")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    rows = []
    for entry in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = entry.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count_x) * int(step_x)) / scale, int(y) / scale))
    design["rows"] = rows

    design["blockages"] = []
    for entry in statements(section("BLOCKAGES")):
        kind = re.match(r"-\s+(PLACEMENT|LAYER\s+(\S+))", entry)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not kind or not rect:
            raise InputError(f"DEF {path}: unreadable blockage {entry[:60]!r}")
        design["blockages"].append((kind.group(2) or "PLACEMENT", tuple(int(v) / scale for v in rect.groups())))

    design["nets"] = {}
    design["wire_layers"] = set()
    for entry in statements(section("NETS")):
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise InputError(f"DEF {path}: unreadable net {entry[:60]!r}")
        head = entry.split("+", 1)[0]
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry))

    # supply wires and vias, each as (layer or via name, rectangle)
    vias = {}
    for entry in statements(section("VIAS")):
        name = re.match(r"-\s+(\S+)", entry)
        fields = {key: [int(v) for v in values.split()] for key, values in
                  re.findall(r"\+\s+(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL)\s+([\d\s]+)", entry)}
        if name and {"CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"} <= fields.keys():
            rows_, columns = fields["ROWCOL"]
            width = columns * fields["CUTSIZE"][0] + (columns - 1) * fields["CUTSPACING"][0] + 2 * max(fields["ENCLOSURE"][0::2])
            height = rows_ * fields["CUTSIZE"][1] + (rows_ - 1) * fields["CUTSPACING"][1] + 2 * max(fields["ENCLOSURE"][1::2])
            vias[name.group(1)] = (width / scale, height / scale)
    design["supply"] = []
    for entry in statements(section("SPECIALNETS")):
        for wire in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", entry)[1:]:
            if re.search(r"\b(?:RECT|POLYGON|VIA)\b", wire):
                raise InputError(f"DEF {path}: supply shape not read {wire.strip()[:60]!r}")
            layer = re.match(r"\s*(\S+)\s+(\d+)", wire)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire)
            via = re.search(r"\)\s+(\S+)\s*$", wire.strip())
            if not layer or not points:
                raise InputError(f"DEF {path}: unreadable supply wire {wire.strip()[:60]!r}")
            coordinates = []
            for x, y in points:
                previous = coordinates[-1] if coordinates else (None, None)
                coordinates.append((previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale))
            half = int(layer.group(2)) / scale / 2
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                if x0 == x1:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                design["supply"].append((layer.group(1), rect))
            if via and not via.group(1).startswith("M"):
                width, height = vias.get(via.group(1), (0.0, 0.0))
                x, y = coordinates[-1]
                design["supply"].append((via.group(1), (x - width / 2, y - height / 2, x + width / 2, y + height / 2)))
    return design


def read_pads(path, pad):
    """Bump pads of the sign-off configuration: nine feed points a pad, in order."""
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"sources {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise InputError(f"sources {path}: no [power] sources")
    pads = []
    for net, points in sources.items():
        if len(points) % 9:
            raise InputError(f"sources {path}: {net} has {len(points)} points, not nine a pad")
        for start in range(0, len(points), 9):
            xs = [point[1] for point in points[start:start + 9]]
            ys = [point[2] for point in points[start:start + 9]]
            x, y = sum(xs) / 9, sum(ys) / 9
            pads.append((net, (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)))
    return pads


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=1e-3):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def bbox(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def side(point, die, tolerance=0.5):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else "inside"


def layer_index(name):
    if name not in LAYERS:
        raise InputError(f"unknown routing layer {name}")
    return LAYERS.index(name)


def drivers(design, macros):
    """The driving pin of each net: an input port or a cell's output."""
    found = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                output = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                master = macros.get(design["components"].get(inst, {}).get("master"), {})
                output = master.get("pins", {}).get(pin) == "OUTPUT"
            if output:
                found[net] = (inst, pin)
    return found


def trace_chain(design, macros, end_port):
    """Follow a scan chain back from its output port, through scan flops,
    tiles and buffers, to the port that feeds it."""
    net_of = {(inst, pin): net for net, terms in design["nets"].items() for inst, pin in terms}
    driver_of = drivers(design, macros)
    components = design["components"]
    flops, tiles, visited = 0, [], set()
    pin = ("PIN", end_port)
    while pin not in visited:
        visited.add(pin)
        source = driver_of.get(net_of.get(pin))
        if source is None:
            return flops, tiles, None
        inst, out = source
        if inst == "PIN":
            return flops, tiles, out
        master = components[inst]["master"]
        if master.startswith(("BUF", "HB", "INV")):
            pin = (inst, "A")
        elif master.startswith("SDF") and out == "QN":
            flops += 1
            pin = (inst, "SI")
        elif master == "bps_tile" and out == "scan_out":
            tiles.append(inst)
            pin = (inst, "scan_in")
        else:
            return flops, tiles, f"{inst}/{out} ({master})"
    return flops, tiles, None


def check_scan(report, design, macros, chains):
    masters = [c["master"] for c in design["components"].values()]
    scan = sum(m.startswith("SDF") for m in masters)
    asynchronous = sum(m.startswith("DFFASR") for m in masters)
    plain = sum(m.startswith(("DFF", "DHL", "DLL")) for m in masters) - asynchronous
    report.figure("scan_flops", scan)
    report.figure("non_scan_flops", plain)
    report.check("scan flops", scan > 0 and plain == 0,
                 f"{scan} scan flops, {plain} flops without scan, {asynchronous} reset-synchronizer flops left out")
    chained = 0
    for start, end, tiles in chains:
        flops, passed, reached = trace_chain(design, macros, end)
        chained += flops
        ok = reached == start and len(passed) == tiles
        report.check(f"scan chain {end}", ok,
                     f"{flops} flops and {len(passed)} tiles from {reached or 'an open input'}, expected {start}")
    report.check("scan coverage", scan > 0 and chained == scan, f"{chained} of {scan} scan flops are on a chain")


def check_top(report, design, settings, macros, pads):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.figure("die_um", f"{width:.3f}x{height:.3f}")
    report.check("aspect ratio", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"{aspect:.3f} (limits {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    for name, component in design["components"].items():
        if component["master"] not in macros:
            raise InputError(f"no LEF size for {component['master']} of {name}")
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced"
                 + (f", first {unplaced[0]}" if unplaced else ""))
    tiles = {name: c for name, c in design["components"].items() if c["master"] == "bps_tile"}
    report.check("tile count", len(tiles) == TILES, f"{len(tiles)} bps_tile instances, expected {TILES}")
    boxes = {name: bbox(c, macros) for name, c in tiles.items() if c["place"]}
    if len(boxes) != TILES:
        return

    # rows of tiles, spine and orientation
    middle = (die[1] + die[3]) / 2
    upper = sorted((b for b in boxes.values() if (b[1] + b[3]) / 2 > middle), key=lambda b: b[1])
    lower = sorted((b for b in boxes.values() if (b[1] + b[3]) / 2 <= middle), key=lambda b: b[1])
    report.check("tiles each side", len(upper) == len(lower) == TILES // 2,
                 f"{len(upper)} above and {len(lower)} below the middle of the die")
    if not upper or not lower:
        return
    spine = (max(b[3] for b in lower), min(b[1] for b in upper))
    spine_height = spine[1] - spine[0]
    report.figure("spine_um", f"{spine[0]:.3f}..{spine[1]:.3f}")
    report.check("spine", spine_height >= setting(settings, "SPINE_HEIGHT") - 1e-3,
                 f"{spine_height:.3f} um between the inner rows, planned {settings['SPINE_HEIGHT']}")
    wrong = []
    for name, component in sorted(tiles.items()):
        above = boxes[name][1] >= spine[1] - 1e-3
        expected = ORIENT_R0 if above else ORIENT_MX
        if component["place"][2] != expected:
            wrong.append(f"{name} {'above' if above else 'below'} the spine in {component['place'][2]}, expected {expected}")
    report.check("tile orientation", not wrong, "; ".join(wrong) if wrong else
                 f"{ORIENT_R0} (R0) above the spine and {ORIENT_MX} (MX) below")

    # channels between neighbouring tiles
    channel_max = setting(settings, "MAX_TILE_CHANNEL")
    channel_min = setting(settings, "TILE_CHANNEL")
    report.check("channel settings", channel_min <= channel_max <= MAX_CHANNEL + 1e-6,
                 f"TILE_CHANNEL = {channel_min:g}, MAX_TILE_CHANNEL = {channel_max:g}, at most {MAX_CHANNEL:g} um")
    gaps = []
    for a in boxes.values():
        east = [b[0] - a[2] for b in boxes.values() if b[0] >= a[2] - 1e-3 and a[1] < b[3] and b[1] < a[3]]
        north = [b[1] - a[3] for b in boxes.values()
                 if b[1] >= a[3] - 1e-3 and a[0] < b[2] and b[0] < a[2]
                 and not (a[3] <= spine[0] + 1e-3 and b[1] >= spine[1] - 1e-3)]
        gaps += [min(east)] if east else []
        gaps += [min(north)] if north else []
    report.figure("channels_um", f"{min(gaps):.3f}..{max(gaps):.3f}")
    report.check("channels", all(channel_min - 1e-3 <= g <= MAX_CHANNEL + 1e-3 for g in gaps),
                 f"{len(gaps)} channels from {min(gaps):.3f} to {max(gaps):.3f} um, "
                 f"planned {channel_min:g}, at most {MAX_CHANNEL:g}")
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    report.check("tile overlap", not overlapping, f"{len(overlapping)} overlapping pairs")

    # keep-out at the south-east corner
    planned = setting(settings, "KEEPOUT_SIZE")
    report.check("keep-out size", abs(planned - KEEPOUT_SIZE) < 1e-6,
                 f"KEEPOUT_SIZE = {planned:g}, specified {KEEPOUT_SIZE:g} um")
    keepout = (die[2] - KEEPOUT_SIZE, die[1], die[2], die[1] + KEEPOUT_SIZE)
    inside = [n for n, c in design["components"].items() if c["place"] and overlaps(bbox(c, macros), keepout)]
    report.check("keep-out cells", not inside,
                 f"{len(inside)} instances inside {KEEPOUT_SIZE:g} x {KEEPOUT_SIZE:g} um at the south-east corner"
                 + (f", first {inside[0]}" if inside else ""))
    placement = any(kind == "PLACEMENT" and covers(rect, keepout) for kind, rect in design["blockages"])
    blocked = {kind for kind, rect in design["blockages"] if kind != "PLACEMENT" and covers(rect, keepout)}
    missing = [layer for layer in LAYERS if layer not in blocked]
    report.check("keep-out blockage", placement and not missing,
                 f"placement blockage {'present' if placement else 'missing'}, "
                 f"routing blockage missing on {', '.join(missing) if missing else 'no layer'}")
    rows = [r for r in design["rows"] if r[0] < keepout[2] and keepout[0] < r[2] and keepout[1] <= r[1] < keepout[3]]
    report.check("keep-out rows", not rows, f"{len(rows)} rows enter the keep-out")
    if not design["supply"]:
        raise InputError("DEF has no supply wires")
    shapes = [(layer, rect) for layer, rect in design["supply"] if overlaps(rect, keepout)]
    report.check("keep-out supply", not shapes,
                 f"{len(shapes)} supply wires or vias enter the keep-out"
                 + (f", first {shapes[0][0]} at {shapes[0][1][0]:.3f} {shapes[0][1][1]:.3f}" if shapes else ""))
    bumps = [(net, rect) for net, rect in pads if overlaps(rect, keepout)]
    report.check("keep-out bumps", not bumps,
                 f"{len(bumps)} of {len(pads)} bump pads enter the keep-out"
                 + (f", first {bumps[0][0]} at {bumps[0][1][0] + PAD / 2:.3f} {bumps[0][1][1] + PAD / 2:.3f}" if bumps else ""))

    # pin sides
    lowest = min(b[1] for b in boxes.values())
    strip = (die[0], min(b[0] for b in boxes.values() if b[1] > lowest + 1e-3))
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        rule = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, base)), None)
        if rule is None:
            wrong.append(f"{name} has no side in the plan")
            continue
        if pin["place"] is None:
            wrong.append(f"{name} is not placed")
            continue
        edge = side(pin["place"], die)
        x, y = pin["place"]
        if edge != rule:
            wrong.append(f"{name} on the {edge} edge, expected {rule}")
        elif rule in ("west", "east") and not spine[0] <= y <= spine[1]:
            wrong.append(f"{name} at y {y:.3f} is outside the spine")
        elif rule == "north" and not strip[0] <= x <= strip[1]:
            wrong.append(f"{name} at x {x:.3f} is outside the west strip")
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in design["pins"].values())
    report.check("pin sides", not wrong, "; ".join(wrong[:8]) if wrong else f"{signals} signal pins on their edges")

    # routing layers
    top = setting(settings, "MAX_ROUTING_LAYER", str)
    report.check("top signal layers", top == "M7", f"MAX_ROUTING_LAYER = {top}, planned M7")
    high = sorted({p["layer"] for p in design["pins"].values()
                   if p["layer"] and layer_index(p["layer"]) > layer_index("M7") and p["use"] == "SIGNAL"})
    wires = sorted(layer for layer in design["wire_layers"] if layer_index(layer) > layer_index("M7"))
    report.check("top pins and wires", not high and not wires,
                 f"signal pins above M7 on {high or 'none'}, signal wires above M7 on {wires or 'none'}")
    tile_layers = sorted((layer for layer in macros["bps_tile"]["layers"] if layer in LAYERS), key=LAYERS.index)
    above = [layer for layer in tile_layers if layer_index(layer) > layer_index("M5")]
    report.check("tile layers", not above, f"bps_tile abstract uses {', '.join(tile_layers)}")

    chains = [(f"scan_in[{i}]", f"scan_out[{i}]", 1) for i in range(TOP_CHAINS)]
    chains.append(("scan_cfg_in", "scan_cfg_out", 0))
    check_scan(report, design, macros, chains)


def check_tile(report, design, settings, macros):
    die = design["die"]
    start = setting(settings, "TILE_UTILIZATION")
    start = start / 100 if start > 1 else start
    report.check("tile utilization start", abs(start - TILE_UTILIZATION_START) < 1e-6,
                 f"floorplan sized at {start:.0%}, planned {TILE_UTILIZATION_START:.0%}")
    area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise InputError(f"no LEF size for {component['master']} of {name}")
        if master["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            area += master["size"][0] * master["size"][1]
    if not design["rows"]:
        raise InputError("DEF has no ROWS")
    heights = sorted({r[1] for r in design["rows"]})
    if len(heights) < 2:
        raise InputError("DEF has too few ROWS to give a row height")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = sum((r[2] - r[0]) * row_height for r in design["rows"])
    utilization = area / core
    report.figure("tile_utilization_pct", f"{100 * utilization:.1f}")
    report.check("tile utilization", abs(utilization - TILE_UTILIZATION_START) <= TILE_UTILIZATION_TOLERANCE + 1e-9,
                 f"{100 * utilization:.1f}% of the rows in cells after placement, "
                 f"{TILE_UTILIZATION_START:.0%} within {100 * TILE_UTILIZATION_TOLERANCE:.1f} points")

    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or side(pin["place"], die) != "south":
            wrong.append(f"{name} on the {side(pin['place'], die) if pin['place'] else 'no'} edge")
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in design["pins"].values())
    report.check("tile pin side", not wrong, "; ".join(wrong[:8]) if wrong else f"{signals} signal pins on the south edge")

    top = setting(settings, "MAX_ROUTING_LAYER", str)
    report.check("tile signal layers", top == "M5", f"MAX_ROUTING_LAYER = {top}, planned M5")
    high = sorted({p["layer"] for p in design["pins"].values()
                   if p["layer"] and layer_index(p["layer"]) > layer_index("M5")})
    wires = sorted(layer for layer in design["wire_layers"] if layer_index(layer) > layer_index("M5"))
    report.check("tile pins and wires", not high and not wires,
                 f"pins above M5 on {high or 'none'}, wires above M5 on {wires or 'none'}")
    check_scan(report, design, macros, [("scan_in", "scan_out", 0)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of every master")
    parser.add_argument("--sources", help="sign-off configuration with the bumps as [power] sources (top)")
    parser.add_argument("--pending", help="the open items, whose floorplan_ rows may list a miss with its figure")
    args = parser.parse_args()
    try:
        report = Report(read_pending(args.pending))
        settings = read_config(args.config)
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        if not design["components"]:
            raise InputError(f"DEF {args.def_file}: no components")
        if args.level == "top":
            if "bps_tile" not in macros:
                raise InputError("no LEF of bps_tile among --lef")
            if not args.sources:
                raise InputError("the top needs --sources")
            check_top(report, design, settings, macros, read_pads(args.sources, PAD))
        else:
            check_tile(report, design, settings, macros)
    except InputError as error:
        print(f"ERROR check_floorplan: {error}")
        return 2
    missed = f", {report.missed} listed as open" if report.missed else ""
    if report.failed:
        print(f"check_floorplan {args.level}: {report.failed} of {report.checked} checks failed{missed}")
    elif report.missed:
        print(f"check_floorplan {args.level}: {report.checked - report.missed} of {report.checked} checks passed{missed}")
    else:
        print(f"check_floorplan {args.level}: all {report.checked} checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
