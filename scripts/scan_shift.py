#!/usr/bin/env python3
# Scan shift simulation of the netlist
import argparse
import os
import re
import sys
import time

import gate_sim
from gate_sim import ROOT, log

TAG = "scan"
# CKINVDC is the kit's clock inverter, which timing repair also uses as an inverter on data nets
BUFFER = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")


# Map each net to its driver, with the input of a buffer or inverter
def build_drivers(instances, assigns):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if BUFFER.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = (name, cell, pins.get("A"))
        elif "QN" in pins:
            drivers[pins["QN"]] = (name, cell, None)
        elif "Y" in pins:
            drivers[pins["Y"]] = (name, cell, None)
    for target, source in assigns.items():
        drivers[target] = ("assign", "assign", source)
    return drivers


# Follow buffers and inverters back from net to source, counting the inverters
def walk_back(net, source, drivers):
    inverters = 0
    for _ in range(1000):
        if net == source:
            return inverters, None
        name, cell, upstream = drivers.get(net, ("nothing", "", None))
        if upstream is None:
            return inverters, f"reached {name} ({cell or 'no driver'})"
        if cell.startswith(("INV", "CKINVDC")):
            inverters += 1
        net = upstream
    return inverters, "loop of buffers"


# Check that the netlist joins every chain in the file's order, and count its inverters
def trace(chains, instances, assigns):
    drivers = build_drivers(instances, assigns)
    results = {}
    for index, domain, flops in chains:
        source = f"scan_in[{index}]"
        inverters = 0
        faults = []
        for position, flop in enumerate(flops):
            cell, pins = instances.get(flop, (None, {}))
            if cell is None or not SCAN_FLOP.match(cell):
                faults.append(f"flop {position} {flop} is {cell or 'missing'}")
                source = None
                continue
            count, fault = walk_back(pins.get("SI"), source, drivers)
            inverters += count
            if fault:
                faults.append(f"SI of flop {position} {flop} is not fed by the stage before it, {fault}")
            source = pins.get("QN")
        count, fault = walk_back(f"scan_out[{index}]", source, drivers)
        inverters += count
        if fault:
            faults.append(f"scan_out[{index}] is not fed by the last flop, {fault}")
        results[index] = (inverters, faults)
    return results


# Feed one flop of the chain from the input of the flop before it, so the chain loses a stage
def break_chain(text, instances, chain):
    index, domain, flops = chain
    position = max(1, len(flops) // 2)
    skipped = flops[position - 1]
    victim = flops[position]
    bypass = instances[skipped][1]["SI"]
    old = instances[victim][1]["SI"]
    pattern = re.compile(r"(\\?" + re.escape(victim) + r"\s*\((?:[^;]*?))\.SI\(\s*" + re.escape(old) + r"\s*\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + f".SI({bypass})", text, count=1)
    if count != 1:
        raise ValueError(f"cannot find the SI pin of {victim}")
    return text, position, skipped


def read_log(path, cycles):
    inputs = []
    outputs = []
    done = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"SCAN (\d+) ([01xz]{32}) ([01xz]{32})\s*$", line)
            if match:
                if int(match.group(1)) != len(inputs):
                    raise ValueError(f"{path}: cycle {match.group(1)} out of order")
                inputs.append(match.group(2))
                outputs.append(match.group(3))
            elif line.startswith("SCAN DONE"):
                done = True
    if not done or len(inputs) != cycles:
        raise ValueError(f"{path}: {len(inputs)} of {cycles} cycles logged, end {'seen' if done else 'missing'}")
    return inputs, outputs


# Find every (delay, inverted) that explains at least 32 bits of the output
def find_shift(stream_in, stream_out):
    matches = []
    for delay in range(len(stream_in) - 31):
        for inverted in (0, 1):
            if all(stream_out[cycle] in "01" and int(stream_out[cycle]) == int(stream_in[cycle - delay]) ^ inverted
                   for cycle in range(delay, len(stream_in))):
                matches.append((delay, inverted))
    return matches


def main():
    build_default = os.path.join(ROOT, "build/nakuru_hcs")
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("netlist", nargs="?", help="netlist (default: the flow's last one)")
    parser.add_argument("chains", nargs="?", help="chain file (default: place/scan_chains.txt)")
    parser.add_argument("--build", default=os.path.join(build_default, "scan"), help="work folder")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    parser.add_argument("--break-chain", type=int, metavar="INDEX",
                        help="simulate a copy of the netlist in which chain INDEX skips one flop")
    parser.add_argument("--reference", metavar="CHAINS",
                        help="chain file of the start database, whose flops must stay on their chains in their order")
    args = parser.parse_args()

    netlist = os.path.abspath(args.netlist or gate_sim.default_netlist(build_default))
    chain_file = os.path.abspath(args.chains or os.path.join(build_default, "place/scan_chains.txt"))
    folder = os.path.abspath(args.build)
    os.makedirs(folder, exist_ok=True)
    started = time.time()

    # read the chains and the netlist
    log(TAG, f"netlist {netlist}")
    log(TAG, f"chains {chain_file}")
    try:
        chains = gate_sim.read_chains(chain_file)
        text, instances, assigns = gate_sim.read_netlist(netlist)
    except (OSError, ValueError) as error:
        log(TAG, f"FAIL, {error}")
        return 1
    lengths = {index: len(flops) for index, domain, flops in chains}
    log(TAG, f"{len(chains)} chains, {sum(lengths.values())} flops, {len(instances)} instances")
    if sorted(lengths) != list(range(32)):
        log(TAG, f"FAIL, the chain file lists chains {sorted(lengths)}, not 0 to 31")
        return 1

    # break one chain on request
    if args.break_chain is not None:
        chain = next(chain for chain in chains if chain[0] == args.break_chain)
        text, position, skipped = break_chain(text, instances, chain)
        netlist = os.path.join(folder, "broken.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        log(TAG, f"broken copy {netlist}: flop {position} of chain {args.break_chain} skips {skipped}")
        text, instances, assigns = gate_sim.read_netlist(netlist)

    # every scan flop on exactly one chain
    failures = []
    placed = [name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell)]
    listed = [flop for index, domain, flops in chains for flop in flops]
    missing = sorted(set(placed) - set(listed))
    repeated = len(listed) - len(set(listed))
    log(TAG, f"{len(placed)} scan flops in the netlist, {len(missing)} on no chain, {repeated} listed twice")
    if missing or repeated:
        failures.append("scan flops off the chains or listed twice")
        for name in missing[:10]:
            log(TAG, f"  on no chain: {name}")

    # compare with the start database's chains
    if args.reference:
        reference_file = os.path.abspath(args.reference)
        log(TAG, f"reference chains {reference_file}")
        try:
            reference = gate_sim.read_chains(reference_file)
        except (OSError, ValueError) as error:
            log(TAG, f"FAIL, {error}")
            return 1
        current = {index: flops for index, domain, flops in chains}
        added = {}
        for index, domain, flops in reference:
            flops_now = current.get(index, [])
            listed_before = set(flops)
            listed_now = set(flops_now)
            kept = [flop for flop in flops_now if flop in listed_before]
            lost = [flop for flop in flops if flop not in listed_now]
            if lost:
                log(TAG, f"chain {index:2d} lost {len(lost)} of its {len(flops)} reference flops, first {lost[0]}")
                failures.append(f"chain {index} lost reference flops")
            elif kept != flops:
                log(TAG, f"chain {index:2d} holds its {len(flops)} reference flops in another order")
                failures.append(f"chain {index} reordered")
            if len(flops_now) > len(kept):
                added[index] = len(flops_now) - len(kept)
                log(TAG, f"chain {index:2d} {domain:4s} {added[index]} flops added to the {len(flops)} of the reference")
        log(TAG, f"{sum(added.values())} flops added against the reference, on chains "
                 f"{', '.join(str(index) for index in sorted(added)) or 'none'}")

    # trace every chain through buffers and inverters
    traced = trace(chains, instances, assigns)
    for index, (inverters, faults) in sorted(traced.items()):
        for fault in faults[:5]:
            log(TAG, f"chain {index:2d} netlist: {fault}")
        if faults:
            failures.append(f"chain {index} is not joined as the chain file says")

    # cell models for this netlist
    models = os.path.join(folder, "cells.v")
    needed = gate_sim.cell_types(text) - {"module", "nakuru_hcs"}
    unknown = gate_sim.write_cell_models(models, needed) - gate_sim.MACROS
    if unknown:
        log(TAG, f"FAIL, no model for {sorted(unknown)}")
        return 1

    # simulate the shift
    cycles = max(lengths.values()) + args.margin
    files = [models] + gate_sim.macro_models() + [netlist, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]
    log(TAG, f"simulating {cycles} scan clock cycles in {folder}")
    status = gate_sim.simulate("gate_sim", folder, "scan_shift_tb", files, [f"+cycles={cycles}", f"+seed={args.seed}"])
    sim_log = os.path.join(folder, "sim.log")
    log(TAG, f"simulation exit {status}, {time.time() - started:.0f} s so far")
    try:
        inputs, outputs = read_log(sim_log, cycles)
    except (OSError, ValueError) as error:
        os.system(f"tail -20 {sim_log}")
        log(TAG, f"FAIL, {error}")
        return 1
    if status != 0:
        failures.append(f"simulation exit {status}")

    # compare both ends of every chain
    for index, domain, flops in chains:
        length = len(flops)
        inverters = traced[index][0]
        inverted = (length + inverters) % 2
        bit = 31 - index
        stream_in = [row[bit] for row in inputs]
        stream_out = [row[bit] for row in outputs]
        first = next((cycle for cycle, value in enumerate(stream_out) if value in "01"), None)
        wrong = [cycle for cycle in range(length, cycles)
                 if stream_out[cycle] not in "01" or int(stream_out[cycle]) != int(stream_in[cycle - length]) ^ inverted]
        early = [cycle for cycle in range(length) if stream_out[cycle] in "01"]
        expected = f"{length} cycles {'inverted' if inverted else 'true'} ({length} flops, {inverters} inverters)"
        if not wrong and not early and first == length:
            log(TAG, f"chain {index:2d} {domain:4s} PASS, out after {expected}, {cycles - length} bits compared")
            continue
        seen = find_shift(stream_in, stream_out)
        seen_text = ", ".join(f"{delay} cycles {'inverted' if flip else 'true'}" for delay, flip in seen[:3]) or "no shift of the input"
        log(TAG, f"chain {index:2d} {domain:4s} FAIL, expected {expected}, first defined bit at cycle {first}, "
                 f"{len(wrong)} wrong bits, output matches {seen_text}")
        failures.append(f"chain {index} shift")

    elapsed = time.time() - started
    if failures:
        log(TAG, f"FAIL, {len(failures)} faults ({'; '.join(failures[:6])}), {elapsed:.0f} s")
        return 1
    log(TAG, f"PASS, {len(chains)} chains shifted {cycles} cycles, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
