#!/usr/bin/env python3
"""Targets of Nakuru-HCS that the sign-off command does not measure."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INSERTION_PS = {"core_clk": 380.0, "apb_clk": 380.0, "dfi_clk": 450.0}
SKEW_PS = 60.0
SLVT_SHARE_MAX = 28.0
START_UTILIZATION = 62.0
START_UTILIZATION_TOLERANCE = 1.0
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

results = []


def record(key, ok, figure):
    results.append((key, ok, figure))
    print(f"own_checks: {key:<16} {'pass' if ok else 'MISS'}  {figure}", flush=True)


def read(path):
    full = os.path.join(ROOT, path)
    if not os.path.exists(full):
        return None
    return open(full).read()


def clock_trees(stage):
    """Insertion delay (mean register arrival) of each domain at the slow corner, and the spread of register
    arrivals on rising and falling edges, without the OCV derates (the tree's skew) and with them."""
    reports = {}
    for kind, name in (("derated", "clock_tree_fast.rpt"), ("nominal", "clock_tree_nominal_fast.rpt")):
        reports[kind] = read(f"build/nakuru_hcs/{stage}/{name}")
        if reports[kind] is None:
            record("clock_tree", False, f"no {name} in build/nakuru_hcs/{stage}")
            return
    for clock, target in INSERTION_PS.items():
        found = {}
        for kind, text in reports.items():
            block = re.search(rf"^Scene fast_slow, clock {clock}\n(.*?)(?=^Scene |\Z)", text, re.S | re.M)
            body = block.group(1) if block else ""
            mean = re.search(r"^mean arrival ([-\d.]+) ps", body, re.M)
            spreads = re.findall(r"^(rise|fall) -> \1.*?^\s+([-\d.]+) skew", body, re.S | re.M)
            if not mean or len(spreads) != 2:
                record(f"insertion_{clock}", False, f"mean arrival or edge skews not found in the {kind} report")
                break
            found[kind] = (float(mean.group(1)), {edge: float(value) for edge, value in spreads})
        else:
            mean = found["derated"][0]
            record(f"insertion_{clock}", target - SKEW_PS <= mean <= target,
                   f"{mean:.1f} ps mean register arrival, target {target:.0f} ps (within {SKEW_PS:.0f} ps below it)")
            nominal = found["nominal"][1]
            derated = found["derated"][1]
            record(f"skew_{clock}", max(nominal.values()) <= SKEW_PS,
                   f"register spread rise {nominal['rise']:.1f}, fall {nominal['fall']:.1f} ps, limit {SKEW_PS:.0f} ps; "
                   f"with OCV derates rise {derated['rise']:.1f}, fall {derated['fall']:.1f} ps")


def slvt_share():
    text = read("build/nakuru_hcs/final/final.def")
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


def utilization():
    text = read("build/nakuru_hcs/floorplan/floorplan.log")
    found = re.search(r"Effective utilization:\s+([\d.]+)", text or "")
    if not found:
        record("utilization", False, "no starting utilization in the floorplan log")
        return
    start = 100.0 * float(found.group(1))
    record("utilization", abs(start - START_UTILIZATION) <= START_UTILIZATION_TOLERANCE,
           f"{start:.1f}% at the floorplan, target {START_UTILIZATION:.0f}%")


def script(key, command):
    print(f"own_checks: running {command}", flush=True)
    log = os.path.join(ROOT, f"build/nakuru_hcs/own_{key}.log")
    with open(log, "w") as out:
        code = subprocess.call(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    last = [line for line in open(log).read().splitlines() if line.strip()][-1:] or ["no output"]
    record(key, code == 0, f"exit {code}: {last[0].strip()}")


def pending_keys():
    path = os.path.join(ROOT, "signoff/pending")
    keys = set()
    for line in open(path) if os.path.exists(path) else []:
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final", help="layout stage whose clock report is read")
    args = parser.parse_args()
    clock_trees(args.stage)
    slvt_share()
    utilization()
    script("scan_shift", "python3 scripts/scan_shift.py")
    script("reset_xcheck", "python3 scripts/reset_xcheck.py && python3 scripts/reset_xcheck.py --netlist")
    script("mux_phase", "make phase")
    script("mux_phase_netlist", "python3 scripts/phase_netlist.py")
    missed = [key for key, ok, _ in results if not ok]
    listed = pending_keys()
    unlisted = [key for key in missed if key not in listed]
    print(f"own_checks: {len(results) - len(missed)} met, {len(missed)} missed" + (f": {', '.join(missed)}" if missed else ""))
    if unlisted:
        print(f"own_checks: FAIL, not listed in signoff/pending: {', '.join(unlisted)}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
