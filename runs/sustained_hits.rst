Sustained read hits over whole refresh intervals
================================================

Release 1.0 reported 0.8262 read hits per core cycle in fast mode
(``+test=workload_fast +seed=1``) against the target of 0.75. The run
measured 1,792 hits in 2,169 core cycles (about 2.0 us), less than one
refresh interval (tREFI is 3.9 us), and no REFab fell inside that window.
A stream that goes on pays for every refresh, so the figure was too high.
The RTL and the testbench of the release (``26344d0``) are the same as those
of ``cba3eb3``, on which the runs below were made.

Old window
----------

The bench of ``cba3eb3`` takes ``+passes=N`` for a longer stream, with the
window still set by response counts. The four runs were repeated here with
the binary built from ``cba3eb3``, and gave exactly these figures:

.. list-table:: Old window, ``cba3eb3``
   :header-rows: 1

   * - plusargs
     - window
     - REFab per pseudo-channel in the run
     - figure
   * - ``+test=workload_fast +seed=1``
     - 1,792 hits in 2,169 cycles
     - 3
     - 0.8262
   * - ``+test=workload_fast +seed=1 +passes=8``
     - 7,936 hits in 10,499 cycles
     - 5
     - 0.7559
   * - ``+test=workload_fast +seed=1 +passes=16``
     - 16,128 hits in 21,728 cycles
     - 8
     - 0.7423
   * - ``+test=workload_slow +seed=2 +passes=8``
     - 7,936 hits in 16,818 cycles
     - 7
     - 0.4719

The released slow figure, 0.4569, came from a window of 3,922 core cycles
(0.91 tREFI) that held one REFab of each pseudo-channel (PC0 at 9,108 ns, as
``+dfi_trace`` shows), so it was too low for the same reason.

New window
----------

``test_workload`` now streams until a window of four whole refresh intervals
has closed, and prints the figure over that window only. The window opens at
the end of tRFC after the first PC0 REFab that follows the first cycle in
which the port holds a request back, and closes at the same point of the
fourth PC0 REFab after it. The test plan, section "Sustained read window",
gives the rules and the numbers at the reset values. The runs do not write
FAST_REF or SLOW_REF. The warm-up is unchanged, and the stream stops when
the window closes. The ``+passes`` plusarg is gone.

From the fast run on ``26b56bc``:

.. code-block:: text

   [6.2 us] queue full, 2 PC0 REFabs so far
   [24.4 us] sustained window: core cycles 9528 to 26691, 17163 cycles, 4.000 tREFI of 3120 DFI cycles
   [24.4 us] sustained window: 4 REFabs in PC0 and 4 in PC1, 12749 hits, 46 and 45 outstanding
   refresh-free rate between REFabs: 0.8037 RD per core cycle, 12749 RD in 15863 core cycles
   FIGURE hits_per_cycle_fast 0.7428

.. list-table:: New window, ``26b56bc``, ``+period_ns=0.909``
   :header-rows: 1

   * - item
     - ``+test=workload_fast +seed=1``
     - ``+test=workload_slow +seed=2``
   * - window, core cycles
     - 9,528 to 26,691
     - 10,329 to 27,463
   * - length
     - 17,163 core cycles, 4.000 tREFI
     - 17,134 core cycles, 3.994 tREFI
   * - REFabs inside, PC0 and PC1
     - 4 and 4
     - 4 and 4
   * - hits
     - 12,749
     - 8,131
   * - L2 requests outstanding at the start and end
     - 46 and 45
     - 46 and 45
   * - sustained figure
     - 0.7428
     - 0.4746
   * - refresh-free rate between REFabs
     - 0.8037
     - 0.5135

The fast figure, 0.7428, is below the target of 0.75. The slow figure,
0.4746, meets the target of 0.4. The fast figure agrees with the longest
run of the old bench (0.7423 over 8 REFabs).

The fast window covers 4.000 tREFI and the slow one 3.994. The window is
timed from PC0's REFabs, and a REFab waits a varying time for its banks to
close, so four intervals of the slow run summed to 15,575 ns against 15,600.

PC1's REFabs were counted the same way, by the cycle in which the PHY
samples them, and 4 fell inside each window. PC1 refreshes within a few DFI
cycles of PC0 (``+dfi_trace`` of the same runs). In fast mode its REFab came
1.25 ns after PC0's at the opening REFab and 1.25 ns before it at the
closing one. In slow mode it came 12.5 ns and 2.5 ns after. PC1's own four
intervals between those REFabs are therefore shorter than the window by
2.5 ns in fast mode and by 10 ns (11 core cycles of 17,134) in slow mode.

Cost of a refresh
-----------------

No RD is sent from the PREA of a refresh to the end of its tRFC. That span is
325 core cycles in fast mode (12 DFI cycles from PREA to REFab and 224 of
tRFC), which is the difference between the window and the refresh-free
spans, (17,163 - 15,863) / 4. Between refreshes the stream ran at 0.8037 RD
per core cycle, below the 0.8262 of the old window, while rows reopened and
the queues refilled. Against 0.8262, each REFab costs the fast stream
(17,163 - 12,749 / 0.8262) / 4 = 433 core cycles. The run record "Refresh
cost of the sustained read stream" splits that cost into its parts from the
DFI trace. It measures against the rate that the stream settles at once
every bank is open again, 0.838, and so finds 497 core cycles per REFab.

Other seeds
-----------

The seed moves the bench's random choices, such as the AXI4 latency of the
warm-up's fills, so the figures were also taken at four
more seeds of each mode, with the bench of ``db5fcd8`` (the same as that of
``1c4f6a8``). Every fast figure is below 0.75, and every slow figure meets
0.4.

.. list-table:: Sustained figures by seed, ``db5fcd8``
   :header-rows: 1

   * - seed
     - ``workload_fast``
     - ``workload_slow``
   * - 1
     - 0.7428
     - 0.4746
   * - 2
     - 0.7426
     - 0.4746
   * - 3
     - 0.7405
     - 0.4754
   * - 4
     - 0.7465
     - 0.4767
   * - 5
     - 0.7426
     - 0.4775

Failure of the window
---------------------

The run fails with an error and prints no figure when the window cannot be
formed. This was seen on three bad inputs, none of which is a committed run:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``+test=workload_fast +seed=1 +timeout_us=20`` on ``26b56bc``
     - ``no sustained window by 17.0 us: queue full, 3 of 5 PC0 tRFC ends seen``, then ``BENCH FAIL: 1 errors``
   * - a copy of the RTL outside the repository with ``refresh_running`` in ``nk_dfi_sequencer`` tied low, the bench of ``6e097eb``, ``+test=workload_fast +seed=1``
     - the DRAM models report ``REFab missing for more than two tREFI`` six times, then ``no sustained window by 29.1 us: queue full, 0 of 5 PC0 tRFC ends seen`` and ``BENCH FAIL: 7 errors``
   * - a copy of the bench of ``26b56bc`` outside the repository whose stream leaves three idle cycles after every 5,000 requests, ``+test=workload_fast +seed=1``
     - ``no sustained window: stream not offered in 6 of its core cycles``, then ``BENCH FAIL: 1 errors``

With ``+timeout_us=12`` (bench of ``6e097eb``) the window failed at 9.0 us
with 1 of 5 tRFC ends seen. The rule that both pseudo-channels have four REFabs in the window was
not seen to fail, because no input moved PC1's refreshes away from PC0's.

Simulation time
---------------

Each of the twelve runs was timed alone, one after the other, three times
with each binary built by ``scripts/run_bench.py``, on a machine shared with
other work (load average 3 to 8). The table gives the median wall time of
each run.

.. list-table:: Seconds of simulation per run, ``scripts/run_bench.py`` build
   :header-rows: 1

   * - run
     - ``cba3eb3``
     - ``26b56bc``
   * - ``workload_fast``
     - 2.82
     - 7.50
   * - ``workload_slow``
     - 4.02
     - 7.57
   * - ``random_mixed``
     - 2.87
     - 3.47
   * - ``same_address``
     - 2.05
     - 2.09
   * - ``core_reset``
     - 2.22
     - 2.32
   * - ``dfi_reset``
     - 6.61
     - 6.78
   * - ``apb_reset``
     - 2.43
     - 2.40
   * - ``rate_switch``
     - 4.71
     - 5.02
   * - ``stall_errors``
     - 3.41
     - 3.53
   * - ``soak``
     - 7.19
     - 6.49
   * - ``init_range``
     - 2.34
     - 2.30
   * - ``replay_pressure``
     - 5.75
     - 5.16
   * - all twelve
     - 46.4
     - 54.6

The ten runs that did not change take about 39.6 s together with either
binary, and the two workload runs went from 6.8 s to 15.1 s. The workload
runs now end at 27 us (fast) and 29 us (slow) of simulated time, against
12 us and 16 us before. The window itself is 15.6 us, and the stream waits
about 2.5 us after the warm-up for the REFab that opens it. A last pass of
``scripts/run_bench.py --jobs 1`` on ``26b56bc`` took 52.0 s in all
(workload runs 6.9 s and 7.0 s) and printed that the runs take more than
the 40 s that the sign-off allows. They took more before this change too.

The sign-off's own build runs faster. Its ``bench`` check, run twice on each
commit with ``--only design,bench -j 4``, passed every time and gave these
totals (``rtl_simulation_s`` in its report, and the simulator's wall time
of each run):

.. list-table:: Sign-off ``bench`` check
   :header-rows: 1

   * - commit
     - all twelve runs
     - ``workload_fast`` and ``workload_slow``
     - the other ten runs
   * - ``cba3eb3``
     - 38.9 s and 34.6 s
     - 3.0 + 3.5 s and 2.1 + 3.0 s
     - 32.4 s and 29.5 s
   * - ``26b56bc``
     - 38.8 s and 39.0 s
     - 5.2 + 4.8 s and 5.2 + 4.8 s
     - 28.8 s and 29.1 s

On the sign-off's measure the twelve runs stay under 40 s, but by about
1 s, which is less than the spread between two passes on this machine. No
other run was shortened to make room.

Release 1.1
-----------

Release 1.1 reopens the refreshed banks after REFab and sets ``TQ_DEPTH``
to 30 (``dfcc188``). The figures below come from the locked testbench and
the RTL of ``dfcc188``, built by ``scripts/run_bench.py --build
build/bench --jobs 4`` at ``2aa065e``, which changes only the equivalence
make include. Each run had ``+test=workload_fast +seed=N`` or
``+test=workload_slow +seed=N`` and the script's ``+period_ns=0.909``. All
ten runs passed. The release 1.0 figures are those of section Other seeds.

.. list-table:: Sustained figures by seed, release 1.0 and release 1.1
   :header-rows: 1

   * - seed
     - fast, 1.0 (``db5fcd8``)
     - fast, 1.1 (``dfcc188``)
     - slow, 1.0 (``db5fcd8``)
     - slow, 1.1 (``dfcc188``)
   * - 1
     - 0.7428
     - 0.8345
     - 0.4746
     - 0.5289
   * - 2
     - 0.7426
     - 0.8181
     - 0.4746
     - 0.5224
   * - 3
     - 0.7405
     - 0.8330
     - 0.4754
     - 0.5173
   * - 4
     - 0.7465
     - 0.8421
     - 0.4767
     - 0.5333
   * - 5
     - 0.7426
     - 0.8414
     - 0.4775
     - 0.5150

Every fast figure meets 0.75 and every slow figure meets 0.4. The sign-off
takes seed 1 fast and seed 2 slow, 0.8345 and 0.5224.

The seeds spread far more than in release 1.0, 0.8181 to 0.8421 fast and
0.5150 to 0.5333 slow, against 0.7405 to 0.7465 and 0.4746 to 0.4775. A
REFab reopens the banks only if an entry waits in the cycle of the REF, and
the traces of these runs (``+dfi_trace``) show that this failed at 5 of the
40 pseudo-channel REFabs of the fast windows and at 20 of the 40 of the
slow ones. The fast figure falls with the number of such REFabs: none at
seeds 4 and 5, one at seed 1, two at seeds 2 and 3. At seed 2 the stream
also ran at a slower settled rate for one tREFI after one of them. The run
record "Refresh cost of the sustained read stream", section Release 1.1,
has the accounting.

The window is unchanged. Every run had 4 REFabs of PC0 and 4 of PC1 inside
it, and the fast window was 17,159 core cycles at seed 1 against 17,163 in
release 1.0.

Run times
^^^^^^^^^

The ten runs were timed twice with ``scripts/run_bench.py`` on a machine
shared with other work (load average 2 to 9), and gave the same figures
both times.

.. list-table:: Seconds of simulation per run, release 1.1
   :header-rows: 1

   * - pass
     - each ``workload_fast``
     - each ``workload_slow``
     - all ten
   * - ``--jobs 4``
     - 6.6 to 6.8
     - 6.7 to 7.3
     - 68.3
   * - ``--jobs 1``
     - 6.7 to 7.1
     - 6.8 to 7.3
     - 69.3

A run with ``+dfi_trace`` took 7.0 to 7.3 s. The twelve runs of
``scripts/run_bench.py --jobs 4`` with its default list all passed, in
52.0 s of simulation, with 6.6 s and 7.0 s for the two workload runs. Release 1.0's workload runs
took 6.9 s and 7.0 s in the last ``--jobs 1`` pass of section Simulation
time, so release 1.1 leaves the run time about the same. The script still
prints that the runs take more than the 40 s that the sign-off allows, as it
did on release 1.0. The sign-off's own ``bench`` check was not run on
release 1.1 here.

Release 1.2
-----------

Release 1.2 adds the four-activate window (tFAW) to the DFI timing unit of
each pseudo-channel. The TFAW register (0x034) resets to 0x070D, 13 DFI
cycles in fast mode and 7 in slow mode, and the runs below do not write it.
The RTL is a copy of ``rtl/`` at ``e87d70c`` with ``eco/rtl.patch``
applied by ``make eco_src``, and the testbench is the locked one of the
same commit. The RTL and testbench of ``e87d70c`` are those of
``dfcc188``, so the release 1.1 figures of section Release 1.1 are the
reference and were not run again. The ten runs were made with:

.. code-block:: sh

   make eco_src
   python3 scripts/run_bench.py --rtl build/nakuru_hcs_eco1/src --build /var/cache/nakuru/bench_eco --jobs 4 \
       --runs "+test=workload_fast +seed=1" "+test=workload_slow +seed=1" \
              "+test=workload_fast +seed=2" "+test=workload_slow +seed=2" \
              "+test=workload_fast +seed=3" "+test=workload_slow +seed=3" \
              "+test=workload_fast +seed=4" "+test=workload_slow +seed=4" \
              "+test=workload_fast +seed=5" "+test=workload_slow +seed=5"

The script adds ``+period_ns=0.909``. All ten runs passed:

.. code-block:: text

   bench: RTL from /work/main/build/nakuru_hcs_eco1/src/rtl
   bench: building in /var/cache/nakuru/bench_eco
   bench: built in 112 s
   bench: test=workload_fast,seed=1        PASS    6.8 s  FIGURE hits_per_cycle_fast 0.8177
   bench: test=workload_slow,seed=1        PASS    7.2 s  FIGURE hits_per_cycle_slow 0.5309
   bench: test=workload_fast,seed=2        PASS    7.1 s  FIGURE hits_per_cycle_fast 0.8370
   bench: test=workload_slow,seed=2        PASS    6.9 s  FIGURE hits_per_cycle_slow 0.5259
   bench: test=workload_fast,seed=3        PASS    6.9 s  FIGURE hits_per_cycle_fast 0.8115
   bench: test=workload_slow,seed=3        PASS    6.9 s  FIGURE hits_per_cycle_slow 0.5258
   bench: test=workload_fast,seed=4        PASS    6.8 s  FIGURE hits_per_cycle_fast 0.8378
   bench: test=workload_slow,seed=4        PASS    6.8 s  FIGURE hits_per_cycle_slow 0.5314
   bench: test=workload_fast,seed=5        PASS    7.0 s  FIGURE hits_per_cycle_fast 0.8238
   bench: test=workload_slow,seed=5        PASS    7.4 s  FIGURE hits_per_cycle_slow 0.5260
   bench: 10 passed, 0 failed, 70.0 s of simulation in all
   bench: the runs take more than the 40 s that the sign-off allows

.. list-table:: Sustained figures by seed, release 1.1 and release 1.2
   :header-rows: 1

   * - seed
     - fast, 1.1 (``dfcc188``)
     - fast, 1.2 (``e87d70c`` with the patch)
     - slow, 1.1 (``dfcc188``)
     - slow, 1.2 (``e87d70c`` with the patch)
   * - 1
     - 0.8345
     - 0.8177
     - 0.5289
     - 0.5309
   * - 2
     - 0.8181
     - 0.8370
     - 0.5224
     - 0.5259
   * - 3
     - 0.8330
     - 0.8115
     - 0.5173
     - 0.5258
   * - 4
     - 0.8421
     - 0.8378
     - 0.5333
     - 0.5314
   * - 5
     - 0.8414
     - 0.8238
     - 0.5150
     - 0.5260
   * - mean
     - 0.8338
     - 0.8256
     - 0.5234
     - 0.5280

Every fast figure meets 0.75 and every slow figure meets 0.4. The fast mean
falls by 0.008 and the slow mean rises by 0.005. The pair that the sign-off
takes, seed 1 fast and seed 2 slow, goes from 0.8345 and 0.5224 to 0.8177 and 0.5259.
Every window held 4 REFabs of PC0 and 4 of PC1 and was 17,161 to 17,165
core cycles long.

The same binary was run again with ``+dfi_trace`` at every seed and mode,
and gave the same ten figures. ``model/refresh_trace.py --mode fast`` (or
``--mode slow``) split the cost of each REFab from these traces. At seed 1
fast it gave:

.. code-block:: text

   PC0: settled 0.6342 RD per DFI cycle, intervals 0.5728 0.6340 0.6344 0.6346
   PC1: settled 0.6343 RD per DFI cycle, intervals 0.5731 0.6342 0.6344 0.6344
   settled 0.9225 hits per core cycle
   REFab of PC0, ACTs before the first RD in PC0 and PC1, on-demand ACTs, PREs, hits lost, core cycles lost
       6704  16 16   0   0   365.7    396
       9824  16 16   0   0   369.4    400
      12945  16 16   0   0   702.1    761
      16064  16 16   0   0   358.7    389
     mean 449.0 hits, 487 core cycles per REFab
   no on-demand ACT, 4 REFabs: part, DFI cycles, hits lost per pseudo-channel, core cycles lost
     PREA and tRP                   15.0     8.5      18
     tRFC                          224.0   142.1     308
     reopening ACTs and tRCD        46.0    29.2      63
     on-demand openings              0.0     0.0       0
     rest of the interval         2835.0    44.7      97
   figure from the parts 0.8178 over 17163 core cycles, printed 0.8177

The window lengthens every reopening of 16 banks. The first RD now goes out
46 DFI cycles after tRFC's end in fast mode and 25 in slow mode, against 31
and 16 in release 1.1, as the throughput model predicts (the document
"Read throughput model", section Four-activate window). A fast REFab at
which both pseudo-channels reopened, with no slower stretch after it, cost
388 to 403 core cycles, against 373 to 379 at seed 1 of release 1.1 (run
record "Refresh cost of the sustained read stream", section Release 1.1).
At seeds 2 and 4 every fast REFab reopened, and those two figures are on
average 0.0044 below seeds 4 and 5 of release 1.1, where every REFab had
reopened too. This is the cost of the window itself.

The larger moves come from the same two causes that spread the seeds of
release 1.1. At seeds 1 and 3 a fast REFab at which both pseudo-channels had
reopened was followed by one tREFI at 0.573 RD per DFI cycle in each
pseudo-channel, and cost 761 and 762 core cycles. In release 1.1 that
pattern followed a REFab that reopened nothing (seed 2). Its cause in
release 1.2 was not traced with signal prints. Nothing was reopened at 5
of the 40 pseudo-channel REFabs of the fast windows (2 at seed 3, 3 at
seed 5), as in release 1.1, and at 12 of the 40 of the slow windows,
against 20. Such a slow REFab cost 538 to 552 core cycles against
382 to 396 for one that reopened in both, so the slow mean rose. Why the
window changes which REFabs find an entry waiting in the REF's cycle was
not traced.

The DRAM model of the testbench does not check tFAW, so the ACT times were
read from the ten traces with a short script that is not part of the
project. No ACT went out less than tFAW after the
fourth ACT before it in its pseudo-channel (the least spacing was 13 DFI
cycles fast and 7 slow). The same reading found 108 spacings under 13 in
a fast trace of the throughput model at tFAW 0. Every on-demand ACT went
out at least 37 DFI cycles (fast) or 28 (slow) after the fourth ACT before
it, so the window held only reopening ACTs.

Each run took 6.8 to 7.4 s of simulation, 70.0 s for the ten with
``--jobs 4``, against 68.3 s for release 1.1.

Not checked
-----------

Gate-level simulation and the mutant check repeat every run, and their time
with the longer workload runs was not measured. Each mode was measured at
one seed only.

For release 1.1, gate-level simulation, the mutant check and the sign-off
were not run here, and the ten runs were not repeated at other depths.

For release 1.2, only the ten workload runs above were made. The other
runs of the testbench, the directed refresh bench, gate-level simulation,
the mutant check and the sign-off were not run on the patched RTL. No run
wrote TFAW, and none was made at another depth or on the streams that leave
row 0. The release 1.1 runs were not repeated, and their figures were taken
from section Release 1.1.
