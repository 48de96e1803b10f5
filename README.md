# Nakuru-HCS

Nakuru-HCS is the HBM cache controller of one GPU memory partition. It serves
one HBM3 channel (two pseudo-channels, each behind a DFI 5.1 group at a 1:8
ratio) as a direct-mapped memory-side cache in front of the LPDDR5X pool,
which it reaches over a 256-bit AXI4 manager port. Tag and data are read in
parallel, each pseudo-channel schedules its commands for row locality, and the
L2 slice talks to it over one valid/ready request port and one response port.
The block is implemented flat in ASAP7 at a 1.1 GHz core clock, with 25 SRAM
macros, in three modes on one layout: fast, slow and shift.

![Final database of release 1.2.2, cells coloured by unit](runs/layout.png)

The picture shows the final database of release 1.2.2 (`43eb184`) with its cells
coloured by unit (`scripts/layout_picture.py`, made by `make handoff`).
`runs/eco_layout.png` shows release 1.2's ECO database.

**Status.** Release 1.2.2 is release 1.2.1 with the self-refresh record kept through overlapping core and DFI resets, laid out again from the RTL (section "Release 1.2.2"), and signed off: the clean-checkout `make signoff` of `43eb184` gave `SIGNOFF PASS` (28 checks passed, none pending), the hand-off read-back passed and all 26 own checks were met (`runs/signoff.rst`). CI passed on a clean clone of the same commit, `18 passed, 0 failed`, in 36.8 minutes (`runs/ci.rst`). The figures below come from that run unless a row names another. The documents of `main` also state two reset limits that release 1.2.2 did not give, with the RTL, constraints and layout unchanged, so the figures stand (section "Release 1.2.2").

## Targets and results

Timing and power figures rest on the SRAMs' typical-only Liberty views,
derated by 10%, and are estimates. The release 1.2.2 column comes from the
clean-checkout `make signoff` of `43eb184` (`runs/signoff.rst`); release
1.2.1's figure (clean-checkout `make signoff` of `d682fad`) stands beside each
row that moved.

| target | specification | release 1.2.2 | release 1.2.1 | run |
|---|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | met: sign-off `slack` +19.4 ps at SS; +12.5 ps on the flow's extraction | +13.0 ps | `make signoff` |
| DFI clock | 1250 ps fast, 2500 ps slow | met (sign-off `slack`, 84 of 84 items) | met | same |
| hold | met at the slow and fast corners | met: sign-off +6.1 ps; +7.2 ps on the flow's extraction (shift, fast corner) | +6.4 ps | same |
| reset to the gated ports | low at the first edge one period after the reset falls | met in sign-off `slack` (84 of 84 items) | met | same |
| four-activate window | at most four ACTs of a pseudo-channel in any tFAW | met: TFAW register, the directed bench's monitor saw no violation in its 32 runs | met in 28 runs | `make directed` |
| sustained read hits, fast | at least 0.75 per core cycle, over four whole tREFI | met: 0.8231 (seed 1) | 0.8231 | sign-off `bench` |
| sustained read hits, slow | at least 0.4 per core cycle, over four whole tREFI | met: 0.5257 (seed 2) | 0.5257 | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles, no loss or reorder | 15,992 cycles | 15,992 | same |
| cell count | about 80,000 (estimate) | 110,546 synthesized (sign-off `size` counts 110,521); 142,549 cells in the final database as the own SLVT check counts them | 110,970 | sign-off `size`, own checks |
| DFI clock mux output phase | at least 600 ps | met on the RTL and the final netlist (own checks `mux_phase`, `mux_phase_netlist`) | 613 ps | own checks |
| SLVT share | at most 28% of cells | 8.7% of the final database's cells | 11.2% | own checks |
| starting utilization | 62%, outline about 5:2 | 64.2% in release 1.1's outline, held to at most 65% | 63.5% | same |
| insertion delay | 380 ps core and APB, 450 ps DFI | core 366.7 ps, DFI 432.9 ps, APB 363.4 ps (slow corner, derates on) | 357.4, 411.6, 344.8 ps | same |
| skew within a domain | 60 ps | core 58.3 ps, DFI 35.2 ps, APB 8.2 ps at worst (final, derates on) | 50.8, 24.6, 6.5 ps | same |
| SRAM macros | 25 | 25 | | sign-off `macros` |
| die area | at most 44,000 um2 | die 328.3 x 133.9 um, 43,961 um2 (outline unchanged) | same | sign-off `goals` |
| static IR drop | at most 3% | met (sign-off `ir`, 2 of 2 items); power 213.5 mW | 2.63% on VDD, 2.39% on VSS; 213.7 mW | sign-off `ir`, `power` |
| mutants | at least 85% caught | 27 of 30 (90%), control logic 90% (survivors 0, 16 and 19; control 101) | same | sign-off `mutants` |

## Release 1.2.2

Release 1.2.1 lost the record that the DRAMs were in self-refresh when a core
reset and a DFI reset overlapped during the self-refresh of a rate change, so
it sent PREA and then traffic to a DRAM in self-refresh. The record is now
cleared only at power-up, which the block takes to be any rising edge of
`core_clk` at which `core_rst_n`, `dfi_rst_n` and `apb_rst_n` are asserted
together, each counted until the second rising edge of `core_clk` after its
pin rises, and it
follows the PHY's takings of SRE and SRX through a core reset (specification,
section "DRAM state across a DFI reset"; interface, section "Resets of one
domain"). The directed runs `sr_record_dfi_then_core_reset` (55) and
`sr_record_core_then_dfi_reset` (56) overlap the two resets in either order
and fail on release 1.2.1 (`d42a59e`) and pass on release 1.2.2
(`runs/sr_record.rst`). Run `srx_in_core_reset_then_dfi_reset` (57) checks
that the record follows an SRX sent during a core reset, and
`sr_record_apb_reset_overlap` (58) that overlaps with the APB reset keep the
record and that all three resets together clear it. The layout is new from synthesis, in the same outline
and pin order, and the route stage now stops only on gcell edges short of
tracks.

After the sign-off of `43eb184`, the interface, the specification and the
integration notes were brought to what the block does in two cases
(`runs/reset_limits.rst`). Two overlapping pairs of resets in a row count as
a power-up when the second begins within two core cycles of the first one's
rise, because each reset counts until its core-clock synchronizer releases
it. A receiver of the register copies takes its fresh copy within seven
cycles of `apb_clk` after its own reset rises, and an APB reset before then
can give it the reset values, so the tag initializer would clear the reset
range. No run checks either limit at the ports.

## Release 1.2.1

Release 1.2 lost or corrupted data, and broke DRAM and DFI rules, in nine
cases with inputs that the interface allows. Each is mended in the RTL or the
constraints, and each has a directed run that fails on release 1.2's RTL
(`d23ec24`) and passes on release 1.2.1 (`runs/repairs.rst`).

| case | mend | directed run (seed) |
|---|---|---|
| commands lost in a second DFI reset issued again out of order | the replay list is ordered, and commands lost again go back ahead of those still waiting | `replay_order_second_reset` (41), `replay_fill_after_victim` (42), `replay_same_set_srx` (44) |
| partial-mask write hit starved behind a stream of row hits | a write between its merge RD and its WR holds its row against PRE | `partial_write_reopen` (43) |
| self-refresh record taken from the port | the record follows the PHY's taking of SRE and SRX, and each level lasts two DFI cycles | `sr_record_srx_cut` (51), `sr_record_sre_cut` (52) |
| commands within tXS of an SRX when a core reset falls inside a DFI reset | tRFC is held through every initialization handshake, power-up included | `txs_core_reset_in_dfi_reset` (53), `trfc_refab_core_then_dfi_reset` (54) |
| tWL below 2 counted as programmed in tWR and tWTR | tWL is raised to 2 once, for the data delay and both counts | `twl_clamp_wtr_wr` (71) |
| core reset during a rate change | once the frequency request is up, the change completes with the clock switched, and a sequencer leaves the halt only after the switch | `core_reset_in_rate_change` (61) |
| minimum-length DFI reset at the clock switch | the clock select takes a switch pulse only while a core-clock synchronizer of `dfi_rst_n` is released | `dfi_reset_at_clock_switch` (62) |
| register write after an APB reset sent every register's reset value | each update carries the mask of the bytes written | `apb_reset_partial_write` (72), `apb_reset_ctrl_write` (73) |
| reset assertion to the gated valid and ready ports timed to three cycles | each reset pin is bounded to its gated ports by one period less the output budget, and a reset that falls one period before an edge holds them low at that edge (interface, section "Clocks and resets") | sign-off `slack` of `d682fad`: met, `l2_rsp_valid` with 86.0 ps left |

The layout is new from synthesis, in release 1.1's outline and pin order. The
layout changes that it needed, each with its run, are in `runs/repairs.rst`:
timing-driven global placement (the repaired RTL placed at -127.1 ps
without it), a net of its own for each reset synchronizer's scan bypass and
no removal check of the synchronizer flops in shift (hold repair had put
120 ps on `core_rst_n` ahead of the synchronizer), the port nets kept from
repair so that every data port keeps its buffer, the hand-off model's
read-back timing each output from its launching clock, and the DC clock
gates barred from every stage (the tree builder had sized the ingress
write-data gates to ICGx8DC, whose 67 ps of enable setup made
`l2_req_valid` miss sign-off by 7.0 ps; with ICGx3 and ICGx4 the path has
+14.0 ps). The layout runs at 7 threads by default, the count at which the
signed-off database was built. The documents were
brought in line with the repaired behaviour and close the interface and
specification's false statements and gaps on tREFI, tXS, STATUS, the data
bit order, the read latency of the targets and the rest (interface,
specification, test plan).

## Release 1.2

Release 1.2 added the four-activate window that release 1.1 lacked: each
pseudo-channel's DFI timing unit keeps the last four ACTs in a ring of four
counters, and TFAW (0x034) holds the window in DFI cycles of each rate, reset
to 13 fast and 7 slow (specification, section "Four-activate window"). It was
made as a functional ECO on release 1.1's routed database. The window is now
part of the RTL (`eco/rtl.patch` and `eco/tests.patch` applied), and release
1.2.1 is laid out from it.

The scripts and patches of that ECO stay in the tree and are not part of the
build or CI: `eco/` (patches, ECO script, its design file and run list),
`scripts/eco_patch.py`, `scripts/eco_picture.py` and the configuration
`signoff/nakuru_hcs_eco1.toml`. They run at commit `26a50fe`, whose `make
signoff` builds release 1.1's database and the ECO on it (`runs/eco1.rst`,
`runs/eco_directed.rst`).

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

- The `rtl` check of `43eb184` rests 10 of 82,311 compare points on 20,000 random cycles rather than a proof (the `u_queue0.free_count_q` bits; 9 in release 1.1 and in the run of `eb63551`). The worst setup path (+19.4 ps) and the IR and power figures touch the SRAMs, whose views are typical only, so they are estimates.
- The locked PHY model samples `dfi_rst_n` only when its initialization
  after the clock switch ends, so the overlap runs 55 and 56 hold the DFI
  reset until 62.5 to 75 ns after the switch in their rounds after it; an
  overlap that ends sooner is run only before the switch. A mutant that skips
  the sequencer's PREA state after the SRX gave those runs the same port
  sequence and was not caught (`runs/sr_record.rst`).
- The route stage lets gcell edges over their margins go on to detailed
  routing while the router reports none short of tracks; the release
  placement had 77 such edges, and its 20 router violations were cleared by
  the ECO (`runs/sr_record.rst`).
- The directed runs leave gaps that `runs/repairs.rst` lists: the fill AR
  without its victim's eviction was not reproduced on release 1.2 (its check
  was seen to fail only on a constructed input), case 7 fails on release 1.2
  only with tCCDL 4, a self-refresh level cut less than a core cycle after it
  rose cannot be told apart at the ports in zero-delay simulation, and the
  clock-switch run hits the fault in 4 of its 64 resets.
- No run checks the two reset limits that the documents state after the
  sign-off of `43eb184`: the power-up counted on the core-clock copies of the
  resets, and the seven `apb_clk` cycles within which a receiver takes its
  fresh register copy, a bound that rests on reading the RTL
  (`runs/reset_limits.rst`).
- STATUS [31:16] counts from 0 again after a core reset, also for a change
  that completes after it.
- A core reset that falls after the frequency request is up but before the
  clock switch holds the change until the reset ends, because the core
  side's synchronizer of the DFI side's stop level is reset by it. The change
  then completes after the core reset, which the interface's "completes, also
  across a core reset" allows but does not say. Runs 57 and 58 assert the
  core reset after the switch. It was found while writing those runs and was
  not changed.
- The locked testbench's DRAM model reads a location never written as
  `memory.exists(k) ? memory[k] : '0`, which the simulator of the sign-off
  run gives random data for under a random start state; the workload
  `stall_errors` (seed 9) then sees random tag bursts and can miss its exact
  AR cycle. With a private copy of the model that returns 0 there, 24 random
  start states gave output byte-identical to the zero start, so no start
  value of the RTL matters. The testbench is locked and was not changed.
- The directed bench cannot see a DFI reset that fails to clear the window:
  the first command after the reset waits longer than any window. Its
  monitor takes the DFI copy of TFAW as uncertain for 200 ns after each
  register write, a bound that no pin confirms.
- The reset X check passes with the window's ring left unreset, and the
  phase bench passes with the mux interlock removed: neither bench reaches
  those faults.
- A REFab reopens nothing when no entry waits at its start; the next access
  then pays an ACT on demand. The three refresh-window runs offer PC0 sectors
  alone after their last round so that PC0 has entries waiting there.
- The workload runs of the locked testbench took 44 s in all in the run of
  `43eb184`, over the sign-off's 40 s aim for the bench.
- The seeds spread (fast 0.8115 to 0.8378 at seeds 1 to 5 in release 1.2);
  the sign-off takes each figure at one seed.
- Synthesis warns of a read past the last entry of `entry_victim_tag`; it was
  read and not changed.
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
| `make signoff` | the flow to GDS and its final timing, then the sign-off run with the hand-off read-back and the own checks beside it |
| `make bench`, `make phase` | the testbench runs and the DFI clock mux phase test on the RTL |
| `make directed` | the directed bench on the RTL, its 32 runs of the reopening after REFab, the four-activate window and the repaired cases (test plan, section "Directed refresh runs") |
| `make synth` ... `make gds`, `make final_timing` | the flow up to a stage, and its timing |
| `make handoff`, `make handoff_check`, `make cells` | the hand-off views, their read-back, and the cells by stage |

`build/` may be a link to a folder elsewhere; nothing in it is committed. A
stage reruns when the content of one of its source files changes. Every
layout stage runs at `THREADS` threads (7 by default), and the figures above
come from 7 threads; release 1.2.1's earlier runs named in `runs/` used 8.

Release 1.1 and the ECO of release 1.2 are built at `26a50fe` with `make
signoff` there. Release 1.0 stays buildable: check out `26344d0` and run
`make signoff` (or `make gds`) there. Its RTL has `TQ_DEPTH` 28 and no
reopening after refresh; its README gives that release's figures.
