#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, macros, blockages and pins of one level
# ============================================================================
"""Writes the floorplan of one level as Tcl variables for floorplan.tcl.

Usage: floorplan.py LEVEL NETLIST OUTPUT.tcl
"""

import re
import sys

import design_data as data

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
# Link signals in the order that both ends of a link use, so that every wire
# across a channel runs straight.
BANK_LINK = [
    "req_valid", "req_opcode", "req_key", "req_data", "req_tag", "req_port", "req_error", "req_credit",
    "rsp_valid", "rsp_data", "rsp_tag", "rsp_port", "rsp_opcode", "rsp_status", "rsp_key", "rsp_check", "rsp_credit",
]
DRAM = [
    "dram_rd_valid", "dram_rd_addr", "dram_rd_id", "dram_rd_meta", "dram_rd_credit",
    "dram_wr_valid", "dram_wr_addr", "dram_wr_data", "dram_wr_meta", "dram_wr_credit",
    "dram_ret_valid", "dram_ret_id", "dram_ret_data", "dram_ret_credit",
]
NETWORK = ["req{p}_valid", "req{p}_flit", "req{p}_credit", "rsp{p}_valid", "rsp{p}_flit", "rsp{p}_credit"]

EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
PIN_LENGTH = 0.192
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)
PIN_END_CLEARANCE = 1.08

# ----------------------------------------------------------------------------
# Macro plan of the bank slice
# ----------------------------------------------------------------------------
# Roles by instance name; the macro is 8.36 um wide and pins face west in R0.
MACRO_WIDTH = 8.36
MACRO_ROLES = [
    ("waiter_data", re.compile(r"waiter.*data", re.I)),
    ("waiter_meta", re.compile(r"waiter.*meta", re.I)),
    ("tag0", re.compile(r"tag\D*0", re.I)),
    ("tag1", re.compile(r"tag\D*1", re.I)),
    ("tag2", re.compile(r"tag\D*2", re.I)),
    ("tag3", re.compile(r"tag\D*3", re.I)),
    ("store", re.compile(r"store", re.I)),
]
BACK_HALO = 1.08
INPUT_SHARE = 0.10

# ECO cluster: the entry mux module, sized like a partition, west of the
# waiter files, with spare cells of the default flavour
ECO_INSTANCE = "u_entry"
ECO_SPARES = [
    ("SDFHx1_ASAP7_75t_R", 8), ("NAND2x1_ASAP7_75t_R", 12), ("NOR2x1_ASAP7_75t_R", 12),
    ("INVx1_ASAP7_75t_R", 8), ("BUFx2_ASAP7_75t_R", 4), ("AO21x1_ASAP7_75t_R", 6),
    ("OA21x2_ASAP7_75t_R", 6), ("AND2x2_ASAP7_75t_R", 4), ("OR2x2_ASAP7_75t_R", 4),
    ("XOR2x1_ASAP7_75t_R", 4),
]
COMPARE_SHARE = 0.14
STORE_SHARE = 0.40


def on_track(value, track):
    offset, pitch = track
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(bits, low, high, track):
    """Even positions for bits between low and high, each on its own track."""
    if not bits:
        return []
    step = (high - low) / len(bits)
    offset, pitch = track
    if step < pitch:
        raise SystemExit(f"floorplan: {len(bits)} pins do not fit between {low} and {high}")
    places = []
    for index, bit in enumerate(bits):
        places.append((bit, on_track(low + (index + 0.5) * step, track)))
    return places


def edge_pins(places, edge, width, height):
    layer = EDGE_LAYER[edge]
    pins = []
    for bit, position in places:
        if edge == "west":
            pins.append((bit, layer, 0.0, position))
        elif edge == "east":
            pins.append((bit, layer, width, position))
        elif edge == "north":
            pins.append((bit, layer, position, height))
        else:
            pins.append((bit, layer, position, 0.0))
    return pins


def bank_link_places(netlist, prefix, low, high):
    return spread(netlist.bits([prefix + name for name in BANK_LINK]), low, high, M4_TRACK)


def north_pins(netlist, names, width, height):
    """Clock in the middle of the north edge, the rest around it."""
    bits = netlist.bits([name for name in names if name != "clk" and name != "core_clk"])
    middle = width / 2
    clocks = [name for name in names if name in ("clk", "core_clk")]
    half = len(bits) // 2
    west = spread(bits[:half], middle - 0.2 * width, middle - 1.0, M5_TRACK)
    east = spread(bits[half:], middle + 1.0, middle + 0.2 * width, M5_TRACK)
    return edge_pins(west + east + [(clock, on_track(middle, M5_TRACK)) for clock in clocks], "north", width, height)


def unlisted(netlist, pins):
    placed = {pin[0] for pin in pins}
    return [bit for name in netlist.ports for bit in netlist.ports[name]["bits"] if bit not in placed]


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The register files' pins are 24 nm stubs on M4 at one edge. Where the M3
# and M5 tracks cross them off their centre, the router's access wires run on
# into the files' own M4 rails (325 markers at the east tag ways). Each file
# therefore lies at one phase of the common grid of sites and M3 and M5
# tracks (0.432 um): the phase at which the store buffer and the west tag
# ways routed clean.
TRACK_GRID = 0.432
PIN_PHASES = {"R0": 0.108, "MY": 0.324}


def pin_phase(x, orientation):
    phase = PIN_PHASES[orientation]
    return round(data.snap(x - phase, TRACK_GRID) + phase, 4)


def bank_plan(netlist, outline):
    width = outline["femc_bank"]["width"]
    height = outline["femc_bank"]["height"]
    notch = outline["femc_bank"]["notch"]

    # Pins: links west, DRAM east above the notch, the rest north
    pins = edge_pins(bank_link_places(netlist, "", PIN_END_CLEARANCE, height - PIN_END_CLEARANCE), "west", width, height)
    dram = spread(netlist.bits(DRAM), notch + PIN_END_CLEARANCE, height - PIN_END_CLEARANCE, M4_TRACK)
    pins += edge_pins(dram, "east", width, height)
    north = [name for name in netlist.ports if not name.startswith(("req_", "rsp_", "dram_"))]
    pins += north_pins(netlist, north, width, height)

    # Register files by role
    macros = [name for master, name in netlist.instances if master.startswith("fakeregfile")]
    roles = {}
    for role, pattern in MACRO_ROLES:
        found = [name for name in macros if pattern.search(name) and name not in roles.values()]
        if len(found) != 1:
            raise SystemExit(f"floorplan: role {role} matches {found} among {macros}")
        roles[role] = found[0]

    # Waiter files face the entry mux (west); the tag ways face each other
    # across the way compare; the store buffer faces the fetch-and-add and
    # decision logic, which placement puts near 30 to 40% of the width.
    upper = data.snap(height - 33.6, data.ROW_HEIGHT, up=False)
    store_y = data.snap(height - 28.0, data.ROW_HEIGHT, up=False)
    waiter_x = pin_phase(INPUT_SHARE * width, "R0")
    tag_west_x = pin_phase(waiter_x + MACRO_WIDTH + 2 * BACK_HALO, "MY")
    tag_east_x = pin_phase(tag_west_x + MACRO_WIDTH + COMPARE_SHARE * width, "R0")
    store_x = pin_phase(STORE_SHARE * width, "R0")
    places = [
        (roles["waiter_data"], waiter_x, 0.0, "R0"),
        (roles["waiter_meta"], waiter_x, upper, "R0"),
        (roles["tag0"], tag_west_x, 0.0, "MY"),
        (roles["tag1"], tag_west_x, upper, "MY"),
        (roles["tag2"], tag_east_x, 0.0, "R0"),
        (roles["tag3"], tag_east_x, upper, "R0"),
        (roles["store"], store_x, store_y, "R0"),
    ]

    # ECO cluster on the waiter files' pin side, at 60% with its spares
    sizes = data.platform_sizes()
    eco_area = sum(sizes[data.scan_twin(master)][0] * sizes[data.scan_twin(master)][1]
                   for master, name in netlist.instances if name.startswith(ECO_INSTANCE + "."))
    eco_area += sum(sizes[master][0] * sizes[master][1] * count for master, count in ECO_SPARES)
    if eco_area == 0:
        raise SystemExit(f"floorplan: no cells under {ECO_INSTANCE}")
    eco_east = waiter_x - 2 * BACK_HALO
    eco_west = max(0.0, data.snap(eco_east - eco_area / 0.60 / height, data.SITE_WIDTH, up=False))
    eco_region = (eco_west, 0.0, eco_east, height)

    notch_box = (width - notch, 0.0, width, notch)
    return {
        "die": (0.0, 0.0, width, height),
        "core": (0.0, 0.0, width, height),
        "macros": places,
        "placement_blockages": [notch_box],
        "routing_blockages": [notch_box + ("M6",)],
        "pins": pins,
        "eco": (ECO_INSTANCE, eco_region, ECO_SPARES),
    }


def port_plan(netlist, outline):
    width = outline["femc_port"]["width"]
    height = outline["femc_port"]["height"]
    origin_y = outline["instances"]["u_port"][1]
    bank_height = outline["femc_bank"]["height"]
    pins = []

    # Network port p and bank link b in the band of slice p (b)
    for index in range(4):
        band = outline["instances"][f"u_bank{index}"][1] - origin_y
        low, high = band + PIN_END_CLEARANCE, band + bank_height - PIN_END_CLEARANCE
        network = spread(netlist.bits(["net_" + name.format(p=index) for name in NETWORK]), low, high, M4_TRACK)
        pins += edge_pins(network, "west", width, height)
        pins += edge_pins(bank_link_places(netlist, f"bank{index}_", low, high), "east", width, height)
    # Clock, reset, scan and event pins face the top's strip across the
    # channel. On the north edge they would have to turn east within the
    # 2.16 um die margin, which holds too few horizontal tracks for them.
    strip_low = outline["instances"]["u_bank3"][1] + bank_height - origin_y + PIN_END_CLEARANCE
    strip = [name for name in netlist.ports if not name.startswith(("net_", "bank"))]
    pins += edge_pins(spread(netlist.bits(strip), strip_low, height - PIN_END_CLEARANCE, M4_TRACK), "east", width, height)
    return {
        "die": (0.0, 0.0, width, height),
        "core": (0.0, 0.0, width, height),
        "macros": [],
        "placement_blockages": [],
        "routing_blockages": [],
        "pins": pins,
    }


def top_plan(netlist, outline):
    side = outline["die"][2]
    margin = outline["margin"]
    bank_height = outline["femc_bank"]["height"]
    pins = []

    # Network ports face the port unit's, DRAM ports face each slice's
    for index in range(4):
        band = outline["instances"][f"u_bank{index}"][1]
        low, high = band + PIN_END_CLEARANCE, band + bank_height - PIN_END_CLEARANCE
        network = spread(netlist.bits(["net_" + name.format(p=index) for name in NETWORK]), low, high, M4_TRACK)
        pins += edge_pins(network, "west", side, side)
        dram = [name.replace("dram_rd", f"dram_rd{index}").replace("dram_wr", f"dram_wr{index}").replace("dram_ret", f"dram_ret{index}") for name in DRAM]
        bank_notch = outline["femc_bank"]["notch"]
        pins += edge_pins(spread(netlist.bits(dram), band + bank_notch + PIN_END_CLEARANCE, high, M4_TRACK), "east", side, side)

    # AHB-Lite, clocks, resets and scan along the strip's north edge
    strip = outline["strip"]
    north = [name for name in netlist.ports if not name.startswith(("net_", "dram_"))]
    bits = netlist.bits(north)
    pins += edge_pins(spread(bits, strip[0] + PIN_END_CLEARANCE, strip[2] - PIN_END_CLEARANCE, M5_TRACK), "north", side, side)

    places = [(name, x, y, "R0") for name, (x, y) in outline["instances"].items()]
    return {
        "die": (0.0, 0.0, side, side),
        "core": (margin, margin, side - margin, side - margin),
        "macros": places,
        "placement_blockages": [tuple(outline["keep_out"])],
        "routing_blockages": [tuple(outline["keep_out"]) + ("Pad",)],
        "pins": pins,
    }


def tcl_value(value):
    return str(round(value, 4)) if isinstance(value, float) else str(value)


def tcl_list(rows):
    return "\n".join("    {" + " ".join(tcl_value(value) for value in row) + "}" for row in rows)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    level, netlist_path, output = sys.argv[1:]
    outline = data.load_outline()
    netlist = data.Netlist(netlist_path)
    plan = {"femc_bank": bank_plan, "femc_port": port_plan, "femc": top_plan}[level](netlist, outline)
    missing = unlisted(netlist, plan["pins"])
    if missing:
        raise SystemExit(f"floorplan: ports without a place: {missing[:10]}")
    text = [
        "# generated by flow/floorplan.py from the synthesized netlist and flow/outline.json",
        f"set die_area {{{' '.join(str(value) for value in plan['die'])}}}",
        f"set core_area {{{' '.join(str(value) for value in plan['core'])}}}",
        "set macro_places {\n" + tcl_list(plan["macros"]) + "\n}",
        "set placement_blockages {\n" + tcl_list(plan["placement_blockages"]) + "\n}",
        "set routing_blockages {\n" + tcl_list(plan["routing_blockages"]) + "\n}",
        "set pin_places {\n" + tcl_list(plan["pins"]) + "\n}",
        f"set pin_length {PIN_LENGTH}",
    ]
    instance, region, spares = plan.get("eco", ("", (), []))
    text += [
        f"set eco_instance {{{instance}}}",
        f"set eco_region {{{' '.join(tcl_value(value) for value in region)}}}",
        "set eco_spares {" + " ".join(f"{{{master} {count}}}" for master, count in spares) + "}",
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"floorplan: {level} {plan['die'][2]} x {plan['die'][3]} um, {len(plan['macros'])} macros, {len(plan['pins'])} pins")


if __name__ == "__main__":
    main()
