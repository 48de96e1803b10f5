# Nakuru-HCS

Nakuru-HCS is the HBM cache controller of one GPU memory partition. It serves
one HBM3 channel (two pseudo-channels, each behind a DFI 5.1 group at a 1:8
ratio) as a direct-mapped memory-side cache in front of the LPDDR5X pool,
which it reaches over a 256-bit AXI4 manager port. Tag and data are read in
parallel, each pseudo-channel schedules its commands for row locality, and the
L2 slice talks to it over one valid/ready request port and one response port.
The block is implemented flat in ASAP7 at a 1.1 GHz core clock, with 25 SRAM
macros, in three modes on one layout: fast, slow and shift.

![Placed design, cells coloured by unit](runs/place.png)

The picture shows the placed design of the placement run below: the sixteen
two-clock FIFO RAMs under the north edge, the nine single-port RAMs on the
south edge, and the cells coloured by unit (grey where a spot holds only
gates).

**This design is not signed off.** It has been taken through placement; clock
trees, routing and the full sign-off run are still to come.

## Targets and results

Figures come from commit `f12666c` (RTL, `TQ_DEPTH` 28) unless a row says
otherwise. Timing and power figures rest on the SRAMs' typical-only Liberty
views, derated by 10%, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | worst setup slack -336 ps after placement (fast mode), 3,470 endpoints failing | placement with setup repair, `make place timing` |
| DFI clock | 1250 ps fast, 2500 ps slow | no failing endpoint after placement | same |
| sustained read hits, fast | at least 0.75 per core cycle | 0.856 | `signoff run --only lock,design,bench` |
| sustained read hits, slow | at least 0.4 per core cycle | 0.474 | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles | passes, 16,971 cycles | same, `+test=rate_switch` |
| DFI clock mux output phase | at least 600 ps | 625 ps shortest (RTL, 50% duty sources) | `make phase` |
| cell count | about 80,000 (estimate) | 101,523 synthesized | trial synthesis, `runs/trial_synthesis.rst` |
| SLVT share | at most 28% of cells | 13.9% at synthesis | same |
| SRAM macros | 25 | 25 | placement |
| starting utilization | 62%, outline about 5:2 | 62% at floorplan, 68.3% after placement, core 321 x 129 um | placement, `make check` |
| skew, insertion delay | 60 ps; 380 ps core and APB, 450 ps DFI | not measured: no clock tree yet | |
| static IR drop | 3% per rail | not measured | |
| DRC, LVS | no class of error beyond a stock block's | not run | |

## Status

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  design review table (`doc/design_review.rst`) and protocol models
  (`doc/protocol_model.rst`, `make model`).
- Full RTL of every unit at full size, with all 25 macros.
- Self-checking testbench of nine runs that passes in the sign-off command's
  bench check, with the sustained workloads above both goals.
- Constraints for fast, slow and shift, synthesis, floorplan, pin order, power
  grid, scan insertion (32 chains) and placement.

Open (each stands in `signoff/pending`):

- Placed setup timing misses the core clock by 336 ps.
- Clock trees, routing, ECO, GDS and the whole sign-off run.
- Coverage, gate-level simulation, equivalence, crossings and the checks
  that need a routed layout.
- RTL freeze has not been declared; the north-edge pin order in
  `flow/pin_order.txt` and the outline follow the current RTL.

## Using the repository

You need the sign-off command `signoff`, Verilator, OpenROAD and Python 3.
The team's synthesis, layout, simulation and equivalence tools are called
through `tools/`; `tools/README.rst` lists them, their versions and the step
each one runs. `make model` also needs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through placement, floorplan check and the early sign-off run, ending in `N passed, N failed` |
| `make bench` | every testbench run on the RTL |
| `make phase` | the DFI clock mux phase test |
| `make model` | the Murphi models |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, in `build/nakuru_hcs/` |
| `make timing`, `make check` | placed timing in each mode, and the floorplan and scan check |

`build/` may be a link to a folder elsewhere; nothing in it is committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM models in `rtl/macros/` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the throughput model and the Murphi models |
| `tests/` | vectors and directed cases in `tests/cases/`, the phase test in `tests/phase/` |
| `constraints/` | SDC for each mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | everything that names a team tool |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review, models and throughput |
| `runs/` | run records and the layout picture |
