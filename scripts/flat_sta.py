#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_sta.py
# Flat setup and hold of the top, every mode and corner
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

MODES = ["func", "capture", "shift"]
CORNERS = ["ss", "ff"]
RESULT = re.compile(r"^FLAT (\S+) (\S+) setup (\S+) hold (\S+) setup_total (\S+) hold_total (\S+)$", re.M)


def fail(message):
    print(f"FAIL flat timing: {message}")
    sys.exit(1)


def session(args, mode, corner):
    """One sta session, as sign-off times one mode and corner at a time."""
    stem = os.path.join(args.work, f"{mode}_{corner}")
    environment = dict(os.environ,
                       FSC_MODE=mode, FLAT_CORNER=corner,
                       FLAT_LIBS=os.environ[f"{corner.upper()}_LIBS"],
                       TOP_NETLIST=args.top_netlist, SLICE_NETLIST=args.slice_netlist,
                       TOP_SPEF=args.top_spef or "", SLICE_SPEF=args.slice_spef or "",
                       FLAT_CLOCKS=args.clocks, FLAT_REPORT=stem, FLAT_CASE=args.case or "")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_sta.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"time-out after {args.timeout} s"
    except FileNotFoundError:
        return mode, corner, None, "sta is not installed"
    with open(stem + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    found = RESULT.search(result.stdout)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not found:
        return mode, corner, None, (errors or [f"status {result.returncode}, no result line"])[0]
    partial_count = None
    if args.clocks == "propagated":
        bare = re.search(r"^FLAT_UNANNOTATED (\S+)(.*)$", result.stdout, re.M)
        if not bare or bare.group(1) != "0":
            found_bare = bare.group(1) + bare.group(2) if bare else "not reported"
            return mode, corner, None, f"loaded nets without parasitics: {found_bare}"
        partial = re.search(r"^FLAT_PARTIAL (\d+)$", result.stdout, re.M)
        if not partial:
            return mode, corner, None, "no count of partly annotated nets"
        partial_count = int(partial.group(1))
    try:
        setup, hold, setup_total, hold_total = (float(value) for value in found.groups()[2:])
    except ValueError:
        return mode, corner, None, f"unparsed result '{found.group(0)}'"
    return mode, corner, (setup, hold, setup_total, hold_total, partial_count), ""


def main():
    parser = argparse.ArgumentParser(description="flat timing of the top and its slices")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--estimate", action="store_true",
                        help="time without parasitics and with ideal clocks")
    parser.add_argument("--case", help="Tcl sourced after the constraints, to damage them")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    start = time.time()

    inputs = [args.top_netlist, args.slice_netlist, "constraints/fsc_top.sdc", "scripts/flat_sta.tcl"]
    if args.case:
        inputs.append(args.case)
    if args.estimate:
        args.clocks = "ideal"
        args.top_spef = args.slice_spef = None
    else:
        args.clocks = "propagated"
        if not args.top_spef or not args.slice_spef:
            fail("both SPEF files are needed outside an estimate")
        inputs += [args.top_spef, args.slice_spef]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    for corner in args.corners:
        libs = os.environ.get(f"{corner.upper()}_LIBS", "").split()
        if not libs:
            fail(f"{corner.upper()}_LIBS is not set")
        for lib in libs:
            if not os.path.isfile(lib):
                fail(f"missing file {lib}")
    os.makedirs(args.work, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(session, args, mode, corner) for mode in args.modes for corner in args.corners]
        outcomes = [run.result() for run in runs]

    # Report, one row a mode and corner
    kind = "estimate: ideal clocks, no parasitics" if args.estimate else "propagated clocks, SPEF"
    lines = [f"Flat timing of fsc_top with 8 x fsc_slice ({kind})",
             f"top netlist    {args.top_netlist}", f"slice netlist  {args.slice_netlist}",
             f"top SPEF       {args.top_spef or 'none'}", f"slice SPEF     {args.slice_spef or 'none'}", "",
             f"{'mode':<9}{'corner':<8}{'setup (ps)':>12}{'hold (ps)':>12}{'setup TNS':>12}{'hold TNS':>12}"
             f"{'partly annotated':>18}"]
    broken = []
    failing = []
    for mode, corner, figures, error in outcomes:
        if figures is None:
            broken.append(f"{mode}/{corner}: {error}")
            lines.append(f"{mode:<9}{corner:<8}{'not run: ' + error}")
            continue
        setup, hold, setup_total, hold_total, partial_count = figures
        partial_text = "-" if partial_count is None else str(partial_count)
        lines.append(f"{mode:<9}{corner:<8}{setup:>12.1f}{hold:>12.1f}{setup_total:>12.1f}{hold_total:>12.1f}"
                     f"{partial_text:>18}")
        if setup < 0:
            failing.append(f"setup {mode}/{corner} {setup:.1f} ps")
        if hold < 0:
            failing.append(f"hold {mode}/{corner} {hold:.1f} ps")
    seconds = time.time() - start
    lines.append("")
    lines.append(f"{len(outcomes) - len(broken)} of {len(outcomes)} sessions ran in {seconds:.0f} s")
    with open(os.path.join(args.work, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[6:-2]))

    label = " (estimate)" if args.estimate else ""
    if broken:
        fail(f"{len(broken)} sessions did not finish: " + "; ".join(broken[:3]))
    ran = [figures for _, _, figures, _ in outcomes]
    worst_setup = min(figures[0] for figures in ran)
    worst_hold = min(figures[1] for figures in ran)
    summary = f"worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps in {len(ran)} sessions ({' '.join(args.modes)} at {' '.join(c.upper() for c in args.corners)}){label}"
    if failing:
        fail(f"{summary}; {len(failing)} misses, first: " + "; ".join(failing[:3]))
    print(f"PASS flat timing: {summary} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
