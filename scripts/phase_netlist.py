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
# and rate logic of the same netlist under the bench's traffic. At zero delay
# a glitch or short phase that only delays could make is not seen.
#
# With --sdf the netlist runs with the cell and wire delays of the final
# database at one corner. The bench then drives each input one mean clock
# arrival of its domain after the edge at the clock port, as a top whose
# tree is balanced to the block's would, and takes DFI outputs as moving
# within the latest clock to output of the block's timing model (fast mode,
# same corner, least load) of an edge.
import argparse
import os
import re
import sys
import time

import gate_sim
from gate_sim import ROOT, log

TAG = "phase-netlist"
MERGE = "u_clocks.u_dfi_mux.u_merge"
INNER = "nakuru_hcs_routed"
DOMAINS = {"l2_": "core_clk", "axi_": "core_clk", "dfi0_": "dfi_clk", "dfi1_": "dfi_clk", "apb_": "apb_clk"}
SRAMS = ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64"]
# the model carries the 5% derates, and this much more is allowed
DFI_OUTPUT_MARGIN_PS = 20


def mean_arrivals(report, corner):
    """Mean register clock arrival of each domain in the fast mode at one corner, in ps, without derates."""
    arrivals = {}
    scene = None
    for line in open(report):
        match = re.match(r"Scene (\S+), clock (\S+)", line)
        if match:
            scene = match.groups()
        match = re.match(r"mean arrival ([-\d.]+) ps", line)
        if match and scene and scene[0] == f"fast_{corner}":
            arrivals[scene[1]] = float(match.group(1))
    missing = {"core_clk", "dfi_clk", "apb_clk"} - set(arrivals)
    if missing:
        raise ValueError(f"{report} gives no mean arrival of {sorted(missing)} at fast_{corner}")
    return arrivals


def latest_dfi_output(model):
    """Latest clock to output of the DFI outputs in a timing model, at no input slew and the least load, in ps."""
    text = open(model).read()
    latest = None
    for name, body in re.findall(r'pin\("(dfi[01]_[^"]+)"\)\s*{\s*direction : output;(.*?)\n    }', text, re.S):
        for arc in re.findall(r'timing_type : rising_edge;(.*?)\n      }', body, re.S):
            for value in re.findall(r'cell_(?:rise|fall)\(\w+\) {\s*values\("([-\d.]+)', arc):
                latest = max(latest or 0.0, float(value))
    if latest is None:
        raise ValueError(f"{model} gives no clock to output of a DFI output")
    return latest


def write_wrapper(netlist, path, arrivals):
    """The routed netlist renamed, inside a top that delays each data input by its domain's arrival."""
    text = open(netlist).read()
    header = re.search(r"^module nakuru_hcs\s*\((.*?)\);(.*?)(?=^\s*(?:wire|[A-Za-z]\w*\s+(?:\\\S+|\w+)\s*\())", text, re.M | re.S)
    if not header:
        raise ValueError(f"{netlist}: cannot read the ports of nakuru_hcs")
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(2), re.M)
    lines = [f"// Timed netlist top, written by scripts/phase_netlist.py", "`timescale 1ns/1ps",
             "module nakuru_hcs ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in ports))
    lines.append(");")
    connections = []
    delayed = 0
    for direction, width, name in ports:
        width = width or ""
        lines.append(f"  {direction} {width} {name};")
        domain = next((clock for prefix, clock in DOMAINS.items() if name.startswith(prefix)), None)
        if direction == "input" and domain:
            # transport delay, so that no pulse is swallowed
            lines.append(f"  logic {width} {name}_late;")
            lines.append(f"  always @({name}) {name}_late <= #({arrivals[domain] / 1000:.4f}) {name};")
            connections.append(f"    .{name}({name}_late)")
            delayed += 1
        else:
            connections.append(f"    .{name}({name})")
    lines.append(f"  {INNER} u_routed (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    renamed = re.sub(r"^module nakuru_hcs\b", f"module {INNER}", text, count=1, flags=re.M)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + renamed + "\n" + "\n".join(lines) + "\n")
    return delayed


def main():
    build_default = os.path.join(ROOT, "build/nakuru_hcs")
    parser = argparse.ArgumentParser(description="Run the rate switch on the netlist and check the DFI clock mux phases.")
    parser.add_argument("--netlist", help="netlist (default: the flow's last one)")
    parser.add_argument("--build", help="work folder")
    parser.add_argument("--phase-min-ps", type=int, default=600, help="shortest allowed phase")
    parser.add_argument("--seed", type=int, default=8)
    parser.add_argument("--sdf", help="delays of the final database (from make handoff)")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow", help="corner of the SDF file")
    parser.add_argument("--clock-report", help="clock tree report that gives the mean arrivals "
                        "(default: final/clock_tree_nominal_fast.rpt beside the netlist)")
    parser.add_argument("--model", help="timing model of the fast mode at the same corner "
                        "(default: handoff/lib/nakuru_hcs_fast_CORNER.lib beside the netlist)")
    args = parser.parse_args()
    started = time.time()

    default_folder = "phase_netlist" if not args.sdf else f"phase_netlist_{args.corner}"
    folder = os.path.abspath(args.build or os.path.join(build_default, default_folder))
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
    unknown = gate_sim.write_cell_models(models, set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", text)),
                                         flop_delay=not args.sdf)
    if unknown:
        log(TAG, f"FAIL, no model for {sorted(unknown)}")
        return 1

    # wrap the timed netlist, each input one mean clock arrival late
    scope = "phase_netlist_tb.u_bench.dut"
    output_delay_ps = round(float(gate_sim.FLOP_DELAY_NS) * 1000)
    if args.sdf:
        sdf = os.path.abspath(args.sdf)
        if not os.path.exists(sdf):
            log(TAG, f"FAIL, no SDF file {sdf}")
            return 1
        database = os.path.dirname(os.path.dirname(netlist))
        report = args.clock_report or os.path.join(database, "final/clock_tree_nominal_fast.rpt")
        model = args.model or os.path.join(database, f"handoff/lib/nakuru_hcs_fast_{args.corner}.lib")
        try:
            arrivals = mean_arrivals(report, args.corner)
            output_delay_ps = round(latest_dfi_output(model)) + DFI_OUTPUT_MARGIN_PS
        except (OSError, ValueError) as error:
            log(TAG, f"FAIL, {error}")
            return 1
        log(TAG, "mean arrivals at the %s corner: %s" % (args.corner, ", ".join(
            f"{clock} {value:.1f} ps" for clock, value in sorted(arrivals.items()))))
        wrapped = os.path.join(folder, "netlist_timed.v")
        delayed = write_wrapper(netlist, wrapped, arrivals)
        log(TAG, f"{delayed} data inputs delayed, SDF {sdf} on {scope}.u_routed")
        netlist = wrapped
        reference = f"u_routed.{reference}"
        scope += ".u_routed"
        log(TAG, f"DFI outputs may move up to {output_delay_ps} ps after an edge ({os.path.basename(model)})")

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
                # how long after its clock edge a DFI output may move
                f"+dfi_output_delay_ps={output_delay_ps}"]
    log(TAG, f"simulating in {folder}")
    if args.sdf:
        settings = [f"SIM_SDF={sdf}", f"SIM_SDF_SCOPE={scope}", f"SIM_SDF_SIDE={'max' if args.corner == 'slow' else 'min'}",
                    "SIM_SDF_MACROS=" + ",".join(SRAMS)]
        status = gate_sim.simulate("timed_sim", folder, "phase_netlist_tb", files, plusargs, settings)
    else:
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
    log(TAG, f"PASS, netlist{f', {args.corner} corner delays' if args.sdf else ''}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
