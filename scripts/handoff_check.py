#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : reads every file of a hand-off folder back
# ============================================================================
"""Opens each file of one revision's hand-off folder in the tool that uses it.

Usage: handoff_check.py --router CMD --platform DIR [--threads N] [--logs DIR] FOLDER
"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("femc_bank", "femc_port", "femc")
PARTITIONS = {"femc_bank": 4, "femc_port": 1}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FILES = ["{0}.gds", "{0}.v", "{0}.lef"] + [f"{{0}}_{corner}.lib" for corner in CORNERS] \
    + [f"{{0}}_{corner}.spef" for corner in CORNERS] + [f"{{0}}_{mode}.sdc" for mode in MODES]
TOP_LAYER = {"femc_bank": "M6", "femc_port": "M6", "femc": "M7"}

# Netlist sessions: every corner in func, and the slow corner in shift
NETLIST_RUNS = [(corner, "func") for corner in CORNERS] + [("SS", "shift")]

# Rails overhang the outline by 23 nm at the top and bottom edges.
EDGE_TOLERANCE_UM = 0.05

failed = 0


def check(item, passed, detail=""):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} {item}{': ' + detail if detail else ''}", flush=True)
    failed += 0 if passed else 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def check_manifest(folder):
    manifest = folder / "manifest.rst"
    if not manifest.is_file():
        check("manifest.rst", False, "missing")
        return
    listed = {}
    for line in manifest.read_text().splitlines():
        match = re.match(r"``([^`]+)``\s.*\s([0-9a-f]{16})\s*$", line)
        if match:
            listed[match.group(1)] = match.group(2)
    for level in LEVELS:
        for pattern in FILES:
            name = pattern.format(level)
            path = folder / level / name
            if name not in listed:
                check(f"manifest: {level}/{name}", False, "not listed")
            elif not path.is_file():
                check(f"manifest: {level}/{name}", False, "listed but missing")
            else:
                digest = sha256(path)[:16]
                check(f"manifest: {level}/{name}", digest == listed[name],
                      "" if digest == listed[name] else f"SHA-256 {digest}, manifest {listed[name]}")


# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------
def scan_en_tie(line):
    match = re.search(r"\[WARNING STA-3793\] .*: (.*)\.$", line)
    return bool(match) and all(re.fullmatch(r"u_(bank[0-3]|port)/scan_en", pin.strip())
                               for pin in match.group(1).split(","))


def router_session(args, level, folder, logs, name, settings):
    """Runs flow/handoff_check.tcl; returns its PASS, FAIL and FIGURE lines and slacks."""
    level_dir = folder / level
    blocks = [folder / block / f"{block}.lef" for block in PARTITIONS] if level == "femc" else []
    block_libs = [folder / block / f"{block}_SS.lib" for block in PARTITIONS] if level == "femc" else []
    env = dict(os.environ, LEVEL=level, BUILD_DIR=str(level_dir), FLOW_DIR=str(ROOT / "flow"),
               PLATFORM_DIR=args.platform, THREADS=str(args.threads), TOP_LAYER=TOP_LAYER[level],
               HANDOFF_DIR=str(level_dir), BLOCK_LEFS=" ".join(map(str, blocks)),
               BLOCK_LIBS=" ".join(map(str, block_libs)), **settings)
    log = logs / f"{level}_{name}.log"
    command = shlex.split(args.router) + [str(ROOT / "flow" / "handoff_check.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=env, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    text = log.read_text()
    session = f"{level} {name}"
    check(f"{session}: session ends with 0", code == 0, f"exit {code}, {log}")
    # The sessions read only the project's own hand-off files, so any warning
    # or error is a fault of those files, but for one. The partitions' views
    # are written with scan_en free, so a mode's constant on scan_en stops at
    # their pins at the top.
    faults = [line for line in text.splitlines() if re.search(r"\[(WARNING|ERROR)\b|^Error:", line)
              and not (level == "femc" and scan_en_tie(line))]
    kinds = {}
    for line in faults:
        kind = re.search(r"\[(?:WARNING|ERROR) (\S+)\]", line)
        kinds[kind.group(1) if kind else "Error"] = kinds.get(kind.group(1) if kind else "Error", 0) + 1
    check(f"{session}: no warning or error", not faults,
          ", ".join(f"{count} {kind}" for kind, count in kinds.items()) + (f"; first: {faults[0]}" if faults else ""))
    for line in text.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            item, _, detail = line[5:].partition(": ")
            check(f"{session}: {item}", line.startswith("PASS"), detail)
    figures = [line[7:] for line in text.splitlines() if line.startswith("FIGURE ")]
    slacks = dict(re.findall(r"^worst slack (max|min) (\S+)", text, re.M))
    return text, figures, slacks


def check_level_sessions(args, level, folder, logs):
    size = None
    for corner in CORNERS:
        text, figures, _ = router_session(args, level, folder, logs, f"views_{corner}",
                                          {"CHECK": "views", "CORNER": corner})
        for item in (f"{level}.lef: macro {level}", f"{level}_{corner}.lib: pins as in the abstract"):
            reported = re.search(rf"^(PASS|FAIL) {re.escape(item)}", text, re.M)
            check(f"{level} views_{corner}: {item} reported", bool(reported))
        for figure in figures:
            match = re.match(rf"{level}\.lef size (\S+) (\S+)$", figure)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
    timing = {}
    for corner, mode in NETLIST_RUNS:
        text, _, slacks = router_session(args, level, folder, logs, f"netlist_{corner}_{mode}",
                                         {"CHECK": "netlist", "CORNER": corner, "MODE": mode})
        reported = re.search(rf"^(PASS|FAIL) {level}\.v: linked at {corner}", text, re.M)
        check(f"{level} netlist_{corner}_{mode}: {level}.v: linked reported", bool(reported))
        numbers = {kind: slacks.get(kind, "") for kind in ("max", "min")}
        timed = all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in numbers.values())
        check(f"{level} netlist_{corner}_{mode}: worst slacks", timed,
              f"setup {numbers['max'] or 'none'} ps, hold {numbers['min'] or 'none'} ps")
        timing[(corner, mode)] = numbers
    return size, timing


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def cell_signature(layout, cell):
    """Shapes of the cell itself on each layer and its child instances by cell."""
    shapes = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()}
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return {layer: count for layer, count in shapes.items() if count}, children


def check_gds(level, folder, size, signatures):
    path = folder / level / f"{level}.gds"
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        check(f"{level}.gds: KLayout reads it", False, str(error).splitlines()[0])
        return
    check(f"{level}.gds: KLayout reads it", True, f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
    tops = [cell.name for cell in layout.top_cells()]
    check(f"{level}.gds: one top cell, {level}", tops == [level], f"top cells {tops[:5]}")
    if level not in [cell.name for cell in layout.each_cell()]:
        return
    top = layout.cell(level)

    # Labels have no extent in the mask, and some of the kit's cells carry
    # one outside their boundary (OA332x1's VSS text, 46 nm below it).
    box = klayout.db.Box()
    for index in layout.layer_indexes():
        box += klayout.db.Region(top.begin_shapes_rec(index)).bbox()
    box = box.to_dtype(layout.dbu)
    if size is None:
        check(f"{level}.gds: extent of its shapes within the abstract's outline", False, "no outline from the abstract")
    else:
        width, height = size
        inside = (box.left >= -EDGE_TOLERANCE_UM and box.bottom >= -EDGE_TOLERANCE_UM
                  and box.right <= width + EDGE_TOLERANCE_UM and box.top <= height + EDGE_TOLERANCE_UM)
        filled = box.width() >= 0.99 * width and box.height() >= 0.99 * height
        check(f"{level}.gds: extent of its shapes within the abstract's outline", inside and filled,
              f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) against {width:.3f} x {height:.3f} um")
    own_shapes, children = cell_signature(layout, top)
    check(f"{level}.gds: shapes and cells placed", sum(own_shapes.values()) > 0 and sum(children.values()) > 0,
          f"{sum(own_shapes.values())} shapes of its own, {sum(children.values())} instances")
    if level in PARTITIONS:
        signatures[level] = cell_signature(layout, top)
        return
    for block, count in PARTITIONS.items():
        check(f"{level}.gds: {count} of {block}", children.get(block, 0) == count, f"{children.get(block, 0)} placed")
        if block not in [cell.name for cell in layout.each_cell()]:
            continue
        merged = cell_signature(layout, layout.cell(block))
        same = block in signatures and merged == signatures[block]
        check(f"{level}.gds: {block} as in {block}.gds", same,
              "shapes by layer and instances by cell compared" if same else "the merged partition differs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command that runs a router script")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--logs", type=Path)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    folder = args.folder
    if not folder.is_dir():
        check(f"{folder}", False, "no such folder")
        sys.exit(1)
    logs = args.logs or folder.parent / "check" / folder.name
    logs.mkdir(parents=True, exist_ok=True)

    check_manifest(folder)
    signatures = {}
    for level in LEVELS:
        missing = [pattern.format(level) for pattern in FILES if not (folder / level / pattern.format(level)).is_file()]
        if missing:
            check(f"{level}: files present", False, f"missing {', '.join(missing)}")
            continue
        size, timing = check_level_sessions(args, level, folder, logs)
        for (corner, mode), numbers in timing.items():
            print(f"FIGURE {level} {mode} {corner}: setup {numbers['max']} ps, hold {numbers['min']} ps")
        check_gds(level, folder, size, signatures)

    print(f"handoff_check: {folder}: {'FAIL' if failed else 'PASS'} ({failed} items failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
