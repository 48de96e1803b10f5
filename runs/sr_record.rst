Release 1.2.2: self-refresh record across overlapping resets
============================================================

Cause and mend
--------------

A core reset that overlapped a DFI reset while both DRAMs were in the
self-refresh of a rate change lost the record that the DRAMs were in
self-refresh. The core side's record (``dram_self_refresh``) was reset by
the core reset, and the DFI reset cleared the DFI side's level in its second
cycle, so after the initialization handshake the sequencer sent PREA, and
then traffic, to a DRAM in self-refresh. It failed so in both orders of the
two resets.

The record is now reset only by ``rst_power_up_n``, which is low while the
core-clock synchronizers of all three resets are asserted. A new
synchronizer, ``u_clocks.u_apb_core_reset_sync``, takes ``apb_rst_n`` to the
core clock. The synchronizers of the DFI side's SRE and SRX levels keep
running through a core reset too, so that the record follows an SRX that a
rate change sends while a core reset is held. The interface takes every time
at which the three resets are asserted together as a power-up, at which the
DRAM must not be in self-refresh (design review, section "Release 1.2.2").

Directed runs
-------------

Built by ``scripts/run_directed.py`` from the sign-off configuration's extra
bench; release 1.2.1 is ``d42a59e``, the mended RTL ``ffd9bab``.

.. list-table::
   :header-rows: 1

   * - run (seed)
     - release 1.2.1
     - mended RTL
   * - ``sr_record_dfi_then_core_reset`` (55)
     - FAIL in round 0: no SRX in the DFI cycle after ``init_start`` fell at 2,720,300 ps, then PREA first at 3,001,550 ps to a DRAM in self-refresh, on both groups
     - PASS, 6 rounds: SRX first on both groups, PREA 280,000 ps (tXS) later, 1,895 answers checked
   * - ``sr_record_core_then_dfi_reset`` (56)
     - FAIL in round 0: the same at 2,987.8 ns and 3,266.55 ns
     - PASS, 6 rounds
   * - ``srx_in_core_reset_then_dfi_reset`` (57)
     - PASS (the core reset cleared the record, which was right here)
     - PASS, 6 rounds: PREA first, 281,250 ps after ``init_start`` fell (tRFC 280,000 ps)
   * - ``sr_record_apb_reset_overlap`` (58)
     - FAIL in round 1 (APB, then core, then DFI inside): no SRX in the DFI cycle after ``init_start`` fell at 6,844,050 ps, PREA first
     - PASS: SRX first in the four self-refresh rounds, PREA first after all three resets together
   * - the 28 earlier directed runs, the 12 runs of the locked testbench, the reset X check
     - pass
     - pass (all 32 directed runs on ``43eb184``)

The new port checks (SRX in the DFI cycle after ``init_start`` falls, PREA
first after it, no command within tXS of it) were each seen to fail on a
mutated copy of the mended RTL: SRX driven in the cycle of the fall, PRE in
place of PREA, and tRFC not restarted by SRX. A mutant that skips the
sequencer's PREA state after that SRX gave the same port sequence and was not
caught, so it gave the check no bad input.

Run 57 failed, as it should, on a copy of the mended RTL whose SRE and SRX
synchronizers were reset by the core reset again: SRX was sent first to a
DRAM out of self-refresh, 2,500 ps after ``init_start`` fell. The check that
the exit check gained for a handshake outside self-refresh (PREA first, tRFC
after ``init_start``) failed there too. The bench's own sequencing guards
(the exit check's time-out, the wait for a settled rate, no clock switch
within 1 us, no SRX within 10 us) were never seen failing.

A core reset that falls before the clock switch holds the rate change until
the reset ends, because ``u_sync_stopped`` is reset by the core reset, so
runs 57 and 58 assert the core reset after the switch. The power-up round of
run 58 drains the traffic first, because the bench's DRAM model expects every
read that a DFI reset dropped to be sent again, which a core reset in the
same power-up rightly prevents. Each run was made at one seed and at
``TQ_DEPTH`` 30 only.

The locked PHY model samples ``dfi_rst_n`` only when its initialization after
the clock switch ends, so a DFI reset that is over by then goes unseen and
the model then takes the controller's correct restart at the fast rate as an
error. In the rounds after the clock switch the DFI reset is therefore held
until 62.5 to 75 ns after the switch; the exact input of the fault report,
released 32.5 ns after the switch, is reproduced only in the rounds before
it.

Layout
------

Synthesis gave 110,546 cells, 424 fewer than release 1.2.1, and the
placement came out in another arrangement: the tag path's logic moved from
the east half to the west half, and more wires cross the column at the pin
edge of the first write-buffer data RAM (x 131 to 137 um) and under the
FIFO RAM above it. Global routing left 77 gcell edges over their margins by
up to 3 tracks, all with free tracks, where the route stage stopped at more
than ten edges or one track.

.. list-table:: Judged at global and detailed routing, 6 or 7 threads
   :header-rows: 1

   * - placement
     - gcell edges over the margins
     - router violations
     - ECO
   * - as the flow places it
     - 77, up to 3 tracks, none short
     - 20, at x 136.8 to 138 um (RAM pin edge, y 27 um; under the FIFO RAM, y 75 to 99 um)
     - 0 after mending and routed repair; +12.5 ps setup, +7.2 ps hold (flow's extraction)
   * - soft 50% density cap from x 131.2 to 144.1 um between the RAM's top and the FIFO RAM
     - 104
     - not run
     -
   * - soft 40% cap from x 125.2 to 150.1 um
     - 17, one track each
     - 43, at x 153 um, y 67 to 72 um, just outside the cap
     - not run

The density caps moved the crowding rather than removing it and were not
kept. The route stage now stops only where the router reports a gcell edge
short of tracks (``ff13191``), through a hook that reads the router's own
summary, seen returning 52,341 short edges with signal routing cut to M2 to
M4. Edges over their margins go on to detailed routing, and the ECO's
violation count and CI judge the result, as before.

Flow figures of the mended RTL (7 threads): ECO 2,714 cells added, 0 router
violations; final setup +12.5 ps and hold +7.2 ps (shift, fast corner);
insertion delay core 366.7 ps, DFI 432.9 ps, APB 363.4 ps; core skew 58.3 ps
with derates; SLVT 8.7% of 142,549 cells; own checks 26 of 26.
