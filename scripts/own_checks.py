#!/usr/bin/env python3
"""Targets of Nakuru-HCS that the sign-off command does not measure."""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

import gate_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = "build/nakuru_hcs"
INSERTION_PS = {"core_clk": 380.0, "apb_clk": 380.0, "dfi_clk": 450.0}
SKEW_PS = 60.0
CLOCK_STAGES = ("cts", "final")
CLOCK_SCENES = ("fast_slow", "fast_fast", "slow_slow", "slow_fast")
CLOCK_SINKS = {"core": ("registers", "srams", "all"), "dfi": ("registers", "srams", "all"), "apb": ("registers",)}
MUX_GATES = ("u_fast_gate", "u_slow_gate")
SKEW_LINE = re.compile(r"^skew (\w+) (\w+) (rise|fall) (\w+) derates (on|off): (\d+) sinks, late ([-\d.]+) to ([-\d.]+) ps, "
                       r"mean ([-\d.]+) ps, spread ([-\d.]+) ps, early to late ([-\d.]+) ps$")
MUX_LINE = re.compile(r"^mux (\w+) (\w+): enable flop (\S+) fall ([-\d.]+):([-\d.]+) ps, gate clock rise ([-\d.]+):([-\d.]+) ps, "
                      r"gating setup slack ([-\d.]+) ps, gating hold slack ([-\d.]+) ps$")
SLVT_SHARE_MAX = 28.0
CORE_OUTLINE_UM = (2.160, 2.160, 326.106, 131.760)
ROW_HEIGHT_UM = 0.270
START_UTILIZATION_MAX = 65.0
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAMS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64")

results = []


def record(key, ok, figure):
    results.append((key, ok, figure))
    print(f"own_checks: {key:<16} {'pass' if ok else 'MISS'}  {figure}", flush=True)


def read(path):
    full = os.path.join(ROOT, BUILD, path)
    if not os.path.exists(full):
        return None
    return open(full).read()


def clock_trees(stage):
    """Insertion delay (mean register arrival) of each domain at the slow corner, with the OCV derates."""
    text = read(f"{stage}/clock_tree_fast.rpt")
    if text is None:
        record("clock_tree", False, f"no clock_tree_fast.rpt in {BUILD}/{stage}")
        return
    for clock, target in INSERTION_PS.items():
        block = re.search(rf"^Scene fast_slow, clock {clock}\n(.*?)(?=^Scene |\Z)", text, re.S | re.M)
        mean = re.search(r"^mean arrival ([-\d.]+) ps", block.group(1) if block else "", re.M)
        if not mean:
            record(f"insertion_{clock}", False, "mean arrival not found in the clock tree report")
            continue
        mean = float(mean.group(1))
        record(f"insertion_{clock}", target - SKEW_PS <= mean <= target,
               f"{mean:.1f} ps mean register arrival, target {target:.0f} ps (within {SKEW_PS:.0f} ps below it)")


def clock_reports():
    """Skew of every domain, registers and SRAM clock pins apart, and the DFI clock mux's gating checks, after the
    tree and on the final database, from the clock reports of the layout tool (flow/report_clocks.tcl)."""
    for stage in CLOCK_STAGES:
        path = os.path.join(BUILD, stage, "clocks.rpt")
        text = read(f"{stage}/clocks.rpt")
        keys = [f"skew_{domain}_clk_{kind}_{stage}" for domain, kinds in CLOCK_SINKS.items() for kind in kinds]
        keys.append(f"mux_gating_{stage}")
        if text is None:
            for key in keys:
                record(key, False, f"no {path}")
            continue
        print(f"own_checks: reading {path}", flush=True)
        lines = text.splitlines()
        database = re.match(r"^database (\S+)$", lines[1] if len(lines) > 1 else "")
        if database:
            print(f"own_checks:   {stage} figures of {database.group(1)}", flush=True)
        header = re.match(rf"^stage {stage}, parasitics (extracted|estimated), modes fast slow$", lines[0] if lines else "")
        faults = {key: [] for key in keys}
        if not header:
            for key in keys:
                faults[key].append("first line is not the stage header")
        skews = {}
        gates = {}
        for line in lines:
            if line.startswith("skew "):
                found = SKEW_LINE.match(line)
                words = line.split() + ["", ""]
                key = f"skew_{words[1]}_clk_{words[2]}_{stage}"
                if not found or key not in faults:
                    for fault_key in [key] if key in faults else keys:
                        faults[fault_key].append(f"unparsed line: {line}")
                    continue
                domain, kind, edge, scene, derates = found.group(1, 2, 3, 4, 5)
                if (domain, kind, edge, scene, derates) in skews:
                    faults[key].append(f"repeated line: {line}")
                skews[(domain, kind, edge, scene, derates)] = (int(found.group(6)), float(found.group(10)), float(found.group(11)))
            elif line.startswith("mux "):
                found = MUX_LINE.match(line)
                if not found:
                    faults[f"mux_gating_{stage}"].append(f"unparsed line: {line}")
                    continue
                gate, scene = found.group(1, 2)
                gates[(gate, scene)] = (found.group(3), float(found.group(5)), float(found.group(8)), float(found.group(9)))

        # judge every figure of each domain and kind
        for domain, kinds in CLOCK_SINKS.items():
            for kind in kinds:
                key = f"skew_{domain}_clk_{kind}_{stage}"
                worst = {}
                for scene in CLOCK_SCENES:
                    for edge in ("rise", "fall"):
                        for derates in ("on", "off"):
                            figure = skews.get((domain, kind, edge, scene, derates))
                            if figure is None:
                                faults[key].append(f"no {edge} figure for {scene} with derates {derates}")
                                continue
                            spread = figure[1]
                            if spread > SKEW_PS:
                                faults[key].append(f"{spread:.1f} ps {edge} in {scene} with derates {derates}")
                            if spread > worst.get(derates, (-1.0,))[0]:
                                worst[derates] = (spread, edge, scene)
                summary = "; ".join(f"derates {derates}: worst {value[0]:.1f} ps ({value[1]}, {value[2]})"
                                    for derates, value in sorted(worst.items()))
                record(key, not faults[key], (summary or "no figures") + f", limit {SKEW_PS:.0f} ps"
                       + (f"; {len(faults[key])} failed, first: {faults[key][0]}" if faults[key] else ""))

        # require positive gating slack at both mux gates in every scene
        key = f"mux_gating_{stage}"
        setup = hold = None
        for gate in MUX_GATES:
            for scene in CLOCK_SCENES:
                found = gates.get((gate, scene))
                if found is None:
                    faults[key].append(f"no gating line for {gate} in {scene}")
                    continue
                flop, insertion, setup_slack, hold_slack = found
                print(f"own_checks:   {stage} {scene} {gate}: enable flop clock latency {insertion:.1f} ps (late, falling edge), "
                      f"gating setup {setup_slack:.1f} ps, hold {hold_slack:.1f} ps", flush=True)
                if setup_slack <= 0 or hold_slack <= 0:
                    faults[key].append(f"{gate} in {scene}: setup {setup_slack:.1f} ps, hold {hold_slack:.1f} ps")
                setup = setup_slack if setup is None else min(setup, setup_slack)
                hold = hold_slack if hold is None else min(hold, hold_slack)
        figure = f"worst gating setup {setup:.1f} ps, hold {hold:.1f} ps" if setup is not None else "no gating figures"
        record(key, not faults[key], figure + (f"; {len(faults[key])} failed, first: {faults[key][0]}" if faults[key] else ""))


def slvt_share():
    text = read("final/final.def")
    if text is None:
        record("slvt_share", False, "no final DEF")
        return
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    masters = re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M) if components else []
    cells = [m for m in masters if m.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not m.startswith(PHYSICAL)]
    if not cells:
        record("slvt_share", False, "no cells read from the final DEF")
        return
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    record("slvt_share", share <= SLVT_SHARE_MAX, f"{share:.1f}% SLVT of {len(cells)} cells, limit {SLVT_SHARE_MAX:.0f}%")


def core_outline(path):
    """Core box in um from the DEF's rows, read up to the components."""
    units = None
    boxes = []
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                break
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", line)
            if found:
                x, y, count, step = (int(value) for value in found.groups())
                boxes.append((x, y, x + count * step, y))
    if units is None or not boxes:
        return None
    return (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, max(b[3] for b in boxes) / units + ROW_HEIGHT_UM)


def master_sizes():
    """Width, height and class of every cell and SRAM master in the kit's abstracts, in database units."""
    with open(os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")) as handle:
        units = int(re.search(r"DATABASE MICRONS (\d+)", handle.read()).group(1))
    sizes = {}
    for name in CELL_LEFS + [f"{sram}.lef" for sram in SRAMS]:
        with open(os.path.join(PLATFORM, "lef", name)) as handle:
            text = handle.read()
        for master, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size and kind:
                sizes[master] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units), kind.group(1))
    return units, sizes


def start_utilization(netlist):
    """Cell and SRAM area of a synthesized netlist over the frozen core, summed as the floorplan stage sums them."""
    units, sizes = master_sizes()
    _, instances, _ = gate_sim.read_netlist(netlist)
    cells = srams = 0
    unknown = set()
    for master, _ in instances.values():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            srams += width * height
        else:
            cells += width * height
    if unknown:
        raise ValueError(f"no abstract for {len(unknown)} masters of {netlist}, first {sorted(unknown)[0]}")
    core = (CORE_OUTLINE_UM[2] - CORE_OUTLINE_UM[0]) * (CORE_OUTLINE_UM[3] - CORE_OUTLINE_UM[1])
    cells /= units * units
    srams /= units * units
    return len(instances), cells, srams, 100.0 * (cells + srams) / core


def utilization(outline_def=None, synthesized=None):
    path = outline_def or os.path.join(ROOT, BUILD, "floorplan/floorplan.def")
    outline = core_outline(path) if os.path.exists(path) else None
    if outline is None:
        record("core_outline", False, f"no rows read from {path}")
    else:
        frozen = " ".join(f"{value:.3f}" for value in CORE_OUTLINE_UM)
        found = " ".join(f"{value:.3f}" for value in outline)
        record("core_outline", all(abs(a - b) < 0.0005 for a, b in zip(outline, CORE_OUTLINE_UM)),
               f"core {found} um, frozen {frozen} um")

    # sum the synthesized cells here where no floorplan stage ran on the netlist
    if synthesized:
        print(f"own_checks: summing the cells of {synthesized} in the frozen core", flush=True)
        try:
            count, cells, srams, start = start_utilization(synthesized)
        except (OSError, ValueError, AttributeError) as error:
            record("utilization", False, f"no starting utilization: {error}")
            return
        record("utilization", start <= START_UTILIZATION_MAX,
               f"{start:.1f}% of the synthesized netlist ({count} instances, cells {cells:.0f} um2, SRAMs {srams:.0f} um2) "
               f"in the frozen core, limit {START_UTILIZATION_MAX:.0f}%")
        return

    text = read("floorplan/floorplan.log")
    found = re.search(r"^floorplan: .*starting utilization ([\d.]+)%$", text or "", re.M)
    if not found:
        record("utilization", False, "no starting utilization in the floorplan log")
        return
    start = float(found.group(1))
    record("utilization", start <= START_UTILIZATION_MAX,
           f"{start:.1f}% at the floorplan, limit {START_UTILIZATION_MAX:.0f}%")


def script(key, command):
    print(f"own_checks: running {command}", flush=True)
    log = os.path.join(ROOT, BUILD, f"own_{key}.log")
    with open(log, "w") as out:
        code = subprocess.call(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    last = [line for line in open(log).read().splitlines() if line.strip()][-1:] or ["no output"]
    record(key, code == 0, f"exit {code}: {last[0].strip()}")


def phase_tree(rtl_root):
    """Folder of links that holds rtl/ from another folder beside tests/phase and tb/. The phase bench's script
    builds the rtl/ two levels above itself, so it is run from here to build another RTL."""
    rtl = os.path.join(os.path.abspath(rtl_root), "rtl")
    if not os.path.isfile(os.path.join(rtl, "nk_pkg.sv")):
        raise ValueError(f"no rtl/nk_pkg.sv under {rtl_root}")
    tree = os.path.join(ROOT, BUILD, "phase_tree")
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(os.path.join(tree, "tests"))
    os.symlink(rtl, os.path.join(tree, "rtl"))
    os.symlink(os.path.join(ROOT, "tb"), os.path.join(tree, "tb"))
    os.symlink(os.path.join(ROOT, "tests/phase"), os.path.join(tree, "tests/phase"))
    return tree


def pending_keys():
    path = os.path.join(ROOT, "signoff/pending")
    keys = set()
    for line in open(path) if os.path.exists(path) else []:
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final", help="layout stage whose clock tree report is read")
    parser.add_argument("--build", default=BUILD, help="build folder of the layout")
    parser.add_argument("--only-clocks", action="store_true", help="only the clock tree and clock report checks")
    parser.add_argument("--only-floorplan", action="store_true", help="only the core outline and starting utilization")
    parser.add_argument("--outline", metavar="DEF", help="DEF whose rows give the core outline (default: the floorplan DEF)")
    parser.add_argument("--synth", metavar="NETLIST",
                        help="synthesized netlist whose starting utilization is summed here (default: the floorplan log's)")
    parser.add_argument("--netlist", help="netlist of the scan, reset and mux phase runs (default: each script's own)")
    parser.add_argument("--chains", help="chain file of the scan shift (default: the script's own)")
    parser.add_argument("--reference-chains", metavar="CHAINS",
                        help="chain file of the start database, whose flops must keep their chains and order")
    parser.add_argument("--rtl", metavar="FOLDER",
                        help="folder whose rtl/ the reset and mux phase runs simulate (default: this repository)")
    args = parser.parse_args()
    BUILD = args.build
    if args.only_floorplan:
        utilization(args.outline, args.synth)
        return summary()
    clock_trees(args.stage)
    clock_reports()
    if args.only_clocks:
        return summary()
    slvt_share()
    utilization(args.outline, args.synth)

    # run each simulation on the given sources, in a work folder of this build
    def work(name):
        return shlex.quote(os.path.join(BUILD, name))

    netlist = shlex.quote(args.netlist) if args.netlist else None
    scan = "python3 scripts/scan_shift.py"
    if args.netlist or args.chains:
        scan += " " + (netlist or shlex.quote(gate_sim.default_netlist(os.path.join(ROOT, BUILD))))
        if args.chains:
            scan += " " + shlex.quote(args.chains)
        scan += f" --build {work('scan')}"
    if args.reference_chains:
        scan += f" --reference {shlex.quote(args.reference_chains)}"
    reset_rtl = "python3 scripts/reset_xcheck.py"
    if args.rtl:
        reset_rtl += f" --rtl {shlex.quote(args.rtl)} --build {work('xcheck_rtl')}"
    reset_netlist = "python3 scripts/reset_xcheck.py --netlist"
    if args.netlist:
        reset_netlist += f" {netlist} --build {work('xcheck_gates')}"
    phase = "make phase"
    if args.rtl:
        try:
            phase = f"bash {shlex.quote(phase_tree(args.rtl))}/tests/phase/run.sh {work('phase')}"
        except (OSError, ValueError) as error:
            phase = None
            record("mux_phase", False, f"no tree for the phase bench: {error}")
    phase_netlist = "python3 scripts/phase_netlist.py"
    if args.netlist:
        phase_netlist += f" --netlist {netlist} --build {work('phase_netlist')}"

    script("scan_shift", scan)
    script("reset_xcheck", f"{reset_rtl} && {reset_netlist}")
    if phase:
        script("mux_phase", phase)
    script("mux_phase_netlist", phase_netlist)
    return summary()


def summary():
    missed = [key for key, ok, _ in results if not ok]
    listed = pending_keys()
    unlisted = [key for key in missed if key not in listed]
    print(f"own_checks: {len(results) - len(missed)} met, {len(missed)} missed" + (f": {', '.join(missed)}" if missed else ""))
    if unlisted:
        print(f"own_checks: FAIL, not listed in signoff/pending: {', '.join(unlisted)}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
