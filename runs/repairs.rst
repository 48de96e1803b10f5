Release 1.2.1: repairs of release 1.2
=====================================

Release 1.2.1 is release 1.2 (release 1.1's RTL with the four-activate
window) with nine faults mended and laid out again from the RTL. Each case
below gives the cause found in the RTL, the mend and the directed run that
shows it. Every run fails on release 1.2's RTL (``d23ec24``) and passes on
the repaired RTL (``8cf8a3f`` and later), built by
``python3 scripts/run_directed.py --build DIR --runs "+test=NAME +seed=N"``
(``--rtl`` for release 1.2's tree). The runs are listed in the sign-off
configuration's extra bench. Case 9 is a constraint and layout change; its
section is under "Layout".

Cases and their runs
--------------------

.. list-table::
   :header-rows: 1

   * - case
     - cause and mend
     - run (seed)
     - release 1.2
     - repaired
   * - 1 replay order
     - ``nk_queue`` appended every command reported lost behind those still waiting from an earlier DFI reset. The replay list is now ordered with its head in place 0, and each lost command is inserted at a marker that starts at the head and returns there on every pick. This also keeps a tag-burst write ahead of the probe read behind it.
     - ``replay_order_second_reset`` (41), ``replay_fill_after_victim`` (42), ``replay_same_set_srx`` (44)
     - RD before the WR of its location, old data returned, set tagged B over A's data (8 to 12 errors a run)
     - pass
   * - 7 starved partial write
     - ``nk_sched`` picked a PRE while a write sat between its merge RD and its WR. Such a write now counts as a hit on the open row, so no PRE closes it before the WR is picked.
     - ``partial_write_reopen`` (43)
     - writes answered after 6,362 to 9,006 core cycles, bound 5,034
     - at most 4,749
   * - 2 self-refresh record
     - ``nk_dfi_sequencer`` set the record when the port register was loaded, a cycle before the PHY takes the command. The levels now follow the port register, and a DFI reset clears them only in its second cycle, so each lasts two DFI cycles and the core side samples it.
     - ``sr_record_srx_cut`` (51), ``sr_record_sre_cut`` (52)
     - PREA to a DRAM in self-refresh; SRX to a DRAM that never entered it
     - pass, 12 of 12 rounds each
   * - 5 tXS across resets
     - ``dram_active`` was cleared by a core reset, and tRFC was held only while it was set. tRFC is now held through every initialization handshake, power-up included, because no record of a REFab or SRX survives a core reset inside a DFI reset.
     - ``txs_core_reset_in_dfi_reset`` (53), ``trfc_refab_core_then_dfi_reset`` (54)
     - PREA 76 to 81 ns after the SRX or REFab (tRFC 280 ns)
     - shortest gap 280 ns
   * - 6 tWL clamp
     - tWR and tWTR counted from the programmed tWL. The sequencer now raises tWL to 2 once, in the timing set in use, for the data delay and both counts.
     - ``twl_clamp_wtr_wr`` (71)
     - RD 5 and PRE 8 cycles after the data (tWTR 7, tWR 10)
     - 7 and 10
   * - 3 core reset in a rate change
     - A core reset cleared ``nk_rate`` while both sequencers stayed in the change, and a sequencer left ST_FREQ_HALT when the request fell. Once the request is up, the change sequence is reset only by a core-clock synchronizer of ``dfi_rst_n`` and completes with the clock switched. A sequencer leaves the halt once the request has fallen and the new rate is reported.
     - ``core_reset_in_rate_change`` (61)
     - ``init_start`` fell with no clock switch (round 6)
     - 64 changes each way, 7 resets inside the handshake
   * - 4 DFI clock select
     - The switch pulse could reach ``select_slow`` on the core edge that sees the pin's release. The select now takes a pulse only while the core-clock synchronizer of ``dfi_rst_n`` is released, and the mux enable copies and the rate report use it as their reset.
     - ``dfi_reset_at_clock_switch`` (62)
     - 4 of 64 minimum-length resets left ``dfi_clk`` on the slow source
     - 0 of 64
   * - 8 register copies after an APB reset
     - ``nk_apb`` loaded the whole register set into the held words on every write. Each update now carries a mask of the bytes written since the previous one, and a receiver merges only those bytes unless it asks for a fresh copy after its own reset.
     - ``apb_reset_partial_write`` (72), ``apb_reset_ctrl_write`` (73)
     - tRCD 12 against 17, the reset tRDEN and tRRD, CTRL.rate back to fast
     - pass

The three refresh-window runs (``refresh_rate_change``, ``refresh_dfi_reset``
and ``refresh_core_reset``, seeds 23 to 25) failed on the repaired RTL of
``8cf8a3f`` before the merge of all repairs, because the tRFC hold at
power-up moved the refresh phase by 279 ns against their traffic. PC0's
queue then held no entry at its last REFab, which therefore reopened nothing,
as the specification says it must. After their last round they now offer
PC0 sectors alone, and they pass on release 1.2 and on the repaired RTL. The
mutants that they were written for (``m4_push_no_room``, ``m3_table_kept``,
``m3_hit_kept``, ``srx_no_trfc``) were rebuilt and still fail them.

What the runs do not show
-------------------------

- The third form of case 1, a fill AR with no eviction of its dirty victim,
  was not reproduced on release 1.2. Its check (fill AR after the victim's AW
  and W) was seen to fail only on a constructed bad input.
- Case 7 fails on release 1.2 only with tCCDL raised to 4 (as in
  ``oldest_row_bound_fast``). At the reset values the stream leaves idle
  cycles in which the write's PRE goes out.
- Case 2's hazard of a level cut less than a core cycle after it rose cannot
  be told apart at the ports in a zero-delay simulation. The mend rests on
  the argument that each level now lasts two DFI cycles (at least 2,500 ps)
  against two core periods (1,818 ps), and a mutant that drops the
  second-cycle condition is expected to survive.
- Case 4 hits in about 7% of the run's resets (4 of 64 at seed 62). Case 3's
  PHY models lower ``init_complete`` in lockstep, so the uneven group timing
  of the report is rarely produced.
- The condition ``rate_sync == target_q`` at the exit of ST_FREQ_HALT is
  redundant in simulation, because the rate report and the request cross in
  the same DFI cycle there.
- A core reset together with a DFI reset while the DRAM is in self-refresh
  (during a rate change) loses the core side's self-refresh record. This was
  found by reading the RTL and is not mended (specification, section "DRAM
  state across a DFI reset").
- ``rate_count`` (STATUS [31:16]) is reset by a core reset, so a change that
  completes after a core reset counts from 0.

Layout
------

Release 1.2.1 is laid out from synthesis in release 1.1's outline, pin order
and floorplan. Synthesis of the repaired RTL gives 110,970 cells, and the
starting utilization is 64.2% (limit 65%). Slack figures below are the
flow's own at the slow corner in fast mode, hold at the fast corner, and rest
on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - trial 1, release 1.2 RTL with the reset bounds (``d23ec24``)
     - none
     - placed at -139.3 ps; global routing left 119 gcell edges over their margin, so the route stage stopped
   * - trial 2, the same without the clear arcs timed
     - the reset bounds then time nothing
     - placed at -88.0 ps, 198 endpoints
   * - trial 3, release 1.2 RTL and constraints (``2de96c6``)
     - no reset bounds
     - about -30 ps in the last placement repair seen (stopped there)
   * - run 1, repaired RTL (``8cf8a3f``)
     - none
     - placed at -127.1 ps, TNS -15.2 ns, 370 ``core_clk`` endpoints; stopped in the tree stage
   * - run 2, ``c817215``
     - timing-driven global placement
     - placed at +11.9 ps, TNS 0; final -33.4 ps on ``l2_rsp_valid`` (reset bound) and -23.1 ps on three ingress clock-gate enables, shift hold -3.4 ps, no router violation
   * - run 3, ``edc8d01``
     - the scan bypass of the core and APB reset synchronizers on a net of its own, the pins' nets kept from hold repair, and no removal check of the synchronizer flops in shift
     - after the tree: ``l2_rsp_valid`` +204.4 ps against its bound, shift hold +9.9 ps, setup -51.4 ps on the ingress clock-gate enables only
   * - tree-evening try, ``d981396``
     - the built trees evened out to 60 ps
     - estimated core skew 50.1 to 59.2 ps, mean 408.3 to 416.3 ps; taken back in ``684c206``
   * - clean checkout of ``fbc9009``
     - run 3's flow
     - final +2.6 ps setup, +7.3 ps hold (shift, fast corner), 3,604 cells added by the routed repair, no router violation; own checks 26 of 26; sign-off failed ``crossings`` (an entry still named the removed ``dram_active``) and ``electrical`` (no buffer at ``axi_rvalid``, ``l2_req_wstrb[24]`` and ``[26]``), and the hand-off read-back failed on 16 model figures
   * - clean checkout of ``eb63551``
     - the entry mended, every data port's net kept from repair, the model read-back timed from the launching clock
     - final +2.5 ps setup, +7.7 ps hold, 2,895 cells added by the routed repair, no router violation, ``l2_rsp_valid`` 48.3 ps inside its reset bound; own checks 26 of 26, hand-off read-back passed; sign-off failed ``grid`` (VDD and VSS had been kept from changes with the port nets, so the fill took no supply) and ``slack`` (-6.2 ps on ``l2_req_valid`` to an ingress clock-gate enable, +2.5 ps on the flow's extraction), and passed every other check that had reported when this was written
   * - clean checkout of ``f904c8c``
     - the supply nets left free; the placed netlist is byte-identical to that of ``eb63551``
     - stopped in the routed repair, since it would rebuild the same database
   * - clean checkout of ``62a8a5d``
     - the routed repair keeps 12 ps of setup in place of 2
     - the repair ended at +2.8 ps; sign-off ``slack`` -7.0 ps on the same two clock-gate enables, ``grid`` and every other check that reported passed
   * - copies of clock gates, tree stage alone on the placed database of ``62a8a5d``
     - the tree builder's ``-clone_clock_gates``
     - -86.3 ps before the tree stage's repair, against -83.0 ps without; not taken
   * - write-data FIFO of five places (RTL, not committed), with the DC clock gates barred
     - each place loads whenever ``ready`` is high, so the gate enables come from registers alone; bench 12 of 12 and directed bench 28 of 28 passed on it
     - after the tree -13.5 ps (a write-buffer RAM address); final -0.4 ps on the same path, where the routed repair stopped; not taken
   * - ``fdc9611`` from the placed netlist of ``62a8a5d``, at 7 threads
     - the DC clock gates barred in placement, the tree, routing and the ECO: ICGx8DC needs 67 ps of enable setup at the slow corner, ICGx3 and ICGx4 41 to 45 ps, and the tree builder had sized the ingress gates to ICGx8DC
     - after the tree -24.1 ps (against -41.7 ps); final +12.6 ps setup, +7.7 ps hold on the flow's extraction; sign-off's ``slack`` check alone on that database: +13.0 ps setup at SS (a write-buffer RAM address; the gate enables +14.0 ps), +6.4 ps hold at FF, failing only on the two pending rows, which were then removed
   * - clean checkout of ``d682fad``
     - ``fdc9611`` with the pending rows removed and 7 threads by default (``e2f19db``)
     - the same placed database and flow figures as the run above; ``SIGNOFF PASS`` (28 checks), hand-off read-back passed, own checks 26 of 26 (``runs/signoff.rst``)

Case 9: reset assertion to the gated ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints now bound ``core_rst_n`` to ``l2_req_ready``,
``l2_rsp_valid`` and the AXI4 valid and ready outputs by 909 ps, and
``apb_rst_n`` to ``apb_pready`` by 10 ns, from the pin with no input delay.
The output delays take the port budgets off, so the paths must arrive by
454 ps (499 ps at the AXI4 ports) and 4.5 ns. The gating terms come from the
synchronizers' cleared outputs, and the timer skips the flops' clear arcs
unless ``sta_preset_clear_arcs_enabled`` is set: without it the bounds time
no path (checked on the synthesized netlist in OpenSTA, where the variable
alone added the reset-to-port paths and left the total negative slack of the
core clock unchanged at -65,011 ps).

The first full layout with the bounds (run 2) missed ``l2_rsp_valid`` by
33.4 ps: hold repair for shift had put four buffers, about 120 ps, on
``core_rst_n`` ahead of the synchronizer, where the shift-mode removal check
of the synchronizer flops wanted them. In shift the mux of each synchronizer
selects the pin, so those flops drive nothing and the check is false there.
With the false path and a net of its own for the bypass input (run 3), the
path had 204.4 ps left after the tree.

A check made in the hand-off read-back then failed: with the clear arcs
timed, the reset bound of each gated port is a path group of its own, which
``report_checks -to PORT`` printed first, so the block's clock-to-output of
``l2_req_ready`` read 379.7 ps (the reset pin's path) against the model's
693.2 ps. Timing the block's sample from the launching clock gives 692.7 ps.
