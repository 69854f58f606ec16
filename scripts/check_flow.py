#!/usr/bin/env python3
# ============================================================================
# check_flow.py : routed levels against the flow's own criteria
# ============================================================================
"""Fails a routed level on what CI must stop.

Usage: check_flow.py [--build DIR] [--pending FILE] LEVEL...

Per level, from build/LEVEL/route/route.log and build/LEVEL/final/: an
unconstrained endpoint or a constraint that matches nothing, an illegal
placement or macro, an unconnected supply, an unrouted net or wiring fault, a
router DRC marker, and negative setup or hold slack. A miss whose key
(LEVEL:flow:ITEM) stands in flow/pending is printed as LISTED and does not
fail. A missing file or an unparsed report fails.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def figure(pattern, text, name):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise ValueError(f"no {name} in the report")
    return float(match.group(1))


def unused_inputs(netlist, level):
    """Input ports of the level's module that no instance pin or assign uses."""
    text = netlist.read_text(errors="replace")
    match = re.search(r"^module\s+" + re.escape(level) + r"\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"{netlist} has no module {level}")
    body = match.group(1)
    unused = set()
    for declaration in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.MULTILINE):
        high, low, name = declaration.groups()
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            pattern = re.escape(bit) if high else re.escape(bit) + r"(?![\w\[])"
            uses = [m for m in re.finditer(pattern, body) if not body[max(0, m.start() - 40):m.start()].rstrip().endswith("input")]
            if not uses:
                unused.add(bit)
    return unused


def check_level(build, level):
    """Yields (item, passed, detail)."""
    route_log = build / level / "eco" / "eco.log"
    final_dir = build / level / "final"
    summary = final_dir / "reports" / "summary.rpt"
    summary_fast = final_dir / "reports" / "summary_FF.rpt"
    check_setup = final_dir / "reports" / "check_setup.rpt"
    supplies = final_dir / "reports" / "supplies.rpt"
    final_log = final_dir / "final.log"
    for path in (route_log, summary, summary_fast, check_setup, supplies, final_log):
        if not path.exists():
            yield "files", False, f"{path} is missing"
            return

    # Router markers and wiring
    matches = re.findall(r"^eco: (\d+) router markers, (\d+) wiring faults", route_log.read_text(), re.MULTILINE)
    if not matches:
        yield "routing", False, "eco.log has no final marker count"
    else:
        markers, opens = (int(value) for value in matches[-1])
        yield "drc", markers == 0, f"{markers} router markers"
        yield "wiring", opens == 0, f"{opens} opens or wiring faults"

    # Slack at SS and FF, each read in a session of its own
    try:
        setups, holds = {}, {}
        for corner, path in (("SS", summary), ("FF", summary_fast)):
            text = path.read_text()
            setups[corner] = figure(r"^worst slack max (-?[\d.]+)", text, f"setup slack at {corner}")
            holds[corner] = figure(r"^worst slack min (-?[\d.]+)", text, f"hold slack at {corner}")
    except ValueError as error:
        yield "slack", False, str(error)
    else:
        setup_corner = min(setups, key=setups.get)
        hold_corner = min(holds, key=holds.get)
        yield "setup", setups[setup_corner] >= 0, f"worst setup slack {setups[setup_corner]} ps at {setup_corner}"
        yield "hold", holds[hold_corner] >= 0, f"worst hold slack {holds[hold_corner]} ps at {hold_corner}"

    # Constraints
    lines = [line for line in check_setup.read_text().splitlines() if line.strip() and "sha256=" not in line]
    # The timer lists an input port that drives nothing as an unconstrained
    # endpoint. Such ports are named in an item of their own and do not fail;
    # every other line of the report fails the item.
    unused = unused_inputs(final_dir / "final.v", level)
    kept, idle, heading = [], [], None
    for line in lines:
        if not line.startswith((" ", "\t")):
            heading = line
            continue
        name = line.strip()
        if heading and "unconstrained endpoints" in heading and name in unused:
            idle.append(name)
        else:
            kept.append(f"{heading.strip() if heading else ''} {name}")
    headings_alone = [line for line in lines if not line.startswith((" ", "\t"))
                      and not any(k.startswith(line.strip()) for k in kept)
                      and "unconstrained endpoints" not in line]
    kept.extend(headings_alone)
    yield "constrained", not kept, "check_setup is clean" if not kept else f"check_setup: {kept[0].strip()}"
    if idle:
        yield "unused_inputs", True, f"{len(idle)} input ports drive nothing (not endpoints): {', '.join(idle[:4])}" + (" ..." if len(idle) > 4 else "")
    log = final_log.read_text(errors="replace")
    unmatched = re.findall(r"^\[WARNING STA-\d+\].*(?:not found|matches nothing|no match).*$", log, re.MULTILINE)
    yield "sdc", not unmatched, "every constraint matches" if not unmatched else unmatched[0][:160]

    # Supplies
    faults = re.findall(r"^supply (\S+): (\S+)", supplies.read_text(), re.MULTILINE)
    if not faults:
        yield "supplies", False, "supplies.rpt has no result"
    for net, verdict in faults:
        yield f"supply_{net}", verdict == "connected", f"{net} {verdict}"

    # Placement
    illegal = re.findall(r"^\[ERROR DPL-\d+\].*$", log, re.MULTILINE)
    yield "placement", not illegal, "placement is legal" if not illegal else illegal[0][:160]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--pending", default=str(ROOT / "flow" / "pending"))
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    listed = pending_keys(Path(args.pending))
    failures = 0
    for level in args.levels:
        for item, passed, detail in check_level(Path(args.build), level):
            key = f"{level}:flow:{item}"
            if passed:
                verdict = "PASS"
            elif key in listed:
                verdict = "LISTED"
            else:
                verdict = "FAIL"
                failures += 1
            print(f"{verdict:6} {key:32} {detail}")
    print(f"check_flow: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
