#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_top_drc.py
# Places of the top's DRC markers against the SRAMs inside the slices
# ----------------------------------------------------------------------
#
# The slice's own DRC leaves the outlines of its SRAMs to the black box,
# as the kit ships them without layout. At the top, the same SRAMs are
# empty cells inside the slice's GDS, so that the deck checks the slice's
# grid vias on the SRAMs' own 96 nm M4 supply pins, which the kit's LEFs
# draw at an even multiple of the minimum width (M4.W.3). This check
# stands in for sign-off's drc item at the top for that reason only: it
# takes each rule that sign-off judged and failed, and passes only where
# every marker of those rules lies inside an SRAM outline in a slice.
# Any marker elsewhere fails it, and so does anything that it cannot
# read: a missing file, a drc check or item that is not there, an
# unparsed line, a failed rule with no marker, or a slice or SRAM placed
# in an orientation that it does not handle.
#
# Use: check_top_drc.py REPORT_JSON MARKERS TOP_DEF SLICE_DEF LEF... [--case FILE]
#   --case FILE adds the markers in FILE to sign-off's (a damaged case).

import json
import re
import sys

SLICE = "fsc_slice"


def fail(message):
    print(f"FAIL check_top_drc: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def lef_sizes(paths):
    """Macro name -> (width, height) in um, from the LEFs."""
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def def_components(path):
    """(units, [(instance, master, x, y, orientation)]) of placed components."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    units = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = []
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = pattern.search(statement)
        if found:
            inst, master, x, y, orient = found.groups()
            components.append((inst, master, int(x) / units, int(y) / units, orient))
    return units, components


def main(argv):
    case = None
    if "--case" in argv:
        at = argv.index("--case")
        case = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
    if len(argv) < 5:
        fail("usage: check_top_drc.py REPORT_JSON MARKERS TOP_DEF SLICE_DEF LEF... [--case FILE]")
    report_path, markers_path, top_def, slice_def = argv[:4]
    sizes = lef_sizes(argv[4:])

    # Rules that sign-off judged and failed
    try:
        report = json.loads(read_text(report_path))
        drc = report["checks"]["drc"]
        items = drc["items"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path} holds no drc check with items")
    # 'open' is a failure that a pending row lists
    if drc.get("status") not in ("pass", "fail", "open"):
        fail(f"sign-off's drc check ended as '{drc.get('status')}', not pass, fail or open")
    failed = [item["name"] for item in items if item.get("status") != "pass"]
    others = [name for name in failed if not name.startswith("rule/")]
    if others:
        fail(f"sign-off's drc failed items other than rules: {', '.join(others)}")
    rules = sorted(name[len("rule/"):] for name in failed)

    # SRAM outlines in the top's coordinates
    _, slice_parts = def_components(slice_def)
    srams = []
    for inst, master, x, y, orient in slice_parts:
        if master not in sizes:
            continue
        if orient not in ("N", "FN", "S", "FS"):
            fail(f"SRAM {inst} is placed {orient}, which this check does not handle")
        width, height = sizes[master]
        srams.append((master, x, y, x + width, y + height))
    if not srams:
        fail(f"{slice_def} places none of the macros {', '.join(sorted(sizes))}")
    _, top_parts = def_components(top_def)
    slices = [(inst, x, y, orient) for inst, master, x, y, orient in top_parts if master == SLICE]
    if not slices:
        fail(f"{top_def} places no {SLICE}")
    outlines = []
    for inst, sx, sy, orient in slices:
        if orient != "N":
            fail(f"slice {inst} is placed {orient}, which this check does not handle")
        for master, x0, y0, x1, y1 in srams:
            outlines.append((f"{inst}/{master}", sx + x0, sy + y0, sx + x1, sy + y1))

    # Markers of the failed rules
    lines = read_text(markers_path).splitlines()
    first_case_line = len(lines) + 1
    if case:
        lines += read_text(case).splitlines()
    case_outside = 0
    inside = {rule: 0 for rule in rules}
    outside = {rule: [] for rule in rules}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"marker line {number} is not 'RULE x0 y0 x1 y1': {line}")
        try:
            x0, y0, x1, y1 = (float(word) for word in words[1:])
        except ValueError:
            fail(f"marker line {number} is not 'RULE x0 y0 x1 y1': {line}")
        if words[0] not in inside:
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if any(a <= x <= c and b <= y <= d for _, a, b, c, d in outlines):
            inside[words[0]] += 1
        else:
            outside[words[0]].append((x, y))
            if number >= first_case_line:
                case_outside += 1

    status = 0
    print(f"check_top_drc: {len(rules)} rules failed at sign-off, "
          f"{len(outlines)} SRAM outlines in {len(slices)} slices")
    for rule in rules:
        count = inside[rule] + len(outside[rule])
        if count == 0:
            print(f"FAIL {rule}: sign-off failed it, and no marker of it was found")
            status = 1
        elif outside[rule]:
            places = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in outside[rule][:5])
            print(f"FAIL {rule}: {len(outside[rule])} of {count} markers outside the SRAMs, at {places}")
            status = 1
        else:
            print(f"inside {rule}: all {count} markers inside the SRAMs' outlines")
    if case:
        print(f"check_top_drc: {case_outside} markers of the case {case} outside the SRAMs")
    print("FAIL check_top_drc" if status else "PASS check_top_drc")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
