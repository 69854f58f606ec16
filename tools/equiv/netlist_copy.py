#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : netlist copy for the equivalence check
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def strip_ports(text, top, ports):
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        fail(f"module {top} not found")
    names = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body_end = text.index("endmodule", module.end())
    body = text[module.end():body_end]

    # The last stage of each chain still drives the net, now a wire that
    # nothing outside reads.
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            fail(f"{count} output declarations of {port} in {top}")

    return text[:module.start()] + header + body + text[body_end:]


def swap_cell(text, instance, cell):
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else instance
    pattern = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)" + re.escape(escaped) + r"(\s*\()", re.M)
    matches = pattern.findall(text)
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {instance}")
    print(f"netlist_copy: {instance} {matches[0][1]} -> {cell}")
    return pattern.sub(lambda match: match.group(1) + cell + match.group(3) + escaped + match.group(4), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap", nargs=2, metavar=("INSTANCE", "CELL"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.remove_port:
        text = strip_ports(text, args.top, args.remove_port)
    if args.swap:
        text = swap_cell(text, *args.swap)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
