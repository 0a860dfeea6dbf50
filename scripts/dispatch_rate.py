#!/usr/bin/env python3
# ----------------------------------------------------------------------
# dispatch_rate.py
# Dispatcher rate and flood figures, by cycle model
# ----------------------------------------------------------------------

import argparse
import random
import re
from collections import deque
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "fsc_pkg.sv"

# Cycles from a slice's S1 to the credit being usable at the dispatcher
REQUEST_RETURN = {"west": 2, "east": 3}

# Cycles from S1 to the result reaching the collector's arbiters
RESULT_ARRIVAL = {"west": 3, "east": 4}

# Cycles from a collector grant to the result credit being usable in S1
RESULT_RETURN = {"west": 2, "east": 3}

# Cycles from dispatch to the request standing at the slice's queue,
# through the request bus register and S0
REQUEST_ARRIVAL = {"west": 2, "east": 3}


def package_constants():
    text = PACKAGE.read_text()
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    constants = {name: int(value) for name, value in pattern.findall(text)}

    # The queue depth is a define, so that a bench build can change it
    depth = re.search(r"`define\s+FSC_QUEUE_DEPTH\s+(\d+)", text)
    constants["QUEUE_DEPTH"] = int(depth.group(1))
    return constants


def column(slice_index):
    return "west" if slice_index % 2 == 0 else "east"


def simulate(queue_depth, constants, cycles, warmup, seed, flood=None):
    slices = constants["SLICES"]
    window_entries = constants["WINDOW_ENTRIES"]
    result_buffer = constants["RESULT_BUFFER"]
    rng = random.Random(seed)
    horizon = cycles + warmup + 16

    # Dispatcher
    windows = [deque(), deque()]
    ready = [True, True]
    credits = [queue_depth] * slices
    yields = [False] * slices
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
    accepted = []
    sampled = []

    for cycle in range(warmup + cycles):
        counting = cycle >= warmup

        # Credits that come back this cycle
        for slice_index in range(slices):
            credits[slice_index] += credit_events[cycle][slice_index]
            result_credits[slice_index] += result_credit_events[cycle][slice_index]

        # Dispatch, pipe 0 first. Pipe 0 needs two credits of a slice that
        # yields to pipe 1. When pipe 1 names the slice that pipe 0 has just
        # taken a credit of, the one credit left is the second of two.
        picked = [None, None]
        held = set(target for target, _ in windows[1])
        for pipe in range(2):
            choice = None
            for position, (target, _) in enumerate(windows[pipe]):
                needed = 1
                if pipe == 0 and yields[target]:
                    needed = 2
                if credits[target] >= needed:
                    choice = position
                    break
            if choice is None:
                if counting and windows[pipe]:
                    blocked_cycles[pipe] += 1
                continue
            target, edge = windows[pipe][choice]
            del windows[pipe][choice]
            picked[pipe] = target
            credits[target] -= 1
            arrival = cycle + REQUEST_ARRIVAL[column(target)]
            arrivals[arrival][target].append((pipe, edge))
            if counting:
                dispatched += 1

        # A slice yields once pipe 0 took its credit while pipe 1 waited for
        # it, and until pipe 1 sends to it
        for slice_index in range(slices):
            if picked[1] == slice_index:
                yields[slice_index] = False
            elif picked[0] == slice_index and slice_index in held:
                yields[slice_index] = True

        if counting:
            for slice_index in range(slices):
                side = column(slice_index)
                credits_in_use[side] += queue_depth - credits[slice_index]

        # Window refill behind a registered ready. A lookup taken now is
        # accepted by the next edge, and can be sent in the next cycle.
        for pipe in range(2):
            if ready[pipe]:
                if flood is not None and pipe == flood[0]:
                    target = flood[1]
                else:
                    target = rng.randrange(slices)
                windows[pipe].append((target, cycle + 1))
                if flood is not None:
                    accepted.append((pipe, target, cycle + 1))
            ready[pipe] = len(windows[pipe]) < window_entries

        # Slice queue and S1
        for slice_index in range(slices):
            side = column(slice_index)
            queues[slice_index].extend(arrivals[cycle][slice_index])
            if not queues[slice_index] or result_credits[slice_index] == 0:
                continue
            pipe, edge = queues[slice_index].popleft()
            result_credits[slice_index] -= 1
            credit_events[cycle + REQUEST_RETURN[side]][slice_index] += 1
            result_events[cycle + RESULT_ARRIVAL[side]].append((slice_index, pipe, edge))

        # Collector, one round-robin grant per pipe
        for slice_index, pipe, edge in result_events[cycle]:
            pending[pipe][slice_index].append(edge)
        for pipe in range(2):
            for step in range(slices):
                slice_index = (round_robin[pipe] + step) % slices
                if pending[pipe][slice_index]:
                    edge = pending[pipe][slice_index].popleft()
                    if flood is not None:
                        # Output register, then the pipe's sampling edge
                        sampled.append((pipe, slice_index, edge, cycle + 2))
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
        "accepted": accepted,
        "sampled": sampled,
    }


# Figures of the other pipe while one pipe floods a slice
def flood_figures(run, flood, warmup, cycles, span):
    hot_pipe, hot_slice = flood
    other = 1 - hot_pipe

    # Results of the other pipe from the flooded slice, by acceptance
    results = sorted((edge, sample) for pipe, slice_index, edge, sample in run["sampled"]
                     if pipe == other and slice_index == hot_slice and edge > warmup)
    wait = 0
    previous = None
    for edge, sample in results:
        wait = max(wait, sample - max(edge, previous if previous is not None else edge))
        previous = sample
    latency = max(sample - edge for pipe, slice_index, edge, sample in run["sampled"]
                  if pipe == other and edge > warmup)

    # Lower rate to the other slices over whole spans after the warm-up
    counts = {}
    for pipe, target, edge in run["accepted"]:
        if pipe == other and target != hot_slice and edge > warmup:
            index = (edge - warmup - 1) // span
            counts[index] = counts.get(index, 0) + 1
    spans = (cycles - 1) // span
    rate = min(counts.get(index, 0) for index in range(spans)) / span
    return wait, latency, rate


def print_table(title, header, cells):
    cells = [header] + cells
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


def rate_table(constants, arguments):
    cells = []
    for queue_depth in range(2, 6):
        runs = [simulate(queue_depth, constants, arguments.cycles, arguments.warmup, seed)
                for seed in range(1, arguments.seeds + 1)]
        rates = [run["rate"] for run in runs]
        mean = sum(rates) / len(rates)
        spread = max(rates) - min(rates)
        blocked = sum(run["blocked"] for run in runs) / len(runs)
        west = sum(run["west_credits"] for run in runs) / len(runs)
        east = sum(run["east_credits"] for run in runs) / len(runs)
        cells.append((str(queue_depth), f"{mean:.3f}", f"{spread:.3f}",
                      f"{100 * blocked:.1f}%", f"{west:.2f}", f"{east:.2f}"))

    header = ("QUEUE_DEPTH", "Lookups per cycle", "Spread", "Pipe blocked",
              "West credits held", "East credits held")
    print_table(f"{arguments.seeds} seeds of {arguments.cycles} cycles each", header, cells)


# One pipe sends every lookup to one slice and the other pipe spreads its
# lookups uniformly. The worst figures over the slices of each column and
# over the seeds are given for the other pipe.
def flood_table(constants, arguments):
    span = 2000
    cells = []
    for hot_pipe in range(2):
        for side in ("west", "east"):
            worst_wait = 0
            worst_latency = 0
            lowest_rate = None
            for hot_slice in range(constants["SLICES"]):
                if column(hot_slice) != side:
                    continue
                for seed in range(1, arguments.seeds + 1):
                    flood = (hot_pipe, hot_slice)
                    run = simulate(constants["QUEUE_DEPTH"], constants, arguments.cycles,
                                   arguments.warmup, seed, flood)
                    wait, latency, rate = flood_figures(run, flood, arguments.warmup,
                                                        arguments.cycles, span)
                    worst_wait = max(worst_wait, wait)
                    worst_latency = max(worst_latency, latency)
                    lowest_rate = rate if lowest_rate is None else min(lowest_rate, rate)
            cells.append((str(hot_pipe), side, str(worst_wait), str(worst_latency),
                          f"{lowest_rate:.3f}"))

    header = ("Flooding pipe", "Flooded slice", "Result wait", "Latency",
              f"Rate to other slices, lowest over {span} cycles")
    print_table(f"QUEUE_DEPTH {constants['QUEUE_DEPTH']}, {arguments.seeds} seeds of "
                f"{arguments.cycles} cycles each for every slice", header, cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=400000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seeds", type=int, default=5)
    parser.add_argument("--flood", action="store_true",
                        help="one pipe floods a slice, instead of the rate table")
    parser.add_argument("--queue-depth", type=int,
                        help="queue depth of the flood table, instead of the package's")
    arguments = parser.parse_args()

    constants = package_constants()
    if arguments.queue_depth is not None:
        constants["QUEUE_DEPTH"] = arguments.queue_depth
    if arguments.flood:
        flood_table(constants, arguments)
    else:
        rate_table(constants, arguments)


if __name__ == "__main__":
    main()
