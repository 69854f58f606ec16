# ============================================================================
# design_data.py : netlist, LEF and outline readers for the flow
# ============================================================================

import json
import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))

CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# Placement grid: rows and M4 tracks in y, sites and M5 tracks in x
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID_X = 0.432
GRID_Y = 2.16


def snap(value, grid, up=True):
    steps = value / grid
    steps = int(-(-steps // 1)) if up else int(steps // 1)
    return round(steps * grid, 4)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def platform_sizes():
    return lef_sizes([PLATFORM / "lef" / name for name in CELL_LEFS + MACRO_LEFS])


class Netlist:
    """Ports and instances of a flat structural Verilog netlist."""

    instance_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
    port_line = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")

    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.instances = []
        for line in self.path.read_text().splitlines():
            match = self.port_line.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                self.ports[name] = {
                    "direction": direction,
                    "bits": [f"{name}[{index}]" for index in _range(high, low)] if high is not None else [name],
                }
                continue
            match = self.instance_line.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                self.instances.append((match.group(1), match.group(2).lstrip("\\")))

    def bits(self, names):
        return [bit for name in names for bit in self.ports[name]["bits"]]

    def area(self, sizes, scan=False):
        """Cell and macro area; with scan, each flop counts as its scan twin."""
        cells = 0.0
        macros = 0.0
        count = 0
        unknown = set()
        for master, _ in self.instances:
            if scan:
                master = scan_twin(master)
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if master.startswith("fakeregfile") or height > 1.0:
                macros += width * height
            else:
                cells += width * height
                count += 1
        return {"cell_area": cells, "macro_area": macros, "cells": count, "unknown": sorted(unknown)}


def scan_twin(master):
    """DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same flavour."""
    match = re.match(r"DFF([HL])QN(x\d)(_ASAP7_75t_\w+)$", master)
    return f"SDF{match.group(1)}{match.group(2)}{match.group(3)}" if match else master


def _range(high, low):
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return range(low, high + step, step) if high >= low else range(low, high - 1, -1)


def outline_path():
    return Path(os.environ.get("OUTLINE", ROOT / "flow" / "outline.json"))


def load_outline():
    return json.loads(outline_path().read_text())
