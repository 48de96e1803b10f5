Read throughput model
=====================

``model/throughput.py`` estimates the read hits per core cycle of a
sustained read stream. It simulates both pseudo-channels on the core and
DFI clocks, from the L2 port through the C0 to C3 pipeline, the queues, the
pick, the command FIFO and the DRAM timing to the landing and the L2
response, with refresh every tREFI in each pseudo-channel. It needs only the
Python standard library, and a run takes about a second per depth, mode and
stream.

By default the model follows the scheduler of release 1.1 at ``TQ_DEPTH``
30, which reopens the refreshed banks after REFab. ``--release 1.0`` gives
the scheduler of release 1.0, which opens them on demand, at depth 28.
``--release 1.2`` keeps the scheduler of release 1.1 and adds the
four-activate window at the reset value of TFAW. ``--tfaw`` sets the TFAW
word for any release, and 0 turns the window off.

.. code-block:: sh

   model/throughput.py                                 # release 1.1, TQ_DEPTH 30, fast and slow
   model/throughput.py --release 1.0                   # release 1.0, TQ_DEPTH 28
   model/throughput.py --release 1.2                   # release 1.2, TFAW 0x070D
   model/throughput.py --release 1.2 --tfaw 0x0408     # release 1.2, tFAW 8 fast and 4 slow
   model/throughput.py --sectors 1024,2048,4096        # streams that leave row 0
   model/throughput.py --depths 20-56 --step 4         # a range of depths
   model/throughput.py --no-refresh                    # the refresh-free figure
   model/throughput.py --stats                         # stage times, the rate between refreshes, tRFC end to the first RD
   model/throughput.py --modes fast --dfi-trace > t.log
   model/refresh_trace.py --mode fast --first 1 t.log  # per-REFab cost from a DFI trace

The table goes to standard output. The hits and cycles of each run, and the
figures of ``--stats``, go to standard error. ``--dfi-trace`` prints the DFI
commands in the format of the testbench's ``+dfi_trace``.
``model/refresh_trace.py`` reads either trace and splits the cost of each
REFab into its parts, as the run record "Refresh cost of the sustained read
stream" does. On a testbench log it finds the window from the log's own
lines. On a model trace you give ``--first 1``, the index of the PC0 REFab
that opens the model's window.

Workload
--------

The port offers one read per core cycle in every cycle, all tag-cache hits,
over a loop of sectors that ``--sectors`` sets. With the address map, the
pseudo-channels alternate, each pseudo-channel rotates over its four bank
groups, and 128 sectors of a pseudo-channel share one bank in each group (a
bank set). Every 1,024 sectors take the next row of the same banks.

.. list-table::
   :header-rows: 1

   * - stream
     - rows
     - row changes
   * - 1,024 sectors, the testbench's workload test
     - 0
     - none, so the banks are opened only after a refresh has closed them
   * - 2,048 sectors
     - 0 and 1
     - every bank set changes row each time the stream reaches it
   * - 4,096 sectors
     - 0 to 3
     - as for 2,048

The testbench streams 1,024 sectors unless it is given ``+sectors=N``.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - DRAM timing
     - reset values of FAST_T0 to FAST_REF and SLOW_T0 to SLOW_REF
   * - DFI clock phase
     - first edge 300 ps (fast) and 700 ps (slow) after the core clock's, as in the testbench
   * - ready rule
     - registered, with free entries above the claims of C0 to C3, two for the request at the port, and three
   * - allocation to eligible
     - the request pipeline of the specification: eligible in C4
   * - pick
     - one command per pseudo-channel per core cycle, the oldest row hit, else the oldest ACT or PRE, with the entries of a bank skipped in the cycle after its ACT or PRE
   * - PRE hold
     - no PRE in a cycle that follows one in which any ready entry hit an open row, as the scheduler's single flag for all banks does
   * - read-data credits
     - 64 per pseudo-channel, judged one cycle early, with more than nine free for a data read
   * - command path
     - push register, then the 8-place command FIFO, and the PHY samples a command no sooner than the fourth DFI edge after the first DFI edge that follows the FIFO write
   * - command issue
     - one command per DFI cycle, row or column, in FIFO order
   * - refresh
     - a request every tREFI DFI cycles from each DFI side, seen in the core two core edges later, after which the scheduler puts PREA and REFab into the FIFO in two cycles, marks every bank closed and waits one guard cycle
   * - refresh timing
     - PREA after tRAS and tRTP of every bank, REFab tRP after PREA, no command for tRFC after REFab
   * - reopening, release 1.1
     - the rows open at PREA are kept, an ACT picked in the cycle before included. In the REF's cycle the oldest eligible entry that is not yet issued gives a bank and row, if a read credit is free. From the cycle after the guard cycle the scheduler pushes an ACT to that bank on that row, then one to every other kept bank on the same row in bank order, one per cycle as the push register frees, and picks nothing until the last one is pushed. With no such entry nothing is reopened
   * - reopening, release 1.0
     - none, banks are opened on demand by the pick rule
   * - four-activate window, release 1.2
     - an ACT is sampled no sooner than tFAW DFI cycles after the fourth ACT before it in its pseudo-channel, with tFAW from TFAW (13 fast and 7 slow at reset, ``--tfaw``)
   * - read return
     - data at the core side tRDEN + PHY latency + 2 DFI cycles after the RD, then the read FIFO crossing
   * - PHY latency
     - 8 DFI cycles, as the testbench's DRAM model (``--phy-latency``)
   * - read FIFO crossing
     - 4 core cycles (``--fifo-crossing``)
   * - write-buffer data RAM
     - one access per pseudo-channel per core cycle, the response read ahead of the landing
   * - response
     - one response read per core cycle over both RAMs, the oldest pending entry first, pending 5 core cycles after the landing (``--pending-delay``)
   * - entry free
     - the queue's free count rises 4 core cycles after the response read (``--free-delay``)

The specification leaves open the PHY latency, the read FIFO crossing and
the response unit's own pipeline. The PHY latency is the testbench's. The
read FIFO crossing was calibrated so that the model's mean time from the
DFI RD to the landing (25.8 core cycles fast, 47.7 slow) matches the
testbench's (26.2 and 47.8) on release 1.0. The landing-to-pending and free
delays were read off the testbench's ``+test=workload_fast +seed=1`` run of
release 1.0 with signal prints in a separate build. No other parameter was
fitted, and none was changed for release 1.1 or 1.2.

The DFI sequencer sends the reopening ACTs when tRFC ends, tRRD apart, and
the first RD follows the last ACT because the FIFO is in order. With all 16
banks kept on the oldest entry's row, the first RD goes out 31 DFI cycles
after tRFC's end in fast mode and 16 in slow mode, in the model and in the
testbench alike. The register set of release 1.1 has no tFAW. Release 1.2
adds it, and the reopening then takes longer (section Four-activate window).

Window
------

The figure is the mean over a window that starts at the end of a PC0
REFab's tRFC, after two tREFI of stream, and ends at the end of the tRFC of
the PC0 REFab four tREFI later, as in the testbench's workload test. The
refresh-free figure (``--no-refresh``) is measured over the same length
with refresh turned off. ``--windows`` sets the number of tREFI. With
``--postpone N`` the window is at least N tREFI, so that it holds a whole
burst, and with ``--per-bank`` it is four tREFI from the same start time,
since there is no REFab to mark it.

Results by stream
-----------------

Read hits per core cycle, model estimates, not testbench figures. The
figures come from these commands on the model of this commit:

.. code-block:: sh

   model/throughput.py --release 1.0 --depths 28-30 --step 1 --sectors 1024,2048,4096
   model/throughput.py --depths 29-30 --step 1 --sectors 1024,2048,4096

.. list-table:: Model estimates by stream
   :header-rows: 1

   * - stream, mode
     - release 1.0, depth 28
     - release 1.1, depth 29
     - release 1.1, depth 30
     - release 1.0 rule, depth 30
   * - 1,024 sectors, fast
     - 0.737
     - 0.801
     - 0.830
     - 0.809
   * - 1,024 sectors, slow
     - 0.477
     - 0.497
     - 0.525
     - 0.517
   * - 2,048 sectors, fast
     - 0.640
     - 0.656
     - 0.655
     - 0.664
   * - 2,048 sectors, slow
     - 0.423
     - 0.439
     - 0.450
     - 0.457
   * - 4,096 sectors, fast
     - 0.640
     - 0.656
     - 0.655
     - 0.664
   * - 4,096 sectors, slow
     - 0.423
     - 0.439
     - 0.450
     - 0.457

The last column is the scheduler of release 1.0 with the queue of release
1.1. It separates the gain of the depth from that of the reopening.

The model gives the same figures for the 2,048- and 4,096-sector streams.
Both change row at every bank set, and the pick and the reopening depend
only on whether two rows are equal, never on their values. The testbench
gives them apart by up to 1.4% (section Comparison with the testbench).

On the 1,024-sector stream the reopening gains 0.021 fast and 0.008 slow at
depth 30. On the streams that leave row 0 it loses 0.009 fast and 0.007 slow
against on-demand opening at the same depth. The banks that the stream
passed since it last changed row are kept on the oldest entry's row and
reopened there, but the stream next reaches them on another row, so each
needs a PRE, which waits while any ready entry hits, and a second ACT. In
the model's fast trace of the 2,048-sector stream PC0 sends 64 to 86 PREs
per tREFI with the reopening, more after a REFab that reopened more banks,
and 64 without it. The testbench shows the loss in fast mode (0.6548
against 0.6574 on 2,048 sectors, 0.6495 against 0.6590 on 4,096) but not
clearly in slow mode (0.4581 against 0.4539, 0.4518 against 0.4536).
Release 1.1 is still faster than release 1.0 on every stream, in the model
and in the testbench, because of the depth.
Every stream that leaves row 0 stays below 0.75 in fast mode in both
releases. The target is stated for the workload test's stream.

Comparison with the testbench
-----------------------------

Release 1.1
^^^^^^^^^^^

The testbench figures come from the locked testbench and the RTL of
``dfcc188``, built with ``scripts/run_bench.py --jobs 4`` (at ``2aa065e``,
which changes only the equivalence make include), with ``+period_ns=0.909``.
The 1,024-sector figures are from ``+test=workload_fast +seed=N`` and
``+test=workload_slow +seed=N``. The other streams add ``+sectors=2048`` or
``+sectors=4096``, at seed 1 fast and seed 2 slow. Every run passed.

.. list-table:: Release 1.1, ``TQ_DEPTH`` 30
   :header-rows: 1

   * - figure
     - testbench
     - model (estimate)
     - model against testbench
   * - fast, 1,024 sectors, seed 1
     - 0.8345
     - 0.830
     - -0.5%
   * - fast, 1,024 sectors, seeds 1 to 5
     - 0.8181 to 0.8421, mean 0.8338
     - 0.830
     - -0.5% against the mean
   * - slow, 1,024 sectors, seed 2
     - 0.5224
     - 0.525
     - +0.5%
   * - slow, 1,024 sectors, seeds 1 to 5
     - 0.5150 to 0.5333, mean 0.5234
     - 0.525
     - +0.3% against the mean
   * - fast, refresh-free (settled rate between refreshes)
     - 0.9217
     - 0.919 (``--no-refresh``), 0.9169 (trace)
     - -0.3%
   * - slow, settled rate between refreshes
     - 0.5915
     - 0.5977 (trace)
     - +1.0%
   * - fast, 2,048 / 4,096 sectors
     - 0.6548 / 0.6495
     - 0.655 / 0.655
     - 0.0% / +0.8%
   * - slow, 2,048 / 4,096 sectors
     - 0.4581 / 0.4518
     - 0.450 / 0.450
     - -1.8% / -0.4%

The settled rates come from ``model/refresh_trace.py`` on the testbench's
traces (``+dfi_trace``, seed 1 fast and seed 2 slow) and on the model's own.
The model is within 2% of the testbench in every row. Its per-REFab parts
match the testbench's to the core cycle where both pseudo-channels
reopened: 18 core cycles for PREA and tRP, 308 for tRFC, 43 for the
reopening ACTs and tRCD, and 5 (model) or 6 (testbench) for the rest of the
interval.

Release 1.0
^^^^^^^^^^^

The 1,024-sector figures at depth 28 come from the testbench of ``6e097eb``
with the RTL of ``cba3eb3``, which is the RTL of release 1.0, and a copy of
``87d18e3`` gave the same 0.7428 and 0.4746. The other
figures come from the testbench and RTL of ``87d18e3`` (the same RTL),
built from a copy outside the repository, at depth 30 with only the default
of ``TQ_DEPTH`` changed in the copy. Fast runs are at seed 1 and slow runs
at seed 2.

.. list-table:: Release 1.0 scheduler
   :header-rows: 1

   * - figure
     - testbench
     - model (estimate)
     - model against testbench
   * - depth 28, fast / slow, 1,024 sectors
     - 0.7428 / 0.4746
     - 0.737 / 0.477
     - -0.8% / +0.5%
   * - depth 28, fast / slow, refresh-free
     - 0.838 / 0.543
     - 0.837 / 0.545
     - -0.1% / +0.4%
   * - depth 28, fast, 2,048 / 4,096 sectors
     - 0.6269 / 0.6315
     - 0.640 / 0.640
     - +2.1% / +1.3%
   * - depth 28, slow, 2,048 / 4,096 sectors
     - 0.4342 / 0.4332
     - 0.423 / 0.423
     - -2.6% / -2.4%
   * - depth 30, fast / slow, 1,024 sectors
     - 0.7957 / 0.5141
     - 0.809 / 0.517
     - +1.7% / +0.6%
   * - depth 30, fast, 2,048 / 4,096 sectors
     - 0.6574 / 0.6590
     - 0.664 / 0.664
     - +1.0% / +0.8%
   * - depth 30, slow, 2,048 / 4,096 sectors
     - 0.4539 / 0.4536
     - 0.457 / 0.457
     - +0.7% / +0.7%

At depth 28 the model is off by more than 2% on the streams that leave row
0, 2.1% high in fast mode on 2,048 sectors and 2.4% to 2.6% low in slow
mode. The traces of the 2,048-sector runs put the difference in the
settled rate between refreshes, where the stream changes rows, and not in
the cost of a REFab. The settled rate is 0.687 hits per core cycle in the
model against 0.663 in the testbench in fast mode, and 0.441 against 0.464
in slow mode. At depth 30 with the reopening the two agree (0.702 against
0.705 fast). Why the row changes cost them differently at depth 28 was not
traced, so the model's figures for those streams at depth 28 are rough
estimates.

The testbench at depth 30 without reopening explains why the model came
out 1.7% high there in fast mode. In the testbench's trace the stream
settles at 0.634 RD per DFI cycle in each pseudo-channel after three of the
four REFabs, as the model does. After the fourth, the one at DFI cycle
16065, it runs at 0.573 for the rest of the tREFI, and that REFab costs 784
core cycles. The other three REFabs of that run cost 499 to 530 core
cycles. The model never enters that slower pattern, which the release 1.1
testbench shows once too (section Findings).

Results by depth
----------------

1,024-sector stream, model estimates. The commands are
``model/throughput.py --release 1.0 --depths 20-56 --step 4``, the same
without ``--release 1.0``, and the same with ``--no-refresh``, each also
run at depths 29, 30 and 31.

.. list-table::
   :header-rows: 1

   * - ``TQ_DEPTH``
     - fast, refresh-free
     - fast, release 1.0 rule
     - fast, release 1.1 rule
     - slow, refresh-free
     - slow, release 1.0 rule
     - slow, release 1.1 rule
   * - 20
     - 0.535
     - 0.469
     - 0.470
     - 0.341
     - 0.306
     - 0.306
   * - 24
     - 0.673
     - 0.595
     - 0.600
     - 0.441
     - 0.392
     - 0.391
   * - 28
     - 0.837
     - 0.737
     - 0.757
     - 0.545
     - 0.477
     - 0.482
   * - 29
     - 0.877
     - 0.774
     - 0.801
     - 0.571
     - 0.497
     - 0.497
   * - 30
     - 0.919
     - 0.809
     - 0.830
     - 0.593
     - 0.517
     - 0.525
   * - 31
     - 0.960
     - 0.845
     - 0.876
     - 0.623
     - 0.536
     - 0.546
   * - 32
     - 1.000
     - 0.880
     - 0.912
     - 0.637
     - 0.552
     - 0.552
   * - 36
     - 1.000
     - 0.886
     - 0.914
     - 0.727
     - 0.622
     - 0.643
   * - 40
     - 1.000
     - 0.897
     - 0.916
     - 0.727
     - 0.601
     - 0.664
   * - 48
     - 1.000
     - 0.911
     - 0.919
     - 0.727
     - 0.568
     - 0.664
   * - 56
     - 1.000
     - 0.922
     - 0.924
     - 0.727
     - 0.536
     - 0.664

Up to ``TQ_DEPTH`` 31 the refresh-free figure is set by the queue. The ready
rule keeps eight to ten entries of each queue free for the requests in C0 to
C3, and an entry lives about 44 core cycles in fast mode and 72 in slow
mode, most of it the DRAM and PHY read latency, so the 18 or so entries in
use carry 0.42 hits per core cycle in each queue at depth 28. From 32 on the
port's one request per core cycle is the limit in fast mode. In slow mode
the sequencer's one command per DFI cycle caps the figure at 2 x 0.909 /
2.5 = 0.727 from 36 on.

With the release 1.0 rule the slow sustained figure falls beyond depth 36.
After a refresh the pick serves every row hit of the first bank set before
it opens the next one, and a deeper queue holds more of them, so the next
set's ACT comes later. The reopening removes this wherever it takes place.

The release 1.1 rule gains nothing in slow mode at depths 29 and 32. At
depth 29 the model's trace shows that at every REFab of the window one of
the two pseudo-channels had no entry waiting in the REF's cycle and
reopened nothing (section Findings). The port is held for both
pseudo-channels when either queue is full, so the stream runs at the pace of
the one that opens its banks on demand. At depth 32 the mean number of ACTs
before the first RD is the same, 8.5, and the run was not traced further.

Candidate changes
-----------------

Estimates at ``TQ_DEPTH`` 30 on the 1,024-sector stream, each with the
scheduler of either release (``--release 1.0`` or the default). None of
these options is in the RTL.

.. list-table:: Options, estimates at ``TQ_DEPTH`` 30
   :header-rows: 1

   * - option
     - change
     - fast, 1.0 rule
     - slow, 1.0 rule
     - fast, 1.1 rule
     - slow, 1.1 rule
   * - none
     - release behaviour
     - 0.809
     - 0.517
     - 0.830
     - 0.525
   * - ``--reopen-idle``
     - with no entry waiting in the REF's cycle, reopen every kept bank on its own row in bank order
     -
     -
     - 0.837
     - 0.545
   * - ``--late-stop 8``
     - keep picking row hits for 8 core cycles after the refresh request
     - 0.810
     - 0.517
     - 0.823
     - 0.518
   * - ``--stagger``
     - PC1's refresh half a tREFI after PC0's
     - 0.701
     - 0.439
     - 0.751
     - 0.481
   * - ``--per-bank``
     - REFpb every tREFI/16 to the idle bank that the stream left last, PRE first and REFpb after tRP, tRFCpb 140 ns (``--trfc-pb``), with the 1.1 rule the bank opened again on its row after tRFCpb
     - 0.859
     - 0.556
     - 0.895
     - 0.581
   * - ``--postpone 8``
     - REFab in bursts of eight every 8 tREFI, window of 8 tREFI
     - 0.845
     - 0.546
     - 0.852
     - 0.553
   * - ``--bypass``
     - a landing with no response read in its cycle is answered from its data
     - 0.846
     - 0.530
     - 0.877
     - 0.536
   * - ``--wb-banks 2``
     - two write-buffer data RAM banks per pseudo-channel, by entry parity
     - 0.808
     - 0.519
     - 0.834
     - 0.525
   * - ``--wb-ports 2``
     - a read port of its own for the response
     - 0.811
     - 0.519
     - 0.833
     - 0.533

The per-bank rows rest on assumptions that the specification does not
cover: HBM3's REFpb, a tRFCpb of 140 ns (half of the register set's tRFC),
and a free choice of the bank within each round of 16. The postponed rows
assume that the DRAM allows eight REFab to be postponed.

A later stop of picking costs the release 1.1 rule 0.007 fast, because the
scheduler then issues the waiting entries before PREA, and more REFabs find
none left to start the reopening (6 of 8 reopen, against 7 of 8). Staggering makes things worse, because the stream
alternates between the pseudo-channels: a refresh in either one fills that
queue, the ready rule then holds the port for both, and staggered refreshes
stop the stream twice per tREFI instead of once. The write-buffer port
options change little, since the RAM is not the limit. The bypass gains
because it shortens an entry's life by the response pipeline, which frees
entries earlier.

Findings
--------

The reopening depends on an entry waiting in the REF's cycle. The scheduler
issues every row hit as soon as it is eligible, so in the REF's cycle a
pseudo-channel holds at most the one entry that became eligible after
picking stopped, and often none. Then nothing is reopened and the
banks are opened on demand as in release 1.0. In the testbench's traces of
seeds 1 to 5 this happened at 5 of the 40 pseudo-channel REFabs of the fast
windows and at 20 of the 40 of the slow windows. The model shows it at 1 of
8 in fast mode and 3 of 8 in slow mode. The port is held for both
pseudo-channels when either queue is full, so a REFab at which only one
pseudo-channel reopens nothing costs the stream about 500 core cycles in
fast mode (seed 1), against 373 when both reopen. The seed spread of the
fast figure, 0.8181 to 0.8421, follows the number of such REFabs (none at
seeds 4 and 5, one at seed 1, two at seeds 2 and 3). The ``--reopen-idle`` row
above estimates what reopening the kept banks in that case would give.
Signal prints in a copy of the sources confirmed the cause on the runs of
seeds 1 and 2 fast and seeds 2 and 5 slow. In the REF's cycle of every REFab
after the queues had filled, each scheduler had one ready entry or none,
its read credit was free, and it reopened nothing exactly where it had
none.

After a REFab that reopens nothing, the testbench's stream can fall into a
slower pattern for the rest of the tREFI: 0.573 RD per DFI cycle in each
pseudo-channel instead of 0.633. In release 1.1 this was seen once, at seed
2 fast (DFI cycle 12941), where that REFab cost 803 core cycles and the
figure came out 0.8181. Signal prints in the same copy of the sources
showed the cause. Each queue has one payload RAM, which an allocation's write takes
ahead of the response unit's read. In the slower stretch PC0's response
reads met PC0's allocation writes in one cycle of six and were refused, and
the response unit holds its pick until the read is granted, so responses
and freed entries came at 5 of 6 core cycles. The run record "Refresh cost
of the sustained read stream", section Release 1.1, has the figures. The
model has no payload RAM and does not show the pattern.

On streams that leave row 0 the reopening opens banks on rows that the
stream will not use next (section Results by stream). Release 1.1 is slower
there than the release 1.0 rule at the same depth in fast mode, though
faster than release 1.0 itself. These streams stay below 0.75 in fast mode
in both releases.

Every fast figure of the testbench at seeds 1 to 5 meets 0.75, and every
slow figure meets 0.4.

Four-activate window
--------------------

Release 1.2 adds the four-activate window to the DFI timing unit of each
pseudo-channel. It keeps the last four ACTs, and an ACT waits until the
fourth ACT before it is tFAW DFI cycles old. The TFAW register (0x034)
holds tFAW for fast mode in [7:0] and for slow mode in [15:8], 13 and 7 DFI
cycles at reset. The model applies the same rule when the PHY samples an
ACT, and the cost of the window comes out of the simulated DFI timing.

Reopening
^^^^^^^^^

After REFab the DFI sequencer sends up to 16 reopening ACTs back to back.
ACT k, counted from 0, can go no sooner than tRRD after ACT k - 1 and tFAW
after ACT k - 4. tRFC is far longer than tFAW, so the window is empty when
the first ACT goes out. With tRRD r and tFAW w, ACT k then goes at

.. code-block:: text

   t(k) = max(r k, w floor(k/4) + r (k mod 4))

DFI cycles after the first. The window binds when w is more than 4r, and
the last of 16 ACTs then goes at 3w + 3r instead of 15r. The first RD
follows the last ACT in the next DFI cycle, because the command FIFO is in
order. With tFAW at most 4 tRRD (``--tfaw 0x0408`` at the reset tRRD) the
model gives exactly the hits and cycles of tFAW 0.

.. list-table:: Reopening of 16 banks at the reset values, DFI cycles
   :header-rows: 1

   * - mode
     - tRRD
     - tFAW
     - last ACT, no window
     - last ACT, with the window
     - tRFC end to the first RD, release 1.1
     - tRFC end to the first RD, release 1.2
   * - fast
     - 2
     - 13
     - 30
     - 45
     - 31
     - 46
   * - slow
     - 1
     - 7
     - 15
     - 24
     - 16
     - 25

The model and the testbench both give 46 and 25 at every reopening of 16
banks. The 15 extra DFI cycles in fast mode are 20.6 core cycles, and the
9 in slow mode are 24.8. In the parts of ``model/refresh_trace.py`` the
reopening takes 63 core cycles of a fast REFab instead of 43, and a REFab
at which both pseudo-channels reopen costs the fast stream 389 to 400 core
cycles in the model and 388 to 403 in the testbench. Without the window it
cost 370 to 376 in the model and 373 to 379 in the testbench of release
1.1.

The window holds no other ACT of the workload stream, because banks are
opened on demand one bank set of four at a time. ``--stats`` counts the
ACTs that the window alone held, 24 fast and 12 slow in the window, three
in every reopening of 16 and none elsewhere. In the ten testbench traces of
release 1.2 every on-demand ACT went out at least 37 DFI cycles (fast) or
28 (slow) after the fourth ACT before it. The streams that leave row 0 open
a bank at every row change, and there too the model's window held none.
On 2,048 and 4,096 sectors the model gives 0.654 fast and 0.448 slow,
against 0.655 and 0.450 at tFAW 0.

Estimates
^^^^^^^^^

The model's figures come from these commands on the model of this commit:

.. code-block:: sh

   model/throughput.py --release 1.2 --stats
   model/throughput.py --release 1.2 --tfaw 0
   model/throughput.py --release 1.2 --sectors 2048,4096 --stats
   model/throughput.py --release 1.2 --tfaw 0x0408
   model/throughput.py --release 1.2 --modes fast --dfi-trace > t.log
   model/refresh_trace.py --mode fast --first 1 t.log

.. code-block:: text

   # release 1.2, TFAW 0x070d
   # fast: allocated to picked 4.9, picked to read 8.3, read to landed 25.9, landed to answered 5.1, allocation to free 48.1 core cycles
   # fast: 0.9015 RD per core cycle between refreshes
   # fast: tRFC end to the first RD 46.0 DFI cycles, 16.0 ACTs before it, 8 REFabs
   # fast: tRRD 2, tFAW 13: 16 ACTs back to back span 45 DFI cycles, 24 reopening ACTs and 0 others held by tFAW in the window
   # depth 30 fast 1024 sectors: 14301 hits in 17161 core cycles
   # slow: allocated to picked 7.6, picked to read 15.8, read to landed 48.0, landed to answered 5.0, allocation to free 80.5 core cycles
   # slow: 0.5595 RD per core cycle between refreshes
   # slow: tRFC end to the first RD 15.5 DFI cycles, 8.5 ACTs before it, 8 REFabs
   # slow: tRRD 1, tFAW 7: 16 ACTs back to back span 24 DFI cycles, 12 reopening ACTs and 0 others held by tFAW in the window
   # depth 30 slow 1024 sectors: 8875 hits in 17162 core cycles
   TQ_DEPTH  fast/1024   slow/1024
         30  0.833       0.517

At tFAW 0 the model gives 0.830 fast and 0.525 slow, from 14,246 and 9,012
hits in 17,162 core cycles. These are exactly the hits and cycles of
release 1.1 (``model/throughput.py``), and every depth from 28 to 31 on the
1,024-, 2,048- and 4,096-sector streams and the fast DFI trace also came
out the same.

The testbench figures are those of the run record "Sustained read hits
over whole refresh intervals", section Release 1.2. They come from the
locked testbench on a copy of the RTL of ``e87d70c`` with the release 1.2
patch (``eco/rtl.patch``), built by ``scripts/run_bench.py --rtl``.

.. list-table:: Release 1.2, TFAW at reset, ``TQ_DEPTH`` 30, 1,024 sectors
   :header-rows: 1

   * - figure
     - testbench
     - model (estimate)
     - model against testbench
   * - fast, seed 1
     - 0.8177
     - 0.833
     - +1.9%
   * - fast, seeds 1 to 5
     - 0.8115 to 0.8378, mean 0.8256
     - 0.833
     - +0.9% against the mean
   * - slow, seed 2
     - 0.5259
     - 0.517
     - -1.7%
   * - slow, seeds 1 to 5
     - 0.5258 to 0.5314, mean 0.5280
     - 0.517
     - -2.1% against the mean
   * - fast / slow, release 1.1 (tFAW 0 in the model)
     - mean 0.8338 / 0.5234
     - 0.830 / 0.525
     - -0.5% / +0.3% against the mean

These figures are estimates and rest on the model. Against release 1.1 the
model gives a higher figure in fast mode and a lower one in slow mode, and
the means of the testbench move the other way. The cost of the window
itself is small next to the effect of which REFabs find an entry waiting in
the REF's cycle and reopen (section Findings). At tFAW 0, PC1 reopened
nothing at the first REFab of the model's fast window, and that REFab cost
502 core cycles. At the reset value all four REFabs reopened in both
pseudo-channels. In slow mode one pseudo-channel reopened nothing at all
four REFabs at the reset value, and at three of the four at tFAW 0. For the same
reason the fast figure moves between 0.823 and 0.835, with no trend, over
tFAW 9 to 16 (``model/throughput.py --release 1.2 --modes fast --tfaw N``).
The per-REFab costs come from ``model/refresh_trace.py`` on the model's
traces at either TFAW, in both modes, and on the testbench's ``+dfi_trace``
logs.

The parts give a steadier estimate of the cost of the window. When every
REFab reopens in both pseudo-channels, the model's fast stream loses 29.0
hits per pseudo-channel in the reopening instead of 19.5, about 19 hits per
REFab, or 0.0044 of the figure over a window of four REFabs. In slow mode
the 9 extra DFI cycles at the settled 0.82 RD per DFI cycle lose about 15
hits per REFab, or 0.0034 of the figure. In the testbench every fast REFab
reopened at seeds 2 and 4 of release 1.2, whose figures (0.8370 and 0.8378)
are on average 0.0044 below those of seeds 4 and 5 of release 1.1 (0.8421
and 0.8414), where every REFab reopened too.

The fast seeds of the testbench spread further than the model can show. At
seeds 1 and 3 a REFab at which both pseudo-channels reopened was followed
by the slower pattern of section Findings, 0.573 RD per DFI cycle in each
pseudo-channel for one tREFI, and cost 761 and 762 core cycles. The model
has no payload RAM and does not enter that pattern. In slow mode 12 of the
40 pseudo-channel REFabs in the windows of the testbench reopened nothing,
against 20 in release 1.1, which raised the slow mean. Why the window
changes which REFabs find a waiting entry was not traced.

What is left out
----------------

The model leaves out the queues' payload RAMs and the response unit's own
pick, which alternates between the pseudo-channels and rotates over the
entries of each. It answers the oldest pending entry of both instead. It
also leaves out writes, misses, AXI4, probes, hazards, the PHY update
and rate-change handshakes, and tWTR, tRTW and tWR, which a read stream
does not meet. The rate controller's hold and the drops of the DFI side's
ready, which clear the reopening, are not modelled. The skid place of the
L2 port is not modelled, since C1 does not hold in a warm stream. It was
compared with the testbench only on the workload test at 1,024, 2,048 and
4,096 sectors. None of the candidate options was compared, because none is
in the RTL.
