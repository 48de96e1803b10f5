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
ECO_CONFIG = "signoff/nakuru_hcs_eco1.toml"
ECO_BUILD = "build/nakuru_hcs_eco1"
ECO_DEF = f"{ECO_BUILD}/eco/eco.def"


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


def eco_patch(build):
    """Pass only when the patch finder matched the next state of every register."""
    path = os.path.join(ROOT, build, "patch/eco_patch.log")
    if not os.path.exists(path):
        print(f"ci: no patch log {path}")
        return 1
    text = open(path).read()
    failed = re.search(r"^eco_patch: FAIL.*$", text, re.M)
    matched = re.search(r"^eco_patch: every one of \d+ registers has the new netlist's next state.*$", text, re.M)
    if failed or not matched:
        print(f"ci: {failed.group(0) if failed else 'no line of every register matched'} in {path}")
        return 1
    print(f"ci: {matched.group(0)}")
    return 0


def eco_drc(build):
    """Fail on any violation that the router left after the ECO's edit and repair."""
    path = os.path.join(ROOT, build, "eco/eco.log")
    text = open(path).read() if os.path.exists(path) else ""
    found = re.findall(r"^eco: (\d+) router violations\s*$", text, re.M)
    if not found:
        print(f"ci: no router violation count in {path}")
        return 1
    print(f"ci: {found[-1]} router violations after the ECO")
    return 1 if int(found[-1]) else 0


def eco_slack(build):
    """Fail on negative setup or hold slack, and on a missing or unread line, in every mode and corner."""
    bad = 0
    for mode in ("fast", "slow", "shift"):
        path = os.path.join(ROOT, build, f"final/timing_{mode}.log")
        if not os.path.exists(path):
            print(f"ci: no timing log {path}")
            bad += 1
            continue
        seen = set()
        for line in open(path).read().splitlines():
            if not line.startswith("timing: "):
                continue
            match = re.fullmatch(r"timing: final (\S+) (\S+) worst setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, TNS (-?[\d.]+) ps",
                                 line.strip())
            if not match or match.group(1) != mode:
                print(f"ci: cannot read '{line.strip()}' in {path}")
                bad += 1
                continue
            scene, setup, hold = match.group(2), float(match.group(3)), float(match.group(4))
            seen.add(scene)
            print(f"ci: ECO final {scene}: worst setup {setup:.1f} ps, hold {hold:.1f} ps")
            if setup < 0 or hold < 0:
                bad += 1
        for scene in (f"{mode}_slow", f"{mode}_fast"):
            if scene not in seen:
                print(f"ci: no timing line for {scene} in {path}")
                bad += 1
    return 1 if bad else 0


def eco_def(build):
    """The ECO database's DEF must exist and be written after the database."""
    database = os.path.join(ROOT, build, "eco/eco.odb")
    path = os.path.join(ROOT, build, "eco/eco.def")
    for name in (database, path):
        if not os.path.exists(name):
            print(f"ci: no {name}")
            return 1

    # Refuse a DEF that an earlier ECO run left behind
    if os.path.getmtime(path) < os.path.getmtime(database):
        print(f"ci: {path} is older than {database}")
        return 1
    print(f"ci: {path} written after {database}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated steps")
    parser.add_argument("--slack", help="only check the slack of this stage (place: setup alone)")
    parser.add_argument("--drc", action="store_true", help="only check the router's violation count")
    parser.add_argument("--eco", choices=["patch", "drc", "slack", "def"], help="only run this check of the release 1.2 ECO")
    parser.add_argument("--build", default=ECO_BUILD, help=f"build folder of --eco (default: {ECO_BUILD})")
    args = parser.parse_args()
    if args.drc:
        return router_drc()
    if args.slack:
        return stage_slack(args.slack, hold=args.slack != "place")
    if args.eco:
        return {"patch": eco_patch, "drc": eco_drc, "slack": eco_slack, "def": eco_def}[args.eco](args.build)
    logs = os.path.join(ROOT, "build/ci")
    os.makedirs(logs, exist_ok=True)
    threads = os.environ.get("THREADS", "8")
    only = os.environ.get("CI_SIGNOFF_CHECKS", "lock,design,bench,coverage,mutants")
    # The flow of each release stops after its final timing: GDS, the layout checks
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
    # Release 1.2, an ECO on the final database that the steps above build
    eco_steps = [
        ("eco_synth", f"make eco_synth THREADS={threads}", False),
        ("eco_patch", "make eco_patch && python3 scripts/ci.py --eco patch", False),
        ("eco_layout", f"make eco_layout THREADS={threads}", False),
        ("eco_router_drc", "python3 scripts/ci.py --eco drc", False),
        ("eco_final", f"make eco_final THREADS={threads} && make -j 3 eco_timing THREADS={threads}", False),
        ("eco_slack", "python3 scripts/ci.py --eco slack", False),
        ("eco_equivalence", f"python3 scripts/equivalence.py --build {ECO_BUILD} --netlist {ECO_BUILD}/final/final.v "
                            f"--rtl-dir {ECO_BUILD}/src/rtl", False),
        ("eco_floorplan_scan", f"python3 scripts/ci.py --eco def && python3 scripts/check_floorplan.py {ECO_DEF} "
                               f"{ECO_BUILD}/eco/scan_chains.txt flow --filled "
                               f"--start-chains build/nakuru_hcs/place/scan_chains.txt", False),
    ]

    # The function checks share no files with the flow, so they run beside it,
    # and each early run starts beside them once its database is saved.
    background = ("signoff_function", f"signoff run {CONFIG} --only {only} -j {threads} --out build/signoff/ci_function", True)
    early = ("signoff_early", f"signoff run {CONFIG} --early {PLACED} -j 4 --out build/signoff/ci_early", True)
    eco_function = ("eco_function", f"signoff run {ECO_CONFIG} --only lock,design,bench -j {threads} "
                                    f"--out build/signoff/ci_eco_function", True)
    eco_early = ("eco_early", f"python3 scripts/ci.py --eco def && "
                              f"signoff run {ECO_CONFIG} --early {ECO_DEF} -j 4 --out build/signoff/ci_eco_early", True)
    after = {"flow_place": early, "eco_layout": eco_early}
    wanted = args.only.split(",") if args.only else None

    def chosen(name):
        return wanted is None or name in wanted

    known = {step[0] for step in steps + eco_steps + [background, early, eco_function, eco_early]} | {"eco_src"}
    if wanted and not set(wanted) <= known:
        parser.error("unknown step " + ", ".join(sorted(set(wanted) - known)))
    steps = [step for step in steps + eco_steps if chosen(step[0])]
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

    # Patch the RTL copy before its function checks start, since they read it
    if chosen("eco_src") or chosen(eco_function[0]):
        code = run("eco_src", "make eco_src", os.path.join(logs, "eco_src.log"))
        tally("eco_src", code == 0)
        if chosen(eco_function[0]):
            if code == 0:
                start(*eco_function[:2])
                steps.append(eco_function)
            else:
                print(f"ci: {eco_function[0]}: not started, since the patched copy is missing")
                tally(eco_function[0], False)
    if chosen(eco_early[0]):
        steps.append(eco_early)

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
