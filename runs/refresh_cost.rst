Refresh cost of the sustained read stream
=========================================

Release 1.0 reported 0.8262 read hits per core cycle in fast mode, over a
window of 2,169 core cycles with no REFab inside. The workload test now
measures over four tREFI, from the end of a PC0 REFab's tRFC to the end of
the tRFC four intervals later, with the stream offered throughout. On the
RTL of ``cba3eb3`` it gives 0.7428 in fast mode, below the target of 0.75,
and 0.4746 in slow mode. Each REFab costs the stream 497 core cycles in fast
mode and 547 in slow mode. tRFC accounts for 308 of them. Most of the rest
comes from opening the banks again one bank set at a time, as the stream
reaches each set.

Runs
----

All runs use the testbench of ``6e097eb`` (the four-tREFI window) with the
RTL of ``cba3eb3``, built by ``scripts/run_bench.py``, with
``+period_ns=0.909``.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - window
   * - ``+test=workload_fast +seed=1 +dfi_trace``
     - 0.7428
     - 12,749 hits in 17,163 core cycles, 4 REFab in each pseudo-channel
   * - ``+test=workload_slow +seed=2 +dfi_trace``
     - 0.4746
     - 8,131 hits in 17,134 core cycles, 4 REFab in each pseudo-channel

The DFI trace gives every command as the PHY samples it. The time of each
refresh request (the DFI sequencer's interval counter) and the core-side
counts below (port accepts, L2 responses, landings, response reads of the
write buffer, queue free counts, read credits) were taken from a separate
build of the same sources with signal prints added, outside the
repository. That build gave the same figures. None of it is committed.

Accounting per REFab
--------------------

Each refresh was followed from its request to the next request, one tREFI.
In each part, the hits lost are the RDs that the pseudo-channel would have
sent at its refresh-free rate less the RDs that it sent. The rate, 0.5777
RD per DFI cycle fast and 0.7476 slow in each pseudo-channel, was measured
from the trace in the stretches after every bank had been opened again. The
last column converts the hits lost into core cycles of stream at that rate
(0.4201 and 0.2719 hits per core cycle in each pseudo-channel). The figures
are the means of the four refreshes of the window (requests at 8.36, 12.26,
16.16 and 20.06 us fast, 9.05, 12.95, 16.85 and 20.75 us slow).

.. list-table:: Fast mode, ``+test=workload_fast +seed=1``
   :header-rows: 1

   * - part
     - PC0 DFI cycles
     - PC0 core cycles
     - PC0 hits lost
     - PC0 core cycles lost
     - PC1 DFI cycles
     - PC1 hits lost
     - PC1 core cycles lost
   * - stop of picking (request to the last RD before PREA)
     - 5.8
     - 7.9
     - 0.1
     - 0
     - 5.5
     - 0.2
     - 0
   * - PREA and tRP (last RD to REFab)
     - 15
     - 20.6
     - 7.7
     - 18
     - 15
     - 7.7
     - 18
   * - tRFC
     - 224
     - 308.0
     - 129.4
     - 308
     - 224
     - 129.4
     - 308
   * - first ACTs and tRCD (tRFC end to the first RD of the fourth bank)
     - 31.8
     - 43.7
     - 15.4
     - 37
     - 37.5
     - 17.7
     - 42
   * - refill of the queue and C0 to C4, while the first bank set streams
     - 136.0
     - 187.0
     - 1.3
     - 3
     - 131.5
     - -1.1
     - -3
   * - opening of the other three bank sets on demand
     - 126.5
     - 174.0
     - 58.3
     - 139
     - 125.0
     - 57.7
     - 137
   * - rest of the tREFI
     - 2,581
     - 3,549
     - -3.5
     - -8
     - 2,581.5
     - -3.2
     - -8
   * - total
     - 3,120
     - 4,290
     - 208.7
     - 497
     - 3,120
     - 208.4
     - 496

.. list-table:: Slow mode, ``+test=workload_slow +seed=2``
   :header-rows: 1

   * - part
     - PC0 DFI cycles
     - PC0 core cycles
     - PC0 hits lost
     - PC0 core cycles lost
     - PC1 DFI cycles
     - PC1 hits lost
     - PC1 core cycles lost
   * - stop of picking
     - 7.0
     - 19.3
     - 1.0
     - 4
     - 8.0
     - 1.7
     - 6
   * - PREA and tRP
     - 8
     - 22.0
     - 5.0
     - 18
     - 8
     - 5.0
     - 18
   * - tRFC
     - 112
     - 308.0
     - 83.7
     - 308
     - 112
     - 83.7
     - 308
   * - first ACTs and tRCD
     - 30.8
     - 84.6
     - 16.2
     - 60
     - 30.5
     - 16.1
     - 59
   * - refill, first bank set
     - 44.8
     - 123.1
     - -0.3
     - -1
     - 43.0
     - -2.3
     - -9
   * - opening of the other three bank sets
     - 85.2
     - 234.5
     - 48.5
     - 178
     - 84.0
     - 48.3
     - 178
   * - rest of the tREFI
     - 1,272
     - 3,499
     - -5.6
     - -21
     - 1,274.5
     - -4.0
     - -15
   * - total
     - 1,560
     - 4,290
     - 148.6
     - 547
     - 1,560
     - 148.6
     - 547

The totals of single refreshes range from 201 to 215 hits per
pseudo-channel in fast mode and from 140 to 160 in slow mode. Both
pseudo-channels refresh within one DFI cycle of each other, so the stream
pays each pair once. The parts add up to the figure: 0.8403 hits per core
cycle refresh-free over the 17,163 cycles of the fast window, less 4 x 417
hits, gives 0.7431 against the measured 0.7428, and in slow mode 0.5437
less 4 x 297 hits over 17,134 cycles gives 0.4743 against 0.4746. The cost
is 497 core cycles per REFab and not the 440 read from the release figures,
because 0.8262 was not yet the settled refresh-free rate.

A stretch of PC0's fast trace after the REFab at DFI cycle 9825 shows the
pattern. The last RD goes out at 9810, PREA at 9813 (tRTP) and REFab at
9825 (tRP). The first ACT comes at 10049, when tRFC ends. The command FIFO
holds the picks in the order ACT, RD, ACT, RD, ACT, ACT, so the RD of the
first bank waits tRCD at the head of the FIFO and holds back the second
bank's ACT, and the fourth bank's first RD goes out only at 10089. The next
bank set is opened at 10276 to 10304, when its entries reach the queue and
no row hit of the first set is left, and the set after it at 10529 and
10781. Each of those three openings costs about 19 hits.

The parts behave as follows:

- The stop of picking costs nothing. The scheduler stops for three core
  cycles (PREA, REFab, guard) and picks again. The RDs already in the FIFO
  go out ahead of the PREA, which follows the last RD by tRTP. A later stop
  has nothing to win.
- PREA, tRP and tRFC are at their timing minimum. Only a refresh that leaves
  the other banks working, per-bank refresh, can hide them.
- The first ACTs can be shortened. Sent back to back, tRRD apart, ahead of
  the RDs, they would leave about tRCD (7 hits fast) instead of 15 to 18.
- The refill of the queue and the C0 to C4 pipeline is already hidden. The
  queue fills during tRFC and the backlog goes out at one RD per DFI cycle,
  which makes up for the gap of about 13 DFI cycles when the backlog runs
  out.
- The opening of the later bank sets, 58 hits fast and 48 slow, can be
  hidden entirely by opening every bank that was open before PREA as soon
  as tRFC ends.

Refresh-free limit
------------------

In the stretches between the openings and the next refresh (core cycles
15,200 to 17,700 fast, 17,000 to 18,500 slow, of the runs above):

.. list-table::
   :header-rows: 1

   * - quantity
     - fast
     - slow
   * - hits per core cycle (port accepts and L2 responses)
     - 0.838
     - 0.543
   * - RD per DFI cycle in each pseudo-channel
     - 0.576
     - 0.746
   * - write-buffer data RAM busy, each pseudo-channel (landing 0.419, response read 0.419 fast)
     - 83.8%
     - 54.3%
   * - cycles in which a landing waits for a response read
     - 24%
     - 8%
   * - L2 response port busy
     - 83.8%
     - 54.3%
   * - response reads refused
     - none
     - none
   * - free queue entries (the ready rule holds them)
     - 8 to 10
     - 7 to 10
   * - port ready low
     - 16%
     - 46%
   * - least free read-data credits, of 64
     - 47
     - 46
   * - cycles with the command FIFO full
     - none
     - none
   * - entry life, entries in use over hits per cycle
     - 44.1
     - 72
   * - pick to DFI RD, core cycles
     - 8.2
     - 14.7
   * - DFI RD to landing, core cycles
     - 26.2
     - 47.8
   * - landing to response read, core cycles
     - 5.8
     - not measured

The refresh-free rate is set by the queue, not by the write-buffer port.
The ready rule keeps eight to ten entries of each queue free for the claims
of C0 to C3, the request at the port and the reserve, so about 18.5 entries
per queue are in use. An entry lives 44 core cycles in fast mode, of which
34 are the read round trip through the command FIFO, DRAM, PHY and read
FIFO, so each queue carries 18.5 / 44 = 0.42 hits per core cycle. The
write-buffer RAM is busy 84% of the time and every response read is granted
at once. The landings wait in 24% of the cycles, which adds to the entry's
life but does not bound the rate. The read-data credits, the command FIFO
and tCCDS and tCCDL do not bind either: the bank groups rotate, so RDs could
go one per DFI cycle.

Two other limits appear beyond the release depth. The port takes at most
one request per core cycle, which the model reaches at ``TQ_DEPTH`` 32 in
fast mode. The DFI sequencer sends one command per DFI cycle, row or
column, although the interface allows one of each. In slow mode this caps
the stream at 2 x 0.909 / 2.5 = 0.727 hits per core cycle, and at the release
depth the slow stream already fills 75% of the command slots with RDs.

Model against testbench
-----------------------

The throughput model was rebuilt on the behaviour above (the throughput
model document, sections Assumptions and Window). Its figures are
estimates. The testbench figures at ``TQ_DEPTH`` 30 and 32 come from the
same runs on copies of the sources with only the parameter's default
changed, outside the repository.

.. list-table::
   :header-rows: 1

   * - ``TQ_DEPTH``
     - figure
     - testbench
     - model
   * - 28
     - fast refresh-free
     - 0.838
     - 0.837
   * - 28
     - fast sustained
     - 0.7428
     - 0.737
   * - 28
     - slow refresh-free
     - 0.543
     - 0.545
   * - 28
     - slow sustained
     - 0.4746
     - 0.477
   * - 28
     - hits lost per REFab and pseudo-channel, fast / slow
     - 201 to 215 / 140 to 160
     - 210 to 221 / 140 to 146
   * - 30
     - fast / slow sustained
     - 0.7957 / 0.5141
     - 0.809 / 0.517
   * - 32
     - fast / slow sustained
     - 0.8792 / 0.5551
     - 0.880 / 0.552

Candidate changes
-----------------

Estimates of the model at ``TQ_DEPTH`` 28 (the throughput model document,
section Candidate changes, has them at 30 as well). Cell costs other than
the synthesized depths are rough estimates, and no candidate was written
in RTL.

.. list-table::
   :header-rows: 1

   * - change
     - fast
     - slow
     - cost
     - remarks
   * - none (release)
     - 0.737
     - 0.477
     - 103,304 cells synthesized
     -
   * - later stop of picking (8 core cycles)
     - 0.734
     - 0.477
     - about 50 cells
     - nothing to win, since the stop costs no hits
   * - ACT the banks open before PREA at tRFC's end
     - 0.762
     - 0.497
     - about 800 cells (a 16-bit mask and a bank and row select in each scheduler)
     - removes the on-demand openings
   * - stagger the pseudo-channels' refreshes by half a tREFI
     - 0.643
     - 0.409
     - about 50 cells
     - worse, because either refresh stops the interleaved stream
   * - per-bank refresh, with the banks opened again
     - 0.833
     - 0.538
     - about 2,500 cells
     - assumes REFpb and a tRFCpb of 140 ns, and gives 0.805 and 0.531 with 280 ns
   * - REFab postponed and sent in bursts of eight
     - 0.771
     - 0.502
     - about 100 cells
     - assumes an allowance of eight, and stops the stream for 2.2 us at a time
   * - ``TQ_DEPTH`` 30
     - 0.809
     - 0.517
     - 106,057 cells synthesized
     - testbench 0.7957 and 0.5141
   * - ``TQ_DEPTH`` 31
     - 0.845
     - 0.536
     - 107,529 cells synthesized
     -
   * - ``TQ_DEPTH`` 32
     - 0.880
     - 0.552
     - 114,132 cells synthesized
     - above the fit of one sign-off level, testbench 0.8792 and 0.5551
   * - answer a hit from its landing data when no response read is due
     - 0.782
     - 0.488
     - about 600 cells (a 256-bit select into the response data)
     - on the path that synthesis reports as its latest
   * - two write-buffer RAM banks per pseudo-channel
     - 0.735
     - 0.477
     - two more ``fakeram7_64x256`` and about 600 cells
     - no gain, since the port is not the limit (the kit has no 32 x 256 macro)
   * - a read port of its own for the response
     - 0.737
     - 0.477
     - a second copy of each data RAM
     - the kit has no two-port macro

Postponing refresh does not make a refresh shorter. It gains here only
because PREA, the first ACTs and the openings are paid once per burst
instead of once per REFab, and opening the banks at tRFC's end takes most
of that gain (0.775 with both). It would also make the testbench's
four-tREFI figure depend on where a burst falls, and the DRAM model would
report a REFab missing for more than two tREFI. For a stream that pauses,
bursts could be placed in the pauses, which the model does not cover.

Synthesized cells by depth, RTL of ``cba3eb3`` with only ``TQ_DEPTH``
changed (``make synth TQ_DEPTH=N THREADS=4``, the count from each synthesis
log):

.. list-table::
   :header-rows: 1

   * - ``TQ_DEPTH``
     - 28
     - 29
     - 30
     - 31
     - 32
     - 34
     - 36
     - 40
   * - cells
     - 103,304
     - 104,659
     - 106,057
     - 107,529
     - 114,132
     - 113,957
     - 117,698
     - 124,670

The step from 31 to 32 is larger than the trend, and 34 came out smaller
than 32, so a single count may be off the trend by a few thousand cells.

Recommendation
--------------

Open every bank that was open before PREA as soon as tRFC ends, and set
``TQ_DEPTH`` to 30. The model estimates 0.835 hits per core cycle in fast
mode and 0.544 in slow mode. Since the model came out 1.7% high against the
testbench at depth 30, about 0.82 can be expected from the testbench. The
cost is about 106,900 cells, the synthesized 106,057 and an estimated 800
for the reopening, below the fit of about 110,000 cells. Depth 30 alone was
measured at 0.7957 on the testbench. The reopening adds about 0.026 to that
for a few hundred cells, where one more queue entry costs about 1,400.

The reopening estimates of this record (0.762 and 0.497 at depth 28, 0.835
and 0.544 at depth 30) were made with a reopening that sent one ACT every
other cycle between picks. Release 1.1 sends every reopening ACT before any
pick and reopens only the banks kept on the oldest entry's row. Its figures
are in section Release 1.1.

The reopening changes the specification's section Scheduling: after REFab
the scheduler keeps its rows and puts an ACT for each bank that was open
into the command FIFO, one every other cycle, ahead of its other picks and
starting with the bank of the oldest waiting entry. The protocol models
hold no refresh and no bank state, so they do not change. The testbench's
DRAM model already checks every ACT against tRP, tRRD and tRFC and needs no
change. The new depth changes the default of ``TQ_DEPTH`` in the RTL and
the flow, and the figures of the README.

Per-bank refresh with reopening would take fast mode to an estimated 0.895
at depth 30, but it needs a REFpb command (the row command field has no
free code), a tRFCpb register field and per-bank refresh in the DFI
sequencer and the testbench's DRAM model. It should wait for the device's
REFpb timing.

Release 1.1
-----------

Release 1.1 keeps the open rows at PREA and, after REFab, reopens the bank
of the oldest waiting entry on its row and then every kept bank on the same
row, before it picks again (the specification, section Reopening after
refresh). It also sets ``TQ_DEPTH`` to 30. The locked testbench of ``dfcc188`` gives 0.8345
fast (``+test=workload_fast +seed=1``) and 0.5224 slow
(``+test=workload_slow +seed=2``). The accounting below comes from the fast
run with ``+dfi_trace`` and ``+period_ns=0.909``, on the binary that
``scripts/run_bench.py`` built at ``2aa065e`` (the RTL and testbench of
``dfcc188``). ``model/refresh_trace.py`` reads the trace:

.. code-block:: sh

   model/refresh_trace.py --mode fast workload_fast_1.log

It follows the same parts as above, with two differences. The trace holds
no refresh request, so each interval runs from the last RD before a PREA to
the last RD before the next one, and the stop of picking (0.1 hits above)
falls into PREA and tRP. The settled rate is the median over the four
intervals of the RDs from 1,300 DFI cycles after tRFC's end to the last RD
before the next PREA.

A stretch of PC0's trace after the REFab at DFI cycle 9824 shows the
reopening. The last RD goes out at 9809, PREA at 9812 and REFab at 9824.
tRFC ends at 10048, where the ACT to bank 11, the bank of the oldest
waiting entry, goes out. The other 15 banks follow in bank order, tRRD
apart, up to bank 15 at 10078, and the first RD comes at 10079. No ACT is
sent after it until the next PREA.

.. code-block:: text

   PC0: settled 0.6337 RD per DFI cycle, intervals 0.6329 0.6334 0.6339 0.6344
   PC1: settled 0.6338 RD per DFI cycle, intervals 0.6334 0.6338 0.6338 0.6342
   settled 0.9217 hits per core cycle
   REFab of PC0, ACTs before the first RD in PC0 and PC1, on-demand ACTs, PREs, hits lost, core cycles lost
       6705  16 16   0   0   343.4    373
       9824  16 16   0   0   349.0    379
      12945  16  1  15   0   460.8    500
      16065  16 16   0   0   344.1    373
     mean 374.3 hits, 406 core cycles per REFab
   figure from the parts 0.8344 over 17159 core cycles, printed 0.8345

At three of the four REFabs both pseudo-channels reopened all 16 banks. At
the REFab of DFI cycle 12945, PC1 sent one ACT (bank 5) and then its first
RD 12 DFI cycles after tRFC's end, and opened the other 15 banks on demand
as in release 1.0. With no entry waiting in the REF's cycle nothing is
reopened, and the one ACT was an ordinary pick. PC0 reopened at that REFab,
but the port is held for both pseudo-channels when either queue is full, so
the stream paid nearly the whole cost of the on-demand openings.

The copy of the sources with signal prints described below also printed
the scheduler's state in the REF's cycle. Once the stream had filled the
queues, each scheduler held one ready entry or none there, with its read
credit free. At DFI cycle 12945 PC1 held none (``any_miss`` low,
``kept_open_q`` ``ffff``). In the four runs printed (seeds 1 and 2 fast,
seeds 2 and 5 slow) a scheduler reopened nothing exactly at the REFabs
where it held none.

.. list-table:: Core cycles lost per REFab, fast mode, seed 1
   :header-rows: 1

   * - part
     - release 1.0, depth 28
     - release 1.1, both reopened (3 REFabs)
     - release 1.1, PC1 reopened nothing (1 REFab)
   * - PREA and tRP, with the stop of picking
     - 18
     - 18
     - 18
   * - tRFC
     - 308
     - 308
     - 308
   * - first ACTs, or the reopening ACTs, and tRCD
     - 37
     - 43
     - 30
   * - refill of the queue while the first bank set streams
     - 3
     - in the rest
     - in the rest
   * - opening of bank sets on demand
     - 139
     - 0
     - 75
   * - rest of the tREFI
     - -8
     - 6
     - 68
   * - total
     - 497
     - 375
     - 499

The release 1.1 columns are the means of both pseudo-channels. The
reopening ACTs take 31 DFI cycles (16 ACTs at tRRD of 2), 43 core cycles,
6 more than the first ACTs of release 1.0, and they remove the 139 core
cycles of on-demand openings. The rest of the tREFI costs 68 core cycles
after the REFab that PC1 did not reopen, because the stream refills both
queues while PC1 opens its later bank sets.

.. list-table:: Release 1.0 and release 1.1, fast mode, seed 1
   :header-rows: 1

   * - quantity
     - release 1.0 (``cba3eb3``, depth 28)
     - release 1.1 (``dfcc188``, depth 30)
   * - sustained figure
     - 0.7428
     - 0.8345
   * - settled refresh-free rate, hits per core cycle
     - 0.838
     - 0.9217
   * - settled RD per DFI cycle in each pseudo-channel
     - 0.5777
     - 0.6337
   * - cost per REFab, mean of the window
     - 497 core cycles
     - 406 core cycles
   * - cost per REFab with both pseudo-channels reopened
     -
     - 373 to 379 core cycles
   * - tRFC end to the first RD
     - 31.8 DFI cycles to the fourth bank's first RD
     - 31 DFI cycles

The parts add up to the figure: 0.9217 less 4 x 374.3 hits over 17,159
core cycles gives 0.8344 against the printed 0.8345.

In slow mode (``+test=workload_slow +seed=2``) the settled rate is 0.5915
hits per core cycle. Only the REFab at DFI cycle 5642 was reopened in both
pseudo-channels, at a cost of 372 core cycles. The other three had a
pseudo-channel with nothing waiting and cost 534 to 558, 501 on average
over the four. Over seeds 1 to 5, 5 of the 40 pseudo-channel REFabs of the
fast windows and 20 of the 40 of the slow windows reopened nothing (the
throughput model document, section Findings).

After the REFab at DFI cycle 12941 of ``+test=workload_fast +seed=2``,
which neither pseudo-channel reopened, the stream settled at 0.573 RD per
DFI cycle instead of 0.633 until the next REFab, and that REFab cost 803
core cycles. The same slower pattern appears once in a fast run of the
release 1.0 RTL built at depth 30 outside the repository.

A copy of the sources outside the repository, with signal prints added to
its testbench, repeated that run (same figure, 0.8181) and printed every
core cycle from 14,000 to 22,500. Two stretches compare as follows:

.. list-table:: ``+test=workload_fast +seed=2``, per core cycle, PC0 / PC1
   :header-rows: 1

   * - quantity
     - core cycles 14,600 to 17,500 (settled)
     - core cycles 19,200 to 21,800 (slower)
   * - requests accepted at the port
     - 0.923
     - 0.833
   * - payload RAM writes of allocations
     - 0.461 / 0.461
     - 0.417 / 0.417
   * - response payload reads asked for
     - 0.468 / 0.468
     - 0.583 / 0.417
   * - response payload reads refused, each in a cycle with a payload write
     - 0.007 / 0.007
     - 0.167 / 0.000
   * - entries waiting for their response (``rsp_pending``)
     - 2.40 / 2.40
     - 4.64 / 3.64
   * - valid entries
     - 19.8 / 19.8
     - 20.1 / 19.1

Each queue has one payload RAM, and an allocation's write takes it ahead of
the response unit's read (``payload_rsp_grant``). The response unit
alternates between the pseudo-channels and holds its pick until the read is
granted. In the slower stretch PC0's response reads met PC0's allocation
writes in one cycle of six, every one refused, so the responses and with
them the freed entries came at 5 of 6 core cycles. The pattern holds until
the next REFab stops both streams. Why it starts after a REFab that the two
pseudo-channels open at different times was not probed. The throughput
model has no payload RAM and does not show it. A first try to add the
conflict to the model (the pick alternating and held while refused) gave
0.634 fast at depth 30, far below the testbench, and was not kept.

Not checked for release 1.1:

- The signal prints cover one stretch of one run for the payload RAM, and
  the REF's cycle of four runs for the scheduler.
- The refresh request time is not in the trace, so the stop of picking was
  not measured apart.
- ``model/refresh_trace.py`` was seen to fail on a trace cut after six PC0
  REFabs (``6 PC0 REFabs in the trace, 7 needed``) and on a model trace
  without ``--first`` (``no queue full line in the log, give --first``).
  The settling length of 1,300 DFI cycles (700 slow) was chosen from the
  rate in bins of 100 and 200 DFI cycles of the traces, not derived.

Not run or not checked
----------------------

- No candidate change was written in RTL or run on the testbench. The
  figures of the candidates are model estimates.
- The cell costs of the reopening, the per-bank refresh, the postponed
  refresh, the bypass and the write-buffer banks are rough estimates, not
  synthesized.
- The synthesized depths were not placed or signed off, and the counts rest
  on the SRAMs' typical-only views like every synthesis of the block.
- tRFCpb and the REFab postponement allowance are assumptions. The
  specification's register set has neither.
- The time from landing to response read was not measured in slow mode.
- The testbench was run at one seed per mode. The model was compared at
  depths 28, 30 and 32 only.
