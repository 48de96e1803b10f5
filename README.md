# Nakuru-HCS

Nakuru-HCS is the HBM cache controller of one GPU memory partition. It serves
one HBM3 channel (two pseudo-channels, each behind a DFI 5.1 group at a 1:8
ratio) as a direct-mapped memory-side cache in front of the LPDDR5X pool,
which it reaches over a 256-bit AXI4 manager port. Tag and data are read in
parallel, each pseudo-channel schedules its commands for row locality, and the
L2 slice talks to it over one valid/ready request port and one response port.
The block is implemented flat in ASAP7 at a 1.1 GHz core clock, with 25 SRAM
macros, in three modes on one layout: fast, slow and shift.

![Final database of release 1.1, units coloured and SRAMs outlined](runs/layout.png)

The picture shows the final database of release 1.1 (the clean-checkout
`make signoff` of `1d4f772`): the sixteen two-clock FIFO RAMs under the north
edge, the nine single-port RAMs on the south edge, and the cells of each unit
in its colour (`scripts/layout_picture.py`, written by `make handoff`).

**Status.** Release 1.1 is commit `d9cf112` (RTL, flow and constraints of
`6e53b3b`; later commits change records and documents only). Its
clean-checkout `make signoff` gave `SIGNOFF PASS` in the modes fast, slow
and shift: 28 checks passed, `lock` among them, and all 26 own checks, the
hand-off read-back and the timed rate switch at both corners passed
(`runs/signoff.rst`). An earlier whole run at `1d4f772`, on the same design,
gave the same figures and `SIGNOFF PASS` with `lock` not applicable, because
that clone lay where the command found no locked folder. The fast
sustained-hit figure is 0.8345 over four whole refresh intervals (0.8181 to
0.8421 at seeds 1 to 5), against at least 0.75, so the pending row of
release 1.0 is removed and `signoff/pending` lists nothing. What stays open is listed under
"Open" below. CI passed on `7ec432f` (18 passed, 0 failed, in 1,093 s on a
clean clone, `runs/ci.rst`). The figures come from the run of `1d4f772` unless a row names
another commit.

## Targets and results

Timing and power figures rest on the SRAMs' typical-only Liberty views,
derated by 10%, and are estimates. Rows that changed give release 1.0's
figure (`26344d0`, or the whole run of `fc74612` on the same RTL and layout)
beside them.

| target | specification | release 1.1 (`1d4f772`) | release 1.0 | run |
|---|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | met: worst setup +14.2 ps in sign-off, +2.5 ps on the flow's extraction | +19.4 ps, +5.2 ps | `make signoff` |
| DFI clock | 1250 ps fast, 2500 ps slow | met | met | same |
| hold | met at the slow and fast corners | met: worst +4.0 ps in sign-off (fast corner); +8.0 ps in every mode on the flow's extraction (fast corner) | +4.8 ps; +0.3 ps in shift on the flow's extraction | same |
| sustained read hits, fast | at least 0.75 per core cycle, over four whole tREFI | met: 0.8345 (seed 1); seeds 1 to 5: 0.8181 to 0.8421 | missed: 0.7428 (seeds 0.7405 to 0.7465) | sign-off `bench`, `goals`; `runs/sustained_hits.rst` |
| sustained read hits, slow | at least 0.4 per core cycle, over four whole tREFI | met: 0.5224 (seed 2); seeds 1 to 5: 0.5150 to 0.5333 | 0.4746 (0.4746 to 0.4775) | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles, no loss or reorder | 16,558 cycles on the RTL; 17,595 and 17,391 on the final netlist with slow- and fast-corner SDF | 17,442 on the RTL | sign-off `bench`, `make handoff_check` |
| cell count | about 80,000 (estimate) | 107,680 synthesized at `TQ_DEPTH` 30; 136,321 in the final database without taps, fill and RAMs | 103,279 at `TQ_DEPTH` 28; 132,668 | sign-off `size`, `runs/cells.rst` |
| DFI clock mux output phase | at least 600 ps | 613 ps shortest with the slow-corner delays, 619 ps with the fast-corner ones, on the final netlist | 616 ps, 621 ps | `make handoff_check` |
| SLVT share | at most 28% of cells | 10.5% | 8.9% | `scripts/own_checks.py` |
| starting utilization | 62%, outline about 5:2 | 63.3% in the outline of release 1.0, core 323.9 x 129.6 um, held to at most 65% | 62.0% | same |
| insertion delay | 380 ps core and APB, 450 ps DFI | core 343.1 ps, DFI 415.6 ps, APB 345.7 ps (slow corner, derates on) | 365.5, 422.1, 357.4 ps | same |
| skew within a domain | 60 ps | core 54.2 ps, DFI 20.9 ps, APB 3.8 ps at worst | 54.4, 17.8, 4.7 ps | same |
| SRAM macros | 25 | 25 | 25 | sign-off `macros` |
| die area | at most 44,000 um2 | die 328.3 x 133.9 um, 43,961 um2 (outline unchanged) | same | sign-off `goals` |
| static IR drop | at most 3% | 2.64% on VDD, 2.39% on VSS at 212.4 mW on the four-tREFI workload | 2.63%, 2.39% at 211.5 mW | sign-off `ir`, `power` |
| mutants | at least 85% caught | 27 of 30 (90.0%), control logic 19 of 20 (95.0%) | 28 of 30, 20 of 20 (`fc74612`) | sign-off `mutants` |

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
- **Four-activate window.** The register set has no tFAW; the
  specification and the integration notes state it and what the device must
  allow, and it is listed as a known weakness.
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

- Mutant survivors 0 and 102 lie in queue entry 28, which no bench run
  fills; whether the ready rule lets entry 28 (or 27 and 29) ever hold a
  request is not decided. Survivors 17 and 18 of release 1.0 stay
  (`runs/mutants.rst`).
- A REFab reopens nothing when no entry waits at its start (5 of 40 REFabs
  fast, 20 of 40 slow in the directed runs); the next access then pays an
  ACT on demand.
- The sequencer has no four-activate window (tFAW); see the integration
  notes.
- The workload runs took 56 s in the release run, over the sign-off's 40 s
  aim for the bench.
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
| `make signoff` | the flow to GDS, the whole sign-off run, and beside it the hand-off views with their read-back and `scripts/own_checks.py` |
| `make bench`, `make phase` | the testbench runs and the DFI clock mux phase test on the RTL |
| `make directed` | the directed refresh bench on the RTL, seven runs of the reopening after REFab and the 2,048-sector stream (test plan, section "Directed refresh runs") |
| `make synth` ... `make gds`, `make final_timing` | the flow up to a stage, and its timing |
| `make handoff`, `make handoff_check`, `make cells` | the hand-off views, their read-back, and the cells by stage |

`build/` may be a link to a folder elsewhere; nothing in it is committed. A
stage reruns when the content of one of its source files changes. Every
layout stage runs at `THREADS` threads (8 by default), and the figures above
come from 8 threads.

Release 1.0 stays buildable: check out `26344d0` and run `make signoff` (or
`make gds`) there. Its RTL has `TQ_DEPTH` 28 and no reopening after refresh;
its README gives that release's figures.
