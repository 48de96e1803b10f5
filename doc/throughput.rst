Read throughput model
=====================

``model/throughput.py`` estimates the read hits per core cycle of a
sustained row-local read stream for each ``TQ_DEPTH``. It simulates both
pseudo-channels on the core and DFI clocks. The core side has the port and
the C0 to C3 pipeline with the ready rule, the queues, the pick, and the
landing and response. The DFI side has an in-order command FIFO per
pseudo-channel with the DRAM timing and refresh. It needs only the Python
standard library.

.. code-block:: sh

   model/throughput.py                # TQ_DEPTH 20 to 56 in steps of 4
   model/throughput.py --depths 40    # one depth

The progress and the estimated round trip go to standard error, and the
table goes to standard output.

Workload
--------

The port offers consecutive sector addresses, one per core cycle, all reads
and all hits. With the address map, the pseudo-channels alternate, and each
pseudo-channel rotates over its four bank groups, so reads to one bank group
are four sectors apart. An ACT is needed every 32 sectors of a bank group,
and a PRE when the row changes. The tag cache is warm, so every lookup hits.
With ``--probes`` each pseudo-channel instead fetches one tag burst per 16
sectors, as a probe in the other pseudo-channel, and the requests of the
burst become waiters.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - DRAM timing
     - reset values of FAST_T0 to FAST_REF and SLOW_T0 to SLOW_REF
   * - read spacing
     - tCCDS between bank groups, tCCDL within one
   * - refresh
     - PREA and REFab every tREFI, nothing else for tRFC
   * - read-data credits
     - 64 per pseudo-channel, data reads only while more than 8 are free
   * - ready rule
     - free entries must exceed the claims of C0 to C3 plus three
   * - allocation to eligible
     - 1 core cycle (C4)
   * - pick
     - one command per pseudo-channel per core cycle, a row hit first
   * - command FIFO
     - 8 places, 2 DFI cycles to cross, one row and one column command per DFI cycle in order
   * - read latency
     - tRDEN plus 4 DFI cycles of PHY latency (``--phy-latency``)
   * - read FIFO crossing
     - 3 core cycles (``--fifo-crossing``)
   * - landing
     - one burst per pseudo-channel per core cycle, before any response read of that write-buffer RAM
   * - response
     - one per core cycle, read from the write buffer

The specification gives no PHY read latency or FIFO crossing time, so both
are estimates. With them, an entry needs about 25 core cycles from
allocation to release in fast mode and 43 in slow mode if it never waits.

Results
-------

Read hits per core cycle, warm tag cache, 8,000 measured core cycles after
2,000:

.. list-table::
   :header-rows: 1

   * - TQ_DEPTH
     - fast
     - slow
   * - 20
     - 0.573
     - 0.475
   * - 24
     - 0.579
     - 0.484
   * - 28
     - 0.594
     - 0.487
   * - 32
     - 0.602
     - 0.467
   * - 36
     - 0.611
     - 0.439
   * - 40
     - 0.628
     - 0.411
   * - 44
     - 0.626
     - 0.384
   * - 48
     - 0.634
     - 0.383
   * - 52
     - 0.634
     - 0.367
   * - 56
     - 0.650
     - 0.361

At depth 20 the fast figure is 0.57, close to the 0.6 stated in the
requirements. The depth is not the only limit, though. The model misses the
fast-mode target of 0.75 at every depth, and it misses the slow-mode target
of 0.4 from depth 44 up. These are open findings against the specification,
not results of the block.

Limits found
------------

The fast figure stays below about 2/3 because of the write-buffer port. Both
pseudo-channels return read data in the same cycles. Landing has priority
over the response read on each write-buffer RAM, so a response can only be
read from a pseudo-channel in a cycle in which it does not land. With
landings at half the hit rate in each pseudo-channel, the hit rate cannot
exceed 2/3.

The slow figure falls with depth because of the pick rule. After a refresh
or a bank change, the first bank to open is in one bank group. Its row hits
are picked before any ACT, and a deeper queue holds more of them, so reads
follow each other at tCCDL rather than tCCDS.

Two candidate changes were tried. The first answers a read hit from its
landing data when the response port is free (``--bypass``). The second
prefers a row hit or an ACT in another bank group than the last read
(``--rotate-groups``). With both, fast mode gives 0.564, 0.618, 0.674 and
0.741 at depths 20, 32, 44 and 56, and slow mode gives 0.489, 0.500, 0.474
and 0.432. Neither change is in the specification yet, and neither reaches
0.75.

With ``--probes`` and no other option, fast mode gives 0.396 to 0.486 and
slow mode 0.308 to 0.373 over depths 20 to 56. Every re-lookup takes a C1
cycle from a new request.

What is left out
----------------

The model was not compared with the RTL or the testbench, and its round
trip is an estimate. It leaves out writes, misses, AXI4, hazards (a stream
has none), and the PHY update and rate-change handshakes. tRTP, tRAS and tRRD are kept, but tWTR,
tRTW and tWR do not apply to a read stream.
