Response path priority
======================

The first integrated run of ``+test=workload_fast`` (seed 1, ``TQ_DEPTH`` 40)
measured 0.68 read hits per core cycle against the goal of 0.75. The L2 port
was stalled in 32% of the core cycles of the window by the ready rule, while
the queues averaged nine free entries and the DFI column bus of PC0 was busy in
only 42% of the DFI cycles.

A probe of each queue entry's life showed where the time went:

.. list-table:: Core cycles per stage of an entry's life, before the change
   :header-rows: 1

   * - stage
     - mean
     - p90
   * - allocation to eligible
     - 1.0
     - 1
   * - eligible to RD pick
     - 1.3
     - 0
   * - pick to leaving the command FIFO
     - 6.2
     - 4.1
   * - command FIFO to DFI RD
     - 1.5
     - 1.4
   * - DFI RD to read data at the core side
     - 26.8
     - 27.2
   * - read data to landing done
     - 2.0
     - 2
   * - landing done to response pending
     - 1.0
     - 1
   * - response pending to response pick
     - 43.2
     - 37
   * - response pick to payload grant
     - 1.5
     - 3
   * - payload grant to response sent
     - 4.0
     - 5
   * - response sent to free
     - 1.0
     - 1
   * - whole life
     - 89.6
     - 

The response read of the write buffer came last in its RAM's priority
order, behind the landing of read data, and the response unit's single pick
register was busy 1.5 cycles per response. The response path therefore served
about two thirds of a response per cycle, and entries waited for it.

The response read now comes right after the C3 stores, and the response pick
restarts past its last pick. The same run then measured 0.991 (the L2 port
stalled in 0.9% of the window), and the slow-mode run 0.564. Every other
testbench run passed at seed 1 with the change.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload_fast, seed 1
     - 0.683
     - 0.991
   * - workload_slow, seed 1
     - 0.569
     - 0.564
