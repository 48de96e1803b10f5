#!/usr/bin/env python3
"""Build the directed refresh testbench with Verilator and run every run of it."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from run_bench import ROOT, run_one, source_files

TOP = "nk_refresh_tb"
BENCH_FILE = "tests/refresh/nk_refresh_tb.sv"

# runs of the extra bench, as signoff/nakuru_hcs.toml lists them
RUNS = [
    "+test=oldest_row_bound +seed=21",
    "+test=oldest_row_bound_fast +seed=27",
    "+test=writes_across_refresh +seed=22",
    "+test=refresh_rate_change +seed=23",
    "+test=refresh_dfi_reset +seed=24",
    "+test=refresh_core_reset +seed=25",
    "+test=stream_2048 +seed=26",
]

# Release 1.2 ECO: the patched copy of make eco_src (eco/rtl.patch and
# eco/tests.patch) and its run list, release 1.1's runs and the tFAW runs
ECO_SRC = os.path.join("build", "nakuru_hcs_eco1", "src")
ECO_RUN_LIST = os.path.join("eco", "directed_runs.txt")


def eco_runs():
    with open(os.path.join(ROOT, ECO_RUN_LIST)) as run_list:
        return [line.strip() for line in run_list if line.strip() and not line.startswith("#")]


def build(directory, threads, rtl_root, bench_file=BENCH_FILE):
    os.makedirs(directory, exist_ok=True)

    # RTL from the chosen tree, cells and the locked models from this one
    rtl = sorted(f for f in os.listdir(os.path.join(rtl_root, "rtl")) if f.endswith(".sv"))
    files = [os.path.join(rtl_root, "rtl", "nk_pkg.sv")]
    files += [os.path.join(rtl_root, "rtl", f) for f in rtl if f != "nk_pkg.sv"]
    macros = sorted(f for f in os.listdir(os.path.join(rtl_root, "rtl", "macros")) if f.endswith(".sv"))
    files += [os.path.join(rtl_root, "rtl", "macros", f) for f in macros]
    files += [f for f in source_files() if not f.startswith("rtl/") and f != "tb/nakuru_tb.sv"]
    files.append(bench_file)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "-I" + os.path.join(rtl_root, "rtl"), "--top-module", TOP, "-Mdir", os.path.join(directory, "obj")]
    command += files
    if bench_file == BENCH_FILE:
        print(f"directed: building {TOP} against {rtl_root} in {directory}", flush=True)
    else:
        print(f"directed: building {TOP} from {bench_file} against {rtl_root} in {directory}", flush=True)
    start = time.time()
    with open(os.path.join(directory, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"directed: build failed, see {directory}/build.log", flush=True)
        return None
    print(f"directed: built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(directory, "obj", "V" + TOP)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "nakuru_hcs", "directed"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--runs", nargs="*", help="plusargs strings, default every run")
    parser.add_argument("--rtl", help="folder whose rtl/ is built, default this repository (with --eco, " + ECO_SRC + ")")
    parser.add_argument("--bench", help="bench file, default " + BENCH_FILE + " (with --eco, the copy's)")
    parser.add_argument("--eco", action="store_true",
                        help="the release 1.2 ECO: the copy of make eco_src and the runs of " + ECO_RUN_LIST)
    arguments = parser.parse_args()

    rtl = arguments.rtl or (os.path.join(ROOT, ECO_SRC) if arguments.eco else ROOT)
    if arguments.bench:
        bench_file = os.path.abspath(arguments.bench)
    elif arguments.eco:
        bench_file = os.path.join(os.path.abspath(rtl), BENCH_FILE)
    else:
        bench_file = BENCH_FILE
    if arguments.eco and not os.path.exists(bench_file):
        print(f"directed: no {bench_file}, run make eco_src first", flush=True)
        return 1

    directory = os.path.abspath(arguments.build)
    binary = build(directory, min(arguments.jobs, 4), os.path.abspath(rtl), bench_file)
    if binary is None:
        return 1

    runs = arguments.runs or (eco_runs() if arguments.eco else RUNS)
    failures = 0
    total = 0.0
    with ThreadPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
        futures = [pool.submit(run_one, binary, directory, plusargs, arguments.timeout) for plusargs in runs]
        for future in futures:
            name, passed, seconds, code, figures, log_path = future.result()
            total += seconds
            print(f"directed: {name:36s} {'PASS' if passed else 'FAIL'} {seconds:6.1f} s  {' '.join(figures)}",
                  flush=True)
            if not passed:
                failures += 1
                print(f"directed:   exit {code}, see {log_path}", flush=True)
    print(f"directed: {len(runs) - failures} passed, {failures} failed, {total:.1f} s of simulation in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
