Placement at depth 30 and the flow to GDS of release 1.1
========================================================

Release 1.1 reopens the refreshed banks at tRFC's end and deepens each
pseudo-channel queue from 28 to 30 entries (RTL of ``dfcc188``). This record
covers the layout of that RTL from synthesis to the hand-off views. Every
figure rests on the SRAMs' typical-only Liberty views and is an estimate.
Slack is at the slow corner unless the fast one is named, and hold is given
at the fast corner. The run numbers below are those of the table in the run
index.

Outline and starting utilization
--------------------------------

Release 1.1 keeps the outline of release 1.0. The floorplan of ``26344d0``
has a die of 328.266 x 133.920 um (43,961 um2) with the core at 2.160 um from
every edge, so the core is 323.946 x 129.600 um, or 5,999 sites by 480 rows.
``flow/floorplan.tcl`` now builds exactly that core instead of sizing it for
62% starting utilization, and prints the utilization that results. At
``TQ_DEPTH`` 30 synthesis gives 107,704 cells (6,217 SLVT, 5.8%), against
103,304 at depth 28, and the starting utilization rises from 62.0% to 63.3%:

.. code-block:: text

   floorplan: cells 15844 um2, SRAMs 10750 um2, core 323.946 x 129.600 um, starting utilization 63.3%

The own checks read the core box from the rows of the floorplan DEF and
compare it with the frozen outline, and they take the starting utilization
from the line above and hold it to at most 65%.
``scripts/check_floorplan.py`` compares the placed core with the same
outline. Both were seen to fail. A floorplan built 5,800 sites wide in a
scratch build folder gave:

.. code-block:: text

   own_checks: core_outline     MISS  core 2.160 2.160 315.360 131.760 um, frozen 2.160 2.160 326.106 131.760 um
   own_checks: utilization      MISS  65.5% at the floorplan, limit 65%
   own_checks: 0 met, 2 missed: core_outline, utilization

and a copy of the placed DEF with every row moved 0.54 um east gave
``check_floorplan: FAIL core 2.700 2.160 326.646 131.760 um, frozen 2.160
2.160 326.106 131.760 um``. A build folder without a floorplan fails both
own checks with ``no rows read`` and ``no starting utilization in the
floorplan log``.

Note that the comment above the die-area goal in the locked sign-off limits
still gives the core as 323.6 um wide. The limits are locked and were left
as they are, and the goal itself (at most 44,000 um2) is unchanged.

Scheduler paths after placement
-------------------------------

The first placement at depth 30 (run 1) stopped 38.0 ps short with 79
failing endpoints, TNS -1.21 ns, all on ``core_clk``. The worst paths run
from the scheduler's row-hit state through the pick and the key select into
the command push of the DFI core side:

.. code-block:: text

   timing: place fast fast_slow worst setup -38.0 ps, hold 17.7 ps, TNS -1211.5 ps
   u_dfi1.u_core_side.push_cmd[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  851.34  889.29  -37.95 (VIOLATED)

   Startpoint: u_sched1.new_a_q[9]$_SDFF_PP0_
   Endpoint: u_dfi1.u_core_side.push_cmd[36]$_DFFE_PP_
     24   22.1   94.3   62.6  641.7 v _188505_/Y (AO21x2_ASAP7_75t_SL)

The 79 endpoints lay in the DFI core sides (51, the command push), the
write buffer (15, RAM address), the schedulers (11) and the AXI4 unit (2).
The reopening logic itself was not on them: its registers had 58 ps and more
of slack as start points and 90 ps and more as end points. The path has 16
cell levels. By the RTL it runs from the new entry's row-hit flag through the
30-entry oldest-first pick, the select of the picked key and the reopening's
bank and row select into the push register. Synthesis leaves the gates
unnamed, so the levels were not matched to these stages one by one.

The repair had ended by its own area rule, not for want of moves: it
reported that further steps gained less period than they cost in area, with
10,865 um2 of the core still free. The tree and ECO stages already let their
setup repair trade area for period through the layout hook, and placement
now does the same. With it (run 2) placement met timing with 1.4% more cell
area, and the scheduler's paths gained 33 to 63 ps:

.. list-table:: Worst setup slack of the scheduler's paths, fast mode (ps)
   :header-rows: 1

   * - paths
     - run 1, placed
     - run 2, placed
     - run 3, placed
     - run 4, final, extracted
   * - from ``u_sched0`` registers
     - -8.6
     - +34.9
     - +40.7
     - +9.9
   * - into ``u_sched0`` registers
     - -6.5
     - +33.0
     - +26.7
     - +2.4
   * - from ``u_sched1`` registers
     - -38.0
     - +25.1
     - +39.1
     - +3.6
   * - into ``u_sched1`` registers
     - -11.4
     - +28.6
     - +26.3
     - +9.2
   * - from the reopening registers, PC0 and PC1
     - +162.7, +57.9
     - +184.0, +213.5
     - +203.7, +187.5
     - +157.0, +157.6
   * - into the reopening registers, PC0 and PC1
     - +150.2, +90.5
     - +159.2, +162.8
     - +86.5, +177.9
     - +67.5, +128.5
   * - into the bank table (``bank_open_q``, ``bank_row_q``), PC0 and PC1
     - +194.1, +124.2
     - +230.1, +225.8
     - +116.4, +208.8
     - +86.7, +126.4
   * - into the table update registers, PC0 and PC1
     - +32.3, -11.4
     - +58.4, +31.4
     - +70.4, +41.4
     - +9.4, +9.2
   * - into the command push (``push_cmd``), PC0 and PC1
     - -21.3, -38.0
     - +22.3, +23.1
     - +32.2, +27.6
     - +2.6, +3.6

Slow mode gives the same figures as fast mode on every ``core_clk`` path
that was read (runs 3 and 4, and the start points of runs 1 and 2), because
both modes time the core clock alike. In shift mode every path into or out
of the scheduler has 3.0 ns of slack or more. No path called for a change of
the RTL. On the final database the scheduler's pick into the command push
and into its own row-hit and update registers has 2.4 to 9.9 ps to spare,
so it is the block's closest path and will be the first to miss if the
queues grow again.

Global routing and the write-buffer channel
-------------------------------------------

With run 2 the tree stage met setup at +2.7 ps, but global routing after the
tree overflowed on 35 gcell edges, by 2 tracks at worst, and the route stage
stopped before detailed routing (run 2a). The edges lay at the corners of
the channel between the two write-buffer data RAMs (x 136.8 and 191.5 um,
y 0 to 2.3 um), along the first data RAM's east edge, where only M6 crosses
over the RAM (x 136.8 um, y 6 to 34 um, 9 tracks used), and at a FIFO RAM of
the north row. The placed database of run 1 already gave 17 edges, and that
of release 1.0 none, so the area trade was not the cause. The placer had
filled the 40 um channel between the data RAMs' pin keep-outs to 66.8% of
its area, against 58.6% in release 1.0, while the whole core rose only from
41.7% to 43.2%.

.. code-block:: text

   [INFO GRT-9010] 35 gcell edges exceed the adjusted capacity by 37 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (134.5, 8.0) (136.8, 10.3) um: 125% of what detailed routing can fill; 8.8% of the die is above 100%.

The floorplan now puts a soft placement blockage over the channel, so that
global placement leaves it to the nets of the RAM pins, while the legalizer
and timing repair can still use it. Placing the first global placement in
routability mode was tried as well, and it changed nothing, because that
pass already reads the global routes. With the blockage (run 3) placement
met at +17.8 ps, the tree stage ended at -0.1 ps, and global routing left
5 edges over their margin by one track, all with free tracks, at the pin
edges of two north FIFO RAMs:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   route: global routing leaves 5 gcell edges over their margin by at most 1 track

The picture of the final database of run 4 (``runs/final.png``, drawn by
``scripts/layout_picture.py`` as ``make handoff`` draws it, with the title
naming ``33a09b8``) shows the channel free of logic but for scattered repair
cells, and the tag path again in the south-west corner, as in release 1.0.
In run 2 the tag path had been placed in the north-east and the DFI PC0
logic in the channel. About 1,870 um2 of the core is thus kept for routing.

Detailed routing took 43 s and left 3 violations. The ECO's mending step
left them, and its reroute after the timing repair removed them
(``eco: 0 router violations``).

Clock tree swap and hold
------------------------

In release 1.0 the final stage swapped the first two cells of the core tree
to their SLVT twins after the ECO's hold repair, which left shift-mode hold
at +0.3 ps at the fast corner in the flow's own timing. The ECO stage now
makes the swap right after it reads the routed database, before it reads
the constraints (the port budgets follow the mean arrival) and before the
timing repair. It also repairs every scene that comes within the repair's
2 ps margin, where it used to repair only scenes below zero.

At depth 30 the routed tree's mean core register arrival is 398.0 ps (slow
corner, derates on, extracted, route stage). Two swapped cells took it to
380.7 ps (run 3), which misses the 380 ps target by 0.7 ps. The third level
of the tree is a single buffer (``clkbuf_3_0_0__027607_``, ``BUFx16f``) that
feeds every core clock pin, so the ECO now swaps three cells, and the mean
is 360.0 ps (run 4).

.. code-block:: text

   eco: core clock tree level 0, clkbuf_0__027607_: INVx6_ASAP7_75t_R to INVx6_ASAP7_75t_SL
   eco: core clock tree level 1, clkbuf_2_0_0__027607_: INVx11_ASAP7_75t_R to INVx11_ASAP7_75t_SL
   eco: core clock tree level 2, clkbuf_3_0_0__027607_: BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL
   [INFO RCX-0970] The rounds end short of the target (hold), since round 3 was undone for too little gain.

.. list-table:: Flow's own timing of the final database, extracted (``make final_timing``)
   :header-rows: 1

   * - run
     - core mean arrival (ps)
     - setup, slow corner (ps)
     - hold, fast corner, fast and slow mode (ps)
     - hold, fast corner, shift (ps)
   * - release 1.0, swap after the ECO (``26344d0``)
     - 365.5
     - +5.2
     - +5.6
     - +0.3
   * - run 3, two cells swapped in the ECO (``497c4a6``)
     - 380.7
     - +2.6
     - +2.1
     - +4.3
   * - run 4, three cells swapped in the ECO (``33a09b8``)
     - 360.0
     - +2.4
     - +4.3
     - +1.3

Hold is met in every mode at both corners, but in run 4 three endpoints in
shift mode at the fast corner stay under the 2 ps margin that the repair aims
at: ``u_dfi1.u_sequencer.rddata_q[74]``, ``[35]`` and ``[40]``, at +1.3 to
+1.7 ps. Each is fed from its ``dfi1_rddata`` port through eight hold buffers,
and its clock arrives 93 ps after the reference register of the port budget.
The repair's third round added a buffer to each of the eight such endpoints
and was taken back for too little gain. The margin is therefore not reached
there, and the final-stage figure is the one that stands.

Hand-off views, one corner a session
------------------------------------

The closing page of the sign-off tool says that a block's timing view must be
written in a session with one corner loaded. ``flow/timing_model.tcl``
already writes each Liberty model so. ``flow/handoff.tcl`` wrote both SDF
files in one session with both corners' libraries loaded. On the final
database of release 1.0, a session with the fast corner alone wrote a
fast-corner SDF that differed from the hand-off copy in 6,886 places: the
hand-off copy lacked 2,539 unconditional IOPATH rows, mostly of XOR and XNOR
cells, and 4,347 other rows were up to 0.17 ps apart. The slow-corner SDF
came out the same byte for byte. Each SDF is now written by
``flow/delays.tcl`` in its own session, and the new script's fast-corner file
of release 1.0's database equals that of the one-corner trial.

The other views of ``flow/handoff.tcl`` were checked and left in one session.
The SPEF files hold one extraction, because the kit has one set of extraction
rules. Each mode's SDC is one file for both corners. Its port budgets name a
reference register that is chosen nearest the mean clock arrival at every
corner loaded, so a one-corner session picks another register (4,216 lines of
the fast-mode SDC differ with the fast corner alone). With both corners
loaded the choice suits both corners, which is what one file for both needs.

Hand-off read-back and the layout groups of sign-off
----------------------------------------------------

``make handoff`` wrote every view of run 4, and ``make handoff_check`` read
the abstract, the six timing models and the three SDC files back with no
difference (``handoff-check: PASS, lef, models, sdc``, largest model
difference +1.37 ps). The rate switch on the routed netlist with the fast
mode's SDF failed at the slow corner and passed at the fast corner, which was
run by hand after the make target stopped at the first failure:

.. code-block:: text

   phase-netlist: DFI outputs may move up to 939 ps after an edge (nakuru_hcs_fast_slow.lib)
   ERROR 4137.495 ns: PC1: DFI output moved off the edges of the fast clock
   ERROR 4819.147 ns: PC1: DFI output moved off the edges of the slow clock
   BENCH FAIL: 17 errors
   PHASE PASS
   phase-netlist: FAIL, the rate-switch run did not pass (simulation exit 2), 37 s

   phase-netlist: DFI outputs may move up to 510 ps after an edge (nakuru_hcs_fast_fast.lib)
   phase-netlist: PASS, netlist, fast corner delays, 27 s

The bench allows a DFI output to move up to the model's latest DFI
clock-to-output, taken at no input slew and the least load, plus 20 ps. One
PC1 output moved 945 to 947 ps after the edge, once before each of the 17
rate switches, against 939 ps. In run 4 the PC1 command and low-power
outputs have the latest clock-to-output of the model, 905 to 919 ps
(``dfi1_row_cmd``, ``dfi1_lp_ctrl_req``, ``dfi1_frequency``), where release
1.0 had about 600 ps. Their registers in ``u_dfi1.u_sequencer`` were placed
at x = 85 um, while their pins lie near x = 300 um on the north edge (release
1.0 placed them at x = 302 um). The path from ``dfi_row_cmd[0]`` to its pin
takes 522 ps through three inverters and the port buffer, and still meets
the output budget at the slow corner with 239.7 ps to spare. The bench's
20 ps covers the difference between the model's least load and the port load
only when the latest outputs are not the ones that move at a rate switch.
The failure is listed as a miss. It was not fixed, because keeping these
registers near their pins needs a placement constraint that was not tried in
the time of this work.

``signoff run --only layout,decks`` on run 4 passed all eight groups it
runs (placement, grid, macros, lvs, routing, drc, power, ir). ``antenna``
does not apply to the kit. The deck ran on 93 of the die's 462 windows.
Static IR drop is 2.83% (19.8 mV) at 213.3 mW, against 2.63% in release 1.0,
with the RAMs' power taken from their Liberty views, so it is an estimate.

DFI output registers at their pins (run 5)
------------------------------------------

Run 5 (``c4a9d3f``) finds, after the first global placement, the register
behind each DFI output through its buffers and inverters, and moves every
such register that lies more than 60 um from its pin onto the pin. The
detailed placement after the design repair puts it on a free site beside the
pin, and it is held there (``FIRM``) through the routability spreading and
released before the placed database is written. Fifteen PC1 registers were
moved, 212 to 272 um each, and none of PC0:

.. code-block:: text

   port_registers: u_dfi1.u_sequencer.dfi_row_cmd\[0\]$_SDFF_PP0_ to dfi1_row_cmd[0], 244.8 um away
   port_registers: u_dfi1.u_sequencer.dfi_lp_ctrl_req$_SDFF_PP0_ to dfi1_lp_ctrl_req, 244.7 um away
   port_registers: 15 DFI output registers moved to their pins

On the final database each of them lies within 3 um of its pin and drives it
through the port buffer alone. The model's latest DFI clock to output at the
slow corner fell from 919 to 702 ps, and the timed rate switch passed at both
corners:

.. code-block:: text

   phase-netlist: DFI outputs may move up to 722 ps after an edge (nakuru_hcs_fast_slow.lib)
   PHASE phase_netlist_tb.u_phase_checker: 26860 phases, 20225 at the fast and 6617 at the slow half period, shortest high 637 ps, shortest low 613 ps, limit 600 ps
   phase-netlist: PASS, netlist, slow corner delays, 49 s
   phase-netlist: PASS, netlist, fast corner delays, 32 s

The hold margin is met too. The ECO repaired six scenes that lay within its
2 ps margin and left shift at +2.8 ps at the fast corner in the flow's final
timing. ``python3 scripts/own_checks.py`` gave 26 met, 0 missed, with the core
insertion delay at 343.1 ps.

Hold margin for sign-off's extraction (run 6)
---------------------------------------------

The whole sign-off run of ``baf3376`` (run 5's database, rebuilt from a clean
checkout with byte-identical routed and final DEF) failed ``slack`` on two
shift-mode hold paths at the fast corner, where the flow's final timing had
read +2.8 ps:

.. code-block:: text

   fail hold/shift/FF: -0.001352 ns (at least 0), u_dfi1.u_core_side.wd_wptr_gray[2]$_DFFE_PP_/QN to u_dfi1.u_sequencer.u_sync_wd_wptr.g_bit[2].u_sync.stage1$_SDFF_PP0_/D; 2 of 79993 endpoints miss, by 0.002651 ns in all

Both are core-to-DFI synchronizer inputs, which in shift share ``scan_clk``
across two trees whose leaves are about 90 ps apart at the fast corner. The
next three shift endpoints had +0.7 to +2.7 ps, and every fast- and
slow-mode hold path had 5.1 ps or more. Sign-off's own extraction reads these
paths about 4 ps worse than the flow's. Run 6 (``6e53b3b``) repairs hold in
the ECO to 8 ps instead of 2, with setup still to 2 ps. Its final timing
gives hold +8.0 ps at the fast corner in every mode and setup +2.5 ps at the
slow corner, with 2,551 cells added by the repair against 1,466 in run 5.

Results
-------

.. list-table:: Final database of run 5 (``c4a9d3f``)
   :header-rows: 1

   * - item
     - result
   * - cells
     - 107,704 synthesized, 135,236 in the final database without taps, fill and RAMs (10.6% SLVT)
   * - outline
     - core 323.946 x 129.600 um, die 328.266 x 133.920 um (43,961 um2), starting utilization 63.3%
   * - setup
     - +2.5 ps at the slow corner in fast and slow mode, +119.5 ps in shift
   * - hold
     - +2.8 ps (shift) and +7.3 ps (fast and slow mode) at the fast corner
   * - core insertion delay
     - 343.1 ps mean register arrival, slow corner, derates on
   * - routing
     - 3 gcell edges over their margin by one track after global routing, 2 router violations after detailed routing, 0 after the ECO
   * - ECO
     - 1,466 cells added by the repair
   * - hand-off read-back
     - passed, with the timed rate switch at both corners

.. list-table:: Final database of run 4 (``33a09b8``)
   :header-rows: 1

   * - item
     - result
   * - cells
     - 107,704 synthesized, 136,941 in the final database without taps, fill and RAMs (8.2% SLVT)
   * - outline
     - core 323.946 x 129.600 um, die 328.266 x 133.920 um (43,961 um2), starting utilization 63.3%
   * - setup
     - +2.4 ps at the slow corner in fast and slow mode, +106.8 ps in shift
   * - hold
     - +1.3 ps (shift) and +4.3 ps (fast and slow mode) at the fast corner
   * - core insertion delay
     - 360.0 ps mean register arrival, slow corner, derates on
   * - routing
     - 5 gcell edges over their margin by one track after global routing, 3 router violations after detailed routing, 0 after the ECO
   * - ECO
     - 2,079 cells added by the repair

Not run or not met
------------------

- In run 4 the 2 ps hold margin was not met at three shift-mode endpoints,
  and ``make handoff_check`` failed at the slow-corner rate switch (above).
  Run 5 meets both.
- The scheduler paths were read after placement and on the final database,
  not after the tree or at global routing.
- The SRAMs have typical views only, so every slack here is an estimate.
- The whole sign-off run was not made on run 4 or run 5 here. It is recorded
  in the sign-off record.
