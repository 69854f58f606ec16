#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of standard cells in a netlist or DEF
# ============================================================================
"""Counts standard cells by threshold flavour and fails above the SLVT limit.

Usage: vt_share.py [--limit PERCENT] FILE...   (structural Verilog or DEF)
"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    text = open(path).read()
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    failed = False
    for path in options.files:
        counts = Counter()
        for master in masters(path):
            if master.startswith(PHYSICAL):
                continue
            for suffix, flavour in FLAVOURS.items():
                if master.endswith(suffix):
                    counts[flavour] += 1
                    break
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        detail = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("RVT", "LVT", "SLVT", "SRAM") if counts[flavour])
        print(f"{verdict} {path}: SLVT {share:.1f}% of {total} cells (limit {options.limit:.0f}%; {detail})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
