Trial synthesis and queue depth
===============================

The first synthesis of the full RTL at ``TQ_DEPTH`` 40 (slow corner, SS
libraries, registers kept under their RTL names) gave 176,121 cells with
34,746 registers. That is more than twice the planned 80,000 and above the
110,000 cells that one sign-off level fits on this machine. The largest parts
were the two queues and schedulers (about 87,000 cells together), the tag path
(27,000) and the two DFI paths (28,000).

Each unit was then reduced without removing function: clock gates on rarely
written register rows (slot tags, waiter entries, queue fields), a
predecessor index per queue entry in place of the hazard matrix, incremental
row-hit bits in the schedulers, shared DRAM timing counters, and smaller
staging buffers in the write buffer, response unit and AXI4 manager.

.. list-table:: Synthesized cells after the reductions
   :header-rows: 1

   * - ``TQ_DEPTH``
     - cells
     - registers
     - SLVT share
   * - 40
     - 120,755
     - 26,903
     - 14.7%
   * - 32
     - 106,916
     - 24,959
     - 14.6%
   * - 28
     - 101,523
     - not recorded
     - 13.9%
   * - 24
     - 92,709
     - 23,143
     - 10.5%

The depth was then chosen from the sustained row-local read workloads of the
testbench (``+test=workload_fast`` and ``+test=workload_slow``, seed 1), run
on the RTL with the default depth changed:

.. list-table:: Read hits per core cycle against depth
   :header-rows: 1

   * - ``TQ_DEPTH``
     - fast (goal 0.75)
     - slow (goal 0.4)
   * - 20
     - 0.473
     - 0.339
   * - 24
     - 0.587
     - 0.404
   * - 28
     - 0.856
     - 0.465
   * - 32
     - 0.974
     - 0.541
   * - 40
     - 0.968
     - 0.543

``TQ_DEPTH`` is set to 28, the smallest depth that meets both goals with
margin, and the one that comes nearest the planned cell count without
missing a target. At 24 the fast figure falls to 0.59. The drop at small
depths is steeper than the specification's 0.6 at 20 because the ready rule
keeps entries in reserve for requests in C0 to C3 (about eleven per queue in
a stream that alternates between the pseudo-channels).

The cell count remains about 27% above the plan's estimate. The figures
above rest on the SRAMs' typical-only Liberty views for the macro delays, so
the slack figures of these runs are estimates.
