#!/usr/bin/env python3
# Rate-switch run of the routed netlist, with the DFI clock mux output phases measured
#
# The top-level bench runs +test=rate_switch against the flow's last netlist
# in the simulator of the scan and reset benches, at zero cell delay (flop
# outputs 10 ps), and the phase checker of tests/phase watches the output pin
# of the mux's merge cell, u_clocks.u_dfi_mux.u_merge.
#
# What it covers: the mux as built in the netlist (its gates, enables, the
# enable synchronizers and the scan mux behind it), driven by the sequencer
# and rate logic of the same netlist under the bench's traffic. What it does
# not cover: cell and wire delays (no SDF), so a glitch or short phase that
# only delays could make is not seen; static timing of the mux enables stands
# for that.
import argparse
import os
import re
import sys
import time

import gate_sim
from gate_sim import ROOT, log

TAG = "phase-netlist"
MERGE = "u_clocks.u_dfi_mux.u_merge"


def main():
    build_default = os.path.join(ROOT, "build/nakuru_hcs")
    parser = argparse.ArgumentParser(description="Run the rate switch on the netlist and check the DFI clock mux phases.")
    parser.add_argument("--netlist", help="netlist (default: the flow's last one)")
    parser.add_argument("--build", help="work folder")
    parser.add_argument("--phase-min-ps", type=int, default=600, help="shortest allowed phase")
    parser.add_argument("--seed", type=int, default=8)
    args = parser.parse_args()
    started = time.time()

    folder = os.path.abspath(args.build or os.path.join(build_default, "phase_netlist"))
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.abspath(args.netlist or gate_sim.default_netlist(build_default))
    log(TAG, f"netlist {netlist}")
    text, instances, _ = gate_sim.read_netlist(netlist)

    # the merge cell's output, which the checker watches
    if MERGE not in instances or "Y" not in instances[MERGE][1]:
        log(TAG, f"FAIL, the netlist has no cell {MERGE} with an output Y")
        return 1
    merge_net = instances[MERGE][1]["Y"]
    if not re.fullmatch(r"\\?[\w.$\[\]]+", merge_net):
        log(TAG, f"FAIL, cannot name the merge output net '{merge_net}'")
        return 1
    reference = merge_net if merge_net.startswith("\\") else merge_net
    log(TAG, f"{MERGE}/Y drives net {merge_net}")

    models = os.path.join(folder, "cells.v")
    unknown = gate_sim.write_cell_models(models, set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", text)))
    if unknown:
        log(TAG, f"FAIL, no model for {sorted(unknown)}")
        return 1

    top = os.path.join(folder, "phase_netlist_tb.sv")
    with open(top, "w") as handle:
        handle.write("// Netlist rate-switch top, written by scripts/phase_netlist.py\n"
                     "`timescale 1ns/1ps\n"
                     "module phase_netlist_tb;\n"
                     "  nakuru_tb u_bench ();\n"
                     f"  nk_phase_checker u_phase_checker (.clk_out(u_bench.dut.{reference} ));\n"
                     "endmodule\n")

    package = os.path.join(ROOT, "tb/nk_tb_pkg.sv")
    bench = [package] + sorted(set(os.path.join(ROOT, "tb", name) for name in os.listdir(os.path.join(ROOT, "tb"))
                                   if name.endswith(".sv")) - {package})
    files = [models] + gate_sim.macro_models() + [netlist] + bench + \
        [os.path.join(ROOT, "tests/phase/nk_phase_checker.sv"), top]
    plusargs = ["+test=rate_switch", f"+seed={args.seed}", "+period_ns=0.909", f"+phase_min_ps={args.phase_min_ps}",
                # DFI outputs move one flop delay after their clock edge
                f"+dfi_output_delay_ps={round(float(gate_sim.FLOP_DELAY_NS) * 1000)}"]
    log(TAG, f"simulating in {folder}")
    status = gate_sim.simulate("gate_sim", folder, "phase_netlist_tb", files, plusargs)

    sim_log = os.path.join(folder, "sim.log")
    bench_pass = False
    phase = []
    with open(sim_log) as handle:
        for line in handle:
            if line.startswith("BENCH PASS"):
                bench_pass = True
            if line.startswith(("PHASE", "BENCH", "ERROR", "FIGURE rate_switch")):
                print(line.rstrip(), flush=True)
            if line.startswith(("PHASE PASS", "PHASE FAIL")):
                phase.append(line.split()[1])
    elapsed = time.time() - started
    if status != 0 or not bench_pass:
        os.system(f"tail -20 {sim_log}")
        log(TAG, f"FAIL, the rate-switch run did not pass (simulation exit {status}), {elapsed:.0f} s")
        return 1
    if phase != ["PASS"]:
        log(TAG, f"FAIL, phase verdicts {phase or 'missing'}, {elapsed:.0f} s")
        return 1
    log(TAG, f"PASS, netlist, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
