Test plan
=========

The testbench ``nakuru_tb`` (``tb/nakuru_tb.sv``) drives Nakuru-HCS at its
ports only. It holds one instance of the block and these models:

.. list-table::
   :header-rows: 1

   * - model
     - file
     - what it does and checks
   * - HBM PHY and DRAM, one per pseudo-channel
     - ``tb/nk_tb_hbm.sv``
     - initialization and frequency-change handshakes, PHY and controller updates, self-refresh; every DRAM timing rule of the interface document at the timing set in force, REFab at most two tREFI apart, write data and read enables, command fields held between commands, outputs only on edges of the selected DFI clock, the order of a WR behind a RD of its location, and the replay of RDs that a DFI reset dropped
   * - AXI4 subordinate and LPDDR5X pool
     - ``tb/nk_tb_axi_memory.sv``
     - random latency, ready and error responses; single-sector beats, attributes, IDs, one transfer per sector, at most 16 outstanding, stable payloads
   * - APB manager
     - ``tb/nk_tb_apb_driver.sv``
     - register reads and writes with strobes and protection
   * - scoreboard
     - ``tb/nk_tb_scoreboard.sv``
     - every L2 read returns what the L2 last wrote to its sector since the last core reset, else the pool's content; IDs, response stability and status; every request answered

The bench also checks that the valid and ready outputs are low in each reset
and that the DFI command and data enables are low in the DFI reset. At the
end of each run it drains the traffic, waits for the DRAM models to go idle
and reports anything left outstanding. A run passes when its last line is ``BENCH PASS``.
Every error prints a line that starts with ``ERROR`` and makes the run end
with ``BENCH FAIL``, and so does the watchdog.

Running the bench
-----------------

Build the bench in the simulator and run the twelve sign-off runs with:

.. code-block:: sh

   python3 scripts/run_bench.py --build build/bench --jobs 4

To repeat one run, call the binary with its plusargs:

.. code-block:: sh

   build/bench/obj/Vnakuru_tb +test=workload_fast +seed=1 +period_ns=0.909

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - ``workload_fast``
     - the run, one of the table below or ``srx_reset``
   * - ``+seed=N``
     - 1
     - seed of every random choice of the bench
   * - ``+period_ns=P``
     - 0.909
     - core clock period; the sign-off adds it to every run
   * - ``+timeout_us=T``
     - 150
     - watchdog, in microseconds of simulated time
   * - ``+sectors=N``
     - 1024
     - sectors that the workload runs warm and stream
   * - ``+dfi_trace``
     - off
     - the DRAM models print every DFI command
   * - ``+dfi_output_delay_ps=D``
     - 0
     - how late a DFI output may move after its clock edge, for netlist runs

The sign-off allows 40 s of simulation for the twelve runs together. The
run record "Sustained read hits
over whole refresh intervals" gives the times of each run.

The runs
--------

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does and checks
     - figures
   * - ``+test=workload_fast +seed=1``
     - Warms 1,024 consecutive sectors, then streams reads of them in fast mode until the sustained window below has closed. Checks that the stream makes no AXI4 read and is offered in every cycle of the window. Then 12 lone reads of warm sectors check that a tag-cache hit on an open row sends its RD no later than a pick in C4 allows, with no tag probe, and 6 lone reads to closed rows check that ACT follows PRE by tRP and RD follows ACT by tRCD.
     - ``FIGURE hits_per_cycle_fast``, the window's cycles, REFabs and hits, the refresh-free rate
   * - ``+test=workload_slow +seed=2``
     - The same in slow mode, after one rate change.
     - ``FIGURE hits_per_cycle_slow``, as above
   * - ``+test=random_mixed +seed=3``
     - Plays the 800 requests of ``tests/cases/random_mixed.hex``, written by the reference model: reads and writes with full and partial masks to hot sets, a narrow range of sets, uncached sectors and tag rows. Every read is checked against the data that the model expects, as well as by the scoreboard.
     -
   * - ``+test=same_address +seed=4``
     - Plays the 1,098 directed requests of ``tests/cases/same_address.hex``, written by the reference model: reads and writes to one sector, set conflicts with dirty victims, partial write misses, two bursts in one tag-cache slot, requests around the return of a cold tag burst, and in each pseudo-channel 48 partial write hits whose merges meet stores of L2 write data to the same data RAM, with every sector read back.
     -
   * - ``+test=core_reset +seed=5``
     - Two core resets with AXI4 reads and writes outstanding, after dirty lines were evicted. Checks the outputs in reset, STATUS, that a request held valid through the reset is taken in the first ready cycle, that data written before the reset reads back, and that a rate change written during the second reset takes effect.
     -
   * - ``+test=dfi_reset +seed=6``
     - Two DFI resets on a dense burst over twelve PC0 banks at the slow rate (the second after a core reset, with three entries held ahead), three under random traffic (just after an ACT, during a rate change, just after a WR), and three 2, 14 and 60 DFI cycles after the SRX that ends a rate change. Checks STATUS and the rate after each, and the DRAM model checks the replay and tRFC after the SRX.
     -
   * - ``+test=apb_reset +seed=7``
     - APB errors for unmapped addresses, STATUS writes and unprivileged writes, byte strobes, a stricter fast timing set, and two APB resets in mid-traffic with PHY updates on. Checks the reset values after each reset, the sticky partial ``rddata_valid`` bits and the last PHY update type in STATUS.
     -
   * - ``+test=rate_switch +seed=8``
     - At least eight rate changes each way under traffic, one of them asked for during a DFI reset, with a slow timing set whose mix-up with the fast one breaks a DRAM rule, and with PC1's PHY not acknowledging controller updates. Checks the time of all changes (at most 40,000 core cycles), STATUS's change count, ``lp_ctrl_wakeup``, and the time of each rate-change PREA after the CTRL write and after the last read burst.
     - ``FIGURE rate_switch_cycles``
   * - ``+test=stall_errors +seed=9``
     - A cold stream of 300 reads with the L2 response held for 2,500 cycles, random traffic with AXI4 error responses, two waves of uncached requests whose transfers all fail and then all succeed (each response must carry its own transfer's status), and the release of an uncached read behind a full-mask write hit to its location.
     -
   * - ``+test=soak +seed=10``
     - 3,500 random requests (15% uncached, 45% writes) with slow, irregular AXI4 and L2 handshakes, PHY updates on, and a change to slow and back. Checks that each pseudo-channel took a PHY update.
     -
   * - ``+test=init_range +seed=11``
     - Writes INIT_BASE and INIT_COUNT (field widths, then a range of 1,024 bursts across a 1,024-burst boundary), resets the core, and checks that each pseudo-channel took exactly 1,024 WRs, that every burst of the range is cleared and that the bursts on either side are not written. Traffic on both sides of the boundary follows.
     -
   * - ``+test=replay_pressure +seed=12``
     - Six DFI resets under traffic until the replay lists of both queues have wrapped, 120 writes around the cache back to back with their read-back, and AXI4 landings against a stream of hits.
     -

Sustained read window
---------------------

The specification states the read throughput targets as sustained rates.
The workload runs measure them over a window that spans four whole refresh
intervals at the reset values of FAST_REF and SLOW_REF, which the runs do
not write.

.. list-table:: Window at the reset values
   :header-rows: 1

   * - item
     - fast mode
     - slow mode
   * - DFI clock period
     - 1.25 ns
     - 2.5 ns
   * - tREFI
     - 3,120 DFI cycles, 3,900 ns, 4,290 core cycles
     - 1,560 DFI cycles, 3,900 ns, 4,290 core cycles
   * - tRFC
     - 224 DFI cycles, 280 ns, 308 core cycles
     - 112 DFI cycles, 280 ns, 308 core cycles
   * - window, four tREFI
     - 15,600 ns, 17,162 core cycles
     - 15,600 ns, 17,162 core cycles

Core cycles are at 0.909 ns. The window is formed from the DFI commands of
PC0 as the PHY samples them:

#. The stream starts after the warm-up and offers one read in every core
   cycle. The queues count as full at the first cycle in which the port
   holds a request back.
#. The window opens at the end of tRFC after the first PC0 REFab that
   follows, and closes at the end of tRFC after the fourth PC0 REFab after
   that one. Each end is taken on the first falling core edge at or after
   the end of tRFC. The REFab after bring-up is not on the tREFI grid, and
   it comes long before the stream starts.
#. The figure is the number of L2 read responses in the window divided by
   its core cycles. Every response of the stream is a hit, because the run
   fails on any AXI4 read during it.
#. The stream stops when the window closes.

The window thus holds four PREA and REFab pairs of PC0, and the bench
counts the REFabs of PC1 sent inside it the same way. The run fails with an
error, and prints no figure, if the port never holds a request back, if the
five PC0 REFabs have not all been sent six tREFI after the start of the
stream or 3 us before the watchdog, whichever comes first, if either pseudo-channel has other than four
REFabs inside the window, or if the stream is not offered in some cycle of
it.

The run also prints a refresh-free rate for diagnosis. It is the number of
RDs on both DFI groups from each tRFC end to the next PC0 PREA, summed over
the four intervals, divided by the core cycles of those spans. Every RD of
the stream is one hit, and the DFI commands show the refresh boundaries
without the delay of the response path. It is not the sustained figure.

Directed refresh runs
---------------------

A second testbench, ``nk_refresh_tb`` (``tests/refresh/nk_refresh_tb.sv``),
tests the reopening of the banks after each REFab, the four-activate window
and the repaired cases of resets, rate changes and register writes. It holds
the same models as ``nakuru_tb`` and drives the block at its ports only. The
sign-off lists it as an extra bench with its 32 runs, so they count for
coverage and mutants but not for the bench check of a release. Build it and
run every run with:

.. code-block:: sh

   make directed

To repeat one run, call the binary with its plusargs, for example
``build/nakuru_hcs/directed/obj/Vnk_refresh_tb +test=stream_2048 +seed=26
+period_ns=0.909``. Each run passes on ``BENCH PASS`` as its last line, with
the scoreboard and the DRAM models checking every response and DRAM rule as
in ``nakuru_tb``. The watchdog is 80 us (``+timeout_us``).

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - pass rule
     - figure (``make directed`` at ``bce4ac8``)
   * - ``+test=oldest_row_bound +seed=21``
     - Warms rows 0 and 1 of one PC0 bank, changes to the slow rate and streams reads of the 32 sectors of row 0. Three reads of row 1 are put into the stream one after another: the first after a random delay of up to one tREFI, the others 100 and 125 ns before the next PC0 REFab is due, so that the port takes them just too late for that REFab.
     - Every read of row 1 is answered within the bound, and at least two of them wait across a PC0 REFab. The bound is one tREFI, a queue of older hits and the command FIFO at tCCDL, tRP, tRFC, tRCD, tRDEN, the model's read latency of 8 DFI cycles and 30 core cycles (4,462 ns at the slow reset values).
     - worst wait 4,320 ns, all three across a REFab
   * - ``+test=oldest_row_bound_fast +seed=27``
     - The same in fast mode, after FAST_T1 is written with tCCDL at 4 DFI cycles. The DRAM model keeps checking the reset value of 2, which the longer gap meets.
     - As above, with the bound at tCCDL 4 (4,444 ns at the fast reset values).
     - worst wait 4,308 ns, all three across a REFab
   * - ``+test=writes_across_refresh +seed=22``
     - Warms columns 0 to 7 of every bank of both pseudo-channels on rows 0 and 1, then offers reads, full-mask writes and partial writes (60% writes, three quarters on row 0) in every cycle over three PC0 REFabs. Every sector is read back.
     - Every read returns the written data, and some REFab is followed by at least four ACTs at tRRD from its tRFC end.
     - 2,656 requests, longest ACT run 12
   * - ``+test=refresh_rate_change +seed=23``
     - Random traffic on row 0 of every bank. In four rounds a rate change is written 10, 100, 200 and 265 ns (plus up to 9 ns) after a PC0 REFab, while the reopening ACTs wait for tRFC. A write and a read of one sector follow as soon as the port takes them. After the last round the traffic runs across one more PC0 REFab, and the pool is read back.
     - Both requests of each round are answered, every rate change completes, STATUS shows no reset and both groups ready at the end, and the REFab after the last round is followed by at least four ACTs at tRRD from its tRFC end.
     - 4 rate changes, ACT run 16
   * - ``+test=refresh_dfi_reset +seed=24``
     - The same rounds with a DFI reset of 20 to 40 ns at these offsets.
     - As above, without the rate changes.
     - 4 resets, ACT run 16
   * - ``+test=refresh_core_reset +seed=25``
     - The same rounds with a core reset. The request on offer at the reset is withdrawn, so the write is the first request after the reset.
     - As above, without the rate changes. Reads after a reset return the pool's data.
     - 4 resets, ACT run 16
   * - ``+test=stream_2048 +seed=26``
     - Warms sectors 0 to 2,047 (rows 0 and 1 of every bank) and streams reads of them in fast mode. The window runs from the tRFC end of the first PC0 REFab after the queue is full to the tRFC end two REFabs later.
     - No AXI4 read during the stream, every read answered with its data, the stream offered in every cycle of the window, two REFabs of each pseudo-channel inside it, and at least 0.6301 hits per core cycle. That is the figure of this bench on the RTL of release 1.0 (``26344d0``) with the same plusargs.
     - 0.6474 hits per core cycle

At the reset values of the fast timing set the queue seldom holds a row hit
that is not yet picked. In a cycle without one, the scheduler sends the PRE
of the other row at once, and the read of row 1 never waits for a REFab. The
two oldest-row runs therefore slow the stream down, one by the slow rate and
one by a longer tCCDL.

Repair runs
~~~~~~~~~~~

The same bench holds thirteen runs for the repairs of release 1.2. Each run
checks a rule of the interface document or the specification at the ports,
beside the scoreboard and the DRAM models. Each fails on the RTL of release
1.2 (``d23ec24``) and passes on the current RTL. Run one of them with:

.. code-block:: sh

   python3 scripts/run_directed.py --build build/directed --runs "+test=replay_order_second_reset +seed=41"

Add ``--rtl DIR`` to build the RTL of another tree against the same bench.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run drives
     - what it checks
   * - ``+test=replay_order_second_reset +seed=41``
     - In six rounds, four full-mask write hits in four bank groups, each with a read of its sector behind it, held in PC0's command FIFO by a PHY update. A DFI reset drops them, and a second one falls 15 to 240 ns after the recovery's REFab, while the commands issued again wait for tRFC.
     - At each location the WR takes effect before the RD of its read, and the read returns the written data.
   * - ``+test=replay_fill_after_victim +seed=42``
     - In six rounds and in each of four sets, a full-mask write that leaves the set dirty and a read miss of another sector behind it, held in the command FIFO and hit by two or three DFI resets close together.
     - Per set the victim's WR, the miss's RD and the fill take effect in that order, the fill AR follows the AW and the W of the eviction, and the victims read back from the pool.
   * - ``+test=partial_write_reopen +seed=43``
     - A stream of row hits to row 2 of one PC0 bank in fast mode, with three partial write hits to row 5 of the bank behind it (one at a random point of the refresh interval, two 100 and 125 ns before a REFab is due). Then the same with tCCDL at 4 DFI cycles.
     - Every write is answered within one tREFI plus its round trip (merge RD, merge, WR and answer), the bound that the run prints for each timing set.
   * - ``+test=replay_same_set_srx +seed=44``
     - In seven rounds, a read miss that allocates sector A and a younger full-mask write of sector B to the same set, both picked after the SRX of a rate change to slow, with 3 to 9 reads of the row beside them. A DFI reset falls 50 to 80 DFI cycles after each of two SRX.
     - A's fill and then B's WR take effect at the set's location, and B reads back, also from the pool once the next round has evicted it.
   * - ``+test=sr_record_srx_cut +seed=51``
     - A DFI reset that cuts the SRX of a rate change on ``dfi1_row_cmd``: in eight rounds between the edge that drives the SRX and the edge on which the PHY would take it, in four rounds within one core cycle after the PHY has taken it. The rate alternates.
     - A record of the DRAM state at the ports, kept through every reset: the first command after each handshake, no SRX to a DRAM that is not in self-refresh, no other command to one that is, and tRFC after each REFab and SRX, counted in time.
   * - ``+test=sr_record_sre_cut +seed=52``
     - The same rounds for the SRE of a rate change.
     - As above.
   * - ``+test=txs_core_reset_in_dfi_reset +seed=53``
     - A rate change ends with SRX. ``dfi_rst_n`` falls 20 to 80 ns after the PHY takes it, and ``core_rst_n`` falls 4 to 14 core cycles later and rises while ``dfi_rst_n`` is still low.
     - The first command after the initialization handshake comes no sooner than tRFC (tXS) after the SRX, as the record above judges.
   * - ``+test=trfc_refab_core_then_dfi_reset +seed=54``
     - The PHY takes a REFab on ``dfi0_row_cmd``, ``core_rst_n`` falls 0.2 to 5 ns later and ``dfi_rst_n`` 20 to 200 ns after the REFab. The core reset ends before the DFI reset in even rounds and inside it in odd rounds.
     - No command comes within tRFC of the REFab.
   * - ``+test=sr_record_dfi_then_core_reset +seed=55``
     - In six rounds, a rate change from fast to slow under traffic. While both DRAMs are in its self-refresh (8 to 14 ns after both SREs, or 3 to 7 ns or 30 to 45 ns after the clock switch), ``dfi_rst_n`` falls, and ``core_rst_n`` falls 4 to 6 ns later and rises inside the DFI reset. The block then changes to slow by itself, traffic runs, a pool is written and read back, and CTRL returns the block to fast.
     - After each handshake both groups drive SRX in the DFI cycle after ``init_start`` falls and then PREA no sooner than tXS, no other command reaches a DRAM in self-refresh, and every answer is checked.
   * - ``+test=sr_record_core_then_dfi_reset +seed=56``
     - The same rounds with ``core_rst_n`` falling first and ``dfi_rst_n`` falling 4 to 6 ns later and rising inside the core reset.
     - As above.
   * - ``+test=srx_in_core_reset_then_dfi_reset +seed=57 +timeout_us=400``
     - Six rate changes under traffic, to slow and to fast in turn. ``core_rst_n`` falls 2 to 20 ns after the clock switch and stays low until the PHY has taken SRX on both groups, and inside it ``dfi_rst_n`` falls 0.3 to 3, 10 to 30 or 40 to 80 ns after the later SRX for 4 to 7 DFI cycles.
     - The first command of each group after the handshake is PREA, no sooner than tRFC after ``init_start`` fell, and never SRX. Traffic at the settled rate is checked in every round.
   * - ``+test=sr_record_apb_reset_overlap +seed=58 +timeout_us=400``
     - Four changes to slow, each with two or three resets overlapping in pairs while both DRAMs are in self-refresh, never all three counted as asserted at once (APB then DFI, APB then core with DFI inside, DFI then APB, core with DFI inside then APB). A last round drains the traffic and asserts all three resets together outside self-refresh.
     - SRX first after each handshake of the first four rounds and PREA after tXS, and PREA first after the power-up round, no sooner than tRFC after ``init_start`` fell.
   * - ``+test=core_reset_in_rate_change +seed=61 +timeout_us=400``
     - 64 rate changes under traffic, alternately to slow and fast, each with a core reset of 4 to 24 core cycles that falls 0 to 400 DFI cycles after the CTRL write, swept in strata.
     - Every change ends on the rate of CTRL with both handshakes finished, ``dfi_clk`` changes source only inside a change and the DFI outputs then move on the clock of that rate, and some reset of each direction fell with both groups inside the change.
   * - ``+test=dfi_reset_at_clock_switch +seed=62 +timeout_us=250``
     - Changes from fast to slow, each cut by a DFI reset of three fast periods whose fall is swept over 2.47 to 2.87 ns after the later fall of ``init_complete``, around the edge on which that group stops for the clock switch. Every eighth round lets the block change to slow by itself after the reset.
     - After every DFI reset the initialization runs on ``dfi_clk_fast`` at frequency 0, and the rate then settles as CTRL asks.
   * - ``+test=twl_clamp_wtr_wr +seed=71``
     - tWL written as 0 and as 1 in fast mode and as 0 in slow mode, with tWR 10 and tWTR 7, and write hits each followed by a read of another bank and a read of another row of the written bank, with random traffic between.
     - Every RD comes at least tWTR and every PRE or PREA of the written bank at least tWR after the end of the write data, counted at a tWL of 2, and each rule binds at least once.
   * - ``+test=apb_reset_partial_write +seed=72``
     - A fast set with tRCD 17, tWL 9 and tRDEN 5, then three APB resets under traffic, each followed by a write of TFAW alone. Then writes to FAST_T0 with no byte strobed and with byte 3 alone, and to FAST_T2 with byte 2 alone, with zeros in the bytes not strobed.
     - The APB registers read their reset values after each reset and the written bytes after the writes, while the DRAM models check every rule against the programmed set with only the strobed bytes changed.
   * - ``+test=apb_reset_ctrl_write +seed=73``
     - tRRD 4 at both rates, CTRL at slow with an lp_wakeup code, an APB reset, a write of INIT_COUNT alone, CTRL rewritten at slow with another code, then CTRL at fast.
     - No frequency change after the reset or after the INIT_COUNT write, the rate and ``lp_ctrl_wakeup`` as written, and ACTs never closer than tRRD 4, with at least one pair exactly 4 apart in each phase of the run.
