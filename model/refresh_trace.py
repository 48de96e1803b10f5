#!/usr/bin/env python3
# Refresh cost from a DFI trace

import argparse
import re
import sys

CORE_PERIOD = 909
DFI = {"fast": {"period": 1250, "tRFC": 224}, "slow": {"period": 2500, "tRFC": 112}}
SETTLE = {"fast": 1300, "slow": 700}
ROW_ACT, ROW_PRE, ROW_PREA, ROW_REF = 1, 2, 3, 4
COL_RD = 1

TRACE = re.compile(r"TRACE (\d+) ps PC([01]) cycle (\d+) reset_n 1 row (\d+) bank (\d+) row (\d+) col (\d+) bank (\d+)")
QUEUE_FULL = re.compile(r"queue full, (\d+) PC0 REFabs so far")
FIGURE = re.compile(r"^FIGURE \S+ ([0-9.]+)")
WINDOW = re.compile(r"sustained window: core cycles (\d+) to (\d+), (\d+) cycles")


class Channel:
    def __init__(self):
        self.reads = []
        self.activates = []
        self.precharges = []
        self.preas = []
        self.refreshes = []


def read_trace(path):
    channels = [Channel(), Channel()]
    first = None
    figure = None
    window = None
    with open(path) as trace:
        for line in trace:
            match = TRACE.match(line)
            if match:
                _, pc, cycle, row_cmd, row_bank, _, col_cmd, _ = (int(x) for x in match.groups())
                channel = channels[pc]
                if row_cmd == ROW_ACT:
                    channel.activates.append((cycle, row_bank))
                elif row_cmd == ROW_PRE:
                    channel.precharges.append(cycle)
                elif row_cmd == ROW_PREA:
                    channel.preas.append(cycle)
                elif row_cmd == ROW_REF:
                    channel.refreshes.append(cycle)
                if col_cmd == COL_RD:
                    channel.reads.append(cycle)
                continue
            for pattern in (QUEUE_FULL, FIGURE, WINDOW):
                found = pattern.search(line)
                if not found:
                    continue
                if pattern is QUEUE_FULL:
                    first = int(found.group(1))
                elif pattern is FIGURE:
                    figure = float(found.group(1))
                else:
                    window = int(found.group(3))
    return channels, first, figure, window


def count(samples, begin, end):
    return sum(1 for n in samples if begin <= n < end)


def last_before(samples, limit):
    found = [n for n in samples if n < limit]
    if not found:
        raise ValueError(f"no command before DFI cycle {limit}")
    return found[-1]


def first_from(samples, limit):
    found = [n for n in samples if n >= limit]
    if not found:
        raise ValueError(f"no command from DFI cycle {limit}")
    return found[0]


# Split one refresh interval of one pseudo-channel into its parts
def interval(channel, refresh, following, trfc):
    prea = last_before(channel.preas, refresh)
    start = last_before(channel.reads, prea)
    rfc_end = refresh + trfc
    first_read = first_from(channel.reads, rfc_end)
    next_prea = last_before(channel.preas, following)
    end = last_before(channel.reads, next_prea)
    reopened = [bank for n, bank in channel.activates if rfc_end <= n < first_read]
    on_demand = [n for n, _ in channel.activates if first_read <= n < next_prea]
    opened_end = first_from(channel.reads, on_demand[-1]) if on_demand else first_read
    return {
        "refresh": refresh,
        "reopened": len(reopened),
        "on_demand": len(on_demand),
        "first_read": first_read - rfc_end,
        "precharges": count(channel.precharges, start, end),
        "parts": [
            ("PREA and tRP", start, refresh),
            ("tRFC", refresh, rfc_end),
            ("reopening ACTs and tRCD", rfc_end, first_read),
            ("on-demand openings", first_read, opened_end),
            ("rest of the interval", opened_end, end),
        ],
    }


def main():
    parser = argparse.ArgumentParser(description="Per-REFab cost of the sustained read stream from a DFI trace.")
    parser.add_argument("trace", help="log of a workload run with +dfi_trace, or the model's --dfi-trace output")
    parser.add_argument("--mode", choices=("fast", "slow"), required=True)
    parser.add_argument("--first", type=int,
                        help="index of the PC0 REFab that opens the window (default from the log's queue full line)")
    parser.add_argument("--settle", type=int,
                        help="DFI cycles after tRFC's end before the settled rate is measured (1300 fast, 700 slow)")
    args = parser.parse_args()

    channels, first, figure, window = read_trace(args.trace)
    first = args.first if args.first is not None else first
    if first is None:
        sys.exit("refresh_trace: no queue full line in the log, give --first")
    trfc = DFI[args.mode]["tRFC"]
    ratio = CORE_PERIOD / DFI[args.mode]["period"]

    # Pair each PC0 REFab of the window with PC1's nearest one
    marks = channels[0].refreshes
    if len(marks) < first + 5:
        sys.exit(f"refresh_trace: {len(marks)} PC0 REFabs in the trace, {first + 5} needed")
    intervals = [[], []]
    for k in range(first, first + 4):
        for pc, channel in enumerate(channels):
            refresh = min(channel.refreshes, key=lambda n: abs(n - marks[k]))
            following = min(channel.refreshes, key=lambda n: abs(n - marks[k + 1]))
            if abs(refresh - marks[k]) > 20 or abs(following - marks[k + 1]) > 20:
                sys.exit(f"refresh_trace: PC{pc} has no REFab near PC0's at DFI cycle {marks[k]}")
            try:
                intervals[pc].append(interval(channel, refresh, following, trfc))
            except ValueError as error:
                sys.exit(f"refresh_trace: PC{pc} at DFI cycle {refresh}: {error}")
    print(f"refresh_trace: {args.trace}, PC0 REFabs {first} to {first + 3} of the window", flush=True)

    # Settled rate, the median of the intervals from tRFC end + settle to the last RD before the next PREA
    settle = args.settle if args.settle is not None else SETTLE[args.mode]
    rates = []
    for pc, channel in enumerate(channels):
        values = []
        for part in intervals[pc]:
            begin = part["refresh"] + trfc + settle
            end = part["parts"][-1][2]
            if begin >= end:
                sys.exit(f"refresh_trace: PC{pc} settles after its interval at DFI cycle {part['refresh']}")
            values.append(count(channel.reads, begin, end) / (end - begin))
        values.sort()
        rates.append((values[1] + values[2]) / 2)
        print(f"PC{pc}: settled {rates[-1]:.4f} RD per DFI cycle, intervals "
              + " ".join(f"{value:.4f}" for value in values), flush=True)
    settled = sum(rates) * ratio
    print(f"settled {settled:.4f} hits per core cycle", flush=True)

    # Hits lost by REFab and by part against the settled rate
    def lost(pc, begin, end):
        return rates[pc] * (end - begin) - count(channels[pc].reads, begin, end)

    print("REFab of PC0, ACTs before the first RD in PC0 and PC1, on-demand ACTs, PREs, hits lost, core cycles lost")
    groups = {True: [], False: []}
    total = 0.0
    for k in range(4):
        pair = [intervals[0][k], intervals[1][k]]
        hits = sum(lost(pc, part["parts"][0][1], part["parts"][-1][2]) for pc, part in enumerate(pair))
        total += hits
        reopened = all(part["on_demand"] == 0 for part in pair)
        groups[reopened].append(k)
        print(f"  {pair[0]['refresh']:6d}  {pair[0]['reopened']:2d} {pair[1]['reopened']:2d}"
              f"  {pair[0]['on_demand'] + pair[1]['on_demand']:2d}  {pair[0]['precharges'] + pair[1]['precharges']:2d}"
              f"  {hits:6.1f}  {hits / settled:5.0f}")
    print(f"  mean {total / 4:.1f} hits, {total / 4 / settled:.0f} core cycles per REFab", flush=True)

    for reopened, members in groups.items():
        if not members:
            continue
        label = "no on-demand ACT" if reopened else "on-demand ACTs"
        print(f"{label}, {len(members)} REFabs: part, DFI cycles, hits lost per pseudo-channel, core cycles lost")
        names = [name for name, _, _ in intervals[0][0]["parts"]]
        for index, name in enumerate(names):
            spans = [(pc, intervals[pc][k]["parts"][index]) for k in members for pc in (0, 1)]
            length = sum(end - begin for _, (_, begin, end) in spans) / len(spans)
            hits = sum(lost(pc, begin, end) for pc, (_, begin, end) in spans) / len(spans)
            print(f"  {name:26s} {length:8.1f} {hits:7.1f} {2 * hits / settled:7.0f}")
        sys.stdout.flush()

    # Figure from the parts, against the one the run printed
    if window is not None:
        estimate = settled - total / window
        printed = f"{figure:.4f}" if figure is not None else "none"
        print(f"figure from the parts {estimate:.4f} over {window} core cycles, printed {printed}")


if __name__ == "__main__":
    main()
