#!/usr/bin/env python3
"""Build each extra bench of the sign-off configuration with Verilator and run its runs.

The benches, their files and their runs are read from the [[extra_bench]]
entries of signoff/nakuru_hcs.toml, so this script and the sign-off run
always see the same list.
"""

import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

from run_bench import CELL_FILES, ROOT, run_one

CONFIG = os.path.join("signoff", "nakuru_hcs.toml")


def extra_benches(config=CONFIG):
    with open(os.path.join(ROOT, config), "rb") as handle:
        benches = tomllib.load(handle).get("extra_bench", [])
    if not benches:
        raise SystemExit(f"directed: {config} lists no extra bench")
    return benches


def build(directory, threads, rtl_root, bench):
    os.makedirs(directory, exist_ok=True)
    top = bench["top"]
    # RTL from the chosen tree (design.json's order), then the bench's files from this one
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(rtl_root, f) for f in design["files"]]
    macros = sorted(f for f in os.listdir(os.path.join(rtl_root, "rtl", "macros")) if f.endswith(".sv"))
    files += [os.path.join(rtl_root, "rtl", "macros", f) for f in macros]
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    for cell_file in CELL_FILES:
        files += ["-v", os.path.join(cells, cell_file)]
    files += bench["files"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "-I" + os.path.join(rtl_root, "rtl"), "--top-module", top, "-Mdir", os.path.join(directory, "obj")]
    command += ["-I" + os.path.join(ROOT, folder) for folder in bench.get("inc", [])]
    command += files
    print(f"directed: building {top} against {rtl_root} in {directory}", flush=True)
    start = time.time()
    with open(os.path.join(directory, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"directed: build of {top} failed, see {directory}/build.log", flush=True)
        return None
    print(f"directed: built {top} in {time.time() - start:.0f} s", flush=True)
    return os.path.join(directory, "obj", "V" + top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "nakuru_hcs", "directed"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--top", nargs="*", help="only these benches (by top module), default every extra bench")
    parser.add_argument("--runs", nargs="*", help="plusargs strings, default every run of each bench")
    parser.add_argument("--rtl", help="folder whose rtl/ is built, default this repository")
    arguments = parser.parse_args()

    rtl = os.path.abspath(arguments.rtl or ROOT)
    benches = extra_benches()
    if arguments.top:
        unknown = set(arguments.top) - {b["top"] for b in benches}
        if unknown:
            print(f"directed: no extra bench {' '.join(sorted(unknown))}", flush=True)
            return 1
        benches = [b for b in benches if b["top"] in arguments.top]

    failures = 0
    count = 0
    total = 0.0
    for bench in benches:
        directory = os.path.join(os.path.abspath(arguments.build), bench["top"])
        runs = arguments.runs or bench["plusargs"]
        count += len(runs)
        binary = build(directory, min(arguments.jobs, 4), rtl, bench)
        if binary is None:
            failures += len(runs)
            continue
        with ThreadPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
            futures = [pool.submit(run_one, binary, directory, plusargs, arguments.timeout) for plusargs in runs]
            for future in futures:
                name, passed, seconds, code, figures, log_path = future.result()
                total += seconds
                print(f"directed: {bench['top']} {name:36s} {'PASS' if passed else 'FAIL'} {seconds:6.1f} s  "
                      f"{' '.join(figures)}", flush=True)
                if not passed:
                    failures += 1
                    print(f"directed:   exit {code}, see {log_path}", flush=True)
    print(f"directed: {count - failures} passed, {failures} failed, {total:.1f} s of simulation in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
