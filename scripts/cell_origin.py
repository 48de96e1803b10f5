#!/usr/bin/env python3
"""Where the cells of the final database come from, stage by stage."""

import argparse
import collections
import os
import re
import sys

STAGES = [
    ("floorplan", "floorplan/floorplan"),
    ("placement", "place/place"),
    ("clock tree", "cts/tree"),
    ("repair after the tree", "cts/cts"),
    ("routing", "route/route"),
    ("ECO", "eco/eco"),
    ("final", "final/final"),
]
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", re.M)


def say(text):
    print(f"cells: {text}", flush=True)


def read_list(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"no cell list {path}")
    cells = {}
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        cells[parts[0]] = parts[1]
    if not cells:
        raise ValueError(f"{path} lists no instance")
    return cells


def kind(name, master):
    """Class of an added instance, from its master and the name its step gave it."""
    leaf = name.split(".")[-1]
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if re.match(r"(input|output)\d+$", leaf):
        return "port buffers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith("clkbuf") or leaf.startswith("root_delay") or leaf.startswith("mask_clock_delay"):
        return "clock tree"
    if master.startswith("TIE"):
        return "tie cells"
    return "timing and slew repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/nakuru_hcs")
    parser.add_argument("--lists", help="folder of the cell lists (default: BUILD/cells)")
    args = parser.parse_args()
    lists = args.lists or os.path.join(args.build, "cells")

    synth = os.path.join(args.build, "synth", "synth.v")
    if not os.path.exists(synth):
        say(f"FAIL: no synthesized netlist {synth}")
        return 1
    synthesized = len(CELL.findall(open(synth).read()))
    say(f"{synthesized} cells in {synth}")

    rows = []
    previous = None
    try:
        for stage, path in STAGES:
            cells = read_list(os.path.join(lists, path.replace("/", "_") + ".txt"))
            if previous is None:
                added = {name: master for name, master in cells.items() if master.startswith("TAPCELL")}
                removed = {}
                if len(cells) - len(added) != synthesized:
                    raise ValueError(f"the floorplan holds {len(cells) - len(added)} cells besides its taps, "
                                     f"synthesis gave {synthesized}")
            else:
                added = {name: master for name, master in cells.items() if name not in previous}
                removed = {name: master for name, master in previous.items() if name not in cells}
            counts = collections.Counter(kind(name, master) for name, master in added.items())
            rows.append((stage, len(cells), counts, len(removed)))
            say(f"{stage}: {len(cells)} instances, {len(added)} added, {len(removed)} removed")
            previous = cells
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    # Write the table, one row a stage and class
    print()
    print(f"{'stage':24s} {'class':24s} {'added':>8s} {'removed':>8s} {'total':>8s}")
    print(f"{'synthesis':24s} {'':24s} {synthesized:8d} {'':>8s} {synthesized:8d}")
    for stage, total, counts, removed in rows:
        first = True
        for name, count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"{stage if first else '':24s} {name:24s} {count:8d} "
                  f"{(str(removed) if first and removed else ''):>8s} {(str(total) if first else ''):>8s}")
            first = False
        if first:
            print(f"{stage:24s} {'(none)':24s} {0:8d} {(str(removed) if removed else ''):>8s} {total:8d}")
    final = rows[-1][1]
    physical = sum(rows[-1][2][name] for name in ("fill", "decap")) + rows[0][2]["taps"]
    macros = sum(1 for master in previous.values() if master.startswith("fake"))
    print()
    say(f"{final} instances in the final database, {final - physical} without taps, fill and decap, "
        f"{final - physical - macros} without the {macros} RAMs as well")
    return 0


if __name__ == "__main__":
    sys.exit(main())
