Clock tree and first routing
============================

The clock tree and routing stages were first run on the placed database at
``TQ_DEPTH`` 28 (about 108,000 cells, worst setup -336 ps after placement).
Figures are at the slow corner unless a fast one is named, with estimated
parasitics. No run has reached detailed routing yet, so no routed timing or
router DRC count exists.

Clock trees
-----------

The trees were built in the fast mode with a 60 ps skew bound and M5 wire
values for the clock. The SRAM clock pins hang on ordinary leaf buffers of the
register tree, and each lies within 10 ps of its clock's mean register arrival,
so no separate macro tree was built. Register spread includes the 5% early and
late derates.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow (ps)
     - mean arrival, fast (ps)
     - register spread, slow (ps)
     - target insertion (ps)
   * - ``core_clk``
     - 300
     - 195
     - 59
     - 380
   * - ``dfi_clk`` (from ``dfi_clk_fast`` through the mux)
     - 278
     - 183
     - 48
     - 450
   * - ``apb_clk``
     - 123
     - 75
     - 22
     - 380

Without derates the tree builder reported 14 ps of skew on ``core_clk``,
7 ps on the DFI tree and 2 ps on ``apb_clk``. The clock gates sit about 100 ps
ahead of the registers on ``core_clk``, which the worst pair skew of the core
tree (121 ps, gate against register) shows. ``scan_clk`` is balanced at the
three scan muxes (38 to 215 ps), so that every domain sees it at the same time
in shift: its registers arrive at 324 ps on average at the slow corner and
208 ps at the fast one, with a spread of 62 ps including derates. Every insertion delay is below its target. The APB tree is short
because it has 721 registers, and no delay was added to reach the target.

Two constraint faults showed up once the tree stood. The DFI generated clock
took its late source latency through the mux enable flops, which made the DFI
registers look 400 ps apart; it is now a combinational generated clock. In
shift, the bound from the reset pins to the outputs left no room for the two
5.5 ns port budgets that the timer adds, so every such path failed by 1.5 ns;
the bound now covers both budgets and one scan period. The flow also read the
slow and shift constraints before their timing scenes existed, so their port
budgets were taken from an ideal clock. The scenes are now defined first.

.. list-table:: Slack after the tree and repair (routability placement, see below)
   :header-rows: 1

   * - mode
     - setup, slow (ps)
     - setup, fast (ps)
     - hold, slow (ps)
     - hold, fast (ps)
   * - fast, before repair
     - -412
     - -93
     - -314
     - -210
   * - fast, after repair
     - -157
     - 122
     - 14
     - 2
   * - slow, after repair
     - -157
     - 123
     - 14
     - 2
   * - shift, after repair
     - 210
     - 409
     - 14
     - 2

The hold misses before repair were mostly the scan inputs and the scan enable,
which are budgeted against an ideal ``scan_clk`` in the functional modes while
their registers sit behind a 300 ps tree.

Global routing
--------------

Global routing overflowed in a band of horizontal edges east of the middle DFI
FIFO pair, from the top of the second write-buffer data RAM up to the north
RAM band (x 180 to 215 um, y 50 to 130 um). The nets there are mostly the L2
and AXI4 data ports (``axi_rdata``, ``axi_wdata``, ``l2_req_wdata``,
``l2_rsp_data``), whose pins are spread along the north edge while their logic
sits near the middle of the block. A routability-driven incremental placement
after setup repair took most of it away, at a cost of about 35 ps of setup
before the tree.

.. list-table:: Global routing overflow
   :header-rows: 1

   * - placement
     - margins M2 / M3 / M4-M7
     - overflow (tracks)
   * - as placed
     - 0.5 / 0.35 / 0.2
     - 16,062
   * - as placed
     - 0.3 / 0.2 / 0.1
     - 676
   * - as placed
     - 0.2 / 0.1 / 0.05
     - 162
   * - with the routability pass
     - 0.3 / 0.2 / 0.1
     - 31
   * - with the routability pass
     - 0.25 / 0.15 / 0.05
     - 17
   * - with the routability pass, after timing repair
     - 0.25 / 0.15 / 0.05
     - 10

The rows with the routability pass were routed on the built tree, the last
one after setup and hold repair. What is left are single-track overflows,
mostly on one column of edges at x = 201.8 um between y 49 and 80 um, and 100
global routing rounds instead of the default did not remove them. The routing stage stops there, as it must, so detailed routing has not
run. The cause is the placement of the L2 and AXI4 data logic against its pins,
and the fix belongs in the floorplan or placement.

What was not run
----------------

The routability pass was tried as an incremental step on the placed database,
not through a full placement run. Detailed routing, antenna repair on real
wires, the routed timing report with extracted parasitics and the router's DRC
count have not run. Hold repair was not repeated on global-route parasitics.

Full flow at commit ``1f64b60``
-------------------------------

The whole flow was then run from synthesis with the RTL of the second round
of path fixes and the routability pass after setup repair
(``make place timing check cts cts_timing route``, 8 threads). The
routability pass costs setup after placement: -68.2 ps against -1.4 ps
without it. Setup and hold repair after the tree recover most of it.

.. list-table:: Slack per mode and corner (ps)
   :header-rows: 1

   * - stage
     - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - placement
     - fast
     - -68.2
     - 192.4
     - -8.5
     - -10.2
   * - placement
     - shift
     - 516.4
     - 549.0
     - -8.5
     - -10.2
   * - clock tree
     - fast
     - -36.9
     - 200.3
     - 18.9
     - 9.0
   * - clock tree
     - slow
     - -36.9
     - 200.3
     - 18.9
     - 9.2
   * - clock tree
     - shift
     - 219.1
     - 413.2
     - 13.3
     - 10.0

.. list-table:: Clock trees, slow corner
   :header-rows: 1

   * - clock
     - mean arrival (ps)
     - skew with derates (ps)
     - target insertion (ps)
   * - ``core_clk``
     - 282
     - 61 (rise), 71 (fall)
     - 380
   * - ``dfi_clk``
     - 279
     - 51 (rise), 61 (fall)
     - 450
   * - ``apb_clk``
     - 131
     - 23 (rise), 28 (fall)
     - 380

Global routing of that tree again left 10 overflowing gcell edges, this time
along the south edge near x = 144 um, beside the SRAMs there, and the route
stage stopped before detailed routing:

.. code-block:: text

   [INFO GRT-9011] Tightest area (142.5, 20.5) (144.8, 22.8) um: 124% of what detailed routing can fill; 6.4% of the die is above 100%.
   route: global routing left 10 overflowing gcell edges, listed in build/nakuru_hcs/route/congestion.rpt; stopping before detailed routing

The insertion delays lie below the specification's targets and the core
skew, with derates and counted to the SRAM clock pins, lies just above
60 ps; both stand open.

Attempts on the overflow
------------------------

The overflow was then studied on the databases of ``1f64b60`` and of the
earlier run. Judged at global route on the clock-tree database, with layer
margins 0.25, 0.15 and 0.05:

.. list-table::
   :header-rows: 1

   * - database
     - change
     - overflow (tracks / edges)
   * - earlier run, rerun unchanged
     - none
     - 10 / 10
   * - earlier run
     - M6 straps at 10.8 um pitch instead of 5.4 um
     - 40 / 40
   * - earlier run
     - M2 margin 0.20 instead of 0.25
     - 57 / 55
   * - ``1f64b60``
     - none
     - 11 / 10
   * - ``1f64b60``
     - DFI lane pins centred over their FIFO RAM pairs, 8 um channels between the north RAMs
     - 8 / 8

Near zero the count follows how the router converges more than the change,
so none of these counts as a fix, and the last one cost 28 ps of setup after
placement; none was kept. About 1,900 nets cross the crowded column of the
earlier run; 35% of them are queue-entry logic of PC0 spread across the
middle of the die and only 3% attach directly to L2 or AXI4 pins. In the
current flow six of the ten edges lie in one gcell column just outside the
pin edge of a write-buffer data RAM (about 520 pins on one side), where the
M6 straps take part of the few tracks. Narrower straps over the south RAM
row, a soft blockage beyond the RAM's pin-edge keep-out and a density cap on
the middle corridor are the next ideas; each should be judged on two or
three databases because of the router's noise.

Second setup repair after the routability pass
----------------------------------------------

A second ``repair_timing -setup`` after the routability pass (commit
``810bdb4``) brought the placed worst slack from -68.2 ps to -26.2 ps, and
after the tree every mode meets setup and hold at both corners with
estimated parasitics. The run gave the same figures at 6 and at 8 threads.

.. code-block:: text

   timing: cts fast fast_slow worst setup 1.1 ps, hold 23.9 ps, TNS 0.0 ps
   timing: cts fast fast_fast worst setup 187.8 ps, hold 6.9 ps, TNS 0.0 ps
   timing: cts shift shift_slow worst setup 216.3 ps, hold 18.9 ps, TNS 0.0 ps
   timing: cts shift shift_fast worst setup 411.2 ps, hold 9.8 ps, TNS 0.0 ps
   timing: cts slow slow_slow worst setup 1.1 ps, hold 23.9 ps, TNS 0.0 ps
   timing: cts slow slow_fast worst setup 187.8 ps, hold 7.1 ps, TNS 0.0 ps

Global routing of this tree left 15 overflowing gcell edges, so routing
stays open.
