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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated steps")
    parser.add_argument("--slack", help="only check the slack of this stage (place: setup alone)")
    args = parser.parse_args()
    if args.slack:
        return stage_slack(args.slack, hold=args.slack != "place")
    logs = os.path.join(ROOT, "build/ci")
    os.makedirs(logs, exist_ok=True)
    threads = os.environ.get("THREADS", "8")
    only = os.environ.get("CI_SIGNOFF_CHECKS", "lock,design,bench,mutants")
    steps = [
        ("signoff_function", f"signoff run {CONFIG} --only {only} --out build/signoff/ci_function", True),
        ("flow_place", f"make place timing THREADS={threads}", False),
        ("placed_slack", "python3 scripts/ci.py --slack place", False),
        ("flow_cts", f"make cts cts_timing THREADS={threads}", False),
        ("cts_slack", "python3 scripts/ci.py --slack cts", False),
        ("flow_route", f"make route THREADS={threads}", False),
        ("floorplan_check", "make check", False),
        ("signoff_early", f"signoff run {CONFIG} --early {PLACED} --out build/signoff/ci_early", True),
    ]
    if args.only:
        wanted = args.only.split(",")
        steps = [step for step in steps if step[0] in wanted]
    listed = pending_keys()
    passed = failed = 0
    missed = []
    for name, command, is_signoff in steps:
        log = os.path.join(logs, f"{name}.log")
        code = run(name, command, log)
        ok = code == 0 and (not is_signoff or verdict_ok(log))
        if ok:
            passed += 1
        elif name in listed:
            print(f"ci: {name}: failed, listed in signoff/pending")
            missed.append(name)
        else:
            print(f"ci: {name}: FAILED")
            failed += 1
    if missed:
        print(f"ci: {len(missed)} step(s) missed as listed in signoff/pending: " + ", ".join(missed))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
