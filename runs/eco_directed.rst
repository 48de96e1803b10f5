Release 1.2 ECO: directed runs of the four-activate window
==========================================================

The ECO adds a four-activate window (tFAW) to each pseudo-channel's DFI
timing unit and a register TFAW at 0x034. ``eco/tests.patch`` adds to the
directed bench ``nk_refresh_tb`` a tFAW monitor that runs in every run, eight
new runs, and one changed expectation in release 1.1's runs. The runs are
listed in ``eco/directed_runs.txt``, and ``scripts/run_directed.py --eco``
runs them. All results below are on ``eco/rtl.patch`` as it is in the
repository, with ``eco/tests.patch`` as committed with this record, Verilator
5.046.

What was run
------------

The patched copy was made as ``make eco_src`` makes it (copy ``rtl/`` and
``tests/refresh/``, then ``patch -p1`` with ``eco/rtl.patch`` and
``eco/tests.patch``), but in ``/var/cache/nakuru/eco_src``, because the
ECO layout was being rebuilt in ``build/nakuru_hcs_eco1`` at the time.
``make eco_src`` makes the same copy in ``build/``.

.. code-block:: sh

   python3 scripts/run_directed.py --eco --rtl /var/cache/nakuru/eco_src --build /var/cache/nakuru/tdir
   # with a fresh make eco_src the same is: python3 scripts/run_directed.py --eco --build DIR

   # the default is unchanged: release 1.1's seven runs, release 1.1's bench and RTL
   python3 scripts/run_directed.py --build /var/cache/nakuru/tdir_rel11

The ECO build took 124 s. The default run passed its seven runs, with
``stream_2048`` at 0.6474 hits per core cycle, as in ``runs/directed_bench.rst``.
The patched bench as first committed did not build against release 1.1's
RTL, because the monitor read ``dut.u_apb.dfi_tfaw``. The bench now reads
only the design's ports (section Pin-level monitor). Whether it builds
against release 1.1's RTL was not tried.

The monitor
-----------

This section, Results and Mutants describe the bench as first committed,
which read the DFI copy through a hierarchical reference. Section Pin-level
monitor gives what changed and the runs of the current bench.

For every ACT n of a pseudo-channel, the monitor checks that t(n) - t(n-4) is
at least the tFAW that the DFI copy held when ACT n-4 was sent. It counts in
DFI cycles of that rate and fails the run through ``report_error``. The DFI copy is read
by a hierarchical reference (``dut.u_apb.dfi_tfaw``). No pin shows when a
written value arrives, and a window loaded before a write keeps its load,
so judging against the APB value would fail a correct design and pass a
wrong one. The comment in the patch gives this reason. The byte (fast
[7:0] or slow [15:8]) follows the PHY model's rate, which follows the
frequency handshake and the DFI clock.

"When ACT n-4 was sent" means the DFI cycle in which the controller decides
the ACT and loads the window. That is the cycle before the ACT shows at the
PHY. The copy is sampled at each falling edge, and the sample from two
falling edges back is used. A value that reaches the copy at the same edge
as an ACT is launched is not applied to that ACT: the ACT is judged under
the old value. In a scratch copy of the bench, outside the patch, the value
that each PC0 ACT loaded into ``u_timing.faw_wait`` was compared with the
monitor's. There were no mismatches over 133 ACTs in
``tfaw_write_traffic`` and 164 in ``tfaw_rate_change``.

A DFI reset clears the window, so ACTs before a DFI reset are not counted.
Across a rate change the gap is compared in time, with tFAW in cycles of
ACT n-4's rate. A core reset does not clear the window.

Release 1.1's reopening check (``longest_reopening``, used by
``writes_across_refresh`` and the three ``refresh_*`` runs) now follows the
earliest time that tRRD and the held tFAW allow together. At the reset values,
a run at tRRD alone stops at the fourth ACT. The bound of 4 or more is
unchanged, and with tFAW 0 the rule is release 1.1's.

A REFab whose cycle has no entry that can be picked as a miss reopens
nothing. The specification allows this, and a read stream can leave every
read waiting for its read credit at that cycle. During development, with a
stream of reads only or a paced stream, up to half of the REFabs reopened
nothing. The new runs' stream therefore makes one request in four a write.
In the final runs only one REFab that was looked at reopened nothing: PC0's
REFab at 11.845 us in ``tfaw_zero``. The new runs count these REFabs and pass
over them: each waits for full reopenings (16 ACTs before the first RD or
WR), within a few REFabs.

Results
-------

All 15 runs passed, with 114.4 s of simulation in all. The ``tfaw_windows``
figures are windows judged for PC0+PC1 and how many of them were held to
exactly tFAW. No run had a violation.

.. list-table::
   :header-rows: 1

   * - plusargs
     - result
     - figures
     - time
   * - ``+test=oldest_row_bound +seed=21``
     - pass
     - worst wait 4,320 ns against 4,462 ns; 17+0 windows judged
     - 8.3 s
   * - ``+test=oldest_row_bound_fast +seed=27``
     - pass
     - worst wait 4,308 ns against 4,444 ns; 17+0 windows
     - 8.2 s
   * - ``+test=writes_across_refresh +seed=22``
     - pass
     - longest reopening run 10; 305+306 windows, 13+19 at tFAW
     - 5.0 s
   * - ``+test=refresh_rate_change +seed=23``
     - pass
     - longest run after the last change 16; 142+130 windows (16+16 across a rate change), 42+24 at tFAW
     - 8.2 s
   * - ``+test=refresh_dfi_reset +seed=24``
     - pass
     - longest run 16; 80+82 windows, 12+12 at tFAW
     - 8.9 s
   * - ``+test=refresh_core_reset +seed=25``
     - pass
     - longest run 16; 115+124 windows, 12+17 at tFAW
     - 8.1 s
   * - ``+test=stream_2048 +seed=26``
     - pass
     - 0.6486 hits per core cycle (limit 0.6301); 207+208 windows, 26+26 at tFAW
     - 7.6 s
   * - ``+test=tfaw_register +seed=31``
     - pass
     - reset 0x0000070D; write 0x00001A2B reached the DFI copy 42 ns after the write started
     - 3.0 s
   * - ``+test=tfaw_reopen +seed=32``
     - pass
     - 6 of 6 REFabs reopened in full: 16 ACTs, span 45 DFI cycles (release 1.1: 30), gaps 2 2 2 7 repeated, 4 4 4 4 ACTs per 13-cycle window
     - 6.4 s
   * - ``+test=tfaw_demand +seed=33``
     - pass
     - reset tFAW: 352+357 on-demand ACTs over 16 banks, one per 19 DFI cycles, 0 of 663 windows at tFAW; tFAW 80: 328 of 653 at tFAW
     - 8.9 s
   * - ``+test=tfaw_write_traffic +seed=34``
     - pass
     - 0 to 13 landed 5 cycles into a reopening: gaps 2 2 2 2 2 2 2 7 2 2 2 7 2 2 2, 4 ACTs under 0 and 8 under 13; 13 to 30: 2 2 2 7 2 19 2 7 ..., 2 under 13 and 10 under 30; 30 to 9: 2 2 2 24 2 2 2 3 ..., 4 under 30 and 8 under 9
     - 8.9 s
   * - ``+test=tfaw_rate_change +seed=35``
     - pass
     - slow reopening span 24 slow cycles, gaps 1 1 1 4 repeated; first ACT 112 (slow) and 224 (fast) cycles after SRX, exactly tRFC; 8+8 windows across a rate change
     - 10.1 s
   * - ``+test=tfaw_dfi_reset +seed=36``
     - pass
     - DFI resets 10 and 14 cycles after tRFC, after 4 reopening ACTs; copy 0x0B11 again 5 ns after the release; later reopenings span 57, gaps 2 2 2 11 repeated
     - 7.6 s
   * - ``+test=tfaw_rel11_software +seed=37``
     - pass
     - after a full release 1.1 set-up, TFAW reads 0x0000070D; fast span 45, slow span 24
     - 6.7 s
   * - ``+test=tfaw_zero +seed=38``
     - pass
     - tFAW 0: 16 ACTs 2 cycles apart, span 30, longest run at tRRD 16; tFAW 8: span 30; tFAW 9: span 33
     - 8.7 s

What each new run checks:

``tfaw_register``
  TFAW reads back its reset value 0x0000070D, and so does the DFI copy.
  Release 1.1's registers keep their reset values. A written word reads back
  and reaches the DFI copy. Byte strobes 0001, 0010, 1100 and 0000 write
  only the bytes they select. An unprivileged write gets pslverr and changes
  nothing. 0x030 and 0x038 answer reads and writes with pslverr and change
  nothing. Ones written to FAST_REF and SLOW_REF [31:24] read back as 0 and
  leave TFAW unchanged. An APB reset returns TFAW to 0x0000070D, and the DFI
  copy keeps its value. The run prints TFAW [31:16] after a write of ones
  (it read 0) but does not check it, because the specification gives no
  field there.

``tfaw_reopen``
  The reopening after REFab at the reset values, over a row-0 stream across
  all 16 banks of both pseudo-channels (one request in four a write). Every
  full reopening has 16 ACTs, each at the earliest time that tRFC, tRRD and
  the held tFAW allow, a span of 45 DFI cycles and 4 ACTs in each 13-cycle
  window.

``tfaw_demand``
  Reads that each need PRE and ACT, across the 16 banks. The ACTs must reach
  all 16 banks, at least one per read. At the reset tFAW the stream makes one
  ACT every 19 DFI cycles, so the window never binds, and only the monitor
  judges the stream. The run then sets tFAW to 80 fast and expects at least
  a quarter of the windows of on-demand ACTs held to exactly tFAW.

``tfaw_write_traffic``
  With the stream running, TFAW goes from 0 to 13, from 13 to 30 and from 30
  to 9. Each write is aimed to reach the DFI copy inside a reopening, with
  up to 6 tries. The run checks that the write landed between the first and
  the last ACT, that the ACTs follow the held values exactly, and that ACTs
  are judged under both the old and the new value. It then writes 13 back.

``tfaw_rate_change``
  Rate changes to slow and back, each requested about 10 cycles into a
  reopening, with the stream running. The check is SRX, then tRFC, between
  the last old ACT and the first new one. Full reopenings before, in slow
  and after must follow the pattern of the rate's byte.

``tfaw_dfi_reset``
  TFAW is programmed to 0x0B11. A DFI reset comes after the fourth ACT of a
  reopening and before the fifth. The DFI copy must hold 0x0B11 again after
  the reset. The next full reopening must bind at 17, checked against the
  programmed value and not the copy.

``tfaw_rel11_software``
  Release 1.1's set-up writes all eight timing registers in full (REF
  [31:24] = 0) and never writes TFAW. TFAW and its copy stay 0x0000070D.
  Reopenings in fast and slow must bind at 13 and 7.

``tfaw_zero``
  With tFAW 0, reopenings have 15 gaps of 2 and the old ``longest_reopening``
  gives 16. With tFAW 8 (four times tRRD) the span is 30, so the window does
  not bind. With tFAW 9 the span is 33.

Mutants
-------

Each mutant is one change to the patched RTL, in a copy under
``/var/cache/nakuru/mut_tests/NAME/src``. The copies were made and all 15 runs
were run on each with ``/var/cache/nakuru/mut_tests/mutants.py``, which
calls ``run_directed.py --eco --rtl COPY``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - runs failed
     - first failing check
   * - faw_short
     - window loaded with tFAW - 1
     - 12 of 15: all but the two oldest_row_bound runs and tfaw_register
     - monitor, "ACT 41 ... is 12.0 DFI cycles after ACT 37 ..., whose tFAW was 13"
   * - pointer_stuck
     - pointer not advanced
     - 12 of 15, as above
     - old runs: longest run 1 (changed expectation); stream_2048 0.6241 below 0.6301; tfaw_reopen: 15 ACTs late, span 195 and not 4 4 4 4 per window; tfaw_demand: 0 of 577 at tFAW 80; tfaw_dfi_reset: no reopening to reset in; tfaw_zero: tFAW 8 gaps 8
   * - tfaw_undecoded
     - 0x034 not decoded
     - tfaw_register, _demand, _write_traffic, _dfi_reset, _rel11_software, _zero
     - pslverr at 0x034, the copy never takes the write, reopening spans, "judged under both values"
   * - newest_value
     - running windows compared with the newest tFAW
     - tfaw_write_traffic
     - 0 to 13: an ACT later than the held 0 allows; 30 to 9: monitor, 10.0 cycles after ACT n-4 whose tFAW was 30
   * - bytes_swapped
     - fast and slow bytes swapped
     - 12 of 15
     - monitor, 8.0 cycles against 13 fast
   * - no_copy_after_dfi_reset
     - the copy is not refreshed after a DFI reset
     - tfaw_dfi_reset
     - "DFI copy of TFAW 070d after the DFI reset, 0b11 programmed", reopening spans 45 and not 57
   * - tfaw_in_ref
     - FAST_REF/SLOW_REF [31:24] also write TFAW
     - tfaw_register, tfaw_rel11_software
     - TFAW reads 0x0000FFFF after REF writes; TFAW 0 after release 1.1's set-up, ACTs at tRRD
   * - zero_wraps
     - loaded with tFAW - 1 without saturation (0 becomes 255)
     - 12 of 15
     - monitor; tfaw_zero: no full reopening in 6 REFabs, longest run at tRRD not 16
   * - faw_long
     - window one cycle long (counter must reach 0)
     - all seven tfaw runs except tfaw_register
     - reopening ACTs late (gaps 2 2 2 8), tFAW 8 binds (gaps 3), 0 on-demand windows at tFAW 80
   * - pre_counts
     - PRE loads the window like an ACT
     - tfaw_demand
     - 72 of 598 on-demand windows at tFAW 80, a quarter expected
   * - tfaw_at_030
     - TFAW decoded at 0x030
     - as tfaw_undecoded
     - also "read at 030 answered 0000070d without pslverr" and the write to 030 taken
   * - strobe_ignored
     - TFAW writes ignore apb_pstrb
     - tfaw_register
     - byte 0 write gave 0xFF5C
   * - mapped_038
     - 0x038 decoded as well
     - tfaw_register
     - "read at 038 answered 00000000 without pslverr"
   * - srx_no_trfc
     - SRX does not start tRFC
     - refresh_rate_change, tfaw_rate_change, tfaw_rel11_software
     - the locked model's "tRFC after SRX violated", see below
   * - act_ignores_trfc
     - ACT ignores tRFC
     - 15 of 15
     - the locked model's "tRFC after REFab violated"
   * - no_dfi_reset_clear
     - a DFI reset does not clear the window
     - none (survives)
     - see below

In srx_no_trfc, the model's errors reached the bench's limit of 20 before the
run's own SRX check. So ``tfaw_rate_change`` was built again from a scratch
copy of the bench whose only change reads ``+error_limit``, and run with
``+error_limit=100000``. The new check then failed with "to slow: PC0 first
ACT after the rate change 27500 ps after SRX, tRFC 280000 ps".

The first newest_value copy was wrong: it did not change the window's
compare, so it blocked every ACT. It was fixed and run again before the table
above was made.

Pin-level monitor
-----------------

The sign-off's mutant check builds every extra bench against a flattened,
mutated copy of the design. There ``dut.u_apb.dfi_tfaw`` does not exist, and
the bench failed to build::

   Can't find definition of 'u_apb' in dotted scope/variable: 'dut.u_apb'

The hierarchical reference was therefore removed. The bench now observes
only the design's ports, and the DFI copy of TFAW is modelled from the APB
and reset pins.

The model
~~~~~~~~~

The APB register is modelled from the access phase, sampled at the falling
edge of ``apb_clk`` as the APB driver samples it. The DFI copy is modelled
as a settled value and, while an update can be in flight, the per-byte
minimum of every value that the copy can hold. An ACT sent while the copy
is uncertain is judged against that minimum. No pin shows when the copy
takes a value, and the lowest value it can hold never passes an ACT that
the held value would stop, so the check stays sound and a write that lands
inside a window cannot fail a correct design (the writes of
``tfaw_write_traffic``).

.. list-table::
   :header-rows: 1

   * - pin event
     - APB register model
     - DFI copy model
   * - ``apb_rst_n`` low
     - 0x070D
     - unchanged
   * - accepted write to 0x034 (``apb_psel``, ``apb_penable``, ``apb_pready``, ``apb_pwrite``, no ``apb_pslverr``)
     - ``apb_pwdata`` merged into [15:0] under ``apb_pstrb``
     - uncertain for the bound, then the new APB value
   * - accepted write to any other register
     - unchanged
     - uncertain for the bound, then the APB value
   * - ``dfi_rst_n`` low
     - unchanged
     - 0x070D added to the uncertain values, uncertain while low
   * - ``dfi_rst_n`` released
     - unchanged
     - uncertain for the bound from the release, then the APB value

Every register update carries TFAW to the DFI domain together with the
timing sets, not only a write to 0x034. This matters after an APB reset,
which clears the register but not the copy. The copy keeps its value until
the next register write, which then copies 0x070D across.

The bound is 200 ns (``COPY_BOUND_PS``). The update crosses in a four-phase
handshake of two-flop synchronizers, and the first bench measured 42 ns
from the start of an APB write to the copy, so the bound has a margin of
about five. After a DFI reset the copy asks for the update as soon as it
leaves reset, and the first bench saw it 5 ns after the release. The bound
is counted from the release, which covers this without relying on the
initialization handshake. After the bound, ACTs are judged against the new
value.

The reopening checks need the value that each ACT loaded, not a lower
bound. While an update is in flight the bench now tries every switch point
of the reopening: the ACTs before it loaded the old value, the others the
new value, because the copy changes once. The ACTs must fit at least one
switch point exactly, with tRFC, tRRD and tFAW. ``tfaw_write_traffic``
takes a write as landed only when every switch point that fits puts ACTs
under both the old and the new value.

White-box checks
~~~~~~~~~~~~~~~~

Every check that read the DFI copy was replaced by a check at the pins or
removed, as below.

.. list-table::
   :header-rows: 1

   * - run
     - check of the first bench
     - now
   * - every TFAW write
     - wait until the copy holds the written value
     - the write must be taken at the pins, then the bound is waited
   * - ``tfaw_register``
     - copy 0x070D after the reset
     - replaced: ``tfaw_reopen`` and ``tfaw_rel11_software`` check that reopenings from the reset bind at 13 fast and 7 slow
   * - ``tfaw_register``
     - copy latency figure (``tfaw_copy_latency_ns``)
     - removed, because no pin shows when the copy takes a value
   * - ``tfaw_register``
     - copy 0x3D5C after the strobe writes, and kept after an APB reset
     - replaced: after the APB reset the row stream runs, and the next full reopening must bind at 0x5C (92 fast). The slow byte (0x3D) is not checked at the pins
   * - ``tfaw_write_traffic``
     - latency measured on the copy, write landed between the first and the last reopening ACT
     - replaced: the aim assumes 40 ns and moves by one APB cycle after a miss, and the landing is judged from the ACTs (switch points above)
   * - ``tfaw_write_traffic``
     - ACTs judged under both values, counted from the copy
     - replaced: counted from the switch points that fit, the fewest over all of them
   * - ``tfaw_dfi_reset``
     - copy 0x0B11 again after the DFI reset
     - replaced: the next full reopening must bind at 17 (0x11), as before
   * - ``tfaw_rel11_software``
     - copy 0x070D after release 1.1's set-up
     - replaced: the reopenings that follow must bind at 13 fast and 7 slow, as before

Runs
~~~~

The bench was built from ``/var/cache/nakuru/pinmon`` (``rtl/`` and
``tests/refresh/`` copied, then ``eco/rtl.patch`` and ``eco/tests.patch``
applied) with:

.. code-block:: sh

   python3 scripts/run_directed.py --eco --rtl /var/cache/nakuru/pinmon \
       --bench /var/cache/nakuru/pinmon/tests/refresh/nk_refresh_tb.sv \
       --build /var/cache/nakuru/pinmon_build --jobs 4

The build took 123 s. All 15 runs passed, with 120.4 s of simulation in all.
Release 1.1's seven runs gave the same figures as before (for example
``stream_2048`` 0.6486 hits per core cycle, 207+208 windows). The runs
whose figures changed are below.

.. list-table::
   :header-rows: 1

   * - run
     - first bench
     - pin-level bench
   * - ``tfaw_register``
     - copy 42 ns after the write, 3.0 s
     - copy kept after an APB reset: reopening span 282, gaps 2 2 2 86 repeated, 4.7 s
   * - ``tfaw_demand``
     - tFAW 80: 328 of 653 windows at tFAW
     - tFAW 80: 301 of 645 windows at tFAW
   * - ``tfaw_write_traffic``
     - 0 to 13: 4 under 0, 8 under 13; 13 to 30: 2 under 13, 10 under 30; 30 to 9: 4 under 30, 8 under 9
     - 0 to 13: switch 4, 4 under 0 and 8 under 13; 13 to 30: switch 4, 4 under 13 and 8 under 30; 30 to 9: switch 1 to 4, at least 1 under 30 and 8 under 9
   * - ``tfaw_dfi_reset``
     - copy 0x0B11 5 ns after the release, span 57
     - span 57, gaps 2 2 2 11 repeated

In the 30 to 9 case the ACTs fit switch points 1 to 4, because 30 and 9
give the same gap for ACTs that the old window still holds. The landing
check takes the fewest ACTs under each value over these points.

Mutants
~~~~~~~

Each mutant is one change to ``nk_dfi_timing.sv`` of the patched RTL, in a
copy under ``/var/cache/nakuru/pinmon_mut/NAME``, run with the same command
and ``--rtl`` pointing at the copy.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - runs failed
     - first failing check
   * - faw_short
     - window loaded with tFAW - 1
     - 13 of 15, all but the two oldest_row_bound runs
     - monitor, "ACT 41 (bank 4) ... is 12.0 DFI cycles after ACT 37 ..., whose tFAW was at least 13"; in ``tfaw_register`` 91.0 cycles against at least 92
   * - five_acts
     - window of five ACTs (five counters, the pointer wraps at 5)
     - 13 of 15, as above
     - monitor, "ACT 41 ... is 8.0 DFI cycles after ACT 37 ..., whose tFAW was at least 13"
   * - pointer_stuck
     - pointer not advanced
     - 13 of 15, as above
     - ``tfaw_reopen``: 15 ACTs late, gaps 13 repeated, span 195 and not 45; old runs: longest run 1; ``tfaw_register``: no full reopening in 4 REFabs after the APB reset. The monitor itself reports nothing, because a stuck pointer only delays ACTs

A window one short can be read two ways, and both were run: a window one
cycle short (faw_short) and a window that lets a fifth ACT in (five_acts). ``tfaw_register`` now fails on all three, because
it runs a reopening after the APB reset.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The other mutants of section Mutants were not run against the pin-level
  bench. newest_value is expected to survive. Its ACTs after the landing
  match a correct design whose copy switched four ACTs earlier, and inside
  the bound the pins cannot tell the two apart.
* The sign-off's mutant check, which builds the bench against a flattened
  copy, was not run here. The bench holds no reference into ``dut``.
* The slow byte of the value kept after an APB reset (0x3D) is not checked.
* The bound of 200 ns rests on the update path and on the first bench's
  measurements, not on a pin. A design whose copy took longer than 200 ns
  would be judged against the new value too early.

Limits and doubts
-----------------

* no_dfi_reset_clear survives. After a DFI reset the first command waits for
  the initialization handshake and tRFC, so a window from before the reset
  has always run out. At the pins it cannot be seen whether the counters
  clear.
* Some checks were not seen to fail on their own: the checks in
  ``tfaw_demand`` that ACTs reach 16 banks and number one per read, and the
  "no ACTs on both sides of the rate change" branch of the rate-change check.
* The window monitor uses the PHY model's rate, not a DUT signal, to pick
  the fast or slow byte.
* The window binds on demand only with tFAW 80 in ``tfaw_demand``. At the
  reset tFAW, on-demand ACTs come about 19 DFI cycles apart in that stream.
* The new runs accept a REFab that reopens nothing, as the specification
  allows, and wait for the next one. A change that made the window or the
  reopening logic drop reopenings more often would be caught only if no full
  reopening came within the allowed REFabs (4 to 7, depending on the run).
  pointer_stuck and zero_wraps were caught this way too.
* The record's runs are on the patched copy in ``/var/cache/nakuru/eco_src``.
  Changing ``eco/tests.patch`` makes ``eco_src`` and so ``eco_synth`` out of
  date in ``eco/eco.mk``.
