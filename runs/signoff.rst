Sign-off runs
=============

Release 1.2.2, clean checkout
-----------------------------

``make signoff`` on a fresh clone of ``43eb184`` with an empty ``build/`` and
``HOME``, at the default 7 threads (08:14 to 11:10 on 2026-12-24; CI ran on
another clean clone beside it from 08:26 to 09:03). The flow placed the same
DEF as the work-tree run of the mended RTL, left 20 router violations after
detailed routing and none after the ECO, and ended at +12.5 ps setup and
+7.2 ps hold (shift, fast corner) on its own extraction. The hand-off
read-back passed (models within 1.05 ps) and the own checks were 26 of 26.
Verdict:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 99 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 442 s
   PASS  crossings    26 of 26 items passed, 471 s
   PASS  equiv        6 of 6 items passed, 890 s
   PASS  bench        19 of 19 items passed, 1103 s
   PASS  coverage     3 of 3 items passed, 1483 s
   PASS  macros       19 of 19 items passed, 1695 s
   PASS  rtl          7 of 7 items passed, 1793 s
   PASS  parasitics   3 of 3 items passed, 2054 s
   PASS  electrical   19 of 19 items passed, 2054 s
   PASS  slack        84 of 84 items passed, 2064 s
   PASS  corners      14 of 14 items passed, 2064 s
   PASS  power        7 of 7 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  ir           2 of 2 items passed, 2543 s
   PASS  gatesim      24 of 24 items passed, 2581 s
   PASS  mutants      2 of 2 items passed, 3816 s
   PASS  routing      6 of 6 items passed, 9052 s
   PASS  exceptions   3 of 3 items passed, 9133 s
   PASS  clocks       27 of 27 items passed, 9135 s
   PASS  constrained  26 of 26 items passed, 9136 s
   PASS  sdc          33 of 33 items passed, 9146 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nakuru_hcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from ``--record``: setup +19.4 ps, hold +6.1 ps, power 213.49 mW,
synthesized cells 110,521 as the ``size`` check counts them, bench 0.8231
fast, 0.5257 slow, rate switch 15,992 cycles. Mutant survivors 0, 16 and 19
(all) and 101 (control); the ``rtl`` check rests 10 of 82,311 compare points
on random cycles. Timing, power and IR drop rest on the SRAMs' typical-only
views and are estimates.

Release 1.2.1, clean checkouts
------------------------------

Each run is ``make signoff`` on a fresh clone with an empty ``build/`` and
``HOME``: the flow from synthesis to GDS and final timing, then ``signoff run
signoff/nakuru_hcs.toml -j THREADS --record`` with the hand-off read-back and
the own checks beside it. ``THREADS`` was 8 up to ``62a8a5d`` and 7 (the
default since ``e2f19db``) for ``d682fad``. Timing, power and IR drop rest on
the SRAMs' typical-only views and are estimates.

``d682fad`` (01:19 to 03:54 on 2026-12-24; CI ran beside its later checks
from 03:04 to 03:48). The flow gave the same placed database (byte-identical
DEF) as the work-tree run that tried the flow changes of ``fdc9611``, and ended at +12.6 ps setup
and +7.7 ps hold (shift, fast corner) on its own extraction, with no router
violation. Verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  bench        19 of 19 items passed, 341 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  crossings    26 of 26 items passed, 695 s
   PASS  coverage     3 of 3 items passed, 1318 s
   PASS  rtl          7 of 7 items passed, 1744 s
           note: not a full proof: 10 of 82305 compare points rest on 20000 random cycles (u_queue0.free_count_q[0], u_queue0.free_count_q[1], u_queue0.free_count_q[2] and 7 more)
   PASS  power        7 of 7 items passed, 1782 s
   PASS  macros       19 of 19 items passed, 1806 s
   PASS  electrical   19 of 19 items passed, 1852 s
   PASS  parasitics   3 of 3 items passed, 1858 s
   PASS  ir           2 of 2 items passed, 1864 s
   PASS  slack        84 of 84 items passed, 1873 s
   PASS  corners      14 of 14 items passed, 1873 s
   PASS  gatesim      24 of 24 items passed, 2178 s
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  mutants      2 of 2 items passed, 3218 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  exceptions   3 of 3 items passed, 6893 s
   PASS  clocks       27 of 27 items passed, 6894 s
   PASS  constrained  26 of 26 items passed, 6895 s
   PASS  sdc          33 of 33 items passed, 6900 s
   PASS  routing      6 of 6 items passed, 6965 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_hits_per_cycle_fast=0.8231 bench_hits_per_cycle_slow=0.5257 bench_rate_switch_cycles=15992 synth_cells=1.1094e+05 die_area_um2=43961 core_area_um2=41983 cell_area_um2=20989 wire_length_um=1.377e+06 power_mw=213.71 period_ns=0.909 setup_slack_ns=0.013001 hold_slack_ns=0.006426 timed_endpoints=2.4625e+05 exceptions=39 excepted_endpoints=92312 max_delays_ns=79.636
   SIGNOFF PASS nakuru_hcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   handoff-check: PASS, lef, models, sdc, 133 s
   own_checks: 26 met, 0 missed

The excerpt leaves out most notes and the lines of the checks that do not
apply. Worst setup is +13.0 ps at SS in fast and slow mode, on a write-buffer
RAM address (an estimate, since the RAMs have typical views only); the
ingress clock-gate enables that failed before have +14.0 ps. Worst hold is
+6.4 ps at FF (``u_ingress.skid_request[61]``). The reset bounds have 76.0 ps
left at ``axi_wvalid`` (499 ps) and 86.0 ps at ``l2_rsp_valid`` (454 ps).
Static IR drop is 2.63% on VDD and 2.39% on VSS. The mutant survivors are 0,
16 and 19 (all) and 101 (control), as in the run of ``eb63551``. The audit of
the SDC took most of the run (about 80 minutes from 02:21, on one core per
mode).

``fbc9009`` (19:33 to 21:15, stopped in the run's later checks so that the
next run could start):

.. code-block:: text

   FAIL  crossings    25 of 26 items passed, 409 s
           fail synchroniser/u_rate.freq_request: u_dfi0.u_core_side.dram_active, u_dfi1.u_core_side.dram_active: matches no crossing that an earlier entry has not taken
   FAIL  electrical   18 of 19 items passed, 2246 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: axi_rvalid, l2_req_wstrb[24], l2_req_wstrb[26]
   PASS  slack        84 of 84 items passed, 2257 s
   PASS  mutants      2 of 2 items passed, 3167 s
   handoff-check: FAIL, 16 mismatches, 150 s
   own_checks: 26 met, 0 missed

Its gate-level simulation had passed all 96 runs (12 runs from four start
states on the synthesized and final netlists, ``stall_errors`` seed 9
among them) when the run was stopped. The crossing entry was mended in
``bf5c3e2``, the port buffers in ``eb63551``, the read-back in ``4978957``
(``runs/repairs.rst``).

``eb63551`` (started 20:47; the flow ended at 21:15):

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 103 s
           fail pins: 695284 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1000/VDD, ...
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  crossings    26 of 26 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  bench        19 of 19 items passed, 1100 s
   PASS  coverage     3 of 3 items passed, 1561 s
   PASS  gatesim      24 of 24 items passed, 2098 s
   PASS  macros       19 of 19 items passed, 2098 s
   PASS  rtl          7 of 7 items passed, 2106 s
   FAIL  slack        82 of 84 items passed, 2222 s
           fail setup/fast/SS: -0.006224 ns (at least 0), l2_req_valid to u_ingress.g_entry[3].u_gate.u_icg/ENA; 2 of 80672 endpoints miss, by 0.008564 ns in all
           fail setup/slow/SS: -0.006224 ns (at least 0), l2_req_valid to u_ingress.g_entry[3].u_gate.u_icg/ENA; 2 of 80672 endpoints miss, by 0.008564 ns in all
   PASS  electrical   19 of 19 items passed, 2215 s
   PASS  corners      14 of 14 items passed, 2220 s
   PASS  routing      6 of 6 items passed, 2284 s
   PASS  power        7 of 7 items passed, 2321 s
   PASS  drc          3 of 3 items passed, 2421 s
   handoff-check: PASS, lef, models, sdc, 165 s
   own_checks: 26 met, 0 missed

Lock, size, placement, structure and design passed too. The checks not
listed had not reported when this record was written. Placement had kept
VDD and VSS from changes together with the port nets, so the final
``global_connect`` tied no fill cell to them; ``f904c8c`` leaves the supply
nets free, with a placed netlist byte-identical to this one. The flow's
extraction gave the clock-gate enable +2.5 ps, against sign-off's -6.2 ps,
so ``62a8a5d`` has the routed repair keep 12 ps of setup. The clean checkout
of ``f904c8c`` was stopped in its routed repair, since it would have
rebuilt the same database.

``62a8a5d`` (started 21:58; the flow ended at about 22:30). The routed repair
reached +2.8 ps, short of its 12 ps margin:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  crossings    26 of 26 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        82 of 84 items passed, 2202 s
           fail setup/fast/SS: -0.007029 ns (at least 0), l2_req_valid to u_ingress.g_entry[3].u_gate.u_icg/ENA; 2 of 80672 endpoints miss, by 0.01096 ns in all
           fail setup/slow/SS: -0.007029 ns (at least 0), l2_req_valid to u_ingress.g_entry[3].u_gate.u_icg/ENA; 2 of 80672 endpoints miss, by 0.01096 ns in all
   PASS  gatesim      24 of 24 items passed, 2311 s
   PASS  ir           2 of 2 items passed, 2409 s
   PASS  drc          3 of 3 items passed, 2499 s
   handoff-check: PASS, lef, models, sdc, 178 s
   own_checks: 26 met, 0 missed

Lock, size, placement, structure, design, equiv, lvs, bench, rtl, coverage,
parasitics, corners, power and macros passed too; static IR drop 2.64% on
VDD and 2.39% on VSS. The checks not listed had not reported when this
record was written. The two slack items stand in ``signoff/pending``.

Whole run of the release 1.2 ECO level (database built with the scripts of ``97fe73f``)
-------------------------------------------------------------------

``signoff run signoff/nakuru_hcs_eco1.toml -j 8 --record`` ran on the
working tree from 21:05 to 22:54, on the ECO database built with the scripts of ``97fe73f``
(``make eco_layout eco_final eco_timing eco_gds``; the ECO script then called
the edit session directly, which ``6628f34`` moved behind a layout hook). It
is not a clean-checkout
``make signoff``. Timing, power and IR drop rest on the SRAMs' typical-only
views and are estimates.

Verdict::

   SIGNOFF FAIL nakuru_hcs_eco1 (not signed off): 27 passed; failed: mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

- ``mutants`` could not build the directed bench of that time, which read
  the DFI copy of TFAW by a hierarchical reference that the flattened mutant
  copy lacks. With the pin-level bench of ``f4cc83c``, ``signoff run
  signoff/nakuru_hcs_eco1.toml --only bench,mutants -j 4`` passed: 27 of 30
  over all modules (90.0%), 19 of 20 in control logic (95.0%), survivors 0,
  17, 18 and 102 as in release 1.1.
- ``gatesim`` failed ``test=stall_errors,seed=9`` on the synthesized and the
  final netlist from random start states 1 and 3 (22 of 24 items): "uncached
  read behind a write hit to its location with 19 PC0 entries held: AR after
  12 cycles, 10 when alone". Start states 4 to 11 pass on the ECO's final
  netlist. Release 1.1's final netlist, run by the same bench from start
  states 1 to 12, fails the same way from state 7 alone, at the same time
  (13,986 ns). The fault predates the ECO and was not traced.
- ``frozen`` passed: 795 cells added, none removed, resized or moved, 1,354
  nets rerouted; ``goals`` passed all six (cells added at most 800, none
  moved or removed, the die area and both sustained-hit figures).
- ``equiv`` and ``rtl`` passed (``rtl``: 10 of 81,975 compare points rest on
  20,000 random cycles, the ``u_queue0.free_count_q`` bits as in release
  1.1), and so did ``crossings`` (26 items, the new qualified entry among
  them).

Figures (``--record`` added the level's rows to ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1 (``d9cf112``)
   * - worst setup slack
     - +14.1 ps
     - +14.2 ps
   * - worst hold slack
     - +5.7 ps
     - +4.0 ps
   * - power
     - 212.4 mW
     - 212.4 mW
   * - IR drop, VDD and VSS
     - 2.64%, 2.39%
     - 2.64%, 2.39%
   * - synthesized cells (size figure)
     - 108,440
     - 107,680
   * - sustained read hits, fast and slow
     - 0.8177, 0.5259
     - 0.8345, 0.5224
   * - rate switch on the RTL
     - 16,558 cycles
     - 16,558 cycles
   * - wire length
     - 1,337,500 um
     - 1,321,420 um

Beside it, ``make eco_own_checks`` gave ``26 met, 0 missed`` and ``make
eco_handoff_check`` passed: the views read back, and the timed rate switch
on the ECO netlist took 17,662 and 17,391 core cycles with the slow- and
fast-corner delays, with shortest mux output phases of 613 and 619 ps.

Whole run of release 1.1 (``d9cf112``)
--------------------------------------

``make signoff THREADS=8`` ran on a clean clone of ``d9cf112`` (the design
of ``1d4f772`` with renewed integration notes) with an empty build folder and
the locked folder in place, from 13:00 to 15:00, with CI running beside it
for 18 minutes. Verdict::

    SIGNOFF PASS nakuru_hcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed (3 of 3 items). Its figures line is identical to that of the
run of ``1d4f772`` below, and ``--record`` wrote the same ``runs/signoff.csv``.
The own checks gave ``26 met, 0 missed``, the hand-off read-back passed, and
the timed rate switch passed at 17,595 and 17,391 core cycles.

Whole run of release 1.1 (``1d4f772``)
--------------------------------------

``make signoff THREADS=8`` ran on a clean clone of ``1d4f772`` (the RTL,
flow and constraints of ``6e53b3b``, ``TQ_DEPTH`` 30 with the reopening
after refresh) with an empty build folder, from 09:40 to 11:51 (the flow to
GDS and the hand-off views took 10 minutes, the sign-off command 6,952 s).
Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates.

Verdict::

    SIGNOFF PASS nakuru_hcs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay in a folder with no locked folder beside it, so the ``lock``
check found no locked folder to compare and was not applicable. It was run on its own on the working copy of ``d9cf112``, whose
testbench, vectors and configuration are those of ``1d4f772``
(``signoff run ... --only lock``: ``PASS lock 3 of 3 items passed``). A second
whole run, with the locked folder beside the clone, is recorded below if it
ended before this record was last renewed.

Beside it, in the same ``make signoff``:

- the hand-off read-back passed (``handoff-check: PASS, lef, models, sdc``);
  the timing models agree with the block's own timing within 1.2 ps in all
  248 sampled figures;
- the timed rate switch passed on the final netlist with the slow-corner and
  the fast-corner SDF: 17,595 and 17,391 core cycles, shortest DFI clock
  phase 613 ps and 619 ps (at least 600 ps);
- the own checks gave ``own_checks: 26 met, 0 missed``: insertion delay
  343.1 ps core, 415.6 ps DFI, 345.7 ps APB; skew 54.2 ps core, 20.9 ps DFI,
  3.8 ps APB (derates on, limit 60 ps); SLVT share 10.5% of 136,321 cells;
  core outline equal to the frozen one; starting utilization 63.3% (limit
  65%); 32 scan chains shifted in 981 cycles;
- the final DEF is byte-identical to the one that the second clean clone
  (``d9cf112``, below) built; the GDS files differ in their bytes, and
  the cause was not looked into.

Figures (``--record`` renewed ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``1d4f772``)
     - release 1.0 (``fc74612`` run)
   * - ``bench_hits_per_cycle_fast``
     - 0.8345
     - 0.7428
   * - ``bench_hits_per_cycle_slow``
     - 0.5224
     - 0.4746
   * - ``bench_rate_switch_cycles``
     - 16,558
     - 17,442
   * - ``synth_cells``
     - 107,680
     - 103,279
   * - ``cell_area_um2``
     - 20,323
     - 19,738
   * - ``die_area_um2``
     - 43,961
     - 43,961
   * - ``setup_slack_ns``
     - +0.0142
     - +0.0194
   * - ``hold_slack_ns``
     - +0.0040
     - +0.0048
   * - ``power_mw``
     - 212.4
     - 211.5
   * - ``wire_length_um``
     - 1,321,400
     - 1,281,460

Other results of the run:

- ``ir``: 2.64% on ``VDD`` (18.5 mV at a write-lane RAM of ``u_dfi1``) and
  2.39% on ``VSS``, at most 3%.
- ``mutants``: 27 of 30 over all modules (90.0%), 19 of 20 in control logic
  (95.0%). Survivors 17 and 18 are those of release 1.0. Survivors 0
  (``u_queue1.issue_hit[28]`` stuck at 0) and 102 (``u_queue0`` entry 28's
  response status) sit in queue entry 28, which no bench run fills: the
  ready rule keeps entries in reserve, and no entry above 26 was seen valid
  in any run. Whether entry 28 can be reached is not decided, so the two
  survivors stay open (``runs/mutants.rst``).
- ``coverage``: 99.6% of lines, 99.2% of branches.
- ``bench``: the runs took 56 s together, over the command's 40 s aim, with
  the flow's hand-off checks running beside them.
- ``slack``: 84 of 84 items; worst setup +14.2 ps (slow corner), worst hold
  +4.0 ps (fast corner). On the flow's own extraction the database has
  +2.5 ps setup and +8.0 ps hold.

The whole run of ``baf3376`` (before the ECO's hold margin was raised to
8 ps) failed ``slack`` on hold in shift at the fast corner by 1.4 ps, on
core-to-DFI synchronizer paths; ``6e53b3b`` repairs hold to 8 ps for that
reason (``runs/placement_depth30.rst``).

Whole run of ``fc74612``
------------------------

``make signoff`` at ``fc74612`` (release 1.0's RTL and layout with the
four-tREFI workload runs, the merge sequence of same_address and the pending
row of the fast figure) ran every check of the sign-off command in the modes
fast, slow and shift at 8 cores, from 01:33 to 03:11 (5,854 s). The build
was rebuilt from the committed files, and its routed and final DEF are
byte-identical to those of the release run. Beside it the hand-off
read-back, both timed rate-switch runs and the own checks passed
(``own_checks: 25 met, 0 missed``). Timing, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

Verdict::

    SIGNOFF OPEN nakuru_hcs (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``goals`` passed, and ``goals`` failed only on
``bench_hits_per_cycle_fast`` (0.7428, at least 0.75), which the pending list
names. ``--record`` wrote the same 16 figures that ``runs/signoff.csv``
already held, so the file did not change. Against the release run:

- ``gatesim`` passed every run on both netlists with the longer workload
  runs (24 of 24 items), and the bench's runs took 36.2 s together, so the
  command no longer noted them as over 40 s.
- ``mutants`` caught 28 of 30 over all modules (93.3%) and 20 of 20 in
  control logic (100%), with survivors 17 and 18 alone; survivor 92 is now
  caught by same_address.
- ``coverage`` reached 99.6% of lines and 99.2% of branches.
- Slack, clocks, the layout checks and the ``rtl`` check gave the release
  run's figures, since the database is the same: worst setup +19.4 ps (slow
  corner) and worst hold +4.8 ps (fast corner).
- Power rose from 207.6 to 211.5 mW and the static drop on ``VSS`` from
  2.37% to 2.39%, because the workload now spans four refresh intervals.

Sustained-hit window (``1c4f6a8``)
----------------------------------

The workload runs now measure the sustained figures over four whole refresh
intervals (test plan, section "Sustained read window"), so the checks whose
figures rest on them were run again and recorded. The database was rebuilt
from the committed files at ``1c4f6a8`` with 8 threads, and its routed and
final DEF are byte-identical to those of the release run. The RTL is that of
release 1.0. The runs used the pending row of ``88cc054``::

    signoff run signoff/nakuru_hcs.toml --only bench,power,ir,goals --record -j 8 --out build/signoff_record
    signoff run signoff/nakuru_hcs.toml --only bench,placement,goals --record -j 8 --out build/signoff_goals

The first run's ``goals`` ended in an error, because without ``placement``
it measured no die area, so the second run added it. ``bench``,
``placement``, ``power`` and ``ir`` passed. ``goals`` is open on the fast
figure alone, with its pending row, and the verdict of the second run is::

    SIGNOFF PARTIAL nakuru_hcs (not signed off): 2 passed; open: goals; not applicable: record; not run: lock, design, ...

The whole run of ``fc74612`` below confirms it: release 1.0 is not signed
off on the fast-mode target.

.. list-table:: Figures that the window moves
   :header-rows: 1

   * - figure
     - ``26344d0``
     - ``1c4f6a8``
   * - ``bench_hits_per_cycle_fast``
     - 0.8262 (no REFab in the window)
     - 0.7428 (four tREFI)
   * - ``bench_hits_per_cycle_slow``
     - 0.4569 (one REFab in 0.91 tREFI)
     - 0.4746 (four tREFI)
   * - ``power_mw``
     - 207.559
     - 211.515
   * - static IR drop, VDD and VSS
     - 2.63% and 2.37%
     - 2.63% and 2.39%
   * - workload run, simulated
     - 12 us
     - 27.3 us

Power and IR drop rest on the SRAMs' typical-only views and are estimates.
The bench check noted 52 s of simulation for the twelve runs, run 8 at a
time, against 60 s in the release run. Not run on this commit: the whole
run, and with it ``gatesim`` on the longer workload runs, ``coverage``,
``mutants`` and every layout and timing check. The continuous integration
runs ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
(``runs/ci.rst``).

Whole run of release 1.0 (``26344d0``)
---------------------------------------

``make signoff`` at commit ``26344d0`` ran every check of the sign-off
command in the modes fast, slow and shift, at the slow, typical and fast
corners, with the command's own extraction, at 8 cores
(``signoff run signoff/nakuru_hcs.toml -j 8 --record``), from 15:26 to
18:09. Beside it ran the hand-off read-back, the timed rate switch and the
own checks (``runs/handoff.rst``, ``runs/clock_skew.rst``). The build started
empty at ``bae330f``, whose flow inputs are those of ``26344d0`` up to the
final stage; the final stage and all after it ran at ``26344d0``. Timing,
power and IR drop rest on the SRAMs' typical-only views and are estimates.

Verdict::

    SIGNOFF PASS nakuru_hcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ended ``own_checks: 25 met, 0 missed``, and the hand-off
read-back and both timed rate-switch runs passed. The pending list was empty.

.. list-table:: Checks of the run on ``26344d0``
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, size, design, placement, grid, macros, goals
     - met
     - die 43,961 um2 against at most 44,000
   * - bench, coverage
     - met
     - 12 bench runs (60 s); 99.6% of lines, 99.2% of branches; 0.8262 and 0.4569 hits per cycle; rate switch in 17,442 cycles
   * - gatesim, equiv
     - met
     - the bench on the synthesized and final netlists; final netlist against the synthesized one
   * - rtl
     - met
     - 1,408 of 1,408 outputs and 25,006 of 25,015 register next states proved equal to the RTL; the other 9 (bits of ``u_queue0.free_count_q`` and others) rest on 64 random runs of 20,000 cycles, not on a proof
   * - structure, crossings
     - met
     - 7 of 7 and 25 of 25 items
   * - mutants
     - met
     - 28 of 30 caught over all modules (93.3%, bar 85%); 19 of 20 in control logic (95%, bar 70%), one more proved equivalent; survivors 17 and 18 (all) and 92 (control)
   * - lvs, drc, routing
     - met
     - metal and vias traced to every pin, SRAMs as LEF black boxes; no marker of a judged rule in 93 of 462 windows, 50,816 markers of 13 rules that stock blocks also break not judged; no open, short or rule violation on 136,096 nets
   * - slack, corners, parasitics, electrical
     - met
     - worst setup +19.4 ps (slow corner), worst hold +4.8 ps (fast corner)
   * - clocks
     - met
     - clock slew 30.4 ps at worst (limit 60 ps); core port-register skew 18.5 ps (limit 45.5 ps)
   * - sdc, constrained, exceptions
     - met
     - 36 exceptions, each with a reason; 238,698 timed endpoints, 52,988 excepted
   * - power, ir
     - met
     - 207.6 mW on ``workload_fast`` at the typical corner; static drop 2.63% on VDD and 2.37% on VSS against 3%
   * - record
     - not applicable
     - 16 figures written to ``runs/signoff.csv`` (generated by the command, committed unchanged)
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable
     - nothing frozen; the kit has no antenna rules; no rebuilt view, hardened block or fault listed

The smallest slack of each mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - fast, slow
     - 19.4
     - 139.8
     - 204.7
     - 22.6
     - 13.9
     - 4.8
   * - shift
     - 122.2
     - 281.4
     - 368.1
     - 22.6
     - 15.9
     - 5.9

The worst setup path in fast mode runs from the port ``l2_req_opcode`` into
the enable of a clock gate in ``u_ingress`` (``g_entry[2].u_gate``). The
worst hold paths end at ``u_ingress.g_entry[3].data[12]`` from
``l2_req_wdata[12]`` (fast mode, fast corner), at a scan input in
``u_queue1`` (slow corner), and at ``u_dfi1.u_sequencer.cur_address[14]``
from ``u_dfi1.u_core_side`` (shift, fast corner). The flow's own extracted
timing of the same database gave +5.2 ps of setup and +0.3 ps of hold
(shift, fast corner).

Against the whole run of ``1a29d1a``, the verdict went from ``SIGNOFF FAIL``
to ``SIGNOFF PASS``: ``mutants`` reached its bar, ``rtl`` can now read the
RTL and passed, and the pending rows of ``clocks`` and ``record`` are gone.
Setup slack grew from +12.5 to +19.4 ps and hold from +1.7 to +4.8 ps.

.. list-table:: Figures of the two whole runs (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - ``1a29d1a``
     - ``26344d0``
   * - ``bench_hits_per_cycle_fast``
     - 0.8262
     - 0.8262
   * - ``bench_hits_per_cycle_slow``
     - 0.4569
     - 0.4569
   * - ``bench_rate_switch_cycles``
     - 17196
     - 17442
   * - ``cell_area_um2``
     - 19475
     - 19737.8
   * - ``core_area_um2``
     - 41990.4
     - 41983.4
   * - ``die_area_um2``
     - 43968.6
     - 43961.4
   * - ``excepted_endpoints``
     - 52936
     - 52988
   * - ``exceptions``
     - 36
     - 36
   * - ``hold_slack_ns``
     - 0.001741
     - 0.004757
   * - ``max_delays_ns``
     - 79.636
     - 79.636
   * - ``period_ns``
     - 0.909
     - 0.909
   * - ``power_mw``
     - 209.128
     - 207.559
   * - ``setup_slack_ns``
     - 0.012473
     - 0.01939
   * - ``synth_cells``
     - 103355
     - 103279
   * - ``timed_endpoints``
     - 238536
     - 238698
   * - ``wire_length_um``
     - 1.28892e+06
     - 1.28146e+06


A whole run of the closing database at ``d9003ce`` (before the tree cell swap)
was stopped by a machine stop after its ``crossings`` check, with every
check up to it passed, and gave no verdict. Before the whole run of
``26344d0``, ``signoff run --only slack`` on the same database gave the same
slack figures as the whole run.

Clean-checkout run of ``cba3eb3``
---------------------------------

``make signoff`` was run again from a clean checkout of ``cba3eb3`` (release
1.0 with its records), with an empty build folder and 8 threads, as a new
user would run it. It ended in the same verdict, with every figure of the
README's targets table and ``own_checks: 25 met, 0 missed``, and left
``runs/signoff.csv`` unchanged::

    SIGNOFF PASS nakuru_hcs: 28 passed

The run took 5 h 4 min, of which the timing audit took about 4.5 h. The run
of ``26344d0`` took 2 h 43 min, so the timing audit's time varies by more
than a factor of 1.5 between runs, and a whole run must be started early
in a session. The run's logs are not in the project.

Whole run on the frozen RTL (``1a29d1a``)
-----------------------------------------

The routed database of commit ``1a29d1a`` (RTL ``85212da``) went through
every check of the sign-off command in the modes fast, slow and shift, at the
slow, typical and fast corners, with the command's own extraction, at 8 cores
(``signoff run signoff/nakuru_hcs.toml -j 8 --record``, configuration of
``ebc81c9``), from 07:04 to 10:21. Its timing audit, one session per mode,
searched the paths of each of the 2,667 ports before and after the
exceptions, from 07:49 to about 10:18. Timing, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

Verdict: ``SIGNOFF FAIL`` (25 passed; failed: mutants, clocks, record; open:
rtl). ``mutants`` missed its bar and had no row in that pending list.
``clocks`` and ``record`` failed only on their pending rows ("nothing fails
under the pending row"): every item of both passed, the clock-pin slew
included (31.9 ps at worst at typical), and the run wrote the 16 figures of
``runs/signoff.csv`` (generated by that command, committed unchanged). Both
rows were removed after the run, and a row for ``mutants`` added, so that the
pending list now matches what this run found.

.. list-table:: Checks of the run on ``1a29d1a``
   :header-rows: 1

   * - check
     - result
     - figure or failing item
   * - lock, size, design, placement, grid, macros, goals
     - met
     -
   * - bench, coverage
     - met
     - 12 bench runs on the frozen RTL (48 s); 99.6% of lines, 99.2% of branches; 0.826 and 0.457 hits per cycle; rate switch in 17,196 cycles
   * - gatesim, equiv
     - met
     - the bench on the synthesized and final netlists; final netlist against the synthesized one
   * - structure
     - met
     - 7 of 7 items; 39 constant outputs and 5 unread inputs listed with reasons
   * - crossings
     - met
     - 25 of 25 items
   * - lvs
     - met
     - metal and vias traced to every pin; SRAMs as LEF black boxes
   * - drc
     - met
     - no marker of a judged rule in the 93 of 462 windows drawn, V1.S.3 included (115 markers on ``0fff036``); 52,002 markers of 14 rules that stock blocks also break are not judged
   * - electrical
     - met
     - 19 of 19 items, port buffers included (593 ports without one on ``0fff036``)
   * - slack, corners, parasitics
     - met
     - worst setup +12.5 ps (slow corner), worst hold +1.7 ps (fast corner), in every mode
   * - clocks
     - met (failed on its pending row only)
     - 27 items; clock latency 439 ps at worst, clock slew 31.9 ps, port skew 136 ps, clock skew 157 ps (the command's figures)
   * - sdc, constrained, exceptions
     - met
     - 36 exceptions, 238,536 timed endpoints, 52,936 excepted
   * - routing
     - met
     - no marker, open or short; 1,289 mm of wire
   * - power, ir
     - met
     - 209.1 mW (171.3 mW in the SRAMs' stated power); static drop 2.66% on VDD and 2.61% on VSS against 3%
   * - record
     - met (failed on its pending row only)
     - first ``runs/signoff.csv`` written
   * - rtl
     - open, tool
     - the check's RTL reader stops on the register arrays (``$mem_v2``); the equivalence tool stands in
   * - mutants
     - failed
     - 25 of 30 caught over all modules (83.3%, bar 85%); control set 90% (``runs/mutants.rst``)
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable
     - nothing frozen; the kit has no antenna rules; no rebuilt view, hardened block or fault listed

The smallest slack among the paths of the run's timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - fast, slow
     - 12.5
     - 127.6
     - 182.7
     - 25.0
     - 15.9
     - 1.7
   * - shift
     - 217.8
     - 342.8
     - 410.9
     - 25.0
     - 15.9
     - 3.9

The flow's own extracted timing of the same database gave +8.5 ps of setup
and +5.4 ps of hold at worst. The flow's report gave the write-buffer mask
RAM's clock pin 147 ps of slew at the slow corner and 63 ps at the fast one;
the ``clocks`` check, which holds clock pins to 60 ps at typical, passed, so
the stronger last buffer of ``68935f8`` was not needed for it.

Whole run on the trial netlist (``0fff036``)
--------------------------------------------

The routed database of commit ``0fff036`` went through every check of the
sign-off command in the modes fast, slow and shift, at the slow, typical and
fast corners, with the command's own extraction. It ran at four cores
(``signoff run signoff/nakuru_hcs.toml -j 4 --record``). Its timing audit of
the slow and fast corners, which serves the checks ``clocks``, ``sdc``,
``constrained`` and ``exceptions``, had not ended after two hours, a third of the way through its pass over the
2,667 ports, and the run was stopped there, 3 h 8 min after its start, so it
gave no verdict and wrote no ``runs/signoff.csv``. Timing, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

The pending list at the start of the run still had a row for every layout
check, from before the layout existed. A row whose check passes makes that
check fail ("nothing fails under the pending row"), so in the table a check
counts as met where that row was its only failing item; those rows were
removed after the run. Every other failure is listed below and stands in the
pending list.

.. list-table:: Checks of the run on ``0fff036``
   :header-rows: 1

   * - check
     - result
     - figure or failing item
   * - lock, size, design, bench, coverage, mutants
     - met
     - 12 bench runs; 99.6% of lines, 99.1% of branches
   * - gatesim
     - met
     - the bench on the synthesized and the final netlist
   * - equiv
     - met
     - final netlist against the synthesized one, with ``scan_en`` and ``scan_mode`` at 0
   * - placement, macros, grid, antenna
     - met
     - the kit has no antenna rules
   * - routing
     - met
     - no marker, open or short
   * - lvs
     - met
     - metal and vias traced to every pin; SRAMs as LEF black boxes
   * - drc
     - open
     - 115 markers of V1.S.3 in 93 of 462 windows; 53,121 markers of 15 rules that stock blocks also break, not judged
   * - slack, corners, parasitics
     - met
     - setup and hold in every mode at the slow, typical and fast corners
   * - power, ir
     - met
     - 208 mW; static drop 2.60% on VDD and 2.56% on VSS against 3%
   * - electrical
     - open
     - 593 ports reach logic with no buffer
   * - structure
     - open
     - 39 constant outputs and 7 unread inputs, not yet listed at the run
   * - crossings
     - open
     - 7,518 unlisted crossings in fast and slow, 7 in shift, not yet listed at the run
   * - rtl
     - open, tool
     - the check's RTL reader stops on the register arrays (``$mem_v2``)
   * - clocks, sdc, constrained, exceptions, goals, record
     - not reported
     - the run was stopped in its timing audit

The smallest slack among the paths of each mode's timing reports (24 paths
for each mode and corner, the worst of each path group), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - fast, slow
     - 5.4
     - 118.4
     - 175.3
     - 23.0
     - 16.6
     - 6.9
   * - shift
     - 213.9
     - 341.7
     - 411.0
     - 23.0
     - 16.6
     - 6.9

The flow's own extracted timing of the same database gave 3.9 ps of setup
and 7.7 ps of hold at worst.

A second whole run on ``0fff036``, with signoff 1.6d and a patience of 6
(``e5f9719``, 05:09 to 07:03), was stopped to make way for the run of
``1a29d1a``, with its timing audit of the fast and slow modes 16% and 29%
through its first pass. Up to then it had reported the same results as the
first, and ``slack``, ``corners``, ``parasitics``, ``routing``, ``ir``,
``macros``, ``power`` and ``gatesim`` met; ``electrical`` (port buffers),
``structure``, ``crossings`` and ``rtl`` were open as below.

Findings
--------

The structure and crossing entries were then written into the sign-off
configuration from the run's drafts, and the two checks were run again on the
same database (``--only crossings`` and ``--only structure``). Structure then
passed 6 of 7 items and crossings 22 of 25, the misses being the first three
items below. Four items cannot be listed, because the design breaks them:

- The APB update requests reach their synchronizers' first stages through a
  decode of the handshake state (``core_state``, ``dfi_state`` in
  ``nk_apb``). The encoding does not glitch, but the request must be a flop
  of its own for the synchronizer scheme.
- The test mux of each reset synchronizer (``nk_reset_sync``) is synthesized
  into gates with a redundant term, through which ``core_rst_n`` reaches 6,271
  core flops and ``apb_rst_n`` 436 APB flops in the functional modes. The mux
  must be a kit cell, as the clock muxes are.
- ``dfi0_lp_ctrl_ack`` and ``dfi1_lp_ctrl_ack`` are never read, and the
  interface does not say that the controller ignores them.
- ``dfi_rst_n`` releases the DFI clock mux select without a synchronizer. It
  is listed as static, since the rate controller pulses the switch only while
  no DFI group is in reset, which the check takes on its reason alone.

The DRC markers come from the router's M1 to M2 vias. The router's own check
does not have the rule, so it left them; the next pass needs the rule in the
router or a fix on the routed database.
