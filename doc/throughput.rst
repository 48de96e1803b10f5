Read throughput model
=====================

``model/throughput.py`` estimates the read hits per core cycle of a
sustained row-local read stream. It simulates both pseudo-channels on the
core and DFI clocks, from the L2 port through the C0 to C3 pipeline, the
queues, the pick, the command FIFO and the DRAM timing to the landing and
the L2 response, with refresh every tREFI in each pseudo-channel. It needs
only the Python standard library, and a run takes under a second.

.. code-block:: sh

   model/throughput.py                          # TQ_DEPTH 28, fast and slow
   model/throughput.py --depths 20-56 --step 4  # a range of depths
   model/throughput.py --no-refresh             # the refresh-free figure
   model/throughput.py --reopen --depths 30     # a candidate change
   model/throughput.py --stats                  # stage times and the rate between refreshes

The table goes to standard output. The hits and cycles of each window, and
with ``--stats`` the mean core cycles of each stage of an entry's life, go
to standard error. ``--dfi-trace`` prints the DFI commands in the format of
the testbench's ``+dfi_trace``, so that both traces can be read with the
same scripts.

Workload
--------

The port offers one read per core cycle in every cycle, all hits, over the
1,024 sectors that the testbench's workload test streams (``--sectors``
changes the count). With the address map, the pseudo-channels alternate,
each pseudo-channel rotates over its four bank groups, and 128 sectors of a
pseudo-channel share one bank in each group (a bank set). The stream stays
in row 0, so the banks are opened only after a refresh has closed them.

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
   * - read-data credits
     - 64 per pseudo-channel, judged one cycle early, with more than nine free for a data read
   * - command path
     - push register, then the 8-place command FIFO, and the PHY samples a command no sooner than the fourth DFI edge after the first DFI edge that follows the FIFO write
   * - command issue
     - one command per DFI cycle, row or column, in FIFO order
   * - refresh
     - a request every tREFI DFI cycles from each DFI side, seen in the core two core edges later, after which the scheduler puts PREA and REFab into the FIFO in two cycles, clears its bank table, waits one guard cycle and picks again
   * - refresh timing
     - PREA after tRAS and tRTP of every bank, REFab tRP after PREA, no command for tRFC after REFab
   * - reopen after refresh
     - on demand, by the pick rule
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
testbench's (26.2 and 47.8). The landing-to-pending and free delays were
read off the testbench's ``+test=workload_fast +seed=1`` run with signal
prints in a separate build: a landing is followed by its response read
5.8 core cycles later on average, and the free count rises 4 to 6 core
cycles after the response read. No other parameter was fitted.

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

Comparison with the testbench
-----------------------------

The testbench figures come from ``+test=workload_fast +seed=1`` and
``+test=workload_slow +seed=2`` on the testbench of ``6e097eb`` with the
RTL of ``cba3eb3``. The refresh-free rate of the testbench was measured in
a stretch after every bank has been opened again, with the separate build
named above. The rate between refreshes is the testbench's own line, RDs
of both pseudo-channels from each PC0 tRFC end to the next PC0 PREA.

.. list-table:: Read hits per core cycle at ``TQ_DEPTH`` 28
   :header-rows: 1

   * - figure
     - testbench
     - model (estimate)
   * - fast, refresh-free
     - 0.838
     - 0.837
   * - fast, rate between refreshes
     - 0.8037
     - 0.7974
   * - fast, sustained (four tREFI)
     - 0.7428
     - 0.737
   * - slow, refresh-free
     - 0.543
     - 0.545
   * - slow, rate between refreshes
     - 0.5135
     - 0.5155
   * - slow, sustained (four tREFI)
     - 0.4746
     - 0.477

The model's REFab costs 210 to 221 hits per pseudo-channel in fast mode
against the testbench's 201 to 215, and 140 to 146 in slow mode against 140
to 160. The testbench built with ``TQ_DEPTH`` 30 and 32 in separate copies
gave 0.7957 and 0.8792 fast, 0.5141 and 0.5551 slow, where the model gives
0.809 and 0.880 fast, 0.517 and 0.552 slow. The model is 1.7% high in fast
mode at depth 30.

Results
-------

Read hits per core cycle by depth, estimates:

.. list-table::
   :header-rows: 1

   * - ``TQ_DEPTH``
     - fast, refresh-free
     - fast, sustained
     - fast, with ``--reopen``
     - slow, refresh-free
     - slow, sustained
     - slow, with ``--reopen``
   * - 20
     - 0.535
     - 0.469
     - 0.489
     - 0.341
     - 0.306
     - 0.313
   * - 24
     - 0.673
     - 0.595
     - 0.616
     - 0.441
     - 0.392
     - 0.404
   * - 28
     - 0.837
     - 0.737
     - 0.762
     - 0.545
     - 0.477
     - 0.497
   * - 29
     - 0.877
     - 0.774
     - 0.799
     - 0.571
     - 0.497
     - 0.520
   * - 30
     - 0.919
     - 0.809
     - 0.835
     - 0.593
     - 0.517
     - 0.544
   * - 31
     - 0.960
     - 0.845
     - 0.874
     - 0.623
     - 0.536
     - 0.565
   * - 32
     - 1.000
     - 0.880
     - 0.910
     - 0.637
     - 0.552
     - 0.581
   * - 36
     - 1.000
     - 0.886
     - 0.912
     - 0.727
     - 0.622
     - 0.662
   * - 40
     - 1.000
     - 0.897
     - 0.914
     - 0.727
     - 0.601
     - 0.664
   * - 48
     - 1.000
     - 0.911
     - 0.917
     - 0.727
     - 0.568
     - 0.664
   * - 56
     - 1.000
     - 0.922
     - 0.921
     - 0.727
     - 0.536
     - 0.664

Up to ``TQ_DEPTH`` 31 the refresh-free figure is set by the queue. The ready
rule keeps eight to ten entries of each queue free for the requests in C0 to
C3, and an entry lives about 44 core cycles in fast mode and 72 in slow
mode, most of it the DRAM and PHY read latency, so the 18 or so entries in
use carry 0.42 hits per core cycle in each queue. From 32 on the port's one
request per core cycle is the limit in fast mode. In slow mode the
sequencer's one command per DFI cycle caps the figure at 2 x 0.909 / 2.5 =
0.727 from 36 on.

Without ``--reopen`` the slow sustained figure falls beyond depth 36. After
a refresh the pick serves every row hit of the first bank set before it
opens the next one, and a deeper queue holds more of them, so the next
set's ACT comes later. Opening all banks at the end of tRFC removes this.

Candidate changes
-----------------

.. list-table:: Options, estimates at ``TQ_DEPTH`` 28 and 30
   :header-rows: 1

   * - option
     - change
     - fast, 28
     - slow, 28
     - fast, 30
     - slow, 30
   * - none
     - release behaviour
     - 0.737
     - 0.477
     - 0.809
     - 0.517
   * - ``--late-stop 8``
     - keep picking row hits for 8 core cycles after the refresh request
     - 0.734
     - 0.477
     - 0.810
     - 0.517
   * - ``--reopen``
     - ACT every bank that was open before PREA after tRFC, one per two core cycles, ahead of other picks, the bank of the oldest waiting entry first
     - 0.762
     - 0.497
     - 0.835
     - 0.544
   * - ``--stagger``
     - PC1's refresh half a tREFI after PC0's
     - 0.643
     - 0.409
     - 0.701
     - 0.439
   * - ``--per-bank``
     - REFpb every tREFI/16 to the idle bank that the stream left last, PRE first and REFpb after tRP, tRFCpb 140 ns (``--trfc-pb``)
     - 0.789
     - 0.516
     - 0.859
     - 0.556
   * - ``--per-bank --reopen``
     - as above, and the refreshed bank opened again after tRFCpb
     - 0.833
     - 0.538
     - 0.895
     - 0.581
   * - ``--postpone 8``
     - REFab in bursts of eight every 8 tREFI, window of 8 tREFI
     - 0.771
     - 0.502
     - 0.845
     - 0.546
   * - ``--bypass``
     - a landing with no response read in its cycle is answered from its data
     - 0.782
     - 0.488
     - 0.846
     - 0.530
   * - ``--wb-banks 2``
     - two write-buffer data RAM banks per pseudo-channel, by entry parity
     - 0.735
     - 0.477
     - 0.808
     - 0.519
   * - ``--wb-ports 2``
     - a read port of its own for the response
     - 0.737
     - 0.477
     - 0.811
     - 0.519
   * - ``--reopen --bypass``
     - both
     - 0.808
     - 0.510
     - 0.875
     - 0.555

The per-bank rows rest on assumptions that the specification does not
cover: HBM3's REFpb, a tRFCpb of 140 ns (half of the register set's tRFC),
and a free choice of the bank within each round of 16. With a tRFCpb of
280 ns, ``--per-bank --reopen`` gives 0.805 and 0.531 at depth 28. The
postponed rows assume that the DRAM allows eight REFab to be postponed.

Staggering makes things worse, because the stream alternates between the
pseudo-channels: a refresh in either one fills that queue, the ready rule
then holds the port for both, and staggered refreshes stop the stream twice
per tREFI instead of once. The write-buffer port options change nothing,
since the RAM is busy in 84% of the cycles and not the limit. The bypass
gains because it shortens an entry's life by the response pipeline, which
frees entries earlier.

What is left out
----------------

The model leaves out writes, misses, AXI4, probes, hazards, the PHY update
and rate-change handshakes, and tWTR, tRTW and tWR, which a read stream
does not meet. The skid place of the L2 port is not modelled, since C1 does
not hold in a warm stream. It was compared with the testbench only at
``TQ_DEPTH`` 28, 30 and 32 and only on the workload test's stream, and none of
the candidate options was compared, because none is in the RTL.
