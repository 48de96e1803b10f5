Placement timing
================

The first placements of the full RTL missed the core clock far more than
its logic depth would suggest. The worst paths were not logic paths.

The APB read data came combinationally from ``apb_paddr``, and the
specification's APB budgets (5.5 ns in, 5.5 ns out, 10 ns period) leave no
time for that: -1,593 ps. Every APB output now comes from a flop captured in
the setup phase. The APB reset was timed as an APB input into the gated
``apb_pready`` output (-1,580 ps); every reset pin is now bounded as an
asynchronous input, three cycles of its domain, instead of taking a port
budget. The flow had no setup repair after placement.

With setup repair (``repair_timing -setup`` after ``repair_design``), the
run at ``TQ_DEPTH`` 28 (RTL of ``f12666c``) reached -336 ps with 3,470
failing endpoints, all on ``core_clk``; the DFI clock had none.

.. list-table:: Failing endpoints after setup repair, by unit
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - cause
   * - ``u_dfi0``, ``u_dfi1`` core side
     - 2,731
     - -184
     - read tags written from the scheduler's pick through the command push
   * - ``u_axi``
     - 184
     - -336
     - ``axi_awready`` (410 ps budget) through the AW handshake into the order queue
   * - ``u_response``
     - 107
     - -243
     - response wait queue loaded from the pick
   * - ``u_sched0``, ``u_sched1``
     - 161
     - -255
     - per-entry row-hit bits behind the allocation marker's fan-out
   * - ``u_queue0``, ``u_queue1``
     - 240
     - -116
     - allocation and pick paths
   * - ``u_write_buffer``
     - 24
     - -168
     - RAM port arbitration
   * - ``u_tag_path``, ``u_ingress``
     - 20
     - -270
     - tag RAM enables from the C1 decision; clock-gate enables from deep logic

.. code-block:: text

   timing: fast worst setup -335.8 ps, hold -8.5 ps, TNS -272369.1 ps
   timing: slow worst setup -335.8 ps, hold -8.5 ps, TNS -272369.1 ps
   timing: shift worst setup -1595.7 ps, hold -8.5 ps, TNS -11778.7 ps

The shift figure came from the reset pins reaching the gated valid ports in
scan mode, where the reset synchronizers pass the pins; those paths now keep
the scan period as a bound. The remaining misses are logic depth in the RTL,
and they are the next work.

After the first round of path fixes (commit ``10055f2``: the command push
registered in the DFI path, slot state read in C0, the allocation marker on
its own flops, the AXI4 ready inputs behind channel registers, the response
wait queue taking one flop per ready), the same flow reached -162 ps with
600 failing endpoints and a TNS of -33 ns.

.. list-table:: Failing endpoints after the first round, by unit
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - ``u_queue0``, ``u_queue1``
     - 391
     - -87
   * - ``u_sched0``, ``u_sched1``
     - 103
     - -128
   * - ``u_dfi0``, ``u_dfi1`` core side
     - 73
     - -130
   * - ``u_write_buffer``
     - 22
     - -162
   * - ``u_axi``
     - 6
     - -160
   * - ``u_ingress``, ``u_tag_path``
     - 4
     - -29

.. code-block:: text

   timing: fast worst setup -161.6 ps, hold -8.5 ps, TNS -32805.7 ps
   timing: slow worst setup -161.6 ps, hold -8.5 ps, TNS -32805.7 ps
   timing: shift worst setup -1491.6 ps, hold -12.6 ps, TNS -11314.5 ps

The shift figure is the reset pins reaching the gated valid ports in scan
mode through both port budgets (5.5 ns in and 5.5 ns out of a 10 ns period);
the bound given to those paths was too short to cover the two budgets.

The second round (commits ``4852123`` to ``bc6f3b2``) gave each scheduler
entry its own bank register, so the timer no longer followed a free entry's
incoming key into the pick, looked the offered key's row up before its bank,
and drove the DFI write-data ready from a flop. After placement one endpoint
misses by 1.4 ps in fast and slow mode, on the release of the core reset into
a queue register, which is within 5% of the period (45 ps). Hold is not
repaired before the clock tree.

.. code-block:: text

   timing: fast worst setup -1.4 ps, hold -8.5 ps, TNS -1.4 ps
   timing: slow worst setup -1.4 ps, hold -8.5 ps, TNS -1.4 ps
   timing: shift worst setup -1574.7 ps, hold -8.5 ps, TNS -12096.0 ps

.. list-table:: Worst setup slack after placement, fast mode
   :header-rows: 1

   * - run
     - WNS (ps)
     - failing endpoints
   * - setup repair added, ``f12666c``
     - -336
     - 3,470
   * - first round of path fixes, ``10055f2``
     - -162
     - 600
   * - second round, ``bc6f3b2``
     - -1.4
     - 1

The shift figure is still the reset pins reaching the gated valid ports
through both port budgets; its bound was raised to cover them after this
run.
