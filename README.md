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

The picture shows the placed design of commit `810bdb4`: the sixteen
two-clock FIFO RAMs under the north edge, the nine single-port RAMs on the
south edge, and the cells coloured by unit (grey where a spot holds only
gates).

**This design is not signed off.** It has been taken through placement and
the clock tree; global routing still overflows, so detailed routing, GDS and
the whole sign-off run are still to come.

## Targets and results

Timing and power figures rest on the SRAMs' typical-only Liberty views,
derated by 10%, and are estimates. Each row names the commit that gave it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | setup -26.2 ps after placement (2.9% of the period), +1.1 ps after the clock tree (`810bdb4`, estimated parasitics) | `make place timing`, `make cts cts_timing` |
| DFI clock | 1250 ps fast, 2500 ps slow | no failing endpoint after placement or the tree (`810bdb4`) | same |
| hold | met at the slow and fast corners | +23.9 ps slow, +6.9 ps fast after the tree (`810bdb4`) | `make cts_timing` |
| shift mode | scan clock 10 ns | setup +216 ps, hold +9.8 ps after the tree (`810bdb4`) | same |
| sustained read hits, fast | at least 0.75 per core cycle | 0.826 (`bc6f3b2`) | `signoff run --only lock,design,bench` |
| sustained read hits, slow | at least 0.4 per core cycle | 0.464 (`bc6f3b2`) | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles, no loss or reorder | passes, 16,400 cycles (`bc6f3b2`) | same, `+test=rate_switch` |
| DFI clock mux output phase | at least 600 ps | 625 ps shortest (RTL, 50% duty sources) | `make phase` |
| cell count | about 80,000 (estimate) | 102,684 synthesized at `TQ_DEPTH` 28 (`bc6f3b2`) | `runs/trial_synthesis.rst` |
| SLVT share | at most 28% of cells | 6.6% at synthesis (`bc6f3b2`) | same |
| SRAM macros | 25 | 25 | placement |
| starting utilization | 62%, outline about 5:2 | 62% at floorplan, 68.7% after placement, core 324 x 130 um (`810bdb4`) | `make check` |
| insertion delay | 380 ps core and APB, 450 ps DFI | 293 ps core, 283 ps DFI, 131 ps APB, slow corner (`810bdb4`) | `make cts` |
| skew within a domain | 60 ps | core 58 ps (66 ps on falling edges), DFI 51 ps (60 ps), APB 23 ps, with the OCV derates and the SRAM clock pins (`810bdb4`) | same |
| static IR drop | 3% per rail | not measured: no routed database | |
| DRC, LVS | no class of error beyond a stock block's | not run: no GDS | |

## Status

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes, design review table (`doc/design_review.rst`) and
  protocol models (`doc/protocol_model.rst`, `make model`).
- Full RTL of every unit at full size, with all 25 macros; `TQ_DEPTH` is 28.
- Self-checking testbench of nine runs that passes in the sign-off command's
  bench check, with the sustained workloads above both goals, and whose runs
  catch 26 of 30 mutants over all modules and 18 of 20 in control logic
  (`b504bd8`, `runs/mutants.rst`).
- Constraints for fast, slow and shift; synthesis, floorplan, pin order, power
  grid, scan insertion (32 chains), placement within 5% of the core period,
  and clock trees after which setup and hold are met in every mode at both
  corners with estimated parasitics.

Open (each stands in `signoff/pending`):

- Global routing overflows by 15 gcell edges; detailed routing, ECO, GDS and
  the whole sign-off run are not reached.
- Insertion delays lie below their targets, and the falling-edge skew of the
  core and DFI trees counted with derates lies just above 60 ps.
- Coverage, gate-level simulation, equivalence and crossings wait for a
  routed netlist or RTL freeze.
- Known weaknesses, not yet covered by a run: a DFI reset within about 20
  DFI cycles after an SRX makes the controller send SRX again and not wait
  tRFC (seen in a scratch run); the rule that a write waits for an older
  read's data at the same location has no bench assertion of its own; the
  bench runs in the simulator that the sign-off command uses, and only one
  run was tried in the four-state simulator.
- RTL freeze has not been declared; the north-edge pin order in
  `flow/pin_order.txt` and the outline follow the current RTL.

## Using the repository

You need the sign-off command `signoff`, Verilator, OpenROAD and Python 3.
The team's synthesis, layout, simulation and equivalence tools are called
through `tools/`; `tools/README.rst` lists them, their versions and the step
each one runs. `make model` also needs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through the sign-off command, the flow at full size as far as it goes, the slack and floorplan checks and the early sign-off run, ending in `N passed, N failed` |
| `make bench` | every testbench run on the RTL |
| `make phase` | the DFI clock mux phase test |
| `make model` | the Murphi models |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | the flow up to that stage, in `build/nakuru_hcs/` |
| `make timing`, `make cts_timing`, `make check` | timing in each mode and corner after placement or the tree, and the floorplan and scan check |

`build/` may be a link to a folder elsewhere; nothing in it is committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM models in `rtl/macros/` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the throughput model and the Murphi models |
| `tests/` | vectors and directed cases in `tests/cases/`, the phase test in `tests/phase/` |
| `constraints/` | SDC for each mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock-tree and routing scripts |
| `tools/` | everything that names a team tool |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review, models and throughput |
| `runs/` | run records and the layout picture |
