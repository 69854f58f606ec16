#!/usr/bin/env python3
# ============================================================================
# design_json.py : writes design.json and designs/*.json from the tree
# ============================================================================

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BENCH_FILES = ["tb/femc_tb_pkg.sv", "tb/femc_tb_router.sv", "tb/femc_tb_dram.sv",
               "tb/femc_tb_ahb.sv", "tb/femc_tb.sv"]
RUNS = ["opcodes", "sync", "fetch_add", "hazards", "nack", "ecc", "credits",
        "core_reset", "fabric_reset", "replay", "workload", "random"]
REGISTER_FILES = ["fakeregfile_128x64", "fakeregfile_64x64"]

# Replay-priority revision: make applies eco/*.patch to a copy of rtl/ and tb/
ECO_SOURCE = "build/eco/source"

# The bench takes twelve runs at most. The fabric reset run, which tests only
# the top's fabric domain, gives its place to the barrier hot-spot run and
# stays in the top's configuration as an extra bench.
REPLAY_RUNS = [run for run in RUNS if run != "fabric_reset"] + ["barrier_hotspot"]


def patched_files():
    # The copy's names follow from the tree and the patches' headers, so the
    # check needs no built copy.
    files = {str(path.relative_to(ROOT)) for folder in ("rtl", "tb") for path in (ROOT / folder).rglob("*")
             if path.is_file()}
    for patch in sorted((ROOT / "eco").glob("*.patch")):
        old = None
        for line in patch.read_text().splitlines():
            if line.startswith("--- "):
                old = line[4:].split("\t")[0].strip()
            elif line.startswith("+++ ") and old is not None:
                new = line[4:].split("\t")[0].strip()
                if new == "/dev/null":
                    files.discard(old.split("/", 1)[1])
                elif old == "/dev/null":
                    files.add(new.split("/", 1)[1])
                old = None
    return files


def sources(folder, tree=None, prefix=""):
    # packages ahead of the modules that import them
    if tree is None:
        files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))
    else:
        files = sorted(name for name in tree if name.startswith(folder + "/") and name.endswith(".sv")
                       and "/" not in name[len(folder) + 1:])
    packages = [name for name in files if name.endswith("_pkg.sv")]
    modules = [name for name in files if not name.endswith("_pkg.sv")]
    return [prefix + name for name in packages + modules]


def bench(files, instance=None, prefix="", runs=RUNS):
    table = {"top": "femc_tb", "files": files + [prefix + name for name in BENCH_FILES],
             "inc": [prefix + "tb"], "data": [],
             "seconds": 40, "plusargs": [f"+test={run}" for run in runs]}
    if instance:
        table["instance"] = instance
    return table


def design(top, files, clocks, resets, bench_table, macros, config):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": resets[0],
        "more_resets": resets[1:],
        "bench": bench_table,
        "spec": "doc/specification.rst",
        "model": "model/femc_ref.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"constraints/{top}.sdc"]},
        "goal": {"figure": "bench_requests_per_cycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    common = sources("rtl/common")
    bank = sources("rtl/bank")
    port = sources("rtl/port")
    top = sources("rtl/top")
    core_clock = {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833}
    fabric_clock = {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
    partition_clock = [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}]
    partition_reset = [{"port": "rst_n", "active": "low", "sync": True}]

    everything = common + bank + port + top
    written = {
        "design.json": design(
            "femc", everything, [core_clock, fabric_clock],
            [{"port": "core_rst_n", "active": "low", "sync": False},
             {"port": "fabric_rst_n", "active": "low", "sync": False}],
            bench(everything), REGISTER_FILES + ["femc_bank", "femc_port"], "flow/flow.mk"),
        "designs/femc_bank.json": design(
            "femc_bank", common + bank, partition_clock, partition_reset,
            bench(port + top, "dut.u_bank0"), REGISTER_FILES, "flow/flow.mk"),
        "designs/femc_port.json": design(
            "femc_port", common + port, partition_clock, partition_reset,
            bench(bank + top, "dut.u_port"), REGISTER_FILES, "flow/flow.mk"),
    }

    # Replay-priority revision, from the patched copy
    tree = patched_files()
    prefix = ECO_SOURCE + "/"
    common, bank, port, top = (sources(f"rtl/{folder}", tree, prefix) for folder in ("common", "bank", "port", "top"))
    everything = common + bank + port + top
    written["designs/femc_replay.json"] = design(
        "femc", everything, [core_clock, fabric_clock],
        [{"port": "core_rst_n", "active": "low", "sync": False},
         {"port": "fabric_rst_n", "active": "low", "sync": False}],
        bench(everything, prefix=prefix, runs=REPLAY_RUNS),
        REGISTER_FILES + ["femc_bank", "femc_port"], "flow/flow.mk")
    written["designs/femc_bank_replay.json"] = design(
        "femc_bank", common + bank, partition_clock, partition_reset,
        bench(port + top, "dut.u_bank0", prefix, REPLAY_RUNS), REGISTER_FILES, "flow/flow.mk")

    for name, table in written.items():
        path = ROOT / name
        path.parent.mkdir(exist_ok=True)
        text = json.dumps(table, indent=1) + "\n"
        if "--check" in sys.argv:
            if not path.exists() or path.read_text() != text:
                print(f"{name} is out of date: run scripts/design_json.py")
                return 1
        else:
            path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
