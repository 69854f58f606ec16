#!/usr/bin/env python3
# ============================================================================
# check_routed.py : routed levels against layers, keep-outs and pins
# ============================================================================
"""Holds each routed level to its layers, keep-outs, pin plan and utilization.

Usage: check_routed.py [--build DIR] [--def FILE] [--pending FILE] LEVEL...

A miss whose key (LEVEL:floorplan:ITEM) stands in flow/pending is printed as
LISTED and does not fail.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (LAYER_ORDER, PLACED_UTILIZATION_MAX, ROOT, TOP_LAYER, Def, Report, check_pins,  # noqa: E402
                             data, pending_keys, section, unescape)

ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CONNECTION = re.compile(r"\( (?!-?\d+ |\* )\S+ \S+ \)")
OPTION_WORDS = {"+": 1, ";": 1, "TAPER": 1, "SHAPE": 2, "STYLE": 2, "MASK": 2, "TAPERRULE": 2, "USE": 2, "WEIGHT": 2,
                "SOURCE": 2, "NONDEFAULTRULE": 2, "PROPERTY": 3}
NOT_COUNTED = ("FILLER", "DECAP")
CLOCK_PORTS = {"clk", "core_clk", "fabric_clk"}
PORT_BUFFER_REACH = 10.0
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def overlaps(a, b):
    """Boxes share area; touching edges do not count."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_technology():
    """Default wire width of each routing layer, and the metal layers and half extents of each fixed via."""
    widths = {}
    vias = {}
    layer = via = None
    for line in (data.PLATFORM / "lef" / "asap7_tech_1x_201209.lef").read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via, layer = words[1], None
            vias[via] = ([], 0.0, 0.0)
        elif len(words) >= 2 and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif len(words) >= 2 and words[0] == "END" and words[1] == via:
            via = None
        elif via and layer in LAYER_ORDER and words and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            layers, half_x, half_y = vias[via]
            vias[via] = (layers + [layer], max(half_x, abs(x1), abs(x2)), max(half_y, abs(y1), abs(y2)))
        elif not via and layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
    return widths, vias


class RoutedDef:
    """Cells, pins, wires and vias of a routed DEF, in um."""

    def __init__(self, path, technology, box=None):
        text = Path(path).read_text()
        self.box = box
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.widths, fixed_vias = technology
        self.vias = fixed_vias | self.read_vias(section(text, "VIAS"))

        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;",
                section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)

        # Signal pins keep their first shape for the side check; every shape
        # of every pin, supply pins too, is kept for the keep-out check.
        self.pins = {}
        self.pin_shapes = []
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = unescape(block.split()[0])
            special = "+ SPECIAL" in block
            for port in re.split(r"\+ PORT\b", block):
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not place:
                    continue
                origin = (int(place.group(1)), int(place.group(2)))
                turn = ORIENT[place.group(3)]
                for layer, *corners in re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    x1, y1, x2, y2 = map(int, corners)
                    points = [turn(x1, y1), turn(x2, y2)]
                    xs = [origin[0] + px for px, _ in points]
                    ys = [origin[1] + py for _, py in points]
                    shape = (layer, min(xs) / self.units, min(ys) / self.units, max(xs) / self.units, max(ys) / self.units)
                    self.pin_shapes.append((name, *shape))
                    if not special and name not in self.pins:
                        self.pins[name] = (layer, origin[0] / self.units, origin[1] / self.units)

        self.signal = self.read_routes(section(text, "NETS"), special=False)
        self.supply = self.read_routes(section(text, "SPECIALNETS"), special=True)

    def read_vias(self, text):
        """Metal layers and half extents of each via that the DEF defines."""
        vias = {}
        for block in re.split(r"\n\s*- ", text)[1:]:
            name = block.split()[0]
            rects = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            if rects:
                layers = sorted({layer for layer, *_ in rects if layer in LAYER_ORDER})
                half_x = max(max(abs(int(x1)), abs(int(x2))) for _, x1, _, x2, _ in rects)
                half_y = max(max(abs(int(y1)), abs(int(y2))) for _, _, y1, _, y2 in rects)
                vias[name] = (layers, half_x / self.units, half_y / self.units)
                continue
            layers = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", block)
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", block)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", block)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", block)
            grid = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
            rows, columns = (int(grid.group(1)), int(grid.group(2))) if grid else (1, 1)
            cut_x, cut_y = (int(cut.group(1)), int(cut.group(2))) if cut else (0, 0)
            space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
            extra = [int(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(extra[0], extra[2])
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(extra[1], extra[3])
            vias[name] = ([layers.group(1), layers.group(2)] if layers else [], half_x / self.units, half_y / self.units)
        return vias

    def read_routes(self, text, special):
        """The nets on each layer, the shapes inside the keep-out, and which nets have wires."""
        routes = {"layers": {}, "inside": [], "routed": set(), "connected": {}, "unknown_vias": set()}
        net = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = unescape(words[1])
                routes["connected"][net] = 0
            if net is None:
                continue
            start = next((index for index, word in enumerate(words)
                          if word == "NEW" or (word in ROUTE_START and index > 0 and words[index - 1] == "+")), len(words))
            routes["connected"][net] += len(CONNECTION.findall(" ".join(words[:start])))
            if start < len(words):
                routes["routed"].add(net)
                for shape in self.read_statement(words[start + 1:], special, net, routes):
                    routes["layers"].setdefault(shape[1], set()).add(net)
                    if self.box and overlaps(shape[2:], self.box):
                        routes["inside"].append(shape)
        return routes

    def read_statement(self, words, special, net, routes):
        shapes = []
        layer = words[0]
        width = self.widths.get(layer, 0.0)
        position = 1
        if special and position < len(words) and words[position].isdigit():
            width = int(words[position]) / self.units
            position += 1
        previous = None
        previous_reach = 0.0
        last_via = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0]) / self.units
                y = previous[1] if values[1] == "*" else int(values[1]) / self.units
                # Supply wires end flush with their points; signal wires run
                # on by half their width unless the point gives its own
                # extension.
                reach = 0.0 if special else (int(values[2]) / self.units if len(values) > 2 else width / 2)
                if previous is not None and (x, y) != previous:
                    extension = max(previous_reach, reach)
                    grow_x, grow_y = (extension, width / 2) if y == previous[1] else (width / 2, extension)
                    shapes.append((net, layer, min(x, previous[0]) - grow_x, min(y, previous[1]) - grow_y,
                                   max(x, previous[0]) + grow_x, max(y, previous[1]) + grow_y))
                previous = (x, y)
                previous_reach = reach
                position = end + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) / self.units for value in words[position + 2:position + 6])
                base = previous or (0.0, 0.0)
                shapes.append((net, layer, base[0] + x1, base[1] + y1, base[0] + x2, base[1] + y2))
                position += 7
            elif word == "DO" and last_via:
                columns, rows = int(words[position + 1]), int(words[position + 3])
                step_x, step_y = int(words[position + 5]) / self.units, int(words[position + 6]) / self.units
                for index in range(len(shapes) - last_via, len(shapes)):
                    shape = shapes[index]
                    shapes[index] = (*shape[:4], shape[4] + (columns - 1) * step_x, shape[5] + (rows - 1) * step_y)
                position += 7
            elif word in OPTION_WORDS:
                position += OPTION_WORDS[word]
            elif word == "VIRTUAL":
                previous = None
                position += 1
            else:
                via = self.vias.get(word)
                if via is None:
                    routes["unknown_vias"].add(word)
                    last_via = 0
                elif previous is not None:
                    layers, half_x, half_y = via
                    for via_layer in layers:
                        shapes.append((net, via_layer, previous[0] - half_x, previous[1] - half_y,
                                       previous[0] + half_x, previous[1] + half_y))
                    last_via = len(layers)
                    other = [name for name in layers if name != layer]
                    layer = other[-1] if other else layer
                    if not special:
                        width = self.widths.get(layer, width)
                position += 1
        return shapes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_routing(report, level, design):
    signal = design.signal
    open_nets = [net for net, count in signal["connected"].items() if count >= 2 and net not in signal["routed"]]
    report.check("wires on every net with two or more connections", bool(signal["routed"]) and not open_nets,
                 f"{len(signal['routed'])} nets routed" + (f", none on {open_nets[:5]}" if open_nets else ""))
    unknown = signal["unknown_vias"] | design.supply["unknown_vias"]
    report.check("every via known", not unknown, ", ".join(sorted(unknown)[:5]))

    top = LAYER_ORDER.index(TOP_LAYER[level])
    high = {layer: nets for layer, nets in signal["layers"].items() if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top}
    used = sorted(signal["layers"], key=lambda name: LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER))
    report.check(f"signal and clock wires at or below {TOP_LAYER[level]}", not high,
                 "; ".join(f"{layer} on {len(nets)} nets, {sorted(nets)[:3]}" for layer, nets in sorted(high.items()))
                 or f"layers {' '.join(used)}")


def keep_out_box(level, outline):
    if level == "femc_bank":
        width, notch = outline["femc_bank"]["width"], outline["femc_bank"]["notch"]
        return "notch", (width - notch, 0.0, width, notch)
    if level == "femc":
        return "monitor keep-out", tuple(outline["keep_out"])
    return None, None


def check_keep_out(report, level, design, outline, sizes):
    name, box = keep_out_box(level, outline)
    if box is None:
        return
    cells = []
    unknown = []
    for instance, (master, x, y, orient) in design.components.items():
        if master.startswith("femc_"):
            continue
        if master not in sizes:
            unknown.append(master)
            continue
        width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
        if overlaps((x, y, x + width, y + height), box):
            cells.append(instance)
    report.check(f"no cell in the {name}", not cells and not unknown,
                 ", ".join(cells[:5]) + (f" unknown masters {sorted(set(unknown))[:5]}" if unknown else ""))
    for kind, routes in (("signal", design.signal), ("supply", design.supply)):
        inside = routes["inside"]
        layers = sorted({layer for _, layer, *_ in inside})
        report.check(f"no {kind} wire or via in the {name}", not inside,
                     f"{len(inside)} shapes on {layers}, nets {sorted({net for net, *_ in inside})[:5]}" if inside else f"{box}")
    pins = [(pin, layer) for pin, layer, *shape in design.pin_shapes if overlaps(shape, box)]
    report.check(f"no pin in the {name}", not pins, ", ".join(f"{pin} on {layer}" for pin, layer in pins[:5]))


def check_utilization(report, level, design, outline, sizes):
    if level not in ("femc_bank", "femc_port"):
        return
    area = outline[level]["width"] * outline[level]["height"] - outline[level].get("notch", 0.0) ** 2
    used = 0.0
    unknown = set()
    for master, *_ in design.components.values():
        if master.startswith(NOT_COUNTED):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    usage = used / area
    report.check("routed utilization (cells, taps and macros)", not unknown and usage <= PLACED_UTILIZATION_MAX,
                 f"{100 * usage:.1f}% of {area:.0f} um2 (limit {100 * PLACED_UTILIZATION_MAX:.0f}%)"
                 + (f", unknown masters {sorted(unknown)[:5]}" if unknown else ""),
                 item=None if unknown else "routed_utilization")


def port_buffers(design):
    """Each port's cell pins, and whether it meets one buffer near its pin."""
    result = {}
    for name, (_, x, y) in design.pins.items():
        net = design.net_of.get(("PIN", name))
        cells = [(inst, pin) for inst, pin in design.nets.get(net, []) if inst in design.components]
        masters = [design.components[inst][0] for inst, _ in cells]
        if name in CLOCK_PORTS or not cells or all(master.startswith("TIE") for master in masters):
            result[name] = ("exempt", cells)
            continue
        if len(cells) == 1 and masters[0].startswith("BUF"):
            _, cell_x, cell_y, _ = design.components[cells[0][0]]
            distance = abs(cell_x - x) + abs(cell_y - y)
            result[name] = ("buffered" if distance <= PORT_BUFFER_REACH else f"buffer {distance:.1f} um away", cells)
        else:
            result[name] = ("unbuffered", cells)
    return result


def check_port_buffers(report, level, path, build):
    """Partitions meet each port with a buffer at the pin; the top also through its partitions' buffers."""
    design = Def(path)
    own = port_buffers(design)
    partition_pins = {}
    if level == "femc":
        for block in ("femc_bank", "femc_port"):
            block_def = build / block / "final" / "final.def"
            if not block_def.exists():
                report.check(f"{block} routed DEF for its port buffers", False, f"{block_def} missing")
                return
            partition_pins[block] = port_buffers(Def(block_def))
    problems = []
    straight = 0
    for name, (verdict, cells) in sorted(own.items()):
        if verdict in ("buffered", "exempt"):
            continue
        joins = [(inst, pin) for inst, pin in cells if design.components[inst][0] in partition_pins]
        if joins and len(joins) == len(cells):
            straight += 1
            inner = [partition_pins[design.components[inst][0]].get(pin, ("missing", []))[0] for inst, pin in joins]
            if all(state in ("buffered", "exempt") for state in inner):
                continue
            problems.append(f"{name} through {joins[0][0]}/{joins[0][1]}: {inner[0]}")
        else:
            problems.append(f"{name}: {verdict}")
    detail = f"{len(own)} ports" + (f", {straight} through a partition's buffer" if level == "femc" else "")
    report.check(f"a buffer within {PORT_BUFFER_REACH:g} um of each port", not problems,
                 detail + (f", {len(problems)} not: " + "; ".join(problems[:5]) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--def", dest="def_file", help="a DEF in place of BUILD/LEVEL/final/final.def (one level)")
    parser.add_argument("--pending", default=str(ROOT / "flow" / "pending"))
    parser.add_argument("levels", nargs="+", choices=sorted(TOP_LAYER))
    options = parser.parse_args()
    listed = pending_keys(Path(options.pending))
    build = Path(options.build)
    outline = data.load_outline()
    technology = read_technology()
    failed = 0
    for level in options.levels:
        report = Report(level, listed)
        path = Path(options.def_file) if options.def_file else build / level / "final" / "final.def"
        if not path.exists():
            report.check("routed DEF", False, f"{path} missing")
            failed += 1
            continue
        sizes = data.platform_sizes()
        if level == "femc":
            for block in ("femc_bank", "femc_port"):
                lef = build / block / "views" / f"{block}.lef"
                if not lef.exists():
                    report.check(f"{block} abstract", False, f"{lef} missing")
                sizes.update(data.lef_sizes([lef]) if lef.exists() else {})
        design = RoutedDef(path, technology, keep_out_box(level, outline)[1])
        check_routing(report, level, design)
        check_keep_out(report, level, design, outline, sizes)
        check_pins(report, level, design, outline)
        check_utilization(report, level, design, outline, sizes)
        check_port_buffers(report, level, path, build)
        failed += report.failed
    print(f"{'PASS' if failed == 0 else 'FAIL'}: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
