#!/usr/bin/env python3
"""Continuous-integration steps of Nakuru-HCS."""
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = "signoff/nakuru_hcs.toml"
PLACED = "build/nakuru_hcs/place/place.def"


def pending_keys():
    """Own keys (no colon) listed in signoff/pending."""
    keys = set()
    path = os.path.join(ROOT, "signoff/pending")
    if not os.path.exists(path):
        return keys
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def run(name, command, log):
    print(f"ci: {name}: {command}", flush=True)
    start = time.time()
    with open(log, "w") as out:
        code = subprocess.call(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    tail = open(log).read().splitlines()[-6:]
    for line in tail:
        print(f"    {line}")
    print(f"ci: {name}: exit {code} after {time.time() - start:.0f} s", flush=True)
    return code


def verdict_ok(log):
    """A sign-off run passes CI when its verdict is PASS, OPEN or PARTIAL."""
    text = open(log).read()
    return re.search(r"^SIGNOFF (PASS|OPEN|PARTIAL)", text, re.M) is not None


def stage_slack(stage, hold):
    """Fail on negative setup slack (and hold, if asked) in any mode and corner of a stage."""
    bad = 0
    lines = 0
    for mode in ("fast", "slow", "shift"):
        path = os.path.join(ROOT, f"build/nakuru_hcs/{stage}/timing_{mode}.log")
        text = open(path).read() if os.path.exists(path) else ""
        found = re.findall(r"timing: \S+ (\S+) (\S+) worst setup (-?[\d.]+) ps, hold (-?[\d.]+) ps", text)
        if not found:
            print(f"ci: no timing line for {mode} in {path}")
            bad += 1
            continue
        for _, scene, setup, hold_slack in found:
            lines += 1
            print(f"ci: {stage} {scene}: worst setup {float(setup):.1f} ps, hold {float(hold_slack):.1f} ps")
            if float(setup) < 0 or (hold and float(hold_slack) < 0):
                bad += 1
    return 1 if bad or not lines else 0


def router_drc():
    """Fail on any violation that the router left, after the ECO's reroute if it made one."""
    counts = []
    for stage, pattern in (("route", r"^route: (\d+) router violations"), ("eco", r"^eco: (\d+) router violations")):
        path = os.path.join(ROOT, f"build/nakuru_hcs/{stage}/{stage}.log")
        text = open(path).read() if os.path.exists(path) else ""
        found = re.findall(pattern, text, re.M)
        if found:
            counts.append((stage, int(found[-1])))
        else:
            print(f"ci: no router violation count in {path}")
            return 1
    stage, count = counts[-1]
    print(f"ci: {count} router violations after {stage}")
    return 1 if count else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated steps")
    parser.add_argument("--slack", help="only check the slack of this stage (place: setup alone)")
    parser.add_argument("--drc", action="store_true", help="only check the router's violation count")
    args = parser.parse_args()
    if args.drc:
        return router_drc()
    if args.slack:
        return stage_slack(args.slack, hold=args.slack != "place")
    logs = os.path.join(ROOT, "build/ci")
    os.makedirs(logs, exist_ok=True)
    threads = os.environ.get("THREADS", "7")
    only = os.environ.get("CI_SIGNOFF_CHECKS", "lock,design,bench,coverage,mutants")
    # The flow stops after its final timing: GDS, the layout checks
    # and the netlist simulations are left to the whole sign-off runs and their own checks.
    steps = [
        ("flow_place", f"make place THREADS={threads}", False),
        ("floorplan_check", "make check", False),
        ("flow_cts", f"make cts THREADS={threads}", False),
        ("flow_route", f"make route THREADS={threads}", False),
        ("flow_final", f"make final THREADS={threads} && make -j 3 final_timing THREADS={threads}", False),
        ("router_drc", "python3 scripts/ci.py --drc", False),
        ("final_slack", "python3 scripts/ci.py --slack final", False),
        ("equivalence", "python3 scripts/equivalence.py", False),
        ("clock_reports", f"make cts_clocks final_clocks THREADS={threads}", False),
        ("clock_bad_reports", "bash tests/clocks/bad_reports.sh", False),
        ("scan_broken_chain", "bash tests/scan/broken_chain.sh", False),
        ("reset_xcheck_rtl", "python3 scripts/reset_xcheck.py", False),
        ("reset_skipped", "bash tests/xcheck/skipped_reset.sh", False),
        ("phase_rtl", "make phase", False),
        ("phase_short_limit", "bash tests/phase/short_limit.sh", False),
        ("directed_bench", "make directed", False),
    ]
    # The function checks share no files with the flow, so they run beside it,
    # and each early run starts beside them once its database is saved.
    background = ("signoff_function", f"signoff run {CONFIG} --only {only} -j {threads} --out build/signoff/ci_function", True)
    early = ("signoff_early", f"signoff run {CONFIG} --early {PLACED} -j 4 --out build/signoff/ci_early", True)
    after = {"flow_place": early}
    wanted = args.only.split(",") if args.only else None

    def chosen(name):
        return wanted is None or name in wanted

    known = {step[0] for step in steps + [background, early]}
    if wanted and not set(wanted) <= known:
        parser.error("unknown step " + ", ".join(sorted(set(wanted) - known)))
    steps = [step for step in steps if chosen(step[0])]
    listed = pending_keys()
    passed = failed = 0
    missed = []

    def tally(name, ok):
        nonlocal passed, failed
        if ok:
            passed += 1
        elif name in listed:
            print(f"ci: {name}: failed, listed in signoff/pending")
            missed.append(name)
        else:
            print(f"ci: {name}: FAILED")
            failed += 1

    jobs = {}

    def start(name, command):
        log = os.path.join(logs, f"{name}.log")
        print(f"ci: {name}: {command} (in the background)", flush=True)
        jobs[name] = (time.time(), subprocess.Popen(command, shell=True, cwd=ROOT, stdout=open(log, "w"),
                                                    stderr=subprocess.STDOUT))

    if chosen(background[0]):
        start(*background[:2])
        steps.append(background)
    if chosen(early[0]):
        steps.append(early)

    for name, command, is_signoff in steps:
        log = os.path.join(logs, f"{name}.log")
        if name in jobs:
            code = jobs[name][1].wait()
            for line in open(log).read().splitlines()[-6:]:
                print(f"    {line}")
            print(f"ci: {name}: exit {code} after {time.time() - jobs[name][0]:.0f} s", flush=True)
        else:
            code = run(name, command, log)
            if name in after and code == 0 and chosen(after[name][0]):
                start(*after[name][:2])
        tally(name, code == 0 and (not is_signoff or verdict_ok(log)))
    if missed:
        print(f"ci: {len(missed)} step(s) missed as listed in signoff/pending: " + ", ".join(missed))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
