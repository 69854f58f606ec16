#!/usr/bin/env python3
# ============================================================================
# outline.py : die and partition outlines from synthesized area
# ============================================================================
"""Writes flow/outline.json from the synthesized netlists of the three levels,
or with --frozen from the synthesized areas that the outline already holds.

Usage: outline.py BANK_NETLIST PORT_NETLIST TOP_NETLIST
       outline.py --frozen
"""

import json
import sys
from pathlib import Path

import design_data as data

UTILIZATION = 0.60
CHANNEL = 8.64
# Only the straight wires between the port unit's east pins and the slices'
# west pins cross the channel east of the port unit, beside one M6 strap pair
# of the top's grid, so it is narrower and the port unit takes the rest.
PORT_CHANNEL = 6.48
MARGIN = 2.16
NOTCH = 30.0
KEEP_OUT = 30.0
SLICES = 4


def plan(synthesized):
    # Areas at the target utilization; the notch is no placement area
    bank = synthesized["femc_bank"]
    bank_area = (bank["cell_area"] + bank["macro_area"]) / UTILIZATION + NOTCH * NOTCH
    port_area = synthesized["femc_port"]["cell_area"] / UTILIZATION
    strip_area = synthesized["femc"]["cell_area"] / UTILIZATION

    # Smallest square die that holds the port column, four slices and the
    # strip; the strip keeps what it needs and the slices take the rounding.
    side = data.snap((SLICES * bank_area + port_area + strip_area) ** 0.5, data.GRID_Y)
    while True:
        inner = side - 2 * MARGIN
        port_width = data.snap(port_area / inner, data.GRID_X)
        bank_width = round(inner - CHANNEL - port_width, 4)
        strip_height = data.snap(strip_area / bank_width, data.GRID_Y)
        bank_height = data.snap((inner - strip_height) / SLICES - CHANNEL, data.GRID_Y, up=False)
        if bank_width > 0 and bank_width * bank_height >= bank_area:
            break
        side = round(side + data.GRID_Y, 4)
    strip_height = round(inner - SLICES * (bank_height + CHANNEL), 4)
    port_width = round(port_width + CHANNEL - PORT_CHANNEL, 4)

    slice_x = round(MARGIN + port_width + PORT_CHANNEL, 4)
    outline = {
        "generated_by": "flow/outline.py",
        "utilization": UTILIZATION,
        "die": [0.0, 0.0, side, side],
        "margin": MARGIN,
        "channel": CHANNEL,
        "port_channel": PORT_CHANNEL,
        "keep_out": [round(side - KEEP_OUT, 4), 0.0, side, KEEP_OUT],
        "femc_bank": {"width": bank_width, "height": bank_height, "notch": NOTCH},
        "femc_port": {"width": port_width, "height": round(inner, 4)},
        "strip": [slice_x, round(MARGIN + SLICES * (bank_height + CHANNEL), 4), round(side - MARGIN, 4), round(side - MARGIN, 4)],
        "instances": {"u_port": [MARGIN, MARGIN]},
        "synthesized": synthesized,
    }
    for index in range(SLICES):
        outline["instances"][f"u_bank{index}"] = [slice_x, round(MARGIN + index * (bank_height + CHANNEL), 4)]
    return outline


def main():
    if sys.argv[1:] == ["--frozen"]:
        outline = plan(json.loads(data.outline_path().read_text())["synthesized"])
        write(outline)
        return
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sizes = data.platform_sizes()
    synthesized = {}
    for level, path in zip(("femc_bank", "femc_port", "femc"), sys.argv[1:]):
        # Flops count at their scan size, since they are swapped before placement
        figures = data.Netlist(path).area(sizes, scan=True)
        unknown = [name for name in figures["unknown"] if name not in ("femc_bank", "femc_port")]
        if unknown:
            sys.exit(f"outline: {path} has cells without a LEF size: {unknown}")
        synthesized[level] = {key: round(figures[key], 1) for key in ("cells", "cell_area", "macro_area")}
    write(plan(synthesized))


def write(outline):
    data.outline_path().write_text(json.dumps(outline, indent=2) + "\n")
    bank, port = outline["femc_bank"], outline["femc_port"]
    strip = outline["strip"]
    print(f"outline: die {outline['die'][2]} um, slice {bank['width']} x {bank['height']}, "
          f"port unit {port['width']} x {port['height']}, strip {round(strip[3] - strip[1], 2)} um high")


if __name__ == "__main__":
    main()
