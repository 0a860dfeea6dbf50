#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_four_state.py
# Four-state simulation of the idle RTL top
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import time

BENCH = "check_four_state_tb"
CONTROL_OUTPUTS = 8


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the idle RTL top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="extra top module that damages the bench")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    start = time.time()

    # The package first, then the rest of the RTL, the SRAM and clock
    # gate models and the bench
    rtl = sorted(glob.glob("rtl/*.sv"))
    if "rtl/fsc_pkg.sv" not in rtl:
        fail("rtl/fsc_pkg.sv is missing")
    rtl.remove("rtl/fsc_pkg.sv")
    sources = ["rtl/fsc_pkg.sv"] + rtl + sorted(glob.glob("tb/macros/*.sv")) + \
              ["scripts/asap7_icg.v", f"scripts/{BENCH}.sv"]
    roots = ["-s", BENCH]
    if args.case:
        sources.append(args.case)
        roots += ["-s", os.path.splitext(os.path.basename(args.case))[0]]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"missing file {source}")
    os.makedirs(args.work, exist_ok=True)
    image = os.path.join(args.work, BENCH + ".vvp")
    if os.path.exists(image):
        os.remove(image)

    try:
        build = subprocess.run(["iverilog", "-g2012", "-o", image] + roots + sources,
                               capture_output=True, text=True, timeout=args.timeout)
        with open(os.path.join(args.work, "iverilog.log"), "w") as log:
            log.write(build.stdout + build.stderr)
        if build.returncode != 0 or not os.path.isfile(image):
            errors = [line for line in build.stderr.splitlines()
                      if "error" in line.lower() and "sorry" not in line][:3]
            fail("iverilog could not read the RTL: " + " | ".join(errors or ["see iverilog.log"]))
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True,
                             timeout=args.timeout)
    except FileNotFoundError as error:
        fail(f"tool missing: {error.filename}")
    except subprocess.TimeoutExpired:
        fail(f"time-out after {args.timeout} s")
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"vvp ended with status {run.returncode}")

    summary = re.search(r"^FOUR_STATE samples core (\d+) apb (\d+) faults (\d+) ready_cycle (-?\d+)$",
                        run.stdout, re.M)
    if not summary:
        fail("the bench printed no summary")
    core, apb, faults, ready = (int(value) for value in summary.groups())
    unknown = re.findall(r"^FOUR_STATE unknown (.*)$", run.stdout, re.M)
    seconds = time.time() - start
    if faults or unknown:
        fail(f"{faults} unknown samples, first: {'; '.join(unknown[:3])}")
    if core < 300 or apb < 20:
        fail(f"only {core} core and {apb} APB edges sampled")
    if ready < 0:
        fail(f"ready outputs still low after {core} idle cycles")
    print(f"PASS four-state: {CONTROL_OUTPUTS} control outputs known at {core} core and {apb} APB "
          f"edges after reset, ready from cycle {ready} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
