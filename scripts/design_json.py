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


def sources(folder):
    # packages ahead of the modules that import them
    files = sorted((ROOT / folder).glob("*.sv"))
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    modules = [path for path in files if not path.name.endswith("_pkg.sv")]
    return [str(path.relative_to(ROOT)) for path in packages + modules]


def bench(files, instance=None):
    table = {"top": "femc_tb", "files": files + BENCH_FILES, "inc": ["tb"], "data": [],
             "seconds": 40, "plusargs": [f"+test={run}" for run in RUNS]}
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
