#!/usr/bin/env python3
"""Read-back of the hand-off views."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAG = "handoff-check"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
TECH_LEF = os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")
SRAMS = ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64"]
MODES = ["fast", "slow", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = {"core_clk": 909, "dfi_clk_fast": 1250, "dfi_clk_slow": 2500, "apb_clk": 10000, "scan_clk": 10000}
SETUP_UNCERTAINTY = {"core_clk": 27, "dfi_clk_fast": 38, "dfi_clk_slow": 75, "apb_clk": 300, "scan_clk": 27}
HOLD_UNCERTAINTY = 10
SIGNAL_LAYERS = {"north": {"M5", "M7"}, "west": {"M4", "M6"}}
EDGE_NM = 200
MODEL_TOLERANCE_PS = 3.0


def log(message):
    print(f"{TAG}: {message}", flush=True)


def run_tool(command, script, folder, name):
    """Run a Tcl script in OpenROAD or OpenSTA and return its log; a failed run stops the check."""
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    with open(os.path.join(folder, f"{name}.log"), "w") as out:
        code = subprocess.call(command + [path], stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    text = open(os.path.join(folder, f"{name}.log")).read()
    if code != 0:
        raise RuntimeError(f"{' '.join(command)} {path} ended with exit {code}; see {name}.log")
    return text


def read_pin_order(path):
    order = {"north": [], "west": []}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in order:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        order[fields[0]].append(fields[1])
    return order


def read_def_pins(path):
    """Die box and {pin: (layer, x, y)} of the DEF's signal pins, {pin: [layers]} of its supply pins."""
    with open(path) as handle:
        text = handle.read()
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nPINS "):text.index("END PINS")]
    signals = {}
    supplies = {}
    for entry in body.split("\n    - ")[1:]:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layers or not placed:
            raise ValueError(f"{path}: cannot read pin {name}")
        if "+ SPECIAL" in entry:
            supplies[name] = sorted(set(layers))
        else:
            signals[name] = (layers[0], int(placed.group(1)), int(placed.group(2)))
    return die, signals, supplies


def read_lef(lef, folder):
    """Size, {pin: (use, [(layer, box)])} and obstruction layers of the abstract, as OpenROAD reads it."""
    script = f"""read_lef {TECH_LEF}
read_lef {lef}
set master [[ord::get_db] findMaster nakuru_hcs]
puts "SIZE [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            puts "PIN [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }}
    }}
}}
foreach box [$master getObstructions] {{
    puts "OBS [[$box getTechLayer] getName]"
}}
"""
    text = run_tool(["openroad", "-no_splash", "-exit"], script, folder, "lef_read")
    size = re.search(r"^SIZE (\d+) (\d+)$", text, re.M)
    if not size:
        raise RuntimeError("OpenROAD found no master nakuru_hcs in the abstract")
    pins = {}
    for name, use, layer, *box in re.findall(r"^PIN (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.M):
        pins.setdefault(name, [use, []])[1].append((layer, [int(v) for v in box]))
    obstructions = set(re.findall(r"^OBS (\S+)$", text, re.M))
    return (int(size.group(1)), int(size.group(2))), pins, obstructions


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if y1 >= height and y0 >= height - EDGE_NM:
        return "north"
    if x0 <= 0 and x1 <= EDGE_NM:
        return "west"
    if y0 <= 0 and y1 <= EDGE_NM:
        return "south"
    if x1 >= width and x0 >= width - EDGE_NM:
        return "east"
    return "inside"


# Compare the abstract, as OpenROAD reads it, with the DEF and the pin order
def check_lef(lef, def_path, order_path, folder):
    faults = []
    order = read_pin_order(order_path)
    die, def_pins, def_supplies = read_def_pins(def_path)
    (width, height), pins, obstructions = read_lef(lef, folder)
    log(f"abstract {width / 1000:.2f} x {height / 1000:.2f} um, {len(pins)} pins, obstructions on {', '.join(sorted(obstructions))}")

    # outline
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"abstract size {width} x {height} differs from the DEF's die {die}")

    # supply pins on M7
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            faults.append(f"no supply pin {name}")
            continue
        layers = {layer for layer, _ in pins[name][1]}
        if pins[name][0] != use or layers != {"M7"}:
            faults.append(f"{name} is {pins[name][0]} on {sorted(layers)}, not {use} on M7")
        if def_supplies.get(name) != ["M7"]:
            faults.append(f"the DEF's {name} lies on {def_supplies.get(name)}, not M7")
        log(f"{name}: {len(pins[name][1])} straps on M7, {use}")

    # obstructions on every routing layer of the block
    for layer in [f"M{index}" for index in range(1, 8)]:
        if layer not in obstructions:
            faults.append(f"no obstruction on {layer}")

    # signal pins: side, layer and order, in the abstract and in the DEF
    expected = set(order["north"]) | set(order["west"])
    signals = {name: shapes for name, (use, shapes) in pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(signals) - expected):
        faults.append(f"pin {name} is not in the pin order")
    for name in sorted(expected - set(signals)):
        faults.append(f"pin {name} of the pin order is missing from the abstract")
    for side in ("north", "west"):
        found = []
        for name in order[side]:
            if name not in signals:
                continue
            layer, box = signals[name][0]
            where = side_of(box, width, height)
            if where != side or layer not in SIGNAL_LAYERS[side]:
                faults.append(f"pin {name} lies on the {where} side on {layer}, not on the {side} side")
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            found.append((centre[0] if side == "north" else centre[1], name))
            if name not in def_pins:
                faults.append(f"pin {name} is missing from the DEF")
                continue
            def_layer, x, y = def_pins[name]
            if def_layer != layer or abs(x - centre[0]) > 1 or abs(y - centre[1]) > 1:
                faults.append(f"pin {name} at {centre} on {layer} in the abstract, at ({x}, {y}) on {def_layer} in the DEF")
        ranked = [name for _, name in sorted(found)]
        wanted = [name for name in order[side] if name in signals]
        if ranked != wanted:
            first = next(index for index, (a, b) in enumerate(zip(ranked, wanted)) if a != b)
            faults.append(f"{side} edge out of order from place {first}: {ranked[first]} where the order has {wanted[first]}")
        log(f"{side} edge: {len(found)} pins on {', '.join(sorted({signals[n][0][0] for n in order[side] if n in signals}))}, "
            f"in the frozen order" if ranked == wanted else f"{side} edge: {len(found)} pins, order broken")
    return faults


def wrapper(lib, path):
    """A top with one instance of the model, every pin on a port of the same name."""
    text = open(lib).read()
    ports = {}
    for name in re.findall(r'(?<!_)pin\("([^"]+)"\)', text):
        bare = name.split("[")[0]
        match = re.search(rf'pin\("{re.escape(name)}"\)\s*{{\s*direction\s*:\s*(\w+)', text)
        if not match:
            raise ValueError(f"{lib}: pin {name} has no direction")
        bit = int(name.split("[")[1][:-1]) if "[" in name else None
        direction, bits = ports.get(bare, (match.group(1), []))
        ports[bare] = (direction, bits + ([bit] if bit is not None else []))
    lines = ["module handoff_top ("]
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    for name, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  nakuru_hcs u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports)


# Time the sampled ports through each model in OpenSTA, against the block's own timing of them
def check_models(handoff, folder):
    faults = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"nakuru_hcs_{mode}_{corner}"
            lib = os.path.join(handoff, "lib", f"{name}.lib")
            block = os.path.join(handoff, "lib", f"{name}_ports.txt")
            if not os.path.exists(lib) or not os.path.exists(block):
                faults.append(f"{name}: model or port timing missing")
                continue
            top = os.path.join(folder, f"{name}_top.v")
            wrapper(lib, top)
            samples = []
            for line in open(block):
                if line.startswith("#"):
                    continue
                port, direction, clock, *figures = line.split()
                if clock == "dfi_clk":
                    clock = "dfi_clk_slow" if mode == "slow" else "dfi_clk_fast"
                samples.append((port, direction, clock, [float(v) for v in figures]))
            if not samples:
                faults.append(f"{name}: no port timing of the block")
                continue

            # time the same ports through the model in OpenSTA
            script = [f"read_liberty {lib}", f"read_verilog {top}", "link_design handoff_top"]
            for clock, period in CLOCKS.items():
                script.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
                script.append(f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY[clock]} [get_clocks {clock}]")
                script.append(f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY} [get_clocks {clock}]")
            # propagated clocks take the model's clock tree paths as the block's latency
            script.append("set_propagated_clock [all_clocks]")
            script.append("set_load 4.0 [all_outputs]")
            # the model's delay arcs are plain, and the top derates them as the block's constraints do
            for side, factor in (("early", 0.95), ("late", 1.05)):
                script.append(f"set_timing_derate -{side} {factor} -cell_delay")
                script.append(f"set_timing_derate -{side} {factor} -net_delay")
            for port, direction, clock, _ in samples:
                command = "set_input_delay" if direction == "input" else "set_output_delay"
                side = "-from" if direction == "input" else "-to"
                script.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
                for delay in ("max", "min"):
                    script.append(f"puts \"PATH {port} {delay}\"")
                    script.append(f"report_checks {side} [get_ports {{{port}}}] -path_delay {delay} -digits 2")
            text = run_tool(["sta", "-no_splash", "-exit"], "\n".join(script) + "\n", folder, f"{name}_read")
            found = {}
            for port, delay, body in re.findall(r"^PATH (\S+) (max|min)\n(.*?)(?=^PATH |\Z)", text, re.M | re.S):
                arrival = re.search(r"([-\d.]+)\s+data arrival time", body)
                slack = re.search(r"([-\d.]+)\s+slack", body)
                if arrival and slack:
                    found[(port, delay)] = (float(slack.group(1)), float(arrival.group(1)))

            # compare the setup and hold requirements at inputs and the clock to output at outputs
            for port, direction, clock, (setup, hold, late, early) in samples:
                for delay in ("max", "min"):
                    if (port, delay) not in found:
                        faults.append(f"{name}: the model has no {delay} path at {port}")
                        continue
                    slack, arrival = found[(port, delay)]
                    if direction == "input" and delay == "max":
                        what = "setup"
                        own, model = (CLOCKS[clock] - SETUP_UNCERTAINTY[clock] - value for value in (setup, slack))
                    elif direction == "input":
                        what = "hold"
                        own, model = (-value - HOLD_UNCERTAINTY for value in (hold, slack))
                    else:
                        what = "clock to output, " + ("late" if delay == "max" else "early")
                        own, model = (late if delay == "max" else early), arrival
                    rows.append((name, port, clock, what, own, model))
                    if abs(model - own) > MODEL_TOLERANCE_PS:
                        faults.append(f"{name}: {port} {what} {model:.2f} ps in the model, {own:.2f} ps in the block")
            log(f"{name}: {len(samples)} ports timed through the model")
    with open(os.path.join(folder, "models.txt"), "w") as out:
        out.write("# model port clock figure block_ps model_ps\n")
        for row in rows:
            out.write("%s %s %s %s %.2f %.2f\n" % (row[0], row[1], row[2], row[3].replace(" ", "_").replace(",", ""), row[4], row[5]))
    worst = max(rows, key=lambda row: abs(row[5] - row[4])) if rows else None
    if worst:
        log(f"models: {len(rows)} figures compared, largest difference {worst[5] - worst[4]:+.2f} ps "
            f"({worst[0]}, {worst[1]}, {worst[3]})")
    return faults


# Read each mode's written constraints against the netlist in OpenSTA
def check_constraints(handoff, folder):
    faults = []
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        libraries += sorted(f for f in os.listdir(os.path.join(PLATFORM, "lib/NLDM"))
                            if re.match(rf"asap7sc7p5t_\w+_{vt}_SS_nldm_2\d+\.lib", f))
    libraries = [os.path.join(PLATFORM, "lib/NLDM", name) for name in libraries]
    libraries += [os.path.join(PLATFORM, "lib/NLDM", f"{name}.lib") for name in SRAMS]
    netlist = os.path.join(handoff, "netlist/nakuru_hcs.v")
    for mode in MODES:
        sdc = os.path.join(handoff, "sdc", f"{mode}.sdc")
        script = [f"read_liberty {lib}" for lib in libraries]
        script += [f"read_verilog {netlist}", "link_design nakuru_hcs", f"read_sdc {sdc}",
                   "puts \"CHECK_SETUP\"", "check_setup -verbose -unconstrained_endpoints"]
        text = run_tool(["sta", "-no_splash", "-exit"], "\n".join(script) + "\n", folder, f"sdc_{mode}")
        unmatched = re.findall(r"^.*(?:not found|matches nothing|no objects? match|unknown|Error).*$", text, re.M | re.I)
        unmatched = [line for line in unmatched if "read_liberty" not in line]
        check = text.split("CHECK_SETUP", 1)[1] if "CHECK_SETUP" in text else None
        if check is None:
            faults.append(f"{mode}: OpenSTA did not reach check_setup")
            continue
        problems = [line for line in check.splitlines() if line.strip() and not line.startswith("Warning: There")]
        for line in unmatched[:10]:
            faults.append(f"{mode}: {line.strip()}")
        commands = sum(1 for line in open(sdc) if line.strip() and not line.startswith("#"))
        log(f"{mode}: {commands} commands of {os.path.basename(sdc)} read against the netlist, "
            f"{len(unmatched)} unmatched, check_setup: {len(problems)} lines")
        for line in problems[:10]:
            faults.append(f"{mode}: check_setup: {line.strip()}")
    return faults


def move_pin(lef, path):
    """Copy of the abstract with the first north pin moved one pin place east."""
    text = open(lef).read()
    match = re.search(r"(  PIN dfi0_row_cmd\[0\].*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text, re.S)
    if not match:
        raise ValueError("the abstract has no pin dfi0_row_cmd[0] to move")
    x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
    shift = 0.5
    moved = f"{match.group(1)}{x0 + shift:.3f} {y0} {x1 + shift:.3f} {y1}"
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])
    log(f"moved pin dfi0_row_cmd[0] by {shift} um east in {path}")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them with the database.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/nakuru_hcs"))
    parser.add_argument("--only", choices=["lef", "models", "sdc"], action="append", help="run some parts only")
    parser.add_argument("--moved-pin", action="store_true",
                        help="read an abstract with one pin moved, which must fail")
    args = parser.parse_args()
    started = time.time()
    handoff = os.path.join(args.build, "handoff")
    folder = os.path.join(handoff, "check")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    parts = args.only or ["lef", "models", "sdc"]
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            log(f"FAIL, {tool} not found")
            return 1

    faults = []
    try:
        if "lef" in parts:
            lef = os.path.join(handoff, "lef/nakuru_hcs.lef")
            if args.moved_pin:
                moved = os.path.join(folder, "moved_pin.lef")
                move_pin(lef, moved)
                lef = moved
            faults += check_lef(lef, os.path.join(args.build, "final/final.def"),
                                os.path.join(ROOT, "flow/pin_order.txt"), folder)
        if "models" in parts:
            faults += check_models(handoff, folder)
        if "sdc" in parts:
            faults += check_constraints(handoff, folder)
    except (OSError, ValueError, RuntimeError) as error:
        faults.append(str(error))

    for fault in faults[:40]:
        log(f"mismatch: {fault}")
    elapsed = time.time() - started
    if faults:
        log(f"FAIL, {len(faults)} mismatches, {elapsed:.0f} s")
        return 1
    log(f"PASS, {', '.join(parts)}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
