#!/usr/bin/env python3
"""Find the functional patch of the release 1.2 ECO by comparing release 1.1's final netlist with the new synthesis."""

import argparse
import collections
import gzip
import glob
import os
import pickle
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
GROUPS = [0.5, 0.5, 0.25, 0.1, 0.03, 0.75, 0.9, 0.97]
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL")
HELD_CELLS = ("DFF", "SDF", "DHL", "DLL", "ICG", "fake")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
TFAW_INDEX = 13


# Liberty functions
def read_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*"))):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 400].split("timing")[0].split("internal_power")[0]
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                if function:
                    outputs[pin.group(1)] = function.group(1)
            functions[match.group(1)] = outputs
    if not functions:
        sys.exit(f"eco_patch: no Liberty cells read from {lib_dir}")
    return functions


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"~\1", text)
    if text.strip() in ("1", "0"):
        constant = text.strip() == "1"
        return [], (lambda mask: mask) if constant else (lambda mask: 0)
    for _ in range(3):
        text = re.sub(r"~\s*(\w+|\([^()]*\))", r"(mask^\1)", text)
    if "~" in text:
        raise ValueError(f"eco_patch: cannot read Liberty function {expression}")
    pins = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", text)) - {"mask"})
    return pins, eval("lambda mask," + ",".join(pins) + ": " + text)


# Verilog netlists
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                items = [item.strip().lstrip("\\").strip() for item in value[1:-1].split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin.group(1)}[{len(items) - 1 - index}]"] = item
            elif value:
                pins[pin.group(1)] = value.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (kind, pins)
    inputs = set()
    for line in text.splitlines():
        match = re.match(r"\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            if match.group(1):
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                inputs |= {f"{match.group(4)}[{bit}]" for bit in range(low, high + 1)}
            else:
                inputs.add(match.group(4))
    if not cells or not inputs:
        sys.exit(f"eco_patch: no cells or inputs read from {path}")
    return cells, inputs


def register_name(instance):
    return instance.split("$")[0]


class Design:
    def __init__(self, cells, inputs, functions):
        self.cells, self.inputs, self.functions = cells, inputs, functions
        self.index()

    def is_output(self, kind, pin):
        if kind.startswith("fake"):
            return pin.startswith(("rd_out", "rdata_out"))
        return pin in self.functions.get(kind, {}) or pin in OUTPUT_PINS

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            if not kind.startswith("fake") and kind not in self.functions:
                sys.exit(f"eco_patch: cell {kind} of {name} has no Liberty function")
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_name(name): name for name, (kind, _) in self.cells.items()
                          if kind.startswith(REGISTER_CELLS)}

    def pin_net(self, register, pin):
        return self.cells[self.registers[register]][1][pin]


# Bit-parallel simulation of one clock edge from random register and input values
class Simulation:
    compiled = {}

    def __init__(self, design, values, inputs, free):
        self.design, self.values, self.inputs, self.free = design, values, inputs, free
        self.memo = {}

    def free_value(self, key):
        if key not in self.free:
            self.free[key] = random.Random(str(key)).getrandbits(WIDTH)
        return self.free[key]

    def net(self, start):
        memo, design = self.memo, self.design
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in ("1'b0", "1'h0"):
                memo[net] = 0
            elif net in ("1'b1", "1'h1"):
                memo[net] = MASK
            elif net in self.inputs:
                memo[net] = self.inputs[net]
            elif net not in design.driver:
                raise KeyError(f"eco_patch: net {net} has no driver")
            else:
                name, pin = design.driver[net]
                kind, pins = design.cells[name]
                if kind.startswith(REGISTER_CELLS):
                    value = self.values[register_name(name)]
                    memo[net] = (MASK ^ value) if pin == "QN" else value
                elif kind.startswith(("ICG", "fake")):
                    memo[net] = self.free_value((name, pin) if kind.startswith("fake") else net)
                else:
                    key = (kind, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(design.functions[kind][pin])
                    names, function = self.compiled[key]
                    missing = [pins[x] for x in names if pins[x] not in memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    memo[net] = function(MASK, *[memo[pins[x]] for x in names])
            stack.pop()
        return memo[start]


def biased(generator):
    value = 0
    share = WIDTH // len(GROUPS)
    for group, probability in enumerate(GROUPS):
        bits = 0
        for bit in range(share):
            if generator.random() < probability:
                bits |= 1 << bit
        value |= bits << (share * group)
    return value


def bits_at(generator, low, high, probability):
    value = 0
    for bit in range(low, high):
        if generator.random() < probability:
            value |= 1 << bit
    return value


def make_patterns(registers, inputs, seed):
    # Half the patterns are random at several densities; the other half put both sequencers in RUN with a command
    # held and their timers mostly run out, so that ACT decisions are taken; a quarter of all APB addresses is TFAW.
    generator = random.Random(seed)
    values = {name: biased(generator) for name in sorted(registers)}
    half = WIDTH // 2
    low = (1 << half) - 1
    for name in sorted(values):
        kept = values[name] & low
        if re.match(r"u_dfi\d\.u_sequencer\.u_timing\.faw_", name):
            values[name] = kept | bits_at(generator, half, half + WIDTH // 4, 0.5) | bits_at(generator, half + WIDTH // 4, WIDTH, 0.03)
        elif re.match(r"u_dfi\d\.u_sequencer\.u_timing\.", name):
            values[name] = kept | bits_at(generator, half, WIDTH, 0.03)
        elif re.match(r"u_dfi\d\.u_sequencer\.state\[\d\]$", name):
            bit = int(name[-2])
            values[name] = kept | ((MASK ^ low) if (4 >> bit) & 1 else 0)
        elif re.match(r"u_dfi\d\.u_sequencer\.cur_valid$", name) or re.match(r"u_clocks\.u_\w+_reset_sync\.stage", name):
            values[name] = kept | (MASK ^ low)
    ports = {name: biased(generator) for name in sorted(inputs)}
    # Leave the scan mode free, so that a net before a test multiplexer never stands in for the net after it
    ports["scan_en"] = 0
    tfaw_address = 0
    for bit in range(WIDTH):
        if generator.random() < 0.25:
            tfaw_address |= 1 << bit
    for bit in range(2, 12):
        name = f"apb_paddr[{bit}]"
        ports[name] = (ports[name] & (MASK ^ tfaw_address)) | (tfaw_address if (TFAW_INDEX >> (bit - 2)) & 1 else 0)
    return values, ports


def ring_term(values, channel):
    prefix = f"u_dfi{channel}.u_sequencer.u_timing."
    pointer0, pointer1 = values[prefix + "faw_pointer[0]"], values[prefix + "faw_pointer[1]"]
    select = [(MASK ^ pointer1) & (MASK ^ pointer0), (MASK ^ pointer1) & pointer0,
              pointer1 & (MASK ^ pointer0), pointer1 & pointer0]
    term = 0
    for slot in range(4):
        running = 0
        for bit in range(1, 8):
            running |= values[prefix + f"faw_wait[{slot * 8 + bit}]"]
        term |= select[slot] & (MASK ^ running)
    return term


def tfaw_address(ports):
    term = MASK
    for bit in range(2, 12):
        value = ports[f"apb_paddr[{bit}]"]
        term &= value if (TFAW_INDEX >> (bit - 2)) & 1 else (MASK ^ value)
    return term


def forward(design, nets, depth):
    found, frontier, seen = [], list(nets), set(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, _ in design.loads[net]:
                kind, pins = design.cells[name]
                if kind.startswith(HELD_CELLS):
                    continue
                for pin, output in pins.items():
                    if design.is_output(kind, pin) and output not in seen:
                        seen.add(output)
                        found.append(output)
                        following.append(output)
        frontier = following
    return found


def backward(design, net, depth):
    found, frontier = [net], [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            if item not in design.driver:
                continue
            kind, pins = design.cells[design.driver[item][0]]
            if kind.startswith(HELD_CELLS):
                continue
            for pin, source in pins.items():
                if not design.is_output(kind, pin) and source not in found and source in design.driver:
                    found.append(source)
                    following.append(source)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="release 1.1's final netlist")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("edits", help="edit list for the ECO script")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seed", type=int, default=7)
    parser.add_argument("--break-patch", action="store_true", help="invert one patch gate, to see the check fail")
    arguments = parser.parse_args()

    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    functions = read_functions(lib_dir)
    old_cells, old_inputs = read_netlist(arguments.old)
    new_cells, new_inputs = read_netlist(arguments.new)
    if old_inputs != new_inputs:
        sys.exit("eco_patch: the two netlists have different inputs")
    old = Design(old_cells, old_inputs, functions)
    new = Design(new_cells, new_inputs, functions)
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    print(f"eco_patch: {len(old.registers)} registers before, {len(new.registers)} after, "
          f"{len(added)} added, {len(removed)} removed", flush=True)
    if removed:
        sys.exit("eco_patch: the patch removes registers, which this ECO does not handle")

    values, ports = make_patterns(set(old.registers) | set(new.registers), old_inputs, arguments.seed)
    free = {}
    old_run = Simulation(old, values, ports, free)
    new_run = Simulation(new, values, ports, free)
    shared = sorted(old.registers)
    new_next = {name: new_run.net(new.pin_net(name, "D")) for name in shared}
    differing = [name for name in shared if old_run.net(old.pin_net(name, "D")) != new_next[name]]
    print(f"eco_patch: {len(differing)} registers of release 1.1 change their next state", flush=True)
    for name in differing:
        print(f"eco_patch:   {name}")

    ring = {channel: ring_term(values, channel) for channel in (0, 1)}
    address = tfaw_address(ports)

    def passes(overrides, names):
        run = Simulation(old, values, ports, free)
        run.memo.update(overrides)
        return all(run.net(old.pin_net(name, "D")) == new_next[name] for name in names)

    # Find the ACT decision's patch point in each pseudo-channel: the net nearest the tRRD counter where an AND
    # with the ring's term gives the new next state of every register of that pseudo-channel
    patches = []
    for channel in (0, 1):
        names = [name for name in shared if name.startswith(f"u_dfi{channel}.")]
        outputs = [old.pin_net(f"u_dfi{channel}.u_sequencer.u_timing.rrd_wait[{bit}]", "QN") for bit in range(8)]
        choice = None
        for net in forward(old, outputs, 4):
            if len(old.loads[net]) == 1 and passes({net: old_run.net(net) & ring[channel]}, names):
                choice = net
                break
        if choice is None:
            sys.exit(f"eco_patch: no ACT decision patch point found in pseudo-channel {channel}")
        print(f"eco_patch: pseudo-channel {channel} ACT term at net {choice} "
              f"({old.cells[old.driver[choice][0]][0]} {old.driver[choice][0]})", flush=True)
        patches.append(("act", channel, choice))

    # Find the address decode's patch point: the net where the TFAW address leaves the unmapped set
    apb_names = [name for name in shared if name.startswith("u_apb.") and not name.startswith("u_apb.rdata_q")]
    address_overrides = {}
    for net in forward(old, [f"apb_paddr[{bit}]" for bit in range(2, 12)], 6):
        value = old_run.net(net)
        if passes({net: value & (MASK ^ address)}, apb_names):
            address_overrides = {net: value & (MASK ^ address)}
            patches.append(("unmapped", None, net))
            kind = "unmapped"
        elif passes({net: value | address}, apb_names):
            address_overrides = {net: value | address}
            patches.append(("mapped", None, net))
            kind = "mapped"
        else:
            continue
        print(f"eco_patch: address decode at net {net} ({old.cells[old.driver[net][0]][0]}), {kind}", flush=True)
        break
    if not address_overrides:
        sys.exit("eco_patch: no address decode patch point found")

    # Find the read data's patch point for each TFAW bit: a net of fanout one before rdata_q where an OR with the
    # TFAW read gives the new next state
    for bit in range(16):
        target = f"u_apb.rdata_q[{bit}]"
        read = address & values[f"u_apb.tfaw[{bit}]"]
        choice = None
        base = Simulation(old, values, ports, free)
        base.memo.update(address_overrides)
        for net in backward(old, old.pin_net(target, "D"), 4):
            if net in address_overrides or len(old.loads[net]) != 1:
                continue
            overrides = dict(address_overrides)
            overrides[net] = base.net(net) | read
            if passes(overrides, apb_names + [target]):
                choice = net
                break
        if choice is None:
            sys.exit(f"eco_patch: no read data patch point found for TFAW bit {bit}")
        patches.append(("read", bit, choice))
    print(f"eco_patch: read data patched at {', '.join(p[2] for p in patches if p[0] == 'read')}", flush=True)

    # Build the ECO netlist: new registers, their copied cones, and the patch gates
    cells = dict(old.cells)
    edits = []
    counter = collections.Counter()

    def new_net(hint):
        counter["net"] += 1
        name = f"eco1_net{counter['net']}"
        edits.append(("net", name))
        return name

    def new_cell(master, pins):
        counter["cell"] += 1
        name = f"eco1_cell{counter['cell']}"
        cells[name] = (master, dict(pins))
        edits.append(("inst", name, master))
        for pin, net in pins.items():
            edits.append(("connect", name, pin, net))
        return name

    # Name every new register's output first, so that cones can end on it
    mapped_net = {}
    for name in added:
        instance = new.registers[name]
        mapped_net[new.cells[instance][1]["QN"]] = new_net("q")

    # Take the patched old design's nets as the ends of the copied cones where their values match on two seeds
    def patched(pattern_values, pattern_ports, pattern_free):
        plain = Simulation(old, pattern_values, pattern_ports, pattern_free)
        run = Simulation(old, pattern_values, pattern_ports, pattern_free)
        for kind, index, net in patches:
            if kind == "act":
                run.memo[net] = plain.net(net) & ring_term(pattern_values, index)
            elif kind == "unmapped":
                run.memo[net] = plain.net(net) & (MASK ^ tfaw_address(pattern_ports))
            elif kind == "mapped":
                run.memo[net] = plain.net(net) | tfaw_address(pattern_ports)
        return run

    patched_run = patched(values, ports, free)
    second_values, second_ports = make_patterns(set(old.registers) | set(new.registers), old_inputs, arguments.seed + 100)
    second_free = {}
    patched_second = patched(second_values, second_ports, second_free)
    new_second = Simulation(new, second_values, second_ports, second_free)
    rejected = 0
    table = {}
    for net in list(old.driver) + sorted(old_inputs):
        value = patched_run.net(net)
        if value not in (0, MASK):
            table.setdefault(value, net)

    copied = {}
    nonlocal_rejects = []

    # Take an input from behind its port buffer, as the logic of release 1.1 does
    def buffered_input(port):
        loads = old.loads.get(port, [])
        if len(loads) == 1:
            instance, pin = loads[0]
            kind, pins = old.cells[instance]
            if kind.startswith("BUF") and "Y" in pins:
                return pins["Y"]
        return port

    def copy_cone(net):
        stack = [net]
        order = []
        while stack:
            item = stack.pop()
            if item in mapped_net or item in copied:
                continue
            if item in new.inputs:
                mapped_net[item] = buffered_input(item)
                continue
            instance, pin = new.driver[item]
            kind, pins = new.cells[instance]
            if kind.startswith(REGISTER_CELLS):
                mapped_net[item] = old.pin_net(register_name(instance), pin)
                continue
            value = new_run.net(item)
            if value in table:
                if new_second.net(item) == patched_second.net(table[value]):
                    mapped_net[item] = table[value]
                    continue
                nonlocal_rejects.append(item)
            copied[item] = instance
            order.append(instance)
            for input_pin, source in pins.items():
                if not new.is_output(kind, input_pin):
                    stack.append(source)
        return order

    instances = []
    for name in added:
        instances += copy_cone(new.cells[new.registers[name]][1]["D"])
    # the TFAW address decode of the new netlist
    address_net = None
    for item in new.driver:
        if new_run.net(item) == address:
            address_net = item
            break
    if address_net is None:
        sys.exit("eco_patch: the new netlist has no net for the TFAW address")
    instances += copy_cone(address_net)
    for item in copied:
        mapped_net[item] = new_net("copy")
    for instance in dict.fromkeys(instances):
        kind, pins = new.cells[instance]
        new_cell(kind, {pin: mapped_net[net] for pin, net in pins.items()})
    print(f"eco_patch: {len(set(instances))} gates copied from the new netlist, "
          f"{len(nonlocal_rejects)} matches refused on the second seed", flush=True)

    # Add the new registers as scan flops; clock, scan enable and scan input are wired by the ECO script
    for name in added:
        instance = new.registers[name]
        kind, pins = new.cells[instance]
        if kind != "DFFHQNx1_ASAP7_75t_R":
            sys.exit(f"eco_patch: new register {instance} is a {kind}")
        cells[instance] = ("SDFHx1_ASAP7_75t_R", {"D": mapped_net[pins["D"]], "QN": mapped_net[pins["QN"]],
                                                   "SE": "1'b0", "SI": "1'b0", "CLK": "1'b0"})
        edits.append(("flop", instance, "SDFHx1_ASAP7_75t_R"))
        edits.append(("connect", instance, "D", mapped_net[pins["D"]]))
        edits.append(("connect", instance, "QN", mapped_net[pins["QN"]]))

    def q(register):
        return mapped_net[new.cells[new.registers[register]][1]["QN"]]

    # Build each ring's term from the stored outputs, which hold the inverted counts
    ring_net = {}
    for channel in (0, 1):
        prefix = f"u_dfi{channel}.u_sequencer.u_timing."
        halves = []
        for slot in range(4):
            low_half, high_half = new_net("z"), new_net("z")
            new_cell("AND4x1_ASAP7_75t_R", {"A": q(prefix + f"faw_wait[{slot * 8 + 1}]"), "B": q(prefix + f"faw_wait[{slot * 8 + 2}]"),
                                            "C": q(prefix + f"faw_wait[{slot * 8 + 3}]"), "D": q(prefix + f"faw_wait[{slot * 8 + 4}]"), "Y": low_half})
            new_cell("AND3x1_ASAP7_75t_R", {"A": q(prefix + f"faw_wait[{slot * 8 + 5}]"), "B": q(prefix + f"faw_wait[{slot * 8 + 6}]"),
                                            "C": q(prefix + f"faw_wait[{slot * 8 + 7}]"), "Y": high_half})
            halves.append((low_half, high_half))
        pointer0, pointer1 = new_net("p"), new_net("p")
        new_cell("INVx1_ASAP7_75t_R", {"A": q(prefix + "faw_pointer[0]"), "Y": pointer0})
        new_cell("INVx1_ASAP7_75t_R", {"A": q(prefix + "faw_pointer[1]"), "Y": pointer1})
        even, odd, term = new_net("m"), new_net("m"), new_net("ok")
        new_cell("AO33x2_ASAP7_75t_R", {"A1": halves[0][0], "A2": halves[0][1], "A3": q(prefix + "faw_pointer[0]"),
                                        "B1": halves[1][0], "B2": halves[1][1], "B3": pointer0, "Y": even})
        new_cell("AO33x2_ASAP7_75t_R", {"A1": halves[2][0], "A2": halves[2][1], "A3": q(prefix + "faw_pointer[0]"),
                                        "B1": halves[3][0], "B2": halves[3][1], "B3": pointer0, "Y": odd})
        new_cell("AO22x1_ASAP7_75t_R", {"A1": even, "A2": q(prefix + "faw_pointer[1]"), "B1": odd, "B2": pointer1, "Y": term})
        ring_net[channel] = term

    def patch(net, master, extra):
        moved = new_net("patch")
        for instance, pin in list(old.loads[net]):
            kind, pins = cells[instance]
            pins = dict(pins)
            pins[pin] = moved
            cells[instance] = (kind, pins)
        edits.append(("move", net, moved))
        new_cell(master, {"A": net, "B": extra, "Y": moved})

    # Patch the ACT decisions
    for kind, index, net in patches:
        if kind == "act":
            patch(net, "AND2x2_ASAP7_75t_R", ring_net[index] if not arguments.break_patch else ring_net[1 - index])

    # Patch the address decode and the read data
    address_copy = mapped_net[address_net]
    address_low = new_net("a")
    new_cell("INVx1_ASAP7_75t_R", {"A": address_copy, "Y": address_low})
    for kind, index, net in patches:
        if kind == "unmapped":
            patch(net, "AND2x2_ASAP7_75t_R", address_low)
        elif kind == "mapped":
            patch(net, "OR2x2_ASAP7_75t_R", address_copy)
        elif kind == "read":
            read = new_net("r")
            new_cell("NOR2x1_ASAP7_75t_R", {"A": q(f"u_apb.tfaw[{index}]"), "B": address_low, "Y": read})
            patch(net, "OR2x2_ASAP7_75t_R", read)

    # Give a start net that takes four or more new loads a buffer of its own for them
    # Eight new loads on the DFI reset tree in a trial delayed the reset of the DFI port registers by a DFI cycle
    # in the slow corner's timed run.
    loads = collections.Counter(edit[3] for edit in edits
                                if edit[0] == "connect" and not edit[3].startswith("eco1_") and edit[2] not in ("Y", "QN"))
    buffered = 0
    for net, count in sorted(loads.items()):
        if count < 4:
            continue
        isolated = new_net("isolate")
        edits.insert(0, edits.pop())
        for index, edit in enumerate(edits):
            if edit[0] == "connect" and edit[3] == net and edit[2] not in ("Y", "QN"):
                edits[index] = ("connect", edit[1], edit[2], isolated)
                kind, pins = cells[edit[1]]
                pins = dict(pins)
                pins[edit[2]] = isolated
                cells[edit[1]] = (kind, pins)
        new_cell("BUFx2_ASAP7_75t_R", {"A": net, "Y": isolated})
        buffered += 1
    print(f"eco_patch: {buffered} start nets with four or more new loads given a buffer", flush=True)

    # Check the ECO netlist against the new one on patterns of another seed
    eco = Design(cells, old_inputs, functions)
    check_values, check_ports = make_patterns(set(new.registers), old_inputs, arguments.check_seed)
    check_free = {}
    eco_run = Simulation(eco, check_values, check_ports, check_free)
    new_check = Simulation(new, check_values, check_ports, check_free)
    wrong = [name for name in sorted(new.registers)
             if eco_run.net(eco.pin_net(name, "D")) != new_check.net(new.pin_net(name, "D"))]
    added_cells = sum(1 for edit in edits if edit[0] in ("inst", "flop"))
    print(f"eco_patch: {added_cells} cells added ({len(added)} flops), "
          f"{sum(1 for edit in edits if edit[0] == 'move')} nets patched", flush=True)
    if wrong:
        print(f"eco_patch: FAIL, {len(wrong)} registers differ from the new netlist: {' '.join(wrong[:8])}")
        return 1
    print(f"eco_patch: every one of {len(new.registers)} registers has the new netlist's next state "
          f"on {WIDTH} patterns of seed {arguments.check_seed}", flush=True)

    with open(arguments.edits, "w") as output:
        output.write(f"# ECO edits written by scripts/eco_patch.py from {arguments.old} and {arguments.new}\n")
        for edit in edits:
            output.write(" ".join(str(item) for item in edit) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
