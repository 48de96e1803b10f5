# Nakuru-HCS

Nakuru-HCS is the HBM cache controller of one GPU memory partition. It serves
one HBM3 channel (two pseudo-channels, each behind a DFI 5.1 group at a 1:8
ratio) as a direct-mapped memory-side cache in front of the LPDDR5X pool,
which it reaches over a 256-bit AXI4 manager port. Tag and data are read in
parallel, each pseudo-channel schedules its commands for row locality, and the
L2 slice talks to it over one valid/ready request port and one response port.
The block is implemented flat in ASAP7 at a 1.1 GHz core clock, with 25 SRAM
macros, in three modes on one layout: fast, slow and shift.

![Routed design, metal layers M1 to M7](runs/final.png)

The picture shows the routed design of commit `0fff036`: the sixteen
two-clock FIFO RAMs under the north edge, the nine single-port RAMs on the
south edge with the two write-buffer data RAMs facing each other across the
middle channel, and the metal of M1 to M7 over the standard cells.

**This design is not signed off.** The first routed database (commit
`0fff036`) has been through the sign-off run in fast, slow and shift. Setup
and hold are met in every mode at the slow, typical and fast corners on
extracted parasitics, the router left no violation, and routing, LVS, IR
drop, power, the gate-level bench and equivalence pass. DRC, crossings,
structure, port buffers and the RTL comparison are open, and the run was
stopped before its timing audit ended (see Open). RTL freeze has not been
declared.

## Targets and results

Timing and power figures rest on the SRAMs' typical-only Liberty views,
derated by 10%, and are estimates. Each row names the commit that gave it;
`0fff036` is the routed database of the whole sign-off run in
`runs/signoff.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | met, worst setup +3.9 ps (`0fff036`, extracted) | `make final_timing`, sign-off `slack` |
| DFI clock | 1250 ps fast, 2500 ps slow | met (`0fff036`) | same |
| hold | met at the slow and fast corners | met, worst +7.7 ps at the fast corner (`0fff036`) | same |
| shift mode | scan clock 10 ns | setup +211 ps, hold +7.7 ps (`0fff036`) | same |
| sustained read hits, fast | at least 0.75 per core cycle | 0.826 (`0fff036`) | sign-off `bench` |
| sustained read hits, slow | at least 0.4 per core cycle | 0.464 (`0fff036`) | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles, no loss or reorder | passes, 16,400 cycles (`0fff036`) | same, `+test=rate_switch` |
| DFI clock mux output phase | at least 600 ps | 625 ps shortest (RTL, 50% duty sources) | `make phase` |
| cell count | about 80,000 (estimate) | 102,684 synthesized at `TQ_DEPTH` 28, 124,429 in the final database (`0fff036`) | `runs/trial_synthesis.rst` |
| SLVT share | at most 28% of cells | 9.1% in the final database (`0fff036`) | `scripts/own_checks.py` |
| SRAM macros | 25 | 25 | sign-off `macros` |
| starting utilization | 62%, outline about 5:2 | 61.9% at floorplan, 71.8% after the ECO, core 323.6 x 129.6 um (`0fff036`) | `make check`, `scripts/own_checks.py` |
| insertion delay | 380 ps core and APB, 450 ps DFI | 357 ps core, 427 ps DFI, 345 ps APB, slow corner (`0fff036`) | `scripts/own_checks.py` |
| skew within a domain | 60 ps | core 44 ps, DFI 29 ps, APB 17 ps (83, 77 and 57 ps with the OCV derates) (`0fff036`) | same |
| static IR drop | 3% per rail | 2.60% on VDD, 2.56% on VSS at 208 mW (`0fff036`) | sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | LVS clean; DRC 115 markers of V1.S.3 that stock blocks do not have, in the 93 windows checked (`0fff036`) | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches (`5f2402d`) | sign-off `coverage` |

## Status

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes, pin order (`doc/pin_order.rst`), design review table
  (`doc/design_review.rst`) and protocol models (`doc/protocol_model.rst`,
  `make model`).
- Full RTL of every unit at full size, with all 25 macros; `TQ_DEPTH` is 28.
- Self-checking testbench of twelve runs that passes in the sign-off
  command's bench check, with the sustained workloads above both goals, line
  and branch coverage above 99%, and mutant scores in `runs/mutants.rst`.
- The flow from synthesis to GDS: floorplan, pins, power grid, 32 scan
  chains, placement, clock trees built to their insertion delays, global and
  detailed routing, an ECO stage that repairs hold and setup on the extracted
  wires, fill, the final DEF and netlist, and the GDS merge
  (`runs/routing.rst`).
- The whole sign-off run on that database (`runs/signoff.rst`).
- Own checks for what sign-off does not measure (`scripts/own_checks.py`,
  all met at `0fff036`): insertion delay and skew per domain, SLVT share,
  starting utilization, the scan shift simulation through all 32 chains of the
  final netlist, the four-state reset simulation of the RTL and the final
  netlist, and the mux phase test. The final netlist is also proved equal to
  the RTL by the equivalence tool (`scripts/equivalence.py`).

Open (each stands in `signoff/pending` with its figure):

- The whole sign-off run of `0fff036` was stopped in its timing audit after
  3 h 8 min (two hours of it in the audit's pass over the 2,667 ports), so `clocks`, `sdc`, `constrained`, `exceptions`, `goals` and
  `record` were not reported by it, and `runs/signoff.csv` was not written.
  The early run passed `sdc`, `constrained` and `exceptions` on the placement
  of `810bdb4`; on the placement of `0fff036` it had not ended after 25
  minutes, in the same audit.
- Crossings: the APB update requests are decoded from the handshake state in
  front of their synchronizers, and the reset synchronizers' test mux is built
  from gates through which the raw resets reach about 6,700 flops in the
  functional modes. Both need an RTL change (`runs/signoff.rst`).
- Structure: `dfi0_lp_ctrl_ack` and `dfi1_lp_ctrl_ack` are never read. With
  the crossing and structure entries now in the sign-off configuration,
  structure misses only these and crossings only the two RTL structures
  above (22 of 25 items).
- The `rtl` check cannot read the RTL (tool: its reader leaves the register
  arrays as `$mem_v2` cells). The equivalence tool proves the final netlist
  equal to the RTL instead.
- Electrical: 593 ports reach logic with no buffer; the flow inserts no port
  buffers yet.
- DRC: 115 markers of V1.S.3 from the router's M1 to M2 vias.
- The rate-switch simulation checks the mux output phase on the RTL only; no
  netlist run of it exists.
- CI takes well over its 30-minute aim, since it runs the flow to GDS.

Known weaknesses, not yet covered by a run:

- A DFI reset within about 20 DFI cycles after an SRX makes the controller
  send SRX again and not wait tRFC (seen in a scratch run).
- The rule that a write waits for an older read's data at the same location
  has no bench assertion of its own.
- The bench relies on lowest-free allocation to reach replay place 8.
- Mutant survivors are argued unobservable, not proved (`runs/mutants.rst`).
- The equivalence check reported two AND-to-OR mutants of the netlist as "no
  answer" rather than as a difference; the check fails on them, but only an
  inverted output was seen as a located difference.
- The bench was run in the simulator that the sign-off command uses; the
  four-state simulator runs the reset and scan benches only.

## RTL freeze

RTL freeze has not been declared. The crossing check calls for two RTL
changes first (see Open). The north-edge pin order is written in the Pin order
document and in `flow/pin_order.txt`, both generated by `flow/pins.py`, and
the outline is set from a 62% starting utilization at about 5:2; both follow
the current RTL, whose last change is `bc6f3b2`.

## Using the repository

You need the sign-off command `signoff`, Verilator, OpenROAD, KLayout's
Python module and Python 3. The team's synthesis, layout, simulation and
equivalence tools are called through `tools/`; `tools/README.rst` lists them,
their versions and the step each one runs. `make model` also needs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow to GDS at full size, the router violation and slack checks, the floorplan and scan check, the gate-level scan and reset simulations, the equivalence check, and the sign-off function, early and layout groups, ending in `N passed, N failed` |
| `make signoff` | the flow to GDS, the whole sign-off run and `scripts/own_checks.py` |
| `make bench` | every testbench run on the RTL |
| `make phase` | the DFI clock mux phase test |
| `make model` | the Murphi models |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow up to that stage, in `build/nakuru_hcs/` |
| `make timing`, `make cts_timing`, `make final_timing`, `make check` | timing in each mode and corner after placement, the tree or the ECO, and the floorplan and scan check |
| `python3 scripts/equivalence.py` | the equivalence check of the flow's last netlist against the RTL |
| `python3 scripts/scan_shift.py`, `python3 scripts/reset_xcheck.py [--netlist]` | the scan shift and four-state reset simulations |

`build/` may be a link to a folder elsewhere; nothing in it is committed. A
stage reruns when the content of one of its source files changes, through the
checksum stamps in `build/nakuru_hcs/.stamps`. Every layout stage runs at
`THREADS` threads (8 by default); the figures above come from 8 threads, and
another count gives another, equally valid layout.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM models in `rtl/macros/` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the throughput model and the Murphi models |
| `tests/` | vectors and directed cases in `tests/cases/`, the phase test in `tests/phase/`, the scan and reset benches in `tests/scan/` and `tests/xcheck/` |
| `constraints/` | SDC for each mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock-tree, routing, ECO and final scripts |
| `tools/` | everything that names a team tool, with the layout hooks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration, pin order, review, models and throughput |
| `runs/` | run records, sign-off excerpts and the layout pictures |
