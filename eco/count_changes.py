#!/usr/bin/env python3
# ============================================================================
# count_changes.py : cells an ECO changed in a slice
# ============================================================================
"""Counts the cells that an ECO added, moved, removed, resized or renamed.

Usage: count_changes.py BASE.def ECO.def [--limit N]

A cell that changed its name but stands at the same place counts as
renamed, and as resized too if its master changed. Fillers and tap cells
are left out, because the ECO places its fillers again. Cells rewired in
place and rerouted nets are listed but not counted. The exit status is 1
above the limit and 2 on an input that cannot be read.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

LEFT_OUT = re.compile(r"^(FILLER|TAPCELL)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def fail(message):
    print(f"count_changes: {message}", file=sys.stderr)
    sys.exit(2)


def statements(lines, path):
    """DEF statements of one section, each joined onto one line."""
    text = []
    for number, line in lines:
        if line.startswith("END "):
            if text:
                fail(f"{path}:{number}: statement not closed before {line.strip()}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"{path}: section not closed")


def read_def(path):
    cells, pins, wiring = {}, defaultdict(set), {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    lines = enumerate(handle, 1)
    seen = set()
    for number, line in lines:
        if line.startswith("COMPONENTS "):
            seen.add("COMPONENTS")
            for text in statements(lines, path):
                fields = text.split()
                if len(fields) < 3 or fields[0] != "-":
                    fail(f"{path}: unparsed component: {text[:80]}")
                name, master = fields[1], fields[2]
                if LEFT_OUT.match(master):
                    continue
                place = PLACEMENT.search(text)
                cells[name] = (master, place.groups() if place else ("UNPLACED",))
        elif line.startswith("NETS "):
            seen.add("NETS")
            for text in statements(lines, path):
                if not text.startswith("- "):
                    fail(f"{path}: unparsed net: {text[:80]}")
                head, _, routing = text.partition("+ ROUTED")
                name = head.split()[1]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]):
                    if instance != "PIN":
                        pins[instance].add((pin, name))
                wiring[name] = hashlib.sha1(routing.encode()).hexdigest()
    handle.close()
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            fail(f"{path}: no {section} section")
    return cells, pins, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=int, default=300)
    options = parser.parse_args()

    base_cells, base_pins, base_wiring = read_def(options.base)
    eco_cells, eco_pins, eco_wiring = read_def(options.eco)

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    renamed = []
    by_place = defaultdict(list)
    for name in removed:
        by_place[base_cells[name][1]].append(name)
    for name in list(added):
        if eco_cells[name][1][0] != "UNPLACED" and by_place.get(eco_cells[name][1]):
            renamed.append((by_place[eco_cells[name][1]].pop(), name))
            added.remove(name)
    removed = sorted(set(removed) - {old for old, _ in renamed})

    moved, resized, rewired = [], [], []
    for old, new in renamed:
        if base_cells[old][0] != eco_cells[new][0]:
            resized.append(new)
    for name in sorted(set(base_cells) & set(eco_cells)):
        (base_master, base_place), (eco_master, eco_place) = base_cells[name], eco_cells[name]
        if base_master != eco_master:
            resized.append(name)
        if base_place != eco_place:
            moved.append(name)
        if base_master == eco_master and base_place == eco_place and base_pins[name] != eco_pins[name]:
            rewired.append(name)
    rerouted = sorted(name for name in eco_wiring if base_wiring.get(name) != eco_wiring[name])

    counted = set(added) | set(removed) | set(moved) | set(resized) | {new for _, new in renamed}
    rows = [
        ("added", len(added)), ("moved", len(moved)), ("removed", len(removed)),
        ("resized", len(resized)), ("renamed", len(renamed)), ("counted", len(counted)),
        ("rewired in place", len(rewired)), ("nets rerouted", len(rerouted)),
    ]
    print(f"cells changed by the ECO ({options.base} -> {options.eco})")
    for label, value in rows:
        print(f"  {label:<18} {value:>6}")
    for label, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
        for name in names:
            print(f"{label} {name}")
    for old, new in renamed:
        print(f"renamed {old} {new}")
    for name in rewired:
        print(f"rewired {name}")
    for name in rerouted:
        print(f"rerouted {name}")

    if len(counted) > options.limit:
        print(f"FAIL {len(counted)} cells added, moved, removed, resized or renamed, over the limit of {options.limit}")
        sys.exit(1)
    print(f"PASS {len(counted)} cells added, moved, removed, resized or renamed, within the limit of {options.limit}")


if __name__ == "__main__":
    main()
