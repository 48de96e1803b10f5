# Nakuru-HCS

Nakuru-HCS is the HBM cache controller of one GPU memory partition. It serves
one HBM3 channel (two pseudo-channels, each behind a DFI 5.1 group at a 1:8
ratio) as a direct-mapped memory-side cache in front of the LPDDR5X pool,
which it reaches over a 256-bit AXI4 manager port. Tag and data are read in
parallel, each pseudo-channel schedules its commands for row locality, and the
L2 slice talks to it over one valid/ready request port and one response port.
The block is implemented flat in ASAP7 at a 1.1 GHz core clock, with 25 SRAM
macros, in three modes on one layout: fast, slow and shift.

![Final database, units coloured and SRAMs outlined](runs/layout.png)

The picture shows the final database of release 1.0 (commit `26344d0`): the
sixteen two-clock FIFO RAMs under the north edge, the nine single-port RAMs on
the south edge, and the cells of each unit in its colour
(`scripts/layout_picture.py`, written by `make handoff`).

**Status.** Release 1.0 is commit `26344d0`. Its `make signoff` gave
`SIGNOFF PASS` in the modes fast, slow and shift (28 checks passed), and all
25 own checks, the hand-off read-back and the timed rate switch passed. That
run measured the fast sustained-hit figure, 0.8262, over 2,169 core cycles
that held no REFab. The workload runs now measure over four whole refresh
intervals, and on the same RTL the fast figure is 0.7428, below the target
of 0.75 (`1c4f6a8`, `runs/sustained_hits.rst`). Release 1.0 is therefore not
signed off on the fast-mode throughput target. The figure stands in
`signoff/pending` under `nakuru_hcs:goals:bench_hits_per_cycle_fast`. The
whole run of `make signoff` at `fc74612`, on the same RTL and layout, ended
in `SIGNOFF OPEN` (27 checks passed, `goals` open on that row alone), with
all 25 own checks, the hand-off read-back and the timed rate switch passed
(`runs/signoff.rst`). The cost of each refresh and the candidate fixes are in
`runs/refresh_cost.rst`; no fix is made yet. The figures below come from the
release run of `26344d0` unless a row names another commit.

## Targets and results

Timing and power figures rest on the SRAMs' typical-only Liberty views,
derated by 10%, and are estimates. Each row names the commit and the run
that gave it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | met: worst setup +19.4 ps in sign-off, +5.2 ps on the flow's extraction (`26344d0`) | `make signoff` |
| DFI clock | 1250 ps fast, 2500 ps slow | met (`26344d0`) | same |
| hold | met at the slow and fast corners | met: worst +4.8 ps (fast mode) and +5.9 ps (shift) at the fast corner in sign-off; +0.3 ps in shift on the flow's extraction (`26344d0`) | same |
| sustained read hits, fast | at least 0.75 per core cycle, over four whole tREFI | missed: 0.7428 (`1c4f6a8`, RTL of `26344d0`), pending | sign-off `bench`, `goals` |
| sustained read hits, slow | at least 0.4 per core cycle, over four whole tREFI | met: 0.4746 (`1c4f6a8`, RTL of `26344d0`) | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles, no loss or reorder | 17,442 cycles on the RTL (`26344d0`) | same |
| cell count | about 80,000 (estimate) | 103,304 synthesized at `TQ_DEPTH` 28 (103,279 by sign-off's count), 132,668 in the final database without taps, fill and RAMs (`26344d0`) | `make cells`, `runs/cells.rst` |
| DFI clock mux output phase | at least 600 ps | 616 ps shortest with the slow-corner delays, 621 ps with the fast-corner ones, on the final netlist (`26344d0`) | `make handoff_check` |
| SLVT share | at most 28% of cells | 8.9% (`26344d0`) | `scripts/own_checks.py` |
| starting utilization | 62%, outline about 5:2 | 62.0% at the floorplan, core 323.9 x 129.6 um (`26344d0`) | same |
| insertion delay | 380 ps core and APB, 450 ps DFI | core 365.5 ps, DFI 422.1 ps, APB 357.4 ps (slow corner, derates on, `26344d0`) | same |
| skew within a domain | 60 ps | core 54.4 ps, DFI 17.8 ps, APB 4.7 ps at worst, registers and SRAM pins each within it (`26344d0`) | same |
| SRAM macros | 25 | 25 (`26344d0`) | sign-off `macros` |
| die area | at most 44,000 um2 | die 328.3 x 133.9 um, 43,961 um2 (`26344d0`) | sign-off `goals` |
| static IR drop | at most 3% | 2.63% on VDD, 2.39% on VSS at 211.5 mW on the four-tREFI workload (`1c4f6a8`, estimate) | sign-off `ir`, `power` |
| mutants | at least 85% caught | 28 of 30 (93.3%), control logic 20 of 20 with the merge sequence of same_address (`fc74612`); 19 of 20 in the release run | sign-off `mutants` |

## Release 1.0

Release 1.0 is commit `26344d0`. It contains the RTL frozen at `85212da`
with the closing fixes below, the flow to GDS with the hand-off views, the
testbench, the own checks and the sign-off configuration with the locked
limits. `make signoff` rebuilds and judges it from a clean checkout.

Closed in the closing changes (records in `runs/`):

- The mask RAM's enable no longer waits for the data RAMs' grant chain, and
  the useful skew at its clock pin is gone (`runs/mask_ram_enable.rst`).
- The full-mask test of a write request is registered in four parts, which
  took the worst input path from -56 ps to met at placement (same record).
- The slot tags and waiter entries are registers of their own, so the
  sign-off `rtl` check can read the RTL; both units were proved equal to
  their old RTL (`runs/rtl_check.rst`).
- A DFI reset right after an SRX no longer repeats the SRX or breaks tRFC,
  and the DRAM model checks the write-after-read order across a replay
  (`runs/functional_weaknesses.rst`).
- The bench times hit latency, the first legal cycles and the rate-change
  drain, and checks each queue entry's error status; the mutant check on
  `2a5d98c` caught 28 of 30 (`runs/mutants.rst`).
- The own skew checks report registers and SRAM pins apart, rising and
  falling, at both corners, and the DFI clock mux's gating slack after the
  tree and after the ECO (`runs/clock_skew.rst`).
- The core clock's insertion delay meets its target: the final stage swaps
  the tree's first two cells to their SLVT twins, after an SLVT tree
  overflowed global routing (`runs/clock_skew.rst`).
- Hand-off views, their read-back and the rate switch with SDF delays
  (`make handoff`, `runs/handoff.rst`, `doc/integration.rst`).

Open:

- CI was not run on `26344d0` itself. On `8825f5f` (the same RTL and
  layout) it passed in 901 s on a clean clone, within its 30-minute aim on
  this machine (`runs/ci.rst`).
- The fast sustained-hit figure is 0.7428 over four whole refresh
  intervals, below 0.75 (pending). Each REFab costs the stream 497 core
  cycles, 308 of them tRFC. Reopening the interrupted rows at tRFC's end with
  `TQ_DEPTH` 30 is estimated by the throughput model at 0.835 fast and 0.544
  slow for about 106,900 cells, and is not made (`runs/refresh_cost.rst`).
- The workload runs now simulate 27 to 29 us instead of 12 to 16 us. The
  twelve runs took 36.2 s in the whole run of `fc74612`, where `gatesim`
  passed on them, but 52 s in a run with more load, against the sign-off's
  40 s aim (`runs/sustained_hits.rst`).
- The sign-off `rtl` check proved 25,006 of 25,015 registers equal to the
  RTL; the other 9 (bits of `u_queue0.free_count_q` and others) rest on
  64 random runs of 20,000 cycles.
- The swap of the two core tree cells left the flow's shift-mode hold at
  +0.3 ps at the fast corner (sign-off: +5.9 ps); the ECO did not run after
  it (`runs/clock_skew.rst`).
- Known weaknesses: the sign-off takes each workload figure at one seed;
  seeds 1 to 5 give 0.7405 to 0.7465 fast and 0.4746 to 0.4775 slow
  (`runs/sustained_hits.rst`). The merge
  sequence that catches mutant 92 meets stores of L2 write data only, and a
  merge meets a store of an old tag burst only by chance
  (`runs/mutants.rst`). Replay place 8 is reached with only one index bit
  varied. A DFI reset within tRFC of a REFab sent just before a core reset is
  not covered (`runs/functional_weaknesses.rst`).

## Since release 1.0

These changes touch the testbench, the reference model's vectors, the
throughput model, the documents and the records. The RTL and the layout are
those of release 1.0.

- The workload runs give the sustained figures as the mean over four whole
  refresh intervals, from the end of a PC0 REFab's tRFC to the same point
  four REFabs later. The specification defines the sustained rate, and the
  new test plan (`doc/test_plan.rst`) lists every bench run and the window.
- The same_address run ends with partial write hits whose merges meet stores
  to the same data RAM, and the sign-off mutant check caught survivor 92
  with it, 28 of 30 overall and 20 of 20 in control logic (`e2af8b3` and
  the whole run of `fc74612`, `runs/mutants.rst`).
- The cost of a refresh is accounted for from the DFI trace, and the
  throughput model follows the RTL's refresh, priorities and window to
  within 2% of the bench at depths 28 to 32 (`runs/refresh_cost.rst`,
  `doc/throughput.rst`). It also shows that the queue depth, not the write buffer's RAM port, limits
  the refresh-free rate (0.838), and that the sequencer's one command per DFI
  cycle limits the slow mode from a depth of 36.

- The layout of release 1.1 (RTL of `dfcc188`, `TQ_DEPTH` 30) keeps the core
  outline of release 1.0, 323.946 x 129.600 um, at 63.3% starting
  utilization, which the own checks hold to 65%. Placement's setup repair
  trades area for period, a soft blockage keeps global placement out of the
  write-buffer channel, the ECO swaps three core tree cells to SLVT before its
  hold repair, and each corner's SDF is written in a session of its own. On
  the flow's extraction the final database of `33a09b8` has +2.4 ps of setup
  and +1.3 ps of hold (shift, fast corner), and a core insertion delay of
  360.0 ps (`runs/placement_depth30.rst`, estimates).

## Hand-off views

`make handoff` builds them in `build/nakuru_hcs/handoff/` from the final
database; `make signoff` builds them too, and `make handoff_check` reads
each one back (`runs/handoff.rst`). None is committed.

| view | content |
|---|---|
| `gds/` | the merged layout that sign-off reads |
| `lef/` | the abstract: outline, signal pins on the north and west edges in the frozen order, supply pins on M7, obstructions on M1 to M7 |
| `lib/` | a timing model of each mode (fast, slow, shift) at the slow and fast corners |
| `netlist/` | the final netlist, with and without taps and fill |
| `spef/`, `sdf/` | parasitics and delays at the slow and fast corners |
| `sdc/` | each mode's constraints after the clock tree, beside the sources in `constraints/` |
| `pin_order.txt`, `signoff/` | the pin order and the sign-off record |

The integration notes are in `doc/integration.rst`.

## Using the repository

You need the sign-off command `signoff`, Verilator, OpenROAD, KLayout's
Python module and Python 3. The team's synthesis, layout, simulation and
equivalence tools are called through `tools/`; `tools/README.rst` lists them,
their versions and the step each one runs.

| command | what it does |
|---|---|
| `make ci` | the test command, ending in `N passed, N failed` (`runs/ci.rst`) |
| `make signoff` | the flow to GDS, the whole sign-off run, and beside it the hand-off views with their read-back and `scripts/own_checks.py` |
| `make bench`, `make phase` | the testbench runs and the DFI clock mux phase test on the RTL |
| `make directed` | the directed refresh bench on the RTL, six runs of the reopening after REFab (test plan, section "Directed refresh runs") |
| `make synth` ... `make gds`, `make final_timing` | the flow up to a stage, and its timing |
| `make handoff`, `make handoff_check`, `make cells` | the hand-off views, their read-back, and the cells by stage |

`build/` may be a link to a folder elsewhere; nothing in it is committed. A
stage reruns when the content of one of its source files changes. Every
layout stage runs at `THREADS` threads (8 by default), and the figures above
come from 8 threads.
