#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static drop of the levels against the split limit
# ============================================================================
"""Adds the static drop of the top and the worst partition on each rail.

Usage: ir_split.py [--reports DIR] [--report LEVEL=FILE]...
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAIL_LIMIT = 3.0
REGISTER_FILE_MW = 4.0
REGISTER_FILES = {"fakeregfile_128x64": 6, "fakeregfile_64x64": 1}
TOP = "femc"
PARTITIONS = ("femc_bank", "femc_port")

failed = 0


def check(item, passed, detail=""):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} {item}{': ' + detail if detail else ''}")
    failed += 0 if passed else 1


def share_of(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    return limits.get("limits", {}).get("ir_drop_pct")


def read_drops(level, path):
    """The level's figures, its ir_drop_pct and the drop of each rail in percent of the supply."""
    if not path.exists():
        check(f"{level}: sign-off report", False, f"{path} missing")
        return {}, None, {}
    report = json.loads(path.read_text())
    if report.get("top") != level:
        check(f"{level}: sign-off report", False, f"{path} is of {report.get('top')}")
        return {}, None, {}
    # Figures stand at the top of the report and under their check.
    figures = dict(report.get("figures", {}))
    for result in report.get("checks", {}).values():
        for name, value in result.get("figures", {}).items():
            figures.setdefault(name, value.get("value") if isinstance(value, dict) else value)
    ir = report.get("checks", {}).get("ir")
    figure = figures.get("ir_drop_pct")
    if ir is None or figure is None:
        check(f"{level}: ir_drop_pct", False, f"no ir check or figure in {path} (verdict {report.get('verdict')})")
        return figures, None, {}
    rails = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) %", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
        elif match:
            check(f"{level}: {item['name']}", False, f"no drop in '{item.get('text', '')}'")
    return figures, float(figure), rails


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", default=str(ROOT / "build" / "signoff"), help="folder of LEVEL/report.json")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE", help="a report in place of one level's")
    options = parser.parse_args()
    paths = {level: Path(options.reports) / level / "report.json" for level in (TOP, *PARTITIONS)}
    for entry in options.report:
        level, _, path = entry.partition("=")
        if level not in paths or not path:
            parser.error(f"--report {entry}: give LEVEL=FILE with LEVEL one of {', '.join(paths)}")
        paths[level] = Path(path)

    # Shares of the limit
    shares = {level: share_of(level) for level in paths}
    for level, share in shares.items():
        check(f"{level}: share in the limits", share is not None, f"{share}%")
    if None in shares.values():
        sys.exit(1)
    worst_pair = shares[TOP] + max(shares[level] for level in PARTITIONS)
    check("shares add up within the rail limit", worst_pair <= RAIL_LIMIT, f"{worst_pair:g}% (limit {RAIL_LIMIT:g}%)")

    # Register file power
    power = tomllib.loads((ROOT / "signoff" / "femc_bank.limits.toml").read_text()).get("power", {}).get("macro_mw", {})
    for master in REGISTER_FILES:
        check(f"femc_bank: {master} at {REGISTER_FILE_MW:g} mW", power.get(master) == REGISTER_FILE_MW,
              f"macro_mw {power.get(master)}")

    # Drop of each level
    drops = {}
    for level, path in paths.items():
        figures, figure, rails = read_drops(level, path)
        if level == "femc_bank" and figures:
            # The run must have drawn the register files' power that the
            # configuration names, on top of their own Liberty figure.
            least = REGISTER_FILE_MW * sum(REGISTER_FILES.values())
            macro = figures.get("macro_power_mw")
            check("femc_bank: register file power in the run", macro is not None and macro >= least,
                  f"macro_power_mw {macro:.4g} (at least {least:g})" if macro is not None else "no macro_power_mw")
        if figure is None:
            continue
        check(f"{level}: ir_drop_pct within its share", figure <= shares[level], f"{figure:.3g}% (share {shares[level]:g}%)")
        check(f"{level}: drop of each rail", {"VDD", "VSS"} <= rails.keys(),
              ", ".join(f"{rail} {value:.3g}%" for rail, value in sorted(rails.items())) or "none")
        drops[level] = rails

    # Top and worst partition together
    for rail in ("VDD", "VSS"):
        known = [level for level in paths if rail in drops.get(level, {})]
        if len(known) < len(paths):
            check(f"{rail}: top and worst partition", False, f"no figure from {sorted(set(paths) - set(known))}")
            continue
        worst = max(PARTITIONS, key=lambda level: drops[level][rail])
        total = drops[TOP][rail] + drops[worst][rail]
        check(f"{rail}: top and worst partition", total <= RAIL_LIMIT,
              f"{drops[TOP][rail]:.3g}% + {drops[worst][rail]:.3g}% ({worst}) = {total:.3g}% (limit {RAIL_LIMIT:g}%)")

    print(f"{'PASS' if failed == 0 else 'FAIL'}: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
