Functional weaknesses: DFI reset after SRX, write after read, replay places
===========================================================================

Three functional weaknesses were known without a run that showed them: a DFI
reset shortly after a self-refresh exit, the order of a write behind an older
read of its location when a DFI reset makes the read be replayed, and the
testbench's reliance on the queue's allocation order to put varied entries
into the replay list. Each now has a rule in the documents and a test. All
runs below are on the RTL of ``a588161``, built by ``scripts/run_bench.py``
in Verilator.

DFI reset after SRX
-------------------

The rule is in the specification, section "DRAM state across a DFI reset",
and at the ports in the interface document, section "Resets of one domain".
The controller, not the SoC, keeps the DRAM's self-refresh state through a
DFI reset. It sends SRX after the reset only if no SRX was taken by the PHY
since the last SRE, and its first command waits tRFC after the
initialization handshake once the DRAM has been used since the last core
reset.

The run ``+test=srx_reset +seed=13`` makes three rate changes under traffic
and asserts ``dfi_rst_n`` 2, 14 and 60 DFI cycles after PC0 has taken the SRX
that ends each change. The DRAM model keeps its state and its last REFab or
SRX through the reset, and fails an SRX outside self-refresh and any command
inside tRFC of that REFab or SRX. It now names which of the two tRFC counts
from.

The run failed on the RTL of ``a588161``, in every round:

.. code-block:: text

   [1.5 us] DFI reset 0, 2 DFI cycles after the SRX of the change to slow
   ERROR 1564.050 ns: PC0: tRFC after SRX violated, 73 cycles, needs 224
   ERROR 1564.050 ns: PC0: SRX outside self-refresh
   [4.8 us] DFI reset 1, 14 DFI cycles after the SRX of the change to fast
   ERROR 4837.800 ns: PC0: tRFC after SRX violated, 77 cycles, needs 224
   [7.1 us] DFI reset 2, 60 DFI cycles after the SRX of the change to slow
   ERROR 7136.550 ns: PC0: tRFC after SRX violated, 179 cycles, needs 224
   BENCH FAIL: 16 errors

PC1 shows the same errors. The first SRX of round 0 went out at 1473.2 ns
(slow cycle 1150 of PC0's model), the second at 1564.05 ns. In rounds 1 and 2
the first command after the reset is PREA, followed by ACTs, all inside tRFC.

Two causes are read from the RTL. The core side's record of self-refresh
(``dram_self_refresh`` in ``nk_dfi_core_side``) is set while the sequencer
reports self-refresh and cleared only when the DFI side reports ready again,
which follows the SRX by the controller update handshake and two crossings. A
DFI reset in that window leaves the record set, and the sequencer
(``nk_dfi_sequencer``, state ``ST_INIT``) sends SRX again. Separately, the
sequencer's tRFC counter (``rfc_wait`` in ``nk_dfi_timing``) is cleared by the
DFI reset, so the PREA after the initialization handshake goes out at once.

The fix (``78047fa``, refined in ``33fa837``) keeps the rule at its cause.
The sequencer reports each SRX on a level of its own (``srx_done_dfi``, set
by SRX and cleared by SRE), which clears the core side's record ahead of any
set, so that a DFI reset one DFI cycle after the SRX still clears it. The
timing unit holds tRFC through the initialization handshake after a DFI
reset once the DFI side has been ready since the last core reset
(``dram_active``). The first version loaded tRFC under every reset; that also
delayed the start after power-up by 0.3 us, a REFab then fell inside the
measured window of ``workload_fast``, and its figure dropped from 0.8262 to
0.6946, so the hold was limited to a DRAM that has been used. The
specification states the case that stays uncovered: a DFI reset within tRFC
of a REFab sent just before a core reset.

.. list-table:: ``+test=srx_reset +seed=13``
   :header-rows: 1

   * - RTL
     - result
   * - ``a588161`` (before the fix)
     - fails, 16 errors (above)
   * - ``7679f59`` without the tRFC hold (the SRX record alone)
     - fails, ``tRFC after SRX violated, 73 cycles, needs 224``
   * - ``33fa837``
     - passes, and ``workload_fast`` and ``workload_slow`` give 0.8262 and 0.4569

Both fast figures came from a window shorter than one refresh interval,
0.8262 with no REFab inside it and 0.6946 with one, so neither was a
sustained rate. Since ``26b56bc`` the sign-off workload runs span four whole
refresh intervals at the reset values, from the end of tRFC after a PC0
REFab to the same point four REFabs later (test plan, section "Sustained
read window"). On the RTL of the release they give 0.7428 in fast mode and
0.4746 in slow mode (run record "Sustained read hits over whole refresh
intervals"). The fast figure is below the target of 0.75. A shift of the
start by 0.3 us no longer moves a REFab into or out of the window.

The sign-off bench takes at most twelve runs, so since ``d9003ce`` the three
rounds follow the dfi_reset run's own rounds in the same run, and
``+test=srx_reset`` remains for a run of its own. On the RTL without the tRFC
hold, that dfi_reset run fails with ``tRFC after SRX violated, 76 cycles,
needs 224``; on ``d9003ce`` it passes (7.4 s).

Write behind an older read in a replay
--------------------------------------

The rule is in the interface document, section "Commands": a WR to one
location goes out only after the data of every earlier RD of that location
has returned, and after a DFI reset that dropped such data, only after that
RD has been sent again. It is the port side of the specification's rule that
a write waits for the youngest older entry of its key to land its RD data
(section "Hazards and order").

The DRAM model checks it. At each WR it looks for an RD of the same location
whose data is still on its way, and for an RD whose data a DFI reset dropped
and that has not been sent again. At the end, every dropped RD must have been
sent again. The check is on in every run, and so in the runs that replay
(``dfi_reset``, ``rate_switch``, ``replay_pressure``, ``srx_reset``). All
twelve sign-off runs pass with it on the current RTL.

To see the check fail, a copy of the RTL outside the repository was changed so
that a waiting write entry is released as soon as its predecessor's column is
clear, without waiting for that predecessor's RD data to land (in
``nk_queue``, the term ``read_open_lookup[pred_q[i]]`` dropped from
``waiting_d``). The mutated RTL was not committed.

.. list-table:: Mutated copy, the same bench
   :header-rows: 1

   * - run
     - result
     - errors
   * - ``+test=same_address +seed=4``
     - fail
     - 8, all "WR to location ... before the data of an older RD there"
   * - ``+test=dfi_reset +seed=6``
     - fail
     - 4, all of that kind
   * - ``+test=replay_pressure +seed=12``
     - fail
     - 6, all of that kind
   * - ``+test=random_mixed +seed=3``
     - pass
     - none

No other check reported an error in the three failing runs, so without the
new check they pass on this mutant. Seeds 20 to 37 of ``dfi_reset`` and
``replay_pressure`` on the same copy all failed on the check (1 to 14 errors
each). Only one of these 36 runs (``replay_pressure``, seed 28) also returned
wrong data to the L2 port, which is the failure the rule exists to prevent.

The part of the check for an RD dropped by a DFI reset did not fire on the
mutated copy. It was seen to fail on a command stream driven into the DRAM
model alone (initialization, ACT, RD, DFI reset with the data in flight,
initialization, ACT, WR to the same location), a throwaway harness that was
not kept:

.. code-block:: text

   ERROR 205.625 ns: PC0: WR to location 000a0c before the RD that the DFI reset dropped there was sent again

Replay places and the allocation order
--------------------------------------

A DFI reset on a burst of twelve PC0 commands fills the replay list of PC0's
queue beyond its eighth place, and holding groups of entries with slow
uncached reads spreads the burst's entries over the queue. Which entries the
burst takes depends on the queue's allocation order (lowest free entry
first), which no port shows.

Stating that order as a rule and asserting it from the testbench was tried
first (commit ``c373504``): a checker bound to the queue module found no fault
in 1,000 to 3,700 allocations a run, but the sign-off design check refuses a
bench that reaches inside the design, and the attempt was reverted
(``1a0fe80``):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 14 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/nk_tb_allocation.sv:63 bind nk_queue

The dfi_reset run now runs the dense burst twice instead. The second round
follows a core reset, which empties the replay lists, uses sectors in columns
of its own, holds three more entries ahead of the groups and adds a second
read in each bank. Under any allocation order that is fixed from reset, the
places of the list then take other entries in the second round. The run
still passes.

An instrumented copy of the RTL outside the repository, which printed each
write into PC0's replay list, showed what the places took. It ran with a third
round (five entries held ahead) that lost only six commands and was then
dropped. Before the second read per bank was added, the second round lost only
eight commands and did not reach place 8 either.

.. list-table:: PC0 replay list, ``+test=dfi_reset +seed=6``, instrumented copy
   :header-rows: 1

   * - reset
     - commands lost
     - entry at place 8
   * - dense burst, round 1
     - 11
     - 21 (binary 010101)
   * - dense burst, round 2 (after a core reset)
     - 9
     - 23 (010111)

The first two rounds of the instrumented run are those of the committed run,
which draws the same random numbers up to there. In that run the later random
resets start behind place 8 and do not reach it again. Of the index bits at
place 8 only bit 1 takes both values, so a place-8 register with any other bit
stuck at the value that both entries share would still go unseen.

Open points
-----------

- The allocation order is not stated in the specification, because the
  testbench cannot check it. An order that changes with the history of the
  queue could still put alike entries into one place in every round, which
  no test at the ports can rule out.
- Place 8 of the replay list is now reached twice, but only index bit 1 takes
  both values there (see the table above). No mutant of that place was run
  against the new rounds, and the committed run was not itself instrumented.
- The twelve sign-off runs, the SRX rounds inside dfi_reset, pass on
  ``d9003ce`` and take 52.9 s of simulation together, over the 40 s at which
  the sign-off warns. The
  second dense round added about 1 s to the dfi_reset run (4.4 s against
  3.4 s for the binary built before these changes, one after the other), and
  the DRAM model's new check did not measurably change replay_pressure (5.5 s
  against 5.8 s). The machine was loaded (load average near 12), so these are
  not a measure of the bench alone. Since the workload runs span four
  refresh intervals (``26b56bc``), the twelve runs take about 54.6 s in the
  build of ``scripts/run_bench.py``, of which the two workload runs take
  15.1 s, and 38.8 to 39.0 s in the sign-off's own build (run record
  "Sustained read hits over whole refresh intervals").

Four-activate window
--------------------

The timing registers have no tFAW, and the sequencer spaces the ACTs of a
pseudo-channel by tRRD alone. Since release 1.1 every REFab is followed by up
to 16 reopening ACTs in a row (specification, section "Reopening after
refresh"), 2 DFI cycles apart at the reset values in fast mode. A device whose
tFAW is longer than four times the programmed tRRD is therefore not served
within its timing. The DRAM model of the testbench checks no tFAW either, so
no run shows the limit. It is stated in the specification, the interface
document and the integration notes, and no rule was added to the sequencer.
