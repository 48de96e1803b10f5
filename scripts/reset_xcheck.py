#!/usr/bin/env python3
# Four-state reset check of the RTL or a netlist
import argparse
import glob
import os
import re
import sys
import time

import gate_sim
from gate_sim import ROOT, log

TAG = "xcheck"


def main():
    build_default = os.path.join(ROOT, "build/nakuru_hcs")
    parser = argparse.ArgumentParser(description="Reset the design from X and check that no control output stays unknown.")
    parser.add_argument("--netlist", nargs="?", const="", metavar="PATH",
                        help="simulate a netlist instead of the RTL (no PATH: the flow's last one)")
    parser.add_argument("--rtl", default=ROOT, metavar="FOLDER", help="folder whose rtl/ is simulated, default this repository")
    parser.add_argument("--build", help="work folder")
    parser.add_argument("--run-ns", type=int, default=4000, help="length of the run")
    parser.add_argument("--skip-reset", choices=["core", "dfi", "apb"],
                        help="never assert this reset; the check must then fail")
    args = parser.parse_args()
    rtl_root = os.path.abspath(args.rtl)
    if args.netlist is not None and rtl_root != ROOT:
        parser.error("--rtl and --netlist exclude each other")
    started = time.time()

    # sources and cell models
    gates = args.netlist is not None
    folder = os.path.abspath(args.build or os.path.join(build_default, "xcheck_gates" if gates else "xcheck_rtl"))
    os.makedirs(folder, exist_ok=True)
    models = os.path.join(folder, "cells.v")
    if gates:
        netlist = os.path.abspath(args.netlist or gate_sim.default_netlist(build_default))
        log(TAG, f"netlist {netlist}")
        with open(netlist) as handle:
            text = handle.read()
        sources = gate_sim.macro_models() + [netlist]
    else:
        package = os.path.join(rtl_root, "rtl/nk_pkg.sv")
        if not os.path.isfile(package):
            log(TAG, f"FAIL, no rtl/nk_pkg.sv under {rtl_root}")
            return 1
        sources = [package] + sorted(set(glob.glob(os.path.join(rtl_root, "rtl/*.sv"))) - {package})
        sources += sorted(glob.glob(os.path.join(rtl_root, "rtl/macros/*.sv")))
        log(TAG, f"RTL, {len(sources)} files" + ("" if rtl_root == ROOT else f" under {rtl_root}"))
        text = ""
        for source in sources:
            with open(source) as handle:
                text += handle.read()
    needed = set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", text))
    unknown = gate_sim.write_cell_models(models, needed)
    if unknown:
        log(TAG, f"FAIL, no model for {sorted(unknown)}")
        return 1

    # simulate
    plusargs = [f"+run_ns={args.run_ns}"]
    if args.skip_reset:
        plusargs.append(f"+skip_reset={args.skip_reset}")
    files = [models] + sources + [os.path.join(ROOT, "tests/xcheck/reset_xcheck_tb.sv")]
    log(TAG, f"simulating {args.run_ns} ns in {folder}")
    status = gate_sim.simulate("gate_sim" if gates else "rtl_sim", folder, "reset_xcheck_tb", files, plusargs)
    sim_log = os.path.join(folder, "sim.log")
    verdict = None
    with open(sim_log) as handle:
        for line in handle:
            if line.startswith("XCHECK"):
                print(line.rstrip(), flush=True)
                if line.startswith(("XCHECK PASS", "XCHECK FAIL")):
                    verdict = line.split()[1]
    elapsed = time.time() - started

    if verdict is None:
        os.system(f"tail -20 {sim_log}")
        log(TAG, f"FAIL, the bench did not finish (simulation exit {status}), {elapsed:.0f} s")
        return 1
    if status != 0 or verdict != "PASS":
        log(TAG, f"FAIL, bench {verdict}, simulation exit {status}, {elapsed:.0f} s")
        return 1
    log(TAG, f"PASS, {'netlist' if gates else 'RTL'}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
