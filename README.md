# Nakuru-HCS

Nakuru-HCS is the HBM cache controller of one GPU memory partition. It serves
one HBM3 channel (two pseudo-channels, each behind a DFI 5.1 group at a 1:8
ratio) as a direct-mapped memory-side cache in front of the LPDDR5X pool,
which it reaches over a 256-bit AXI4 manager port. Tag and data are read in
parallel, each pseudo-channel schedules its commands for row locality, and the
L2 slice talks to it over one valid/ready request port and one response port.
The block is implemented flat in ASAP7 at a 1.1 GHz core clock, with 25 SRAM
macros, in three modes on one layout: fast, slow and shift.

![Final database of release 1.2, the ECO's cells marked](runs/eco_layout.png)

The picture shows the final database of release 1.2 against release 1.1's:
start cells grey, SRAMs dark grey, the ECO's 116 new flops blue, its copied
cones and patch gates red and its repair buffers orange
(`scripts/eco_picture.py`, `runs/eco1.rst`). `runs/layout.png` shows release
1.1's database with its units coloured.

**Status.** Release 1.2 adds the four-activate window (tFAW) as a functional
ECO on release 1.1's routed database (section "Release 1.2"). Its ECO
database meets the flow's timing (setup +2.0 ps, hold +8.0 ps in every mode),
the router leaves no violation and no unrouted net, all 26 own checks pass,
and the hand-off read-back and the timed rate switch at both corners pass on
the ECO netlist. The locked testbench on the patched RTL gives 0.8115 to
0.8378 fast and 0.5258 to 0.5314 slow at seeds 1 to 5. Release 1.2 is not
signed off. In the ECO level's whole sign-off run on the database built with the scripts of
`97fe73f`, `gatesim` fails one workload run (`stall_errors`, seed 9) from
two of its four random start states: an uncached read behind a write hit
leaves one core cycle later than the bench requires. Release 1.1's final
netlist fails the same run in the same way from one of twelve random start
states that were tried, so the fault predates the ECO (section "Open"). The
same run's `mutants` could not build the directed bench of that time, and a
run of `bench` and `mutants` alone with the pin-level bench passed. The other 27 checks that apply passed (`runs/signoff.rst`). A whole clean-checkout `make signoff` of both
levels was not made. CI passed on a clean clone of `a81b15e` (29 passed,
0 failed, in 2,195 s, `runs/ci.rst`), and its ECO database is byte-identical
to the one signed off here.
Release 1.1 stays signed off at `d9cf112` (`SIGNOFF PASS`, 28 checks, the
figures below), and `make` rebuilds its final DEF byte for byte
(`runs/eco1.rst`). What stays open is listed under "Open".

## Targets and results

Timing and power figures rest on the SRAMs' typical-only Liberty views,
derated by 10%, and are estimates. The release 1.2 column comes from the
ECO database built with the scripts of `97fe73f` and its sign-off run of the working tree unless a row names another run;
release 1.1's figure (`1d4f772`) stands beside each row that moved.

| target | specification | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | met: worst setup +14.1 ps in sign-off, +2.0 ps on the flow's extraction | +14.2 ps, +2.5 ps | `make signoff` |
| DFI clock | 1250 ps fast, 2500 ps slow | met | | same |
| hold | met at the slow and fast corners | met: worst +5.7 ps in sign-off (fast corner); +8.0 ps in every mode in the ECO's timing | +4.0 ps; +8.0 ps | same |
| four-activate window | at most four ACTs of a pseudo-channel in any tFAW | met: TFAW register (0x034, reset 13 fast and 7 slow DFI cycles); 16 reopening ACTs span 45 DFI cycles fast, 24 slow; the monitor of the directed bench saw no violation in 15 runs | not met: no window, 16 ACTs in 30 DFI cycles | `runs/eco_directed.rst` |
| sustained read hits, fast | at least 0.75 per core cycle, over four whole tREFI | met: 0.8177 (seed 1); seeds 1 to 5: 0.8115 to 0.8378 | 0.8345; 0.8181 to 0.8421 | sign-off `bench`, `goals`; `runs/sustained_hits.rst` |
| sustained read hits, slow | at least 0.4 per core cycle, over four whole tREFI | met: 0.5259 (seed 2); seeds 1 to 5: 0.5258 to 0.5314 | 0.5224; 0.5150 to 0.5333 | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles, no loss or reorder | 16,558 cycles on the patched RTL; 17,662 and 17,391 on the ECO netlist with slow- and fast-corner SDF | 16,558; 17,595 and 17,391 | sign-off `bench`, `make eco_handoff_check` |
| cell count | about 80,000 (estimate) | 108,465 synthesized from the patched RTL; 137,116 in the final database without taps, fill and RAMs (795 added by the ECO) | 107,680; 136,321 | sign-off `size`, `runs/eco1.rst` |
| DFI clock mux output phase | at least 600 ps | 613 ps shortest with the slow-corner delays, 619 ps with the fast-corner ones, on the ECO netlist | same | `make eco_handoff_check` |
| SLVT share | at most 28% of cells | 10.5% | same | `make eco_own_checks` |
| starting utilization | 62%, outline about 5:2 | 63.5% of the patched RTL's synthesis in release 1.1's outline, held to at most 65% | 63.3% | same |
| insertion delay | 380 ps core and APB, 450 ps DFI | core 343.1 ps, DFI 417.6 ps, APB 348.3 ps (slow corner, derates on) | 343.1, 415.6, 345.7 ps | same |
| skew within a domain | 60 ps | core 54.4 ps, DFI 20.5 ps, APB 19.8 ps at worst | 54.2, 20.9, 3.8 ps | same |
| SRAM macros | 25 | 25 | | sign-off `macros` |
| die area | at most 44,000 um2 | die 328.3 x 133.9 um, 43,961 um2 (outline unchanged) | | sign-off `goals` |
| static IR drop | at most 3% | 2.64% on VDD, 2.39% on VSS at 212.4 mW on the four-tREFI workload | 2.64% on VDD, 2.39% on VSS at 212.4 mW | sign-off `ir`, `power` |
| mutants | at least 85% caught | 27 of 30 (90.0%), control logic 19 of 20 (95.0%); survivors 0, 17, 18 and 102 as in release 1.1 | 27 of 30, 19 of 20 | sign-off `mutants` |

## Release 1.2

Release 1.2 adds the four-activate window that release 1.1 lacked. After
every REFab, release 1.1 sends up to 16 reopening ACTs 2 DFI cycles apart,
and an HBM3 device allows four ACTs of a pseudo-channel in any tFAW. The
change is made as a functional ECO on release 1.1's routed database, whose
layout the chip floorplan already takes.

- **Rule.** Each pseudo-channel's DFI timing unit keeps the last four ACTs
  in a ring of four counters, and an ACT waits until the fourth ACT before it
  is tFAW old. TFAW (0x034) holds the window in DFI cycles of each rate, reset
  to 13 fast and 7 slow. FAST_REF and SLOW_REF stay as in release 1.1, and
  every register of release 1.1 keeps its name and bits (specification,
  section "Four-activate window"; design review rows F1 to F5).
- **Patch.** `eco/rtl.patch` and `eco/tests.patch` are applied by `make` to
  a copy under `build/`. The locked RTL, constraints, flow scripts and
  directed bench of release 1.1 stay as they are.
- **ECO.** `scripts/eco_patch.py` finds the patch by comparing release 1.1's
  final netlist with the synthesis of the patched copy. It copies the cones
  of the 116 new registers and patches the tRRD zero term of each ACT
  decision, the unmapped-address decode and the 16 TFAW read-data bits with
  one gate each. `eco/eco1.tcl` places the cells beside their logic with
  every start cell locked, hangs the new flops on their clock leaves, stitches
  them ahead of four chains of their own domains, repairs setup and hold with
  release 1.1's margins and routes what changed. 795 cells are added, no
  start cell is moved, removed or resized, and no router violation is left
  (`runs/eco1.rst`).
- **Verification.** The directed bench gains a monitor on the DFI command
  pins that checks t(n) - t(n-4) against the tFAW held when ACT n-4 was sent,
  in every run, and eight runs of the window (`runs/eco_directed.rst`). The
  locked testbench passes on the patched RTL (`runs/sustained_hits.rst`). The
  throughput model estimates 0.833 fast and 0.517 slow with the window
  (`doc/throughput.rst`).

Release 1.2 has its own sign-off configuration, `signoff/nakuru_hcs_eco1.toml`,
with the same limits, the ECO's targets as goals and a `[frozen]` table that
keeps ports, pins, pin order, outline, placement and clock tree of release
1.1's final database.

## Release 1.1

Release 1.1 reopens banks after each refresh and deepens each
pseudo-channel's queue from 28 to 30 entries, which lifts the fast sustained
figure over the target. The cause came from the refresh cost record
(`runs/refresh_cost.rst`): each REFab cost the stream 497 core cycles, 139 of
them in opening the later bank sets on demand, and between refreshes the
queue depth set the rate.

- **Scheduling.** After every REFab the scheduler stops picking while its
  reopen mask is not empty, sends the first ACT to the oldest waiting entry's
  bank and row, and reopens the other masked banks only where the kept row
  equals that row. DFI reset, core reset, the rate controller's drain and
  self-refresh entry clear the mask. An entry that waits behind a stream of
  hits to another row of its bank is answered within one tREFI plus its
  round trip (specification, section "Reopening after refresh").
- **Four-activate window.** Release 1.1's register set has no tFAW, and a
  device whose tFAW is over four times the programmed tRRD is not served
  within its timing. Release 1.2 adds the window.
- **Design review.** Rows N1 to N5 of the design review table give each
  finding of the change with its failing case, severity, fix and the run that
  covers it.
- **Throughput model.** `model/throughput.py` follows the new rule; it gave
  0.830 fast and 0.525 slow at depth 30 against the bench's 0.8345 and
  0.5224 (`doc/throughput.rst`).
- **Directed bench.** `tests/refresh/` holds seven directed runs of the
  reopening (the starved-row bound across REFabs, writes across a REFab, a
  REFab meeting a rate change, a DFI reset and a core reset with reopening
  ACTs queued, and a 2,048-sector stream), each seen to fail on a mutated
  copy. The stream gives 0.6474 hits per core cycle against release 1.0's
  0.6301 (`runs/directed_bench.rst`). The sign-off configuration lists it
  as an extra bench, and CI runs it.
- **Layout.** The outline of release 1.0 is kept and taken as fixed; the own
  checks compare it and hold the starting utilization (63.3%) to 65%, and
  were seen to fail on a wrong outline. The DFI output registers are moved to
  their pins after the first global placement, the ECO swaps three core tree
  cells to SLVT before its hold repair, and the hold repair keeps 8 ps of
  margin, which the sign-off run's own extraction needed
  (`runs/placement_depth30.rst`, `runs/runs.rst`).

## Open

- Release 1.2 has no whole clean-checkout `make signoff` of both levels
  yet, and the ECO level is not signed off: `gatesim` fails `stall_errors`
  (seed 9) from random start states 1 and 3 on the synthesized and final
  netlists of the ECO. Start states 4 to 11 pass on the ECO's final netlist,
  and release 1.1's final netlist fails from start state 7 of 1 to 12 with
  the same message at the same time (13,986 ns): "uncached read behind a
  write hit to its location with 19 PC0 entries held: AR after 12 cycles, 10
  when alone". A state that reset does not set moves the read by one core
  cycle; which one was not traced.
- The flow's one-mode timing report of the ECO database reads shift-mode
  hold +3.2 ps on the DFI read-data inputs, whose launch follows the mean
  clock arrival, against +8.0 ps in the ECO's three-mode session
  (`runs/eco1.rst`).
- The directed bench cannot see a DFI reset that fails to clear the window:
  the first command after the reset waits longer than any window. Its
  monitor takes the DFI copy of TFAW as uncertain for 200 ns after each
  register write, a bound that no pin confirms; the copy latency and the
  slow byte kept over an APB reset are no longer checked, and the mutant
  "running windows take the newest value" was not run again on the
  pin-level bench (`runs/eco_directed.rst`).
- The reset X check passes with the window's ring left unreset, and the
  phase bench passes with the mux interlock removed: neither bench reaches
  those faults.
- APB clock skew rose from 3.8 to 19.8 ps with the new sinks (limit 60 ps).
  The DFI scan chains are 932 to 951 flops long against 916 to 917 before.
- CI with the ECO steps took 36.6 minutes, over its 30-minute aim; the
  ECO's early run (960 s) beside the release 1.1 flow sets its length.

- Mutant survivors 0 and 102 lie in queue entry 28, which no bench run
  fills; whether the ready rule lets entry 28 (or 27 and 29) ever hold a
  request is not decided. Survivors 17 and 18 of release 1.0 stay
  (`runs/mutants.rst`).
- A REFab reopens nothing when no entry waits at its start (5 of 40 REFabs
  fast, 20 of 40 slow in the directed runs); the next access then pays an
  ACT on demand.
- Release 1.1 has no four-activate window; release 1.2 adds it.
- The workload runs took 56 s in release 1.1's run and 47 s in release
  1.2's, over the sign-off's 40 s aim for the bench.
- The seeds spread more than in release 1.0 (fast 0.8181 to 0.8421); the
  sign-off takes each figure at one seed.
- On the flow's extraction hold has +8.0 ps, in sign-off +4.0 ps: the two
  extractions differ by about 4 ps on the core-to-DFI synchronizer paths.
- The sign-off `rtl` check proved 25,611 of 25,621 registers equal to the
  RTL; the other 10 rest on 64 random runs of 20,000 cycles, which showed no
  difference.
- Synthesis warns of reads past entry 30 of two arrays (`replay_q`,
  `entry_victim_tag`); they were read and not changed.
- Known weaknesses of release 1.0 remain as listed in
  `runs/functional_weaknesses.rst`.

## Release 1.0

Release 1.0 is commit `26344d0`, with `TQ_DEPTH` 28. Its `make signoff` gave
`SIGNOFF PASS` before the workload runs measured over four whole refresh
intervals; with that window its fast figure is 0.7428 and it is not signed
off on the fast-mode throughput target (whole run of `fc74612`: `SIGNOFF
OPEN`, `goals` open on that row alone, `runs/signoff.rst`). Its closing
changes and open items are recorded in `runs/` and in the README of that
commit.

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
| `make signoff` | release 1.1's flow to GDS and the ECO of release 1.2, then both levels' sign-off runs one after the other, each with its hand-off read-back and own checks |
| `make bench`, `make phase` | the testbench runs and the DFI clock mux phase test on the RTL |
| `make directed` | the directed refresh bench on the RTL, seven runs of the reopening after REFab and the 2,048-sector stream (test plan, section "Directed refresh runs") |
| `make synth` ... `make gds`, `make final_timing` | the flow up to a stage, and its timing |
| `make handoff`, `make handoff_check`, `make cells` | the hand-off views, their read-back, and the cells by stage |
| `make eco_synth`, `eco_patch`, `eco_layout`, `eco_final`, `eco_timing`, `eco_gds` | release 1.2: the patched copy's synthesis, the patch, the ECO on release 1.1's final database and its final stage |
| `make eco_own_checks`, `eco_handoff_check` | the own checks and the hand-off read-back on the ECO database |

`build/` may be a link to a folder elsewhere; nothing in it is committed. A
stage reruns when the content of one of its source files changes. Every
layout stage runs at `THREADS` threads (8 by default), and the figures above
come from 8 threads.

Release 1.1 is built from the same checkout: `make gds final_timing`
rebuilds its final database from the locked files, and `signoff run
signoff/nakuru_hcs.toml` signs it off; release 1.2 starts from that database.
Release 1.0 stays buildable: check out `26344d0` and run `make signoff` (or
`make gds`) there. Its RTL has `TQ_DEPTH` 28 and no reopening after refresh;
its README gives that release's figures.
