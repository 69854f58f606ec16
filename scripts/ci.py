#!/usr/bin/env python3
# ============================================================================
# ci.py : runs the continuous-integration steps and counts them
# ============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

LEVELS = ["femc_bank", "femc_port", "femc"]

# name, command, steps it waits for
STEPS = [
    ("designs",        "make check-designs", []),
    ("model_checker",  "make check-model", []),
    ("xcheck",         "make xcheck", []),
    *[(f"function_{level}", f"make signoff-function LEVEL={level}", ["designs"]) for level in LEVELS],
    ("route_femc_bank", "make final-femc_bank views-femc_bank", []),
    ("route_femc_port", "make final-femc_port views-femc_port", []),
    ("route_femc",      "make final-femc", ["route_femc_bank", "route_femc_port"]),
    # Replay-priority revision, ahead of the base checks because its chain is the longest.
    # Its steps run one after another: each make rewrites the same stamps of the ECO
    # stage, and a stamp's update is not safe against a second make at the same moment.
    ("eco_femc_bank", "make eco-source eco-stage-femc_bank", ["route_femc_bank"]),
    ("equiv_femc_bank_replay", "make equiv-femc_bank_replay", ["eco_femc_bank"]),
    ("eco_top", "make eco-check-top eco-check-clocks", ["equiv_femc_bank_replay", "route_femc"]),
    ("eco_goals", "make signoff-eco-goals", ["designs", "eco_top"]),
    *[(f"early_{level}", f"make early LEVEL={level}", [f"route_{level}"]) for level in LEVELS],
    ("flow_checks", "make check-flow", ["route_femc"]),
    ("floorplan", "make check-floorplan", ["route_femc"]),
    ("slvt_share", "make check-slvt", ["route_femc"]),
    ("routed_checks", "make check-routed", ["route_femc"]),
    ("clocks", "make check-clocks", ["route_femc"]),
    *[(f"equiv_{level}", f"make equiv-{level}", [f"route_{level}"]) for level in LEVELS],
    ("scan_shift", "make scan-shift-all", ["route_femc"]),
]


def run_step(name, command):
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    steps = [step for step in STEPS if args.only is None or step[0] in args.only]
    names = {step[0] for step in steps}
    done, failed, running = {}, set(), {}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = list(steps)
        while pending or running:
            for step in list(pending):
                name, command, needs = step
                needs = [need for need in needs if need in names]
                if any(need in failed for need in needs):
                    pending.remove(step)
                    failed.add(name)
                    done[name] = ("FAIL", 0.0, "a step it needs failed")
                    print(f"FAIL {name}: a step it needs failed", flush=True)
                elif all(need in done for need in needs) and len(running) < args.jobs:
                    pending.remove(step)
                    running[pool.submit(run_step, name, command)] = name
            if not running:
                continue
            finished, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                name = running.pop(future)
                code, seconds = future.result()
                verdict = "PASS" if code == 0 else "FAIL"
                if code != 0:
                    failed.add(name)
                done[name] = (verdict, seconds, f"exit {code}")
                print(f"{verdict} {name} ({seconds:.0f} s, log build/ci/{name}.log)", flush=True)
                if code != 0:
                    tail = (LOGS / f"{name}.log").read_text(errors="replace").splitlines()[-25:]
                    print("\n".join("    " + line for line in tail), flush=True)

    passed = sum(1 for verdict, _, _ in done.values() if verdict == "PASS")
    print(f"ci: {passed} passed, {len(done) - passed} failed")
    return 0 if passed == len(done) else 1


if __name__ == "__main__":
    sys.exit(main())
