Directed refresh bench
======================

Release 1.1 reopens the banks after each REFab: the oldest entry that could
be picked as a miss gives the first bank and row, every bank kept open on
that row follows in bank order, and picking waits until every reopening ACT
is pushed. The directed bench ``nk_refresh_tb`` tests this rule at the ports
with the locked models. The test plan, section "Directed refresh runs",
describes each run and its pass rule. All runs below are on the RTL of
``2aa065e`` (``TQ_DEPTH`` 30), with the bench of ``bce4ac8``, unless a row
names another RTL or bench.

Runs on the RTL
---------------

``make directed`` built the bench in 46 s and gave:

.. list-table::
   :header-rows: 1

   * - plusargs
     - result
     - figure
     - time
   * - ``+test=oldest_row_bound +seed=21``
     - pass
     - worst wait 4,320 ns against 4,462 ns, 3 of 3 reads across a REFab
     - 7.1 s
   * - ``+test=oldest_row_bound_fast +seed=27``
     - pass
     - worst wait 4,308 ns against 4,444 ns, 3 of 3 reads across a REFab
     - 6.7 s
   * - ``+test=writes_across_refresh +seed=22``
     - pass
     - 1,164 reads and 980 writes over 3 REFabs, longest ACT run 12
     - 4.6 s
   * - ``+test=refresh_rate_change +seed=23``
     - pass
     - 4 rate changes, longest ACT run after the last one 16
     - 7.5 s
   * - ``+test=refresh_dfi_reset +seed=24``
     - pass
     - 4 DFI resets, longest ACT run after the last one 16
     - 7.5 s
   * - ``+test=refresh_core_reset +seed=25``
     - pass
     - 4 core resets, longest ACT run after the last one 16
     - 7.3 s
   * - ``+test=stream_2048 +seed=26``
     - pass
     - 0.6474 hits per core cycle (5,565 hits in 8,596 core cycles)
     - 6.8 s

The seven runs take 47.5 s of simulation together. In the oldest_row_bound
run the read sent at a random point waited 3,669 ns across one REFab. The
two reads sent 100 and 125 ns ahead of a REFab were taken too late for it
and waited 4,299 and 4,320 ns, until the REFab after it. Before the run
aimed its reads, a sweep of 24 send times in a scratch copy of the bench
found the longest wait there, 4,320 ns, for reads taken 63 to 75 ns before
the PHY sampled the REFab. A read taken 96 ns or more before it was the
oldest entry at that REFab and was answered in about 440 ns. The fast run
waited 794, 4,273 and 4,308 ns.

Release 1.0 on the stream
-------------------------

The stream run compares itself with release 1.0. The same bench and models
were built against the RTL of ``26344d0`` (``TQ_DEPTH`` 28), checked out in
a scratch work tree outside the repository, with:

.. code-block:: sh

   python3 scripts/run_directed.py --rtl REL10_TREE --build BUILD --runs "+test=stream_2048 +seed=26"

It gave 0.6301 (5,398 hits in 8,567 core cycles), which the bench holds as
its limit. At other seeds the three RTLs below gave, with the same binary
for each RTL:

.. list-table:: stream_2048, hits per core cycle
   :header-rows: 1

   * - RTL
     - seed 26
     - seeds 1 to 5
   * - release 1.0 (``26344d0``)
     - 0.6301
     - 0.6259, 0.6279, 0.6305, 0.6305, 0.6311
   * - release 1.1 (``2aa065e``)
     - 0.6474
     - 0.6536, 0.6387, 0.6591, 0.6570, 0.6429
   * - release 1.1 with the reopening removed (mutation m4_no_reopen below)
     - 0.6617
     - 0.6616, 0.6598, 0.6598, 0.6600, 0.6559

On this two-row stream the reopening costs about 0.01 against depth 30
alone, while it still beats release 1.0. The workload runs of the locked
bench, which stream one row of every bank, gain from it.

Mutated RTL
-----------

Each mutation was made in a copy of ``rtl/`` outside the repository and run
with ``scripts/run_directed.py --rtl COPY``, with the bench and models of
``e1b3f7f`` (``4447733`` and ``bce4ac8`` for m1_kept_row). The first error
line of each failing run:

.. list-table::
   :header-rows: 1

   * - name
     - mutation
     - run
     - first error
   * - m1_kept_row
     - ``nk_sched.sv``: ``reopen_row_q <= bank_row_q[update_bank_q]``, the first ACT on the bank's kept row instead of the oldest entry's row
     - oldest_row_bound, oldest_row_bound_fast
     - ``read of row 1 behind the row 0 stream not answered in 11700 ns``
   * - m2_pick_running
     - ``nk_sched.sv``: ``!reopen_active`` dropped from ``normal``, so picking runs during the reopening
     - writes_across_refresh
     - ``L2 read ID 00314 sector 00000000125 data 2ebb..., expected 1daa...``
   * - m3_table_kept
     - ``nk_sched.sv``: ``all_close`` without ``!dfi_ready``, so a drop of the DFI side's ready keeps the bank table
     - refresh_rate_change
     - ``PC0: column command 2 to closed bank 14``
   * - m3_core_unmasked
     - ``nk_dfi_sequencer.sv``: no PREA and no refresh request when the hold of a core reset ends
     - refresh_core_reset
     - ``PC1: ACT to open bank 13``
   * - m4_push_no_room
     - ``nk_sched.sv``: ``reopen_fire = reopen_valid``, so a reopening ACT counts as pushed without a free place
     - all six
     - ``PC0: column command 2 to closed bank 14`` (refresh_dfi_reset), ``PC0: column command 2 to closed bank 10`` (stream_2048)
   * - m4_depth26
     - ``nakuru_hcs.sv``: ``TQ_DEPTH`` 26
     - stream_2048
     - ``stream slower than release 1.0: 0.5830 against 0.6301 hits per core cycle``

The refresh_dfi_reset run failed only on m4_push_no_room, and only through
the traffic across one more REFab that follows its last reset. That part was
added after the run had passed m4_push_no_room, because each reset fell
inside a reopening and no reopening after a reset was ever sent in full.

These mutations passed some or all of the runs they were given. Rows marked
with ``f5607a2`` ran on that commit's bench, before the reset and rate-change
runs went on across one more REFab.

.. list-table::
   :header-rows: 1

   * - name
     - mutation
     - passed
     - failed
   * - m3_dfi_reset_kept
     - reopening state not cleared by a drop of ``dfi_ready``
     - all six (stream 0.6474)
     -
   * - m3_hold_ignored
     - ``!hold`` dropped from ``reopen_valid``
     - all six (``f5607a2``)
     -
   * - m3_table_kept
     - as in the table above
     - refresh_dfi_reset, refresh_core_reset (``f5607a2``)
     - refresh_rate_change
   * - m3_hit_kept
     - per-entry hit flags not cleared by a drop of ``dfi_ready``
     - refresh_dfi_reset, refresh_core_reset (``f5607a2``)
     - refresh_rate_change
   * - m3_no_makeup
     - no refresh request at the end of a hold
     - the three reset and rate-change runs (``f5607a2``)
     -
   * - m3_no_makeup_kept
     - m3_no_makeup with m3_dfi_reset_kept
     - the three reset and rate-change runs (``f5607a2``)
     -
   * - m3_no_replay
     - PC0 queue never told of lost commands
     - refresh_dfi_reset, refresh_core_reset (``f5607a2``)
     -
   * - m4_all_kept
     - every kept bank reopened, on any row
     - stream_2048 at 0.6488 (``f5607a2``)
     -
   * - m4_first_only
     - only the first bank reopened
     - stream_2048 at 0.6617 (``f5607a2``)
     -
   * - m4_no_reopen
     - no reopening
     - stream_2048 at 0.6617
     -
   * - m4_wrong_row
     - every reopening ACT on the row one above the oldest entry's
     - five runs, stream_2048 at 0.6639 (``f5607a2``)
     - oldest_row_bound

No change to the reopening that was tried made the stream slower than
release 1.0, so its comparison was seen to fail only with a shallower queue
(m4_depth26).

With m3_dfi_reset_kept the DFI command trace of the refresh_dfi_reset run
(``+dfi_trace``, bench of ``f5607a2``) is identical to that of the real
RTL. After every hold the
sequencer sends PREA and asks for a refresh, and a DFI reset also clears its
refresh counter, so the scheduler pushes PREA and REFab before any
reopening ACT and that PREA clears the reopening. The clear of the reopening
by a DFI reset, a core reset or a drop of ready is therefore not visible at
the ports, and no run tests it. The same refresh hid m3_table_kept and
m3_hit_kept from the DFI reset and core reset runs. m3_no_replay passed
because the resets fall after the REFab, when no RD or WR is in flight, so
these runs do not test the replay that the locked dfi_reset run covers.

Sign-off mutants
----------------

``signoff run signoff/nakuru_hcs.toml --only coverage,mutants -j 8`` passed
coverage in 74 s and mutants in 509 s with the bench of ``bce4ac8``, and gave
the same counts and survivors as runs with the benches of ``e1b3f7f`` and
``4447733``.
Coverage reached 99.6% of lines and 99.2% of branches by the locked bench
alone.

.. list-table::
   :header-rows: 1

   * - draw
     - caught or hung
     - survivors
   * - all modules
     - 27 of 30 (90.0%)
     - 0, 17, 18
   * - control logic
     - 19 of 20 (95.0%), one more proved equivalent and replaced
     - 102

The draw holds one mutant in ``nk_sched.sv`` (1, in the row-hit pick), which
the locked bench caught. No mutant fell in the reopening logic. The
survivors lie outside the logic that these runs target:

- 0, ``u_queue1.issue_hit[28]`` stuck at 0, and 102, the status clear of
  ``u_queue0`` entry 28 inverted. No run reaches entry 28. A copy of the RTL
  outside the repository, with a display in ``nk_queue`` of the highest
  entry that became valid, was run through the twelve locked runs and the
  six directed ones. No run made an entry above 26 valid in either queue.
  The queue hands out the lowest free entries, and the port keeps more
  than three entries free beyond the claims of the requests in C0 to C3,
  which by reasoning would keep at most 27 entries valid at once. Whether
  any input sequence reaches entry 28 was not decided, and no test was
  written for these two survivors.
- 17 and 18, a clock gate's clock pin and the scan-mode pin of the APB reset
  synchronizer, which functional runs do not reach.

Weaknesses
----------

- The bound is tested in fast mode only with tCCDL raised to 4 DFI cycles.
  At the reset value of 2 the reads of row 1 were answered after about
  90 ns without any REFab.
- The bound of the oldest_row_bound run is a figure of this bench. The
  specification does not define the round trip, and the bound adds one
  queue of older hits at tCCDL to it. The longest wait found, 4,320 ns,
  leaves 142 ns of it.
- The bench does not check tFAW, which the register set lacks. Each of the
  three reset and rate-change runs saw 16 ACTs at tRRD (2 DFI cycles) after
  one REFab.
- Only PC0's REFabs time the events of the reset and rate-change runs.
