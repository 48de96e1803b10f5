#!/usr/bin/env python3
"""Floorplan and scan check of a placed Nakuru-HCS DEF."""
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_checks import CORE_OUTLINE_UM  # noqa: E402

UTILIZATION_MAX = 0.75
ASPECT = 2.5
ASPECT_TOLERANCE = 0.05
CHAINS = 32
KEEPOUT_MIN_UM = 2.0
TOP_LAYER = 7
NORTH_PREFIXES = ("l2_", "axi_", "dfi0_", "dfi1_")

# Options for an ECO database, which is filled and extends the chains of its start database
USAGE = "usage: check_floorplan.py PLACED.def SCAN_CHAINS.txt FLOW_DIR [--filled] [--start-chains START_CHAINS.txt]"
filled = False
start_path = None
positional = []
arguments = iter(sys.argv[1:])
for argument in arguments:
    if argument == "--filled":
        filled = True
    elif argument == "--start-chains":
        value = next(arguments, None)
        if value is None:
            sys.exit(USAGE)
        start_path = Path(value)
    else:
        positional.append(argument)
if len(positional) != 3:
    sys.exit(USAGE)
def_path, chain_path, flow_dir = (Path(arg) for arg in positional)
failures = []


def fail(text):
    failures.append(text)
    print(f"check_floorplan: FAIL {text}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: no {name} section in {def_path}")
    return match.group(1)


print(f"check_floorplan: reading {def_path}")
text = def_path.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = [tuple(int(v) for v in m.groups()) for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.M)]

# Read the cell areas from the kit's LEFs
lef_dir = Path(__import__("os").environ["FLOW_HOME"]) / "platforms/asap7/lef"
sizes = {}
for lef in lef_dir.glob("*.lef"):
    for m in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M):
        sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))

# Components
components = {}
for m in re.finditer(r"- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S):
    name, master, rest = m.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not place:
        fail(f"{name} is not placed")
        continue
    components[name.replace("\\", "")] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
macros = {name: c for name, c in components.items() if c[0].startswith(("fakeram", "fakeregfile"))}
print(f"check_floorplan: {len(components)} components, {len(macros)} SRAMs")
if len(macros) != 25:
    fail(f"{len(macros)} SRAMs placed, 25 expected")

# Outline and utilization
site = 0.054
core_area = sum(count * site * 0.270 for _, _, count in rows)
cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                if c[0] in sizes and not (filled and c[0].startswith("FILLER")))
if filled:
    print("check_floorplan: fill cells left out of the utilization")
core_x = min(r[0] for r in rows) / units
core_y = min(r[1] for r in rows) / units
core_w = max(r[0] / units + r[2] * site for r in rows) - core_x
core_h = max(r[1] / units for r in rows) + 0.270 - core_y
aspect = core_w / core_h
utilization = cell_area / (core_w * core_h)
print(f"check_floorplan: core {core_w:.1f} x {core_h:.1f} um, aspect {aspect:.2f}, utilization {utilization:.1%}")
outline = (core_x, core_y, core_x + core_w, core_y + core_h)
if any(abs(a - b) > 0.0005 for a, b in zip(outline, CORE_OUTLINE_UM)):
    fail("core " + " ".join(f"{v:.3f}" for v in outline) + " um, frozen " + " ".join(f"{v:.3f}" for v in CORE_OUTLINE_UM) + " um")
if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
    fail(f"aspect {aspect:.2f}, 5:2 expected")
if utilization > UTILIZATION_MAX:
    fail(f"utilization {utilization:.1%} over {UTILIZATION_MAX:.0%}")

# Macro orientation and keep-outs on the pin edge
blockages = [tuple(int(v) / units for v in m.groups())
             for m in re.finditer(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
for name, (master, x, y, orient) in sorted(macros.items()):
    if orient not in ("N", "FN"):
        fail(f"{name} is placed {orient}, only R0 (N) and MY (FN) are allowed")
        continue
    width, height = sizes[master]
    edge = x if orient == "N" else x + width
    found = [b for b in blockages if abs((b[2] if orient == "N" else b[0]) - edge) < 0.01 and b[1] <= y + 0.01 and b[3] >= y + height - 0.01]
    if not found or abs(found[0][2] - found[0][0]) < KEEPOUT_MIN_UM:
        fail(f"{name} has no keep-out of {KEEPOUT_MIN_UM} um on its pin edge")

# Pin sides and north order
pins = {}
for m in re.finditer(r"- (\S+) \+ NET \S+.*?\+ LAYER (M\d+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(text, "PINS"), re.S):
    pins[m.group(1).replace("\\", "")] = (m.group(2), int(m.group(3)) / units, int(m.group(4)) / units)
order = [line.split()[1] for line in (flow_dir / "pin_order.txt").read_text().splitlines()
         if line.startswith("north ")]
for name, (layer, x, y) in pins.items():
    if name in ("VDD", "VSS"):
        continue
    north = name.startswith(NORTH_PREFIXES)
    if north and abs(y - die[3]) > 0.01:
        fail(f"pin {name} is not on the north edge")
    if not north and abs(x - die[0]) > 0.01:
        fail(f"pin {name} is not on the west edge")
    if int(layer[1:]) > TOP_LAYER:
        fail(f"pin {name} is on {layer}")
xs = [pins[name][1] for name in order if name in pins]
if len(xs) != len(order) or any(b <= a for a, b in zip(xs, xs[1:])):
    fail("the north pins do not follow flow/pin_order.txt")

# Routing layers of the supply wires and of the flow's settings
for layer in set(re.findall(r"\b(M\d+)\b", section(text, "SPECIALNETS"))):
    if int(layer[1:]) > TOP_LAYER:
        fail(f"supply wires on {layer}")
setting = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", (flow_dir / "floorplan.tcl").read_text())
if not setting or int(setting.group(2)) > TOP_LAYER:
    fail("the flow's signal layers are not held to M7")

# Scan chains: connection in the DEF, one clock root each, balanced lengths
nets = {}
for m in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
    nets[m.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", m.group(2))]
pin_net = {}
for net, members in nets.items():
    for inst, pin in members:
        pin_net[(inst, pin)] = net
drivers = {}
for net, members in nets.items():
    for inst, pin in members:
        if pin in ("Y", "GCLK", "QN", "Q"):
            drivers[net] = (inst, pin)


def through_buffers(net):
    """The net behind buffers and pairs of inverters, or None when an odd
    number of inverters lies on the way. Timing repair may reconnect a load
    to an existing inverter and add one of its own."""
    seen = 0
    inverted = False
    while net in drivers and seen < 64:
        inst, pin = drivers[net]
        master = components.get(inst, ("",))[0]
        if re.match(r"BUF", master):
            pass
        elif re.match(r"(INV|CKINVDC)", master):
            # CKINVDC is the kit's clock inverter, which timing repair also uses on data nets
            inverted = not inverted
        else:
            break
        net = pin_net.get((inst, "A"))
        seen += 1
    return None if inverted else net


def clock_root(net):
    seen = 0
    while net in drivers and seen < 64:
        inst, pin = drivers[net]
        master = components.get(inst, ("",))[0]
        if master.startswith("ICG"):
            net = pin_net.get((inst, "CLK"))
        elif re.match(r"(BUF|INV|CKINV)", master):
            net = pin_net.get((inst, "A"))
        else:
            break
        seen += 1
    return net


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        if line.startswith("chain "):
            _, index, domain, length = line.split()
            chains.append((int(index), domain, int(length), []))
        elif line.startswith("  "):
            chains[-1][3].append(line.strip().replace("\\", ""))
    return chains


chains = read_chains(chain_path)
print(f"check_floorplan: {len(chains)} chains read from {chain_path}")
if len(chains) != CHAINS:
    fail(f"{len(chains)} chains, {CHAINS} expected")
scan_flops = {name for name, c in components.items() if c[0].startswith("SDF")}
chained = [flop for chain in chains for flop in chain[3]]
if set(chained) != scan_flops or len(chained) != len(scan_flops):
    fail(f"{len(scan_flops)} scan flops placed, {len(chained)} in chains, {len(set(chained))} of them different")
lengths = defaultdict(list)
for index, domain, length, flops in chains:
    lengths[domain].append(len(flops))
    previous = f"PIN/scan_in[{index}]"
    for flop in flops:
        net = through_buffers(pin_net.get((flop, "SI")))
        expected = pin_net.get(("PIN", f"scan_in[{index}]")) if previous.startswith("PIN") else pin_net.get((previous, "QN"))
        if net is None or net != expected:
            fail(f"chain {index}: {flop}/SI is not fed by {previous}")
            break
        if through_buffers(pin_net.get((flop, "SE"))) != pin_net.get(("PIN", "scan_en")):
            fail(f"chain {index}: {flop}/SE is not on scan_en")
            break
        previous = flop
    if through_buffers(pin_net.get(("PIN", f"scan_out[{index}]"))) != pin_net.get((previous, "QN")):
        fail(f"chain {index} does not end on scan_out[{index}]")
    roots = {clock_root(pin_net.get((flop, "CLK"))) for flop in flops}
    if len(roots) != 1:
        fail(f"chain {index} ({domain}) mixes clock roots {sorted(map(str, roots))[:3]}")
# Hold an ECO's chains to their start: the start chains must be balanced, and
# each chain must end with its start chain unchanged. The ECO stitches its new
# flops ahead of the first flop, so its lengths may spread by more than one flop.
if start_path:
    start = read_chains(start_path)
    print(f"check_floorplan: {len(start)} start chains read from {start_path}")
    if [chain[:2] for chain in start] != [chain[:2] for chain in chains]:
        fail("the chains differ from the start chains in number or domain")
        start = []
    for domain, values in lengths.items():
        print(f"check_floorplan: {domain} chains {min(values)} to {max(values)} flops")
    lengths = defaultdict(list)
    added = 0
    for (index, domain, _, flops), (_, _, _, old) in zip(chains, start):
        lengths[domain].append(len(old))
        if len(flops) < len(old) or flops[len(flops) - len(old):] != old:
            fail(f"chain {index} does not end with its start chain")
            continue
        added += len(flops) - len(old)
    print(f"check_floorplan: {added} flops added at the chain heads")
    for domain, values in lengths.items():
        print(f"check_floorplan: {domain} start chains {min(values)} to {max(values)} flops")
        if max(values) - min(values) > 1:
            fail(f"{domain} start chains are not balanced ({min(values)} to {max(values)})")
else:
    for domain, values in lengths.items():
        print(f"check_floorplan: {domain} chains {min(values)} to {max(values)} flops")
        if max(values) - min(values) > 1:
            fail(f"{domain} chains are not balanced ({min(values)} to {max(values)})")

if failures:
    sys.exit(f"check_floorplan: {len(failures)} failures")
print("check_floorplan: PASS")
