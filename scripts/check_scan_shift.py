#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan_shift.py
# Scan chains of a netlist flushed in shift mode
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 10
CELL_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
               "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
               "SEQ_{vt}_SS_nldm_220123.lib"]


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_chains(path):
    lengths = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            text = line.strip()
            if not text or text.split()[0] == "chain":
                continue
            match = re.match(r"^(\d+)\s+(\d+)(\s|$)", text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line '{text}'")
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in lengths or length < 1:
                raise CheckError(f"{path}:{number}: chain {chain} repeated or empty")
            lengths[chain] = length
    if not lengths:
        raise CheckError(f"{path} lists no chain")
    return lengths


def read_ports(path, module):
    """Ports of one module of a structural netlist, as {name: (direction, width)}."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule",
                      text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no module {module}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", match.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports[name] = (direction, width)
    listed = [name.strip() for name in match.group(1).split(",")]
    if sorted(listed) != sorted(ports):
        raise CheckError(f"{path}: port declarations of {module} not understood")
    return ports


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def cell_models(work, lib_dir, timeout):
    """Functional models of the standard cells, written by Yosys from the Liberty."""
    libs = [os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt))
            for vt in ("LVT", "SLVT") for group in CELL_GROUPS]
    for lib in libs:
        need_file(lib)
    models = os.path.join(work, "cells.v")
    script = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(libs) + \
             f"; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-p", script],
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not os.path.isfile(models):
        raise CheckError("yosys could not write the cell models: " + result.stderr.strip()[-300:])
    return models


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def testbench(path, module, ports, lengths, clocks, fixed, bits, seed):
    chains = len(lengths)
    cycles = max(lengths.values()) + bits
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  int length [CHAINS];")
    lines.append("")

    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines.append("")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("")

    # Clocks in phase, so every chain shifts on the same edge
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in clocks:
            continue
        lines.append(f"    {name} = {fixed.get(name, 0)};")
    for clock in clocks:
        lines.append(f"    {clock} = 0;")
    lines.append("  end")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    lines.append("")

    # Each falling edge first samples scan_out, which then holds the bit
    # shifted in its chain's length in edges earlier, and then sets the next bit
    lines.append("  bit history [CHAINS][CYCLES];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int wrong [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("  int unsigned state;")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(chains):
        lines.append(f"    length[{chain}] = {lengths[chain]};")
    lines.append(f"    state = {seed};")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          checked[chain]++;")
    lines.append("          if ($isunknown(scan_out[chain]))")
    lines.append("            unknown[chain]++;")
    lines.append("          else if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ length[chain][0]))")
    lines.append("            wrong[chain]++;")
    lines.append("        end")
    lines.append("        state = state * 1103515245 + 12345;")
    lines.append("        history[chain][cycle] = state[16];")
    lines.append("        scan_in[chain] = history[chain][cycle];")
    lines.append("      end")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append('      $display("chain %0d length %0d checked %0d wrong %0d unknown %0d",')
    lines.append("               chain, length[chain], checked[chain], wrong[chain], unknown[chain]);")
    lines.append('    $display("scan_shift_tb finished");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def simulate(work, sources, simulator, threads, timeout):
    if simulator == "icarus":
        image = os.path.join(work, "scan_shift_tb.vvp")
        log = os.path.join(work, "iverilog.log")
        if os.path.exists(image):
            os.remove(image)
        with open(log, "w") as handle:
            result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        if result.returncode != 0 or not os.path.isfile(image):
            with open(log) as handle:
                errors = [line.strip() for line in handle if re.search(r"error|sorry", line, re.I)][:3]
            raise CheckError("iverilog failed: " + " | ".join(errors or ["see " + log]))
        command = ["vvp", "-n", image]
    else:
        stamp = hashlib.md5()
        for source in sources:
            with open(source, "rb") as handle:
                stamp.update(handle.read())
        build = os.path.join(work, "obj_" + stamp.hexdigest()[:12])
        binary = os.path.join(build, "Vscan_shift_tb")
        log = os.path.join(work, "verilator.log")
        if not os.path.isfile(binary):
            command = ["verilator", "--binary", "--timing", "-j", str(threads),
                       "--top-module", "scan_shift_tb", "-Mdir", build,
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                       "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD",
                       "-CFLAGS", "-O0", "--x-initial", "unique", "--x-assign", "unique"] + sources
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            if result.returncode != 0 or not os.path.isfile(binary):
                with open(log) as handle:
                    errors = [line.strip() for line in handle if "%Error" in line][:3]
                raise CheckError("verilator build failed: " + " | ".join(errors or ["see " + log]))
        command = [binary, "+verilator+rand+reset+2", "+verilator+seed+7"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"simulation ended with status {result.returncode}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist flushed in shift mode")
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="netlist of the design, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain and length a line")
    parser.add_argument("--models", nargs="*", default=[], help="macro and clock gate models")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--set", nargs="*", default=[], help="NAME=VALUE held on an input")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bits", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()

    try:
        for path in args.netlist + args.models + [args.chains]:
            need_file(path)
        lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        os.makedirs(args.work, exist_ok=True)

        lengths = read_chains(args.chains)
        ports = read_ports(args.netlist[0], args.top)
        if sorted(lengths) != list(range(len(lengths))):
            raise CheckError(f"chains in {args.chains} are not numbered 0 to {len(lengths) - 1}")
        for port in ("scan_in", "scan_out"):
            width = ports.get(port, (None, -1))[1]
            if width != len(lengths):
                raise CheckError(f"{args.top}.{port} has {width} bits for {len(lengths)} chains")
        for clock in args.clocks:
            if ports.get(clock, ("",))[0] != "input":
                raise CheckError(f"clock {clock} is no input of {args.top}")
        fixed = {}
        for setting in args.set:
            name, value = setting.split("=")
            if ports.get(name, ("",))[0] != "input":
                raise CheckError(f"{name} is no input of {args.top}")
            fixed[name] = int(value)

        models = cell_models(args.work, lib_dir, args.timeout)
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        testbench(bench, args.top, ports, lengths, args.clocks, fixed, args.bits, args.seed)
        output = simulate(args.work, [models] + args.models + args.netlist + [bench],
                          args.simulator, args.threads, args.timeout)
    except CheckError as error:
        fail(str(error))
    except subprocess.TimeoutExpired:
        fail(f"time-out after {args.timeout} s")
    except FileNotFoundError as error:
        fail(f"tool missing: {error.filename}")

    # Every chain must report, with every checked bit right
    results = {}
    for chain, length, checked, wrong, unknown in re.findall(
            r"^chain (\d+) length (\d+) checked (\d+) wrong (\d+) unknown (\d+)$", output, re.M):
        results[int(chain)] = (int(length), int(checked), int(wrong), int(unknown))
    if "scan_shift_tb finished" not in output or sorted(results) != sorted(lengths):
        fail(f"simulation reported {len(results)} of {len(lengths)} chains")
    broken = []
    for chain, (length, checked, wrong, unknown) in sorted(results.items()):
        if checked < args.bits or wrong or unknown:
            broken.append(f"chain {chain} ({length} flops) {wrong + unknown} of {checked} bits wrong")
    seconds = time.time() - start
    if broken:
        print(f"FAIL scan shift: {len(broken)} of {len(results)} chains broken: " + "; ".join(broken[:4]))
        sys.exit(1)
    shortest = min(lengths.values())
    longest = max(lengths.values())
    print(f"PASS scan shift: {len(results)} chains of {shortest} to {longest} flops, "
          f"at least {args.bits} bits each out after exactly their length ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
