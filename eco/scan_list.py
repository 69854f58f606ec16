#!/usr/bin/env python3
# ============================================================================
# scan_list.py : scan chain list of the ECO netlist
# ============================================================================
"""Writes the scan chain list of the ECO netlist, traced from its scan ports.

Usage: scan_list.py --base BASE_PLACE_DIR --eco ECO_FINAL_DIR [--level femc_bank]

The traced chains may differ from the base list, under the names of the
ECO's renamed.tsv, only by flops that the base list lacks.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF([HL])")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    sys.exit(f"scan_list: {message}")


def plain(name):
    """Name without the netlist's escapes."""
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, level):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{level}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path}: module {level} not found")
    body = match.group(1)
    cells = {}
    loads = defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell in pattern.finditer(body):
        master, name, connections = cell.group(1), plain(cell.group(2).strip()), cell.group(3)
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = plain(pin.group(2).strip())
            if net:
                pins[pin.group(1)] = net
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads[net].append((name, pin))
    assigns = dict((plain(left.strip()), plain(right.strip()))
                   for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return cells, loads, assigns


def next_stage(net, cells, loads, assigns, chain):
    """SI pin or scan_out port reached from a net through buffers and inverter pairs."""
    found, seen, queue = [], set(), [(net, 0)]
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        ports = [port for port, source in assigns.items() if source == net] + [net]
        for port in ports:
            if re.fullmatch(rf"scan_out\[{chain}\]", port):
                found.append(("port", port, inverted))
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(master):
                queue.append((cells[name][1]["Y"], inverted))
            elif pin == "A" and INVERTER.match(master):
                queue.append((cells[name][1]["Y"], 1 - inverted))
    if len(found) != 1:
        fail(f"chain {chain}: {len(found)} next stages after net {net}: {found}")
    kind, name, inverted = found[0]
    if inverted:
        fail(f"chain {chain}: the path to {name} inverts")
    return kind, name


def trace(chain, cells, loads, assigns):
    stages = []
    kind, name = next_stage(f"scan_in[{chain}]", cells, loads, assigns, chain)
    while kind == "flop":
        if name in stages:
            fail(f"chain {chain}: loop at {name}")
        stages.append(name)
        kind, name = next_stage(cells[name][1]["QN"], cells, loads, assigns, chain)
    return stages


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base level's place folder (chains.txt, scan_flops.tsv)")
    parser.add_argument("--eco", required=True, help="ECO final folder (final.v, renamed.tsv)")
    parser.add_argument("--level", default="femc_bank")
    options = parser.parse_args()
    base, eco = Path(options.base), Path(options.eco)

    # Base list and flop table, with the ECO's new names
    renames = {}
    with open(eco / "renamed.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            renames[row["base"]] = row["eco"]
    base_chains, current = {}, None
    for line in open(base / "chains.txt"):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain":
            current = (int(fields[1]), fields[2])
            base_chains[current] = []
        else:
            base_chains[current].append(renames.get(fields[1], fields[1]))
    with open(base / "scan_flops.tsv") as handle:
        flops = [row for row in csv.DictReader(handle, delimiter="\t")]
    for row in flops:
        row["instance"] = renames.get(row["instance"], row["instance"])
    listed = {plain(row["instance"]): row["instance"] for row in flops}

    # Chains of the netlist
    cells, loads, assigns = read_netlist(eco / "final.v", options.level)
    traced = {}
    for number, clock in sorted(base_chains):
        stages = trace(number, cells, loads, assigns)
        missing = [name for name in stages if name not in listed]
        if missing:
            fail(f"chain {number}: flops without a clock edge in the table: {missing[:5]}")
        traced[number, clock] = [listed[name] for name in stages]

    # Differences from the base list: added flops only
    status = 0
    for key, stages in traced.items():
        before = base_chains[key]
        kept = [name for name in stages if name in set(before)]
        if kept != before:
            print(f"scan_list: chain {key[0]} lost or reordered base stages")
            status = 1
        added = len(stages) - len(kept)
        print(f"scan_list: chain {key[0]} {len(stages)} stages ({len(before)} in the base list, {added} added)")
    if status:
        sys.exit(status)

    with open(eco / "chains.txt", "w") as handle:
        handle.write("# generated by eco/scan_list.py from the ECO netlist; scan_in[chain] feeds the first flop, "
                     "scan_out[chain] reads the last.\n")
        handle.write("# Every SDFH/SDFL stage drives SI of the next from QN, so each stage inverts the shifted bit.\n")
        for (number, clock), stages in sorted(traced.items()):
            handle.write(f"chain {number} {clock} {len(stages)}\n")
            for position, name in enumerate(stages):
                handle.write(f"  {position} {name}\n")
    with open(eco / "scan_flops.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance", "x", "y", "domain", "edge"], delimiter="\t",
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(flops)


if __name__ == "__main__":
    main()
