#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL."""

import argparse
import glob
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "nakuru_hcs"
NETLISTS = ["final/final.v", "route/route.v", "place/place.v"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def say(text):
    print(f"equivalence: {text}", flush=True)


def pick_netlist(build, given):
    if given:
        return given
    for name in NETLISTS:
        path = os.path.join(build, name)
        if os.path.exists(path):
            return path
    return None


def remove_scan_out(text):
    """Turn the scan_out port into an internal wire."""
    start = text.index(f"module {TOP}")
    open_at = text.index("(", start)
    close_at = text.index(");", open_at)
    ports = [port.strip() for port in text[open_at + 1:close_at].split(",")]
    if "scan_out" not in ports:
        raise ValueError("the netlist has no scan_out port")
    ports.remove("scan_out")
    text = text[:open_at + 1] + ",\n    ".join(ports) + text[close_at:]
    text, count = re.subn(r"^(\s*)output(\s+\[31:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no declaration 'output [31:0] scan_out' in the netlist")
    return text


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) != "module":
            yield match, dict(PIN.findall(match.group(3)))


def output_bits(text):
    header = text[text.index(f"module {TOP}"):]
    bits = []
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", header, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
    return [bit for bit in bits if not bit.startswith("scan_out")]


def swap_register_and_for_or(text):
    """Make an OR2 of the first AND2 that drives a flop's D pin."""
    data_nets = set()
    for match, pins in instances(text):
        if match.group(1).startswith(("SDF", "DFF")) and "D" in pins:
            data_nets.add(pins["D"])
    for match, pins in instances(text):
        cell = match.group(1)
        name = match.group(2).strip()
        if cell.startswith("AND2x") and pins.get("Y") in data_nets and "u_clocks" not in name:
            mutant = "OR2" + cell[len("AND2"):]
            say(f"mutant: {name} {cell} -> {mutant}, which drives {pins['Y']}")
            return text[:match.start(1)] + mutant + text[match.end(1):]
    raise ValueError("no AND2 drives a flop's D pin")


def swap_and_for_or(text):
    """Make an OR2 of the AND2 nearest to an output port, searching back through logic."""
    drivers = {}
    for match, pins in instances(text):
        for pin in ("Y", "CON", "SN"):
            if pin in pins:
                drivers[pins[pin]] = (match, pins)
    frontier = output_bits(text)
    seen = set(frontier)
    while frontier:
        following = []
        for net in frontier:
            if net not in drivers:
                continue
            match, pins = drivers[net]
            cell = match.group(1)
            name = match.group(2).strip()
            if cell.startswith("AND2x"):
                mutant = "OR2" + cell[len("AND2"):]
                say(f"mutant: {name} {cell} -> {mutant}, which drives {net}")
                return text[:match.start(1)] + mutant + text[match.end(1):]
            for pin, source in pins.items():
                if pin not in ("Y", "CON", "SN") and source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    raise ValueError("no AND2 lies in the logic before an output port")


def invert_output(text):
    """Put an inverter behind the driver of the first cell-driven output bit."""
    outputs = set(output_bits(text))
    first = None
    for match, pins in instances(text):
        first = first if first is not None else match.start()
        for pin, net in pins.items():
            if net in outputs and not net.startswith("scan_out"):
                name = match.group(2).strip()
                inner = "mutant_" + re.sub(r"\W", "_", net)
                say(f"mutant: output {net} inverted after {name} pin {pin}")
                body = match.group(0).replace(f".{pin}({net})", f".{pin}({inner})", 1)
                body += f"\n INVx1_ASAP7_75t_R mutant_inverter (.A({inner}), .Y({net}));"

                # Declare the new net ahead of every instance, since a use before the declaration is refused
                declaration = f" wire {inner};\n"
                return text[:first] + declaration + text[first:match.start()] + body + text[match.end():]
    raise ValueError("no cell drives an output port")


def prepare(netlist, work, stages, mutate):
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    say(f"netlist {netlist}")
    with open(netlist) as source:
        text = source.read()
    text = remove_scan_out(text)
    if mutate == "and-or":
        text = swap_and_for_or(text)
    elif mutate == "and-or-register":
        text = swap_register_and_for_or(text)
    elif mutate == "invert-output":
        text = invert_output(text)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    # Drop the results and the reference of an earlier run, so that nothing stale is read
    shutil.rmtree(os.path.join(work, "out"), ignore_errors=True)
    for name in ("ref.v", "ref.v.boxes", "ref.v.findings"):
        if os.path.exists(os.path.join(inputs, name)):
            os.remove(os.path.join(inputs, name))

    # Copy the hints, since the checker refuses links and files outside its folder
    copy = os.path.join(inputs, "stages")
    shutil.rmtree(copy, ignore_errors=True)
    if stages and os.path.exists(os.path.join(stages, "ladder.txt")):
        shutil.copytree(stages, copy)
        say(f"hints from {stages}")
    else:
        say("no synthesis stages found, so the check runs without hints")


def verdict(work, make_code):
    """Pass only on exit 0 with an explicit EQUIVALENT verdict and no difference."""
    problems = []
    code_path = os.path.join(work, "out", "exit_code")
    report_path = os.path.join(work, "out", "report.json")
    code = None
    if os.path.exists(code_path):
        text = open(code_path).read().strip()
        code = int(text) if text.isdigit() else None
    if code is None:
        problems.append("no exit code of the checker")
    elif code != 0:
        problems.append(f"checker exit {code}")
    if make_code != 0:
        problems.append(f"make exit {make_code}")
    report = {}
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        problems.append(f"no readable report ({error})")
    answer = report.get("verdict")
    if answer != "EQUIVALENT":
        problems.append(f"verdict {answer!r}")
    if report.get("exit_code") != code:
        problems.append(f"report exit code {report.get('exit_code')!r}")
    comparison = report.get("comparison", {})
    if comparison.get("differences_found") != 0:
        problems.append(f"differences {comparison.get('differences_found')!r}")
    for claim in report.get("assumes", []):
        say(f"assumes {claim}")
    for difference in comparison.get("differences", [])[:8]:
        say(f"difference {json.dumps(difference)[:300]}")
    if report.get("why"):
        say(f"why: {report['why']}")
    resources = report.get("resources", {})
    if resources:
        say(f"checker: {resources.get('wall_s', 0):.0f} s wall, {resources.get('cpu_s', 0):.0f} s cpu, "
            f"{resources.get('peak_rss_mb', 0)} MB peak")
    return answer, code, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to check (default: the last one the flow wrote)")
    parser.add_argument("--build", default="build/nakuru_hcs")
    parser.add_argument("--work", help="working folder (default: BUILD/equivalence)")
    parser.add_argument("--stages", help="synthesis stages as hints (default: BUILD/synth/stages)")
    parser.add_argument("--mutate", choices=["and-or", "and-or-register", "invert-output"],
                        help="break one gate of the copy, to see the check fail")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --mutate, pass only on a NOT-EQUIVALENT verdict")
    parser.add_argument("--rtl-dir", help="RTL folder of the reference, such as a patched copy (default: rtl)")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--budget", default="1800", help="wall-clock budget of the checker in seconds")
    args = parser.parse_args()
    if args.expect_fail and not args.mutate:
        parser.error("--expect-fail needs --mutate")

    # Resolve the paths from the caller's folder, then work from the repository
    build = os.path.realpath(os.path.join(ROOT, args.build) if args.build == parser.get_default("build") else args.build)
    netlist = pick_netlist(build, args.netlist and os.path.abspath(args.netlist))
    args.work = args.work and os.path.abspath(args.work)
    args.stages = args.stages and os.path.abspath(args.stages)
    rtl_dir = args.rtl_dir and os.path.realpath(args.rtl_dir)
    os.chdir(ROOT)

    if not netlist or not os.path.exists(netlist):
        if args.netlist:
            say(f"no netlist {netlist}")
        else:
            say(f"no netlist found (looked for {', '.join(NETLISTS)} under {build})")
        say("FAIL")
        return 1
    # List the RTL of another folder in the flow's order: the package first, the top last
    rtl_files = None
    if rtl_dir:
        package = os.path.join(rtl_dir, "nk_pkg.sv")
        top = os.path.join(rtl_dir, f"{TOP}.sv")
        if not os.path.exists(package) or not os.path.exists(top):
            say(f"no nk_pkg.sv or {TOP}.sv in {rtl_dir}")
            say("FAIL")
            return 1
        inner = sorted(path for path in glob.glob(os.path.join(rtl_dir, "*.sv")) if path not in (package, top))
        rtl_files = [package] + inner + [top]
        say(f"reference from {len(rtl_files)} files in {rtl_dir}")
    work = os.path.realpath(args.work or os.path.join(build, "equivalence" if not args.mutate else "equivalence_mutant"))
    stages = args.stages or os.path.join(build, "synth", "stages")
    start = time.time()
    try:
        prepare(netlist, work, stages, args.mutate)
    except (OSError, ValueError) as error:
        say(f"cannot prepare the netlist: {error}")
        say("FAIL")
        return 1
    say(f"prepared in {time.time() - start:.0f} s, working in {work}")

    # Run the check through make
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "tools/equivalence.mk", "equivalence",
               f"EQUIVALENCE_DIR={work}", f"EQUIVALENCE_THREADS={args.threads}",
               f"EQUIVALENCE_BUDGET={args.budget}"]
    if rtl_files:
        command.append("RTL_FILES=" + " ".join(rtl_files))
    say(" ".join(command))
    start = time.time()
    make_code = subprocess.call(command)
    elapsed = time.time() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    say(f"make exit {make_code} after {elapsed:.0f} s, peak memory of a step {peak:.0f} MB")
    log = os.path.join(work, "out", "run.log")
    if os.path.exists(log):
        for line in open(log).read().splitlines()[-4:]:
            say(f"| {line[:300]}")

    # Show what the RTL leaves open, which the check lets take any value
    findings = os.path.join(work, "in", "ref.v.findings")
    if os.path.exists(findings):
        for line in open(findings):
            if line.split(" ", 1)[0] in ("x", "z", "undriven", "full_case", "parallel_case"):
                say(f"reference: {line.strip()}")

    answer, code, problems = verdict(work, make_code)
    if args.expect_fail:
        if code == 1 and answer == "NOT-EQUIVALENT":
            say(f"the mutant was caught (exit {code}, verdict {answer})")
            say("PASS")
            return 0
        say(f"the mutant was not caught (exit {code}, verdict {answer!r})")
        say("FAIL")
        return 1
    if problems:
        say("; ".join(problems))
        say("FAIL")
        return 1
    say(f"equivalent: {netlist} against the RTL{' in ' + rtl_dir if rtl_dir else ''}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
