#!/usr/bin/env python3
# ----------------------------------------------------------------------
# dispatch_rate.py
# Sustained lookup rate of the dispatcher, by cycle model
# ----------------------------------------------------------------------

import argparse
import random
import re
from collections import deque
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "fsc_pkg.sv"

# Cycles from a slice's S1 to the credit being usable at the dispatcher.
# One cycle more than the RTL needs is allowed for a register where the
# credits enter the top.
REQUEST_RETURN = {"west": 3, "east": 4}

# Cycles from S1 to the result reaching the collector's arbiters
RESULT_ARRIVAL = {"west": 3, "east": 4}

# Cycles from a collector grant to the result credit being usable in S1
RESULT_RETURN = {"west": 2, "east": 3}

# Cycles from dispatch to the request standing at the slice's queue
REQUEST_ARRIVAL = {"west": 1, "east": 2}


def package_constants():
    text = PACKAGE.read_text()
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    return {name: int(value) for name, value in pattern.findall(text)}


def column(slice_index):
    return "west" if slice_index % 2 == 0 else "east"


def simulate(queue_depth, constants, cycles, warmup, seed):
    slices = constants["SLICES"]
    window_entries = constants["WINDOW_ENTRIES"]
    result_buffer = constants["RESULT_BUFFER"]
    rng = random.Random(seed)
    horizon = cycles + warmup + 16

    # Dispatcher
    windows = [deque(), deque()]
    ready = [True, True]
    credits = [queue_depth] * slices
    credit_events = [[0] * slices for _ in range(horizon)]

    # Slices
    arrivals = [[[] for _ in range(slices)] for _ in range(horizon)]
    queues = [deque() for _ in range(slices)]
    result_credits = [result_buffer] * slices
    result_credit_events = [[0] * slices for _ in range(horizon)]

    # Collector
    result_events = [[] for _ in range(horizon)]
    pending = [[deque() for _ in range(slices)] for _ in range(2)]
    round_robin = [0, 0]

    dispatched = 0
    blocked_cycles = [0, 0]
    credits_in_use = {"west": 0, "east": 0}

    for cycle in range(warmup + cycles):
        counting = cycle >= warmup

        # Credits that come back this cycle
        for slice_index in range(slices):
            credits[slice_index] += credit_events[cycle][slice_index]
            result_credits[slice_index] += result_credit_events[cycle][slice_index]

        # Dispatch, pipe 0 first
        picked = [None, None]
        for pipe in range(2):
            choice = None
            for position, target in enumerate(windows[pipe]):
                needed = 1
                if pipe == 1 and picked[0] == target:
                    needed = 2
                if credits[target] >= needed:
                    choice = position
                    break
            if choice is None:
                if counting and windows[pipe]:
                    blocked_cycles[pipe] += 1
                continue
            target = windows[pipe][choice]
            del windows[pipe][choice]
            picked[pipe] = target
            credits[target] -= 1
            arrival = cycle + REQUEST_ARRIVAL[column(target)]
            arrivals[arrival][target].append(pipe)
            if counting:
                dispatched += 1

        if counting:
            for slice_index in range(slices):
                side = column(slice_index)
                credits_in_use[side] += queue_depth - credits[slice_index]

        # Window refill behind a registered ready
        for pipe in range(2):
            if ready[pipe]:
                windows[pipe].append(rng.randrange(slices))
            ready[pipe] = len(windows[pipe]) < window_entries

        # Slice queue and S1
        for slice_index in range(slices):
            side = column(slice_index)
            queues[slice_index].extend(arrivals[cycle][slice_index])
            if not queues[slice_index] or result_credits[slice_index] == 0:
                continue
            pipe = queues[slice_index].popleft()
            result_credits[slice_index] -= 1
            credit_events[cycle + REQUEST_RETURN[side]][slice_index] += 1
            result_events[cycle + RESULT_ARRIVAL[side]].append((slice_index, pipe))

        # Collector, one round-robin grant per pipe
        for slice_index, pipe in result_events[cycle]:
            pending[pipe][slice_index].append(cycle)
        for pipe in range(2):
            for step in range(slices):
                slice_index = (round_robin[pipe] + step) % slices
                if pending[pipe][slice_index]:
                    pending[pipe][slice_index].popleft()
                    side = column(slice_index)
                    result_credit_events[cycle + RESULT_RETURN[side]][slice_index] += 1
                    round_robin[pipe] = (slice_index + 1) % slices
                    break

    columns = slices // 2
    return {
        "rate": dispatched / cycles,
        "blocked": sum(blocked_cycles) / (2 * cycles),
        "west_credits": credits_in_use["west"] / (columns * cycles),
        "east_credits": credits_in_use["east"] / (columns * cycles),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=400000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seeds", type=int, default=5)
    arguments = parser.parse_args()

    constants = package_constants()

    rows = []
    for queue_depth in range(2, 6):
        runs = [simulate(queue_depth, constants, arguments.cycles, arguments.warmup, seed)
                for seed in range(1, arguments.seeds + 1)]
        rates = [run["rate"] for run in runs]
        mean = sum(rates) / len(rates)
        spread = max(rates) - min(rates)
        blocked = sum(run["blocked"] for run in runs) / len(runs)
        west = sum(run["west_credits"] for run in runs) / len(runs)
        east = sum(run["east_credits"] for run in runs) / len(runs)
        rows.append((queue_depth, mean, spread, blocked, west, east))

    # Table in reStructuredText
    header = ("QUEUE_DEPTH", "Lookups per cycle", "Spread", "Pipe blocked",
              "West credits held", "East credits held")
    cells = [header]
    for queue_depth, mean, spread, blocked, west, east in rows:
        cells.append((str(queue_depth), f"{mean:.3f}", f"{spread:.3f}",
                      f"{100 * blocked:.1f}%", f"{west:.2f}", f"{east:.2f}"))
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{arguments.seeds} seeds of {arguments.cycles} cycles each")
    print()
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
