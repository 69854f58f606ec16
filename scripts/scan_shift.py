#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift testbench inputs for one level
# ============================================================================
"""Writes the chain table, DUT binding and file list of the scan shift test.

Usage: scan_shift.py --level LEVEL [--stage place|final] [--build-root DIR] --out DIR
"""

import argparse
import csv
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Scan ports of the top fed by each partition instance: (first bit, instance, level)
TOP_PARTITIONS = [
    (0, "u_bank0", "femc_bank"),
    (8, "u_bank1", "femc_bank"),
    (16, "u_bank2", "femc_bank"),
    (24, "u_bank3", "femc_bank"),
    (32, "u_port", "femc_port"),
]
CHAIN_COUNT = {"femc_bank": 8, "femc_port": 4, "femc": 39}
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PROJECT_MODELS = ["rtl/models/ICGx2_ASAP7_75t_R.sv", "rtl/models/fakeregfile_128x64.sv",
                  "rtl/models/fakeregfile_64x64.sv"]
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s", re.M)


def fail(message):
    sys.exit(f"scan_shift: {message}")


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def read_chains(path):
    chains, current = {}, None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 4:
            current = {"clock": fields[2], "length": int(fields[3]), "stages": []}
            chains[int(fields[1])] = current
        elif current is not None and len(fields) == 2 and fields[0].isdigit():
            if int(fields[0]) != len(current["stages"]):
                fail(f"{path}:{number}: stage {fields[0]} out of order")
            current["stages"].append(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for chain, entry in chains.items():
        if len(entry["stages"]) != entry["length"]:
            fail(f"{path}: chain {chain} lists {len(entry['stages'])} stages, header says {entry['length']}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_edges(path):
    with open(path) as handle:
        return {row["instance"]: row["edge"] for row in csv.DictReader(handle, delimiter="\t")}


def stage_timing(stages, edges, source):
    """Cycles from scan_in to each stage's output, sampled before the next rising edge.

    A falling-edge stage catches data half a cycle after the rising edge that
    launched it, so it adds no cycle when it follows a rising-edge stage or
    scan_in, and one cycle when it follows another falling-edge stage.
    """
    cycle, after_fall, cycles = 0, False, []
    for name in stages:
        edge = edges.get(name)
        if edge not in ("H", "L"):
            fail(f"{source}: no clock edge listed for {name}")
        if edge == "H":
            cycle, after_fall = cycle + 1, False
        elif after_fall:
            cycle += 1
        else:
            after_fall = True
        cycles.append(cycle)
    return cycles


def netlist_name(chain_name):
    """Verilog reference for a chain list name (DEF escapes, flat hierarchy)."""
    plain = re.sub(r"\\(.)", r"\1", chain_name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


# ----------------------------------------------------------------------------
# Netlist ports and cells
# ----------------------------------------------------------------------------
def module_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{netlist}: module {module} not found")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def write_cells(netlists, kit_dir, path):
    """Kit models for every cell type used, with LVT and SLVT copies of the RVT models."""
    used = set()
    for netlist in netlists:
        used.update(CELL.findall(open(netlist).read()))
    # The project's clock gate model stands in for the kit's
    used.discard("ICGx2_ASAP7_75t_R")

    primitives, modules, licence = {}, {}, ""
    for name in KIT_FILES:
        source = kit_dir / name
        if not source.exists():
            fail(f"{source} missing")
        text = source.read_text()
        if not licence:
            licence = re.match(r"((?://[^\n]*\n)*)", text).group(1)
        for block in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(block.group(1), block.group(0))
        for block in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[block.group(1)] = block.group(0)

    lines = [licence, "// Derived at run time from the platform's cell models by scripts/scan_shift.py:",
             "// LVT and SLVT cells reuse the RVT functions.", "`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    missing = []
    for cell in sorted(used):
        base = re.fullmatch(r"(\w+)_ASAP7_75t_(?:R|L|SL)", cell).group(1)
        if base not in modules:
            missing.append(cell)
            continue
        body = re.sub(rf"^module\s+{base}_ASAP7_75t_R\b", f"module {cell}", modules[base], flags=re.M)
        lines += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        fail(f"no cell model for {', '.join(missing)}")
    path.write_text("\n".join(lines) + "\n")
    return len(used)


# ----------------------------------------------------------------------------
# Faults for the check's own test
# ----------------------------------------------------------------------------
def swap_scan_inputs(netlist, chain_list, first_chain, first, second_chain, second):
    """Swaps the SI nets of two stages.

    In one chain this cuts the stages between them out into a loop. Across two
    chains of equal length it crosses them, which only their different
    streams show.
    """
    listed = read_chains(chain_list)
    text = netlist.read_text()
    spans = []
    for chain, position in ((first_chain, first), (second_chain, second)):
        name = listed[chain]["stages"][position]
        reference = netlist_name(name).strip()
        instance = re.search(rf"^\s*\w+\s+{re.escape(reference)}\s+\(.*?\);", text, re.M | re.S)
        if not instance:
            fail(f"{netlist}: stage {name} not found")
        pin = re.search(r"\.SI\(([^()]*)\)", instance.group(0))
        spans.append((instance.start() + pin.start(1), instance.start() + pin.end(1), pin.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    netlist.write_text(text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:])
    print(f"scan_shift: fault: SI nets of chain {first_chain} stage {first} and chain {second_chain} "
          f"stage {second} swapped ({net_a}, {net_b})")


def drop_last_stage(chain_list, chain):
    """Shortens one chain of the list by its last stage."""
    lines = chain_list.read_text().splitlines(keepends=True)
    header = next(index for index, line in enumerate(lines) if re.match(rf"chain {chain} ", line))
    fields = lines[header].split()
    end = header + 1
    while end < len(lines) and not lines[end].startswith("chain "):
        end += 1
    lines[header] = f"chain {chain} {fields[2]} {int(fields[3]) - 1}\n"
    del lines[end - 1]
    chain_list.write_text("".join(lines))
    print(f"scan_shift: fault: chain {chain} listed with {int(fields[3]) - 1} stages")


def swap_listed_stages(chain_list, chain, first, second):
    """Swaps two stage names in the list, so the list disagrees with the netlist's order."""
    lines = chain_list.read_text().splitlines(keepends=True)
    header = next(index for index, line in enumerate(lines) if re.match(rf"chain {chain} ", line))
    rows = [header + 1 + first, header + 1 + second]
    names = [lines[row].split()[1] for row in rows]
    lines[rows[0]] = f"  {first} {names[1]}\n"
    lines[rows[1]] = f"  {second} {names[0]}\n"
    chain_list.write_text("".join(lines))
    print(f"scan_shift: fault: chain {chain} stages {first} and {second} swapped in the list")


# ----------------------------------------------------------------------------
# Testbench includes
# ----------------------------------------------------------------------------
def write_chain_table(chains, path):
    count = len(chains)
    lengths = [entry["length"] for entry in chains]
    lines = [
        "// generated by scripts/scan_shift.py from the flow's chain lists",
        f"localparam int CHAINS  = {count};",
        f"localparam int LONGEST = {max(entry['latency'] for entry in chains)};",
        "localparam int LENGTH  [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
        "localparam int LATENCY [CHAINS] = '{" + ", ".join(str(entry["latency"]) for entry in chains) + "};",
        "localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(value % 2) for value in lengths) + "};",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_dut(level, ports, clocks, path):
    lines = ["// generated by scripts/scan_shift.py from the netlist's ports", f"{level} dut ("]
    bindings = []
    for direction, width, name in ports:
        if direction != "input":
            if name == "scan_out":
                bindings.append(f"    .{name:<16} (scan_out)")
            continue
        if name in clocks:
            value = "clock"
        elif name == "scan_en":
            value = "scan_en"
        elif name == "scan_in":
            value = "scan_in"
        elif name.endswith("rst_n"):
            value = "reset_n"
        else:
            value = "'x" if width else "1'bx"
        bindings.append(f"    .{name:<16} ({value})")
    missing = {"scan_in", "scan_out", "scan_en"} | set(clocks)
    missing -= {name for _, _, name in ports}
    if missing:
        fail(f"{level} netlist has no port {', '.join(sorted(missing))}")
    lines.append(",\n".join(bindings))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def write_probes(chains, path):
    lines = ["// generated by scripts/scan_shift.py: every stage of the chain lists",
             "task automatic probe_stages(input int cycle);"]
    for index, entry in enumerate(chains):
        for position, (reference, cycles) in enumerate(zip(entry["references"], entry["timing"])):
            lines.append(f"    check_stage({index}, {position}, {cycles}, dut.{reference}.QN, cycle);")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(CHAIN_COUNT))
    parser.add_argument("--stage", default="final", choices=["place", "final"])
    parser.add_argument("--build-root", default=str(ROOT / "build"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap-si", nargs=4, type=int, metavar=("CHAIN", "STAGE", "CHAIN", "STAGE"),
                        help="fault: swap the SI nets of two stages in the netlist copy")
    parser.add_argument("--drop-stage", type=int, metavar="CHAIN",
                        help="fault: list one chain a stage short")
    parser.add_argument("--swap-listed", nargs=3, type=int, metavar=("CHAIN", "STAGE", "STAGE"),
                        help="fault: swap two stage names in the chain list copy")
    options = parser.parse_args()

    build = Path(options.build_root)
    out = Path(os.path.abspath(options.out))
    inputs = out / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

    # Copies of the flow's outputs, which it rewrites while it runs
    levels = [options.level] + (sorted({level for _, _, level in TOP_PARTITIONS}) if options.level == "femc" else [])
    copies = {}
    for level in levels:
        stage = build / level / options.stage
        listing = stage if (stage / "chains.txt").exists() else build / level / "place"
        sources = {
            "netlist": stage / f"{options.stage}.v",
            "chains": listing / "chains.txt",
            "edges": listing / "scan_flops.tsv",
        }
        for kind, source in sources.items():
            if not source.exists():
                fail(f"{source} missing")
        if sources["chains"].stat().st_mtime > sources["netlist"].stat().st_mtime:
            print(f"scan_shift: note: {sources['chains']} is newer than {sources['netlist']}")
        for kind, source in sources.items():
            target = inputs / level / source.name
            target.parent.mkdir(exist_ok=True)
            shutil.copyfile(source, target)
            copies[level, kind] = target

    # Faults, on this level's own copies only
    if options.swap_si:
        swap_scan_inputs(copies[options.level, "netlist"], copies[options.level, "chains"], *options.swap_si)
    if options.drop_stage is not None:
        drop_last_stage(copies[options.level, "chains"], options.drop_stage)
    if options.swap_listed:
        swap_listed_stages(copies[options.level, "chains"], *options.swap_listed)

    # Chains seen at this level's scan ports
    def level_chains(level, prefix):
        listed = read_chains(copies[level, "chains"])
        edges = read_edges(copies[level, "edges"])
        result = {}
        for number, entry in listed.items():
            timing = stage_timing(entry["stages"], edges, copies[level, "chains"])
            result[number] = {
                "length": entry["length"],
                "latency": timing[-1],
                "timing": timing,
                "clock": entry["clock"],
                "references": [prefix + netlist_name(name) for name in entry["stages"]],
            }
        return result

    chains = level_chains(options.level, "")
    if options.level == "femc":
        for first, instance, level in TOP_PARTITIONS:
            for number, entry in level_chains(level, instance + ".").items():
                if first + number in chains:
                    fail(f"scan bit {first + number} listed twice")
                chains[first + number] = entry
    expected = CHAIN_COUNT[options.level]
    if sorted(chains) != list(range(expected)):
        fail(f"{options.level}: chains {sorted(chains)} do not cover scan bits 0 to {expected - 1}")
    table = [chains[number] for number in range(expected)]

    own_clocks = {entry["clock"] for entry in read_chains(copies[options.level, "chains"]).values()}
    ports = module_ports(copies[options.level, "netlist"], options.level)

    write_chain_table(table, out / "scan_chains.svh")
    write_dut(options.level, ports, own_clocks, out / "scan_dut.svh")
    write_probes(table, out / "scan_probes.svh")
    netlists = [copies[level, "netlist"] for level in levels]
    cell_types = write_cells(netlists, kit_dir, out / "cells.v")

    files = [str(out / "cells.v")] + [str(ROOT / model) for model in PROJECT_MODELS]
    files += [str(path) for path in reversed(netlists)]
    files += [f"+incdir+{out}", str(ROOT / "tb/scan/scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")

    stages = sum(entry["length"] for entry in table)
    print(f"scan_shift: {options.level} {options.stage}: {len(table)} chains, {stages} stages, "
          f"longest {max(entry['latency'] for entry in table)} cycles, {cell_types} cell types")


if __name__ == "__main__":
    main()
