#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run every bench run."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# bench runs, each ends with BENCH PASS or BENCH FAIL
RUNS = [
    "+test=workload_fast +seed=1",
    "+test=workload_slow +seed=2",
    "+test=random_mixed +seed=3",
    "+test=same_address +seed=4",
    "+test=core_reset +seed=5",
    "+test=dfi_reset +seed=6",
    "+test=apb_reset +seed=7",
    "+test=rate_switch +seed=8",
    "+test=stall_errors +seed=9",
    "+test=soak +seed=10",
    "+test=init_range +seed=11",
    "+test=replay_pressure +seed=12",
]

# Directed runs that fail on the current RTL. They stay out of RUNS and the
# sign-off list until the RTL is fixed, and --misses runs them.
KNOWN_MISSES = [
]

CORE_PERIOD_NS = "0.909"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


# RTL folder as the build names it, relative for this repository's own
def rtl_folder(rtl_root=ROOT):
    rtl_root = os.path.abspath(rtl_root)
    return "rtl" if rtl_root == ROOT else os.path.join(rtl_root, "rtl")


def source_files(rtl_root=ROOT):
    folder = rtl_folder(rtl_root)
    rtl = sorted(f for f in os.listdir(os.path.join(ROOT, folder)) if f.endswith(".sv"))
    macros = sorted(f for f in os.listdir(os.path.join(ROOT, folder, "macros")) if f.endswith(".sv"))
    bench = sorted(f for f in os.listdir(os.path.join(ROOT, "tb")) if f.endswith(".sv"))
    files = [f"{folder}/nk_pkg.sv"] + [f"{folder}/{f}" for f in rtl if f != "nk_pkg.sv"]
    files += [f"{folder}/macros/{f}" for f in macros]
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    for cell_file in CELL_FILES:
        files += ["-v", os.path.join(cells, cell_file)]
    files += ["tb/nk_tb_pkg.sv"] + [f"tb/{f}" for f in bench if f != "nk_tb_pkg.sv"]
    return files


def build(directory, threads, rtl_root=ROOT):
    os.makedirs(directory, exist_ok=True)
    folder = rtl_folder(rtl_root)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "-I" + folder, "--top-module", "nakuru_tb", "-Mdir", os.path.join(directory, "obj")]
    command += source_files(rtl_root)
    if folder != "rtl":
        print(f"bench: RTL from {folder}", flush=True)
    print(f"bench: building in {directory}", flush=True)
    start = time.time()
    with open(os.path.join(directory, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"bench: build failed, see {directory}/build.log", flush=True)
        return None
    print(f"bench: built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(directory, "obj", "Vnakuru_tb")


def run_one(binary, directory, plusargs, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = os.path.join(directory, name + ".log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary] + plusargs.split() + [f"+period_ns={CORE_PERIOD_NS}"], cwd=ROOT,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    seconds = time.time() - start
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]

    # the simulator's own closing report follows the bench's last line
    own_lines = [line for line in lines if not line.startswith("- ")]
    passed = (code == 0 and own_lines and own_lines[-1].startswith("BENCH PASS")
              and not any("BENCH FAIL" in line or "%Error" in line or "%Fatal" in line for line in lines))
    figures = [line for line in lines if line.startswith("FIGURE")]
    return name, passed, seconds, code, figures, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "nakuru_hcs", "bench"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--runs", nargs="*", help="plusargs strings, default every run")
    parser.add_argument("--misses", action="store_true", help="run the known misses instead")
    parser.add_argument("--rtl", default=ROOT, help="folder whose rtl/ is built, default this repository")
    arguments = parser.parse_args()

    directory = os.path.abspath(arguments.build)
    rtl_root = os.path.abspath(arguments.rtl)
    if not os.path.isfile(os.path.join(rtl_root, "rtl", "nk_pkg.sv")):
        print(f"bench: no rtl/nk_pkg.sv under {rtl_root}", flush=True)
        return 1
    binary = build(directory, arguments.jobs, rtl_root)
    if binary is None:
        return 1

    runs = arguments.runs or (KNOWN_MISSES if arguments.misses else RUNS)
    failures = 0
    total = 0.0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, binary, directory, plusargs, arguments.timeout) for plusargs in runs]
        for future in futures:
            name, passed, seconds, code, figures, log_path = future.result()
            total += seconds
            print(f"bench: {name:32s} {'PASS' if passed else 'FAIL'} {seconds:6.1f} s  {' '.join(figures)}",
                  flush=True)
            if not passed:
                failures += 1
                print(f"bench:   exit {code}, see {log_path}", flush=True)
    print(f"bench: {len(runs) - failures} passed, {failures} failed, {total:.1f} s of simulation in all")
    if total > 40.0:
        print("bench: the runs take more than the 40 s that the sign-off allows")
    if not arguments.runs and not arguments.misses and KNOWN_MISSES:
        print(f"bench: {len(KNOWN_MISSES)} known misses not run, --misses runs them")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
