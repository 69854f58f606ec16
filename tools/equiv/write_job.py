#!/usr/bin/env python3
# ============================================================================
# write_job.py : eqcheck job file for one level
# ============================================================================

import argparse
import glob
import os


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--golden-x", default="free")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("job")
    args = parser.parse_args()

    # Slow-corner cells of every threshold flavour, then the register files
    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            if len(found) != 1:
                raise SystemExit(f"write_job: expected one {group} {flavour} SS library, found {len(found)}")
            libraries.append(found[0])
    for macro in ("fakeregfile_128x64", "fakeregfile_64x64"):
        path = os.path.join(lib_dir, f"{macro}.lib")
        if not os.path.exists(path):
            raise SystemExit(f"write_job: {path} is missing")
        libraries.append(path)

    clocks = args.clocks.split()
    with open(args.template) as handle:
        text = handle.read()
    text = text.format(
        reference=args.reference,
        boxes=args.reference + ".boxes",
        netlist=args.netlist,
        top=args.top,
        libraries=quoted(libraries),
        clocks=quoted(clocks),
        control_rule="on" if len(clocks) == 1 else "off",
        golden_x=args.golden_x,
        hints=args.hints,
        threads=args.threads,
        wall=args.wall,
        out=args.out,
    )
    with open(args.job, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
