#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed levels against the floorplan and scan plan
# ============================================================================
"""Holds each placed level to the floorplan and scan targets.

Usage: check_floorplan.py [--build DIR] [--pending FILE] LEVEL...

Checks, each printed as PASS or FAIL: utilization, the notch and the
monitor keep-out, pin sides, macro places and orientations, scan chains and
clock gate test enables, and routing layers. A miss whose key
(LEVEL:floorplan:ITEM) stands in flow/pending is printed as LISTED and does
not fail. A level whose files are missing fails.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import design_data as data  # noqa: E402

TARGET_UTILIZATION = (0.57, 0.63)
PLACED_UTILIZATION_MAX = 0.78
CHANNEL_MAX = 10.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = {"femc_bank": "M6", "femc_port": "M6", "femc": "M7"}
CHAIN_PLAN = {"femc_bank": {"clk": 8}, "femc_port": {"clk": 4}, "femc": {"core_clk": 2, "fabric_clk": 1}}
BANK_ORIENT = {"waiter_data": "N", "waiter_meta": "N", "tag0": "FN", "tag1": "FN", "tag2": "N", "tag3": "N", "store": "N"}
PASS_THROUGH = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1}


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;", section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        self.inputs = set()
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = unescape(block.split()[0])
            if "+ DIRECTION INPUT" in block:
                self.inputs.add(name)
            layer = re.search(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place and "+ SPECIAL" not in block:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.blockages = []
        for kind, x1, y1, x2, y2 in re.findall(r"- (LAYER \w+|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
            self.blockages.append((kind.replace("LAYER ", ""), *(int(value) / self.units for value in (x1, y1, x2, y2))))
        self.regions = {name: tuple(int(value) / self.units for value in box) for name, *box in re.findall(
            r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "REGIONS"))}
        self.special_layers = set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ SHIELD|NEW) (\w+) ", section(text, "SPECIALNETS")))
        self.net_of = {}
        self.nets = defaultdict(list)
        for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
            name = unescape(block.split()[0])
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block):
                inst, pin = unescape(inst), unescape(pin)
                self.nets[name].append((inst, pin))
                self.net_of[(inst, pin)] = name


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


class Report:
    def __init__(self, level, listed=frozenset()):
        self.level = level
        self.listed = listed
        self.failed = 0

    def check(self, name, passed, detail="", item=None):
        key = f"{self.level}:floorplan:{item}" if item else None
        if passed:
            verdict = "PASS"
        elif key in self.listed:
            verdict = "LISTED"
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict} {self.level}: {name}{': ' + detail if detail else ''}{f' ({key})' if key else ''}")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return frozenset(keys)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(report, level, design, outline, sizes, build):
    netlist = build / level / "synth" / "synth.v"
    if not netlist.exists():
        report.check("synthesized netlist", False, f"{netlist} missing")
        return
    # The current netlist, flops at their scan size, against the frozen outline
    synthesized = data.Netlist(netlist).area(sizes, scan=True)
    if level == "femc_bank":
        available = outline["femc_bank"]["width"] * outline["femc_bank"]["height"] - outline["femc_bank"]["notch"] ** 2
        sized = (synthesized["cell_area"] + synthesized["macro_area"]) / available
    elif level == "femc_port":
        available = outline["femc_port"]["width"] * outline["femc_port"]["height"]
        sized = synthesized["cell_area"] / available
    else:
        strip = outline["strip"]
        available = (strip[2] - strip[0]) * (strip[3] - strip[1])
        sized = synthesized["cell_area"] / available
    low, high = TARGET_UTILIZATION
    if level == "femc":
        report.check("strip holds the top's cells at 60% or less", sized <= high, f"{100 * sized:.1f}%")
    else:
        report.check("outline sized at 60% of synthesized area", low <= sized <= high, f"{100 * sized:.1f}%",
                     item="outline_sizing")

    placed = sum(sizes[master][0] * sizes[master][1] for master, *_ in design.components.values()
                 if master in sizes and not master.startswith(("fakeregfile", "femc_")))
    macros = sum(sizes[master][0] * sizes[master][1] for master, *_ in design.components.values()
                 if master.startswith("fakeregfile"))
    if level == "femc":
        usage = placed / (available + CHANNEL_MAX * design.die[3] * 2)
        report.check("top cells placed", placed > 0, f"{placed:.0f} um2 in strip and channels")
    else:
        usage = (placed + macros) / available
        report.check("placed utilization", usage <= PLACED_UTILIZATION_MAX, f"{100 * usage:.1f}% (limit {100 * PLACED_UTILIZATION_MAX:.0f}%)")


def check_keep_outs(report, level, design, outline, sizes):
    if level == "femc_port":
        report.check("no keep-out", not any(kind == "PLACEMENT" for kind, *_ in design.blockages))
        return
    if level == "femc_bank":
        width, notch = outline["femc_bank"]["width"], outline["femc_bank"]["notch"]
        box = (width - notch, 0.0, width, notch)
        layers = LAYER_ORDER[:LAYER_ORDER.index("M6") + 1]
    else:
        box = tuple(outline["keep_out"])
        layers = LAYER_ORDER
    blocked = {kind for kind, *rect in design.blockages if covers(rect, box)}
    missing = [layer for layer in layers + ["PLACEMENT"] if layer not in blocked]
    report.check("keep-out blocked on every layer", not missing, f"{box} missing {missing}" if missing else f"{box}")
    inside = [name for name, (master, x, y, _) in design.components.items()
              if master in sizes and not master.startswith("femc_")
              and overlaps((x, y, x + sizes[master][0], y + sizes[master][1]), box)]
    report.check("no cell in the keep-out", not inside, ", ".join(inside[:5]))
    if level == "femc":
        bank = outline["femc_bank"]
        x, y = outline["instances"]["u_bank0"]
        notch = (x + bank["width"] - bank["notch"], y, x + bank["width"], y + bank["notch"])
        body = [(x, y + bank["notch"], x + bank["width"], y + bank["height"]), (x, y, x + bank["width"] - bank["notch"], y + bank["notch"])]
        report.check("keep-out over u_bank0's notch", not any(overlaps(part, box) for part in body), f"notch {notch}")


def edge_of(layer, x, y, die):
    tolerance = 0.5
    if x <= die[0] + tolerance:
        return "west"
    if x >= die[2] - tolerance:
        return "east"
    if y >= die[3] - tolerance:
        return "north"
    if y <= die[1] + tolerance:
        return "south"
    return "inside"


def expected_edge(level, name, outline):
    """Edge and band (y range) that the pin plan gives a port."""
    if level == "femc_bank":
        if name.startswith(("req_", "rsp_")):
            return "west", None
        if name.startswith("dram_"):
            return "east", (outline["femc_bank"]["notch"], outline["femc_bank"]["height"])
        return "north", None
    origin = outline["instances"]["u_port"][1] if level == "femc_port" else 0.0
    match = re.match(r"net_(?:req|rsp)(\d)_", name) or (re.match(r"bank(\d)_", name) if level == "femc_port" else None)
    if match:
        band = outline["instances"][f"u_bank{match.group(1)}"][1] - origin
        return ("east" if name.startswith("bank") else "west"), (band, band + outline["femc_bank"]["height"])
    if level == "femc_port":
        strip = outline["instances"]["u_bank3"][1] + outline["femc_bank"]["height"] - origin
        return "east", (strip, outline["femc_port"]["height"])
    match = re.match(r"dram_(?:rd|wr|ret)(\d)_", name)
    if match and level == "femc":
        band = outline["instances"][f"u_bank{match.group(1)}"][1]
        return "east", (band + outline["femc_bank"]["notch"], band + outline["femc_bank"]["height"])
    return "north", None


def check_pins(report, level, design, outline):
    wrong = []
    for name, (layer, x, y) in design.pins.items():
        edge, band = expected_edge(level, name, outline)
        found = edge_of(layer, x, y, design.die)
        if found != edge or (band and not band[0] <= y <= band[1]):
            wrong.append(f"{name} on {found} at ({x:.1f}, {y:.1f})")
    report.check("pin sides and bands", bool(design.pins) and not wrong, f"{len(design.pins)} pins" + (", " + "; ".join(wrong[:5]) if wrong else ""))
    top = LAYER_ORDER.index(TOP_LAYER[level])
    high = [name for name, (layer, *_) in design.pins.items() if LAYER_ORDER.index(layer) > top]
    report.check("pin layers", not high, ", ".join(high[:5]))


def check_macros(report, level, design, outline):
    if level == "femc_port":
        macros = [name for name, (master, *_) in design.components.items() if master.startswith("fakeregfile")]
        report.check("no macros", not macros)
        return
    if level == "femc_bank":
        from floorplan import MACRO_ROLES
        places = {name: value for name, value in design.components.items() if value[0].startswith("fakeregfile")}
        problems = []
        for role, pattern in MACRO_ROLES:
            found = [name for name in places if pattern.search(name)]
            if len(found) != 1:
                problems.append(f"{role} matches {found}")
            elif places[found[0]][3] != BANK_ORIENT[role]:
                problems.append(f"{found[0]} is {places[found[0]][3]}, not {BANK_ORIENT[role]}")
        report.check("register files placed, pins facing their logic", len(places) == 7 and not problems, "; ".join(problems))
        check_eco_cluster(report, design, places)
        return
    problems = []
    boxes = {}
    for name, (x, y) in outline["instances"].items():
        if name not in design.components:
            problems.append(f"{name} missing")
            continue
        master, px, py, orient = design.components[name]
        if orient != "N" or abs(px - x) > 1e-3 or abs(py - y) > 1e-3:
            problems.append(f"{name} at ({px}, {py}) {orient}")
        size = (outline["femc_port"] if master == "femc_port" else outline["femc_bank"])
        boxes[name] = (px, py, px + size["width"], py + size["height"])
    report.check("partitions R0 at their outline places", not problems, "; ".join(problems))
    if len(boxes) == 5:
        banks = [boxes[f"u_bank{index}"] for index in range(4)]
        stacked = all(banks[index][1] < banks[index + 1][1] for index in range(3))
        gaps = [banks[index + 1][1] - banks[index][3] for index in range(3)] + [banks[0][0] - boxes["u_port"][2]]
        report.check("slices stacked south to north", stacked)
        report.check("channels at most 10 um", all(0 < gap <= CHANNEL_MAX for gap in gaps), ", ".join(f"{gap:.2f}" for gap in gaps))
        port = boxes["u_port"]
        full = port[1] <= banks[0][1] + 1e-3 and port[3] >= banks[3][3] - 1e-3
        report.check("port unit a full-height column on the west", full and port[0] < banks[0][0])


def check_eco_cluster(report, design, places):
    """The entry mux module and its spares beside the waiter files' pins."""
    from floorplan import BACK_HALO, ECO_INSTANCE, ECO_SPARES
    region = design.regions.get("eco_cluster")
    waiter = [value for name, value in places.items() if "waiter" in name]
    if region is None or not waiter:
        report.check("ECO cluster region", False, "no region eco_cluster or no waiter file")
        return
    beside = abs(region[2] - (min(value[1] for value in waiter) - 2 * BACK_HALO)) < 0.1
    report.check("ECO cluster on the waiter files' pin side", beside, f"region {region}")
    inside = lambda value: region[0] - 1e-3 <= value[1] <= region[2] and region[1] - 1e-3 <= value[2] <= region[3]
    spares = [value for name, value in design.components.items() if name.startswith("eco_spare_") and not value[0].startswith("TIE")]
    planned = sum(count for _, count in ECO_SPARES)
    report.check("spare cells in the ECO cluster", len(spares) >= planned and all(map(inside, spares)),
                 f"{len(spares)} of {planned} placed, {sum(map(inside, spares))} inside")
    members = [value for name, value in design.components.items() if name.startswith(ECO_INSTANCE + ".")]
    share = sum(map(inside, members)) / len(members) if members else 0.0
    report.check("entry mux cells guided to the cluster", share >= 0.4, f"{100 * share:.0f}% of {len(members)} inside")


def driver_through_buffers(design, net):
    """The pin that drives a net, looked for back through buffers and pairs of inverters."""
    inversions = 0
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in design.nets.get(net, [])
                   if (inst != "PIN" and pin in ("QN", "Y", "Q", "H", "L")) or (inst == "PIN" and pin in design.inputs)]
        if not drivers:
            return None
        inst, pin = drivers[0]
        master = design.components.get(inst, ("",))[0]
        kind = next((prefix for prefix in PASS_THROUGH if master.startswith(prefix)), None)
        if inst == "PIN" or kind is None:
            return drivers[0] if inversions % 2 == 0 else None
        inversions += PASS_THROUGH[kind]
        net = design.net_of.get((inst, "A"))
    return None


def check_scan(report, level, design, build):
    listing = build / level / "place" / "chains.txt"
    flops = build / level / "place" / "scan_flops.tsv"
    if not listing.exists() or not flops.exists():
        report.check("scan chains", False, f"{listing} or {flops} missing")
        return
    domains = {}
    for line in flops.read_text().splitlines()[1:]:
        fields = line.split("\t")
        domains[unescape(fields[0])] = fields[3]
    chains = []
    for line in listing.read_text().splitlines():
        if line.startswith("chain"):
            _, number, domain, _ = line.split()
            chains.append((int(number), domain, []))
        elif line.startswith("  "):
            chains[-1][2].append(unescape(line.split()[1]))

    plan = CHAIN_PLAN[level]
    counts = defaultdict(list)
    for number, domain, members in chains:
        counts[domain].append(len(members))
    report.check("chain count per clock domain", {domain: len(lengths) for domain, lengths in counts.items()} == plan,
                 ", ".join(f"{domain} {len(lengths)}" for domain, lengths in counts.items()))
    report.check("chains balanced", all(max(lengths) - min(lengths) <= 1 for lengths in counts.values()),
                 ", ".join(f"{domain} {min(lengths)} to {max(lengths)}" for domain, lengths in counts.items()))
    mixed = [number for number, domain, members in chains if any(domains.get(name) != domain for name in members)]
    report.check("each chain in one clock domain", not mixed, f"chains {mixed}")
    ends = [number for number, _, members in chains if re.search(r"sync[^.]*\.stage1\b", members[-1])]
    report.check("no chain ends on a synchronizer's first stage", not ends, f"chains {ends}")

    scan_flops = {name for name, (master, *_) in design.components.items() if master.startswith("SDF")}
    chained = {name for _, _, members in chains for name in members}
    report.check("every scan flop in a chain", scan_flops == chained, f"{len(scan_flops)} placed, {len(chained)} chained")
    broken = []
    for number, _, members in chains:
        expected = [("PIN", f"scan_in[{number}]")] + [(name, "QN") for name in members]
        for position, name in enumerate(members):
            source = driver_through_buffers(design, design.net_of.get((name, "SI")))
            if source != expected[position]:
                broken.append(f"{name}/SI from {source}")
                break
        out_net = design.net_of.get(("PIN", f"scan_out[{number}]"))
        if out_net is None or driver_through_buffers(design, out_net) != (members[-1], "QN"):
            broken.append(f"scan_out[{number}]")
    report.check("chains stitched in the listed order", not broken, "; ".join(broken[:5]))
    gates = [name for name, (master, *_) in design.components.items() if master.startswith("ICG")]
    untied = [name for name in gates if driver_through_buffers(design, design.net_of.get((name, "SE"))) != ("PIN", "scan_en")]
    report.check("clock gate test enables on scan_en", bool(gates) and not untied, f"{len(gates)} gates" + (f", {untied[:3]}" if untied else ""))


def check_layers(report, level, design):
    top = LAYER_ORDER.index(TOP_LAYER[level])
    high = sorted(layer for layer in design.special_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    report.check("grid within the routing layers", bool(design.special_layers) and not high, f"{sorted(design.special_layers)}")
    flow = (ROOT / "flow" / "flow.mk").read_text()
    setting = re.search(rf"^{level}_TOP_LAYER\s*=\s*(\S+)", flow, re.M)
    report.check("flow's top routing layer", setting is not None and setting.group(1) == TOP_LAYER[level], setting.group(1) if setting else "not set")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--def", dest="def_file", help="a DEF in place of BUILD/LEVEL/place/place.def (one level)")
    parser.add_argument("--pending", default=str(ROOT / "flow" / "pending"))
    parser.add_argument("levels", nargs="+", choices=sorted(TOP_LAYER))
    options = parser.parse_args()
    listed = pending_keys(Path(options.pending))
    build = Path(options.build)
    outline = data.load_outline()
    sizes = data.platform_sizes()
    failed = 0
    for level in options.levels:
        report = Report(level, listed)
        path = Path(options.def_file) if options.def_file else build / level / "place" / "place.def"
        if not path.exists():
            report.check("placed DEF", False, f"{path} missing")
            failed += 1
            continue
        design = Def(path)
        if level == "femc":
            for block in ("femc_bank", "femc_port"):
                lef = build / block / "views" / f"{block}.lef"
                sizes.update(data.lef_sizes([lef]) if lef.exists() else {})
        check_utilization(report, level, design, outline, sizes, build)
        check_keep_outs(report, level, design, outline, sizes)
        check_pins(report, level, design, outline)
        check_macros(report, level, design, outline)
        check_scan(report, level, design, build)
        check_layers(report, level, design)
        failed += report.failed
    print(f"{'PASS' if failed == 0 else 'FAIL'}: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
