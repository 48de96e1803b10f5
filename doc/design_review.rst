Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading later added the cases
R1 to R6. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Test names are
the testbench runs (``+test=NAME``) and the project's own checks.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A partial write picked for its old-data read clears its hazard column, and a younger read of the sector is picked next and returns the old value.
     - serious
     - The column clears only when the entry's last HBM command is picked (specification, Hazards and order).
     - ``same_address``
   * - O2
     - A write to a resident dirty sector and a younger read miss of another sector in the same set both read the old data, and the fill overwrites the write.
     - serious
     - The hazard key is the HBM location, held until the older entry's write and its eviction's B response; the AXI4 manager holds any transfer behind an outstanding one to the same sector.
     - ``same_address``
   * - O3
     - A request that saw its slot filling in C1 is allocated after the burst has resolved the waiters, and nothing resolves it.
     - serious
     - Waiters are kept in an ordered list and resolved once the slot is valid, whenever they arrived; a fill holds C1 for one cycle.
     - ``same_address``
   * - O4
     - Each read FIFO head waits for a tag burst behind the other pseudo-channel's head.
     - serious
     - Read data always lands in the entry's own write-buffer sector and tag bursts go straight to the tag path, so no head waits for a tag.
     - ``stall_errors``, protocol model (messages)
   * - O5
     - A partial write miss merges its bytes into the victim's data under the new tag.
     - serious
     - A partial write miss is written around the cache to AXI4 with its strobes; the set is unchanged.
     - ``same_address``, ``random_mixed``
   * - O6
     - A dirty tag burst leaves its slot, and a later probe of the same burst overtakes its write-back.
     - serious
     - The write-back is a queue entry keyed by the burst's HBM location, so a later probe of that burst is ordered behind it.
     - ``same_address``
   * - O7
     - Two updates of one tag word close together, the second read before the first is written.
     - minor
     - A tag write stage forwards the last two updates into C2; one arbiter serves the tag RAM port.
     - ``random_mixed``
   * - O8
     - A new entry's hazard bit is set in the cycle in which the older entry's column clears, and never clears.
     - minor
     - The new row is masked with the column cleared in that cycle.
     - ``random_mixed``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - After a one-sided reset the two-clock FIFOs hold stale reads or see a pointer jump.
     - serious
     - Both sides of each FIFO are reset together by a two-way handshake; after a core reset the DFI side discards reads until none is outstanding.
     - ``core_reset``, ``dfi_reset``
   * - L2
     - After a DFI reset the bank table is stale and a replayed read goes to a closed bank.
     - serious
     - A DFI reset closes every bank in the table; initialization leaves self-refresh if needed and precharges all banks; lost commands are issued again in their issue order.
     - ``dfi_reset``
   * - L3
     - After a core reset an old AW is paired with a new W beat, or an old R answers a new AR.
     - serious
     - ``core_rst_n`` is ARESETn of the AXI4 interface; the subordinate resets with it.
     - ``core_reset``
   * - L4
     - An APB reset after an odd number of updates looks like a new update.
     - serious
     - Four-phase request and acknowledge; each receiver asks for a fresh copy after its own reset.
     - ``apb_reset``
   * - L5
     - Hazard released at the first pick of a two-command write during a rate switch.
     - serious
     - As O1.
     - ``rate_switch``
   * - L6
     - A rate request pending at the end of a reset enters self-refresh while the tag initializer still writes, or hangs during a DFI reset.
     - serious
     - A rate request is held until no domain is in reset, initialization has completed and the initializer has finished.
     - ``rate_switch``, ``dfi_reset``
   * - L7
     - With the L2 response held not ready, both read FIFOs fill with data waiting for tags.
     - serious
     - Read data never waits for a tag (O4), and eight read credits of each pseudo-channel are kept for tag probes.
     - ``stall_errors``
   * - L8
     - A transfer completes on the edge where its domain's reset takes effect.
     - minor
     - Every valid and ready port output is gated by its domain's reset, and the path from each reset pin to these ports is timed to one period less the output budget.
     - ``core_reset``
   * - L9
     - A full queue overflows at allocation three cycles after the port.
     - minor
     - ``l2_req_ready`` counts the entries that requests in C0 to C3 can still claim.
     - ``same_address``
   * - L10
     - 625 ps is the half period of a 50% duty source only.
     - minor
     - The integration notes give the duty-cycle limit; the rate-switch simulation measures every mux output phase.
     - clock-mux phase test (make phase)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - An 18-bit tag does not fit a 16-bit entry, so the tag rows fall short.
     - serious
     - The cached range is the low 2^39 sectors; above it requests are uncached.
     - ``random_mixed``, reference model address map
   * - B2
     - Cell area under-estimated.
     - minor
     - The outline is set from the first synthesis.
     - run record, trial synthesis and queue depth
   * - B3
     - Capacity fallback triggered on the wrong count.
     - minor
     - ``TQ_DEPTH`` is set from the synthesized cell count.
     - run record, trial synthesis and queue depth
   * - B4
     - A tag burst's sixteen sectors spanned both pseudo-channels.
     - minor
     - A burst covers sixteen consecutive sets of one pseudo-channel.
     - reference model address map

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Several requests wait on one tag burst and are all resolved against the old tags, so a later read of the victim hits on the new sector's data.
     - serious
     - Waiters are resolved one at a time in arrival order, each against the tag state that the previous one left; younger requests to a slot with unresolved waiters become waiters.
     - ``same_address``, protocol model (pipeline)
   * - R2
     - A request for a second burst that shares a busy slot is resolved with the first burst's tags.
     - serious
     - The full burst index is compared; a request for another burst is held in C1 until the slot is free of fills and waiters.
     - ``same_address``
   * - R3
     - With the bank group above the column, a row-local stream stays in one bank group and tCCDL caps it at 0.73 sectors per cycle.
     - serious
     - The bank-group bits sit above the pseudo-channel bit; the DRAM model checks tCCDL and tCCDS.
     - ``workload_fast``, ``workload_slow``
   * - R4
     - Tag probes and write-backs have no reserved queue entries, so both queues can fill with waiting data entries.
     - serious
     - The ready rule counts two entries in the other queue for every cached request until C1 has classed it.
     - ``same_address``, protocol model (messages)
   * - R5
     - An uncached write overtakes an older uncached read of the same sector on AXI4.
     - serious
     - The AXI4 manager holds a transfer behind any outstanding transfer to the same sector, in both directions.
     - ``random_mixed``
   * - R6
     - With case analysis on the clock mux enables, the clock-gating checks on the mux gates disappear.
     - serious
     - The enables are left free; each mode selects the source through the generated clock's master, and the mux gates carry clock-gating checks.
     - constraints (fast, slow), sign-off timing, own checks ``mux_gating_cts`` and ``mux_gating_final``

Closing
-------

These cases came from the whole sign-off run of ``1a29d1a``, from the flow's
timing reports, from directed runs after the RTL freeze and, for C8, from
longer workload runs after release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The mask RAM's enable waits for the data RAMs' whole grant chain, so the core domain's worst path ends at its ``ce_in`` and was closed only by 88 ps of useful skew.
     - serious
     - A waiting AXI4 read reads its mask whenever the mask RAM is free; the useful skew is removed.
     - own checks ``skew_*``, sign-off ``slack``
   * - C2
     - The full-mask test of a write request ANDs 32 port strobes ahead of the C0 register, behind a port budget of half a period.
     - moderate
     - The test is registered in four parts and finished after the C0 register.
     - sign-off ``slack``, bench (every write run)
   * - C3
     - A DFI reset within about 20 DFI cycles after an SRX makes the controller send SRX again and break tRFC.
     - serious
     - The DFI side reports each SRX on a level of its own, which clears the core side's self-refresh record; tRFC is held through every initialization handshake, power-up included.
     - ``srx_reset``; directed ``sr_record_srx_cut``, ``txs_core_reset_in_dfi_reset`` and ``trfc_refab_core_then_dfi_reset``
   * - C4
     - A write could overtake an older read of its location that a DFI reset makes be replayed, and no check would see it.
     - moderate
     - No RTL change; the DRAM model now fails such a write.
     - ``same_address``, ``dfi_reset``, ``replay_pressure``
   * - C5
     - The sign-off rtl check cannot read register arrays whose entries have clocks of their own.
     - moderate
     - Each entry's register stands in its generate block and is read through a packed array.
     - sign-off ``rtl``, unit equivalence proofs
   * - C6
     - Latency-only changes (an added stage, a slower drain, a column cleared late) and an entry's error status pass the bench.
     - moderate
     - The specification states the hit latency, the first legal cycles, the drain's idle count and the error status per entry, and the bench checks them.
     - ``workload_fast``, ``workload_slow``, ``rate_switch``, ``stall_errors``, sign-off ``mutants``
   * - C7
     - The core clock's mean register arrival is 381.0 ps on the closing database, 1.0 ps over its 380 ps insertion delay; the tree builder's eleven levels of RVT cells reach 403.5 ps at the tree stage.
     - minor
     - The two cells between the scan mux and the tree's first branch are swapped to their SLVT twins, with no wire changed (an SLVT tree overflowed global routing). Since release 1.1 the ECO makes the swap ahead of its hold repair, and at ``TQ_DEPTH`` 30 it takes the single cell of the third level too.
     - own check ``insertion_core_clk``, sign-off ``slack``
   * - C8
     - The sustained-hit figure of release 1.0, 0.8262 in fast mode, was the mean over 2,169 core cycles that held no REFab, shorter than one tREFI. Over four whole refresh intervals the stream gives 0.7428, below the 0.75 target, because each REFab costs it 497 core cycles.
     - serious
     - The specification defines a sustained rate as the mean over at least four whole tREFI that start and end at the same point of the refresh cycle, and the workload runs measure it so. The fast figure stayed open in the pending list of release 1.0. Release 1.1 reopens the banks after each REFab and sets ``TQ_DEPTH`` to 30 (cases N1 to N5).
     - ``workload_fast``, ``workload_slow`` (window from ``6e097eb``, figures of ``1c4f6a8``), sign-off ``bench`` and ``goals``

Release 1.1
-----------

The reopening after REFab and the depth of 30 were worked through before the
RTL change, case by case, against the specification, the refresh cost record
and the throughput model. The specification's section "Reopening after
refresh" carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A reopening ACT that only replaces the command word leaves the pick running. The picked row hit is marked issued and its hazard column cleared, but its RD never reaches the DRAM, so the entry is never freed and the queue fills with dead entries by the second refresh. A replaced WR hit has already started its write-buffer read, so its data goes to the next WR's location.
     - serious
     - Picking stays stopped, by the same term as for PREA, REFab and the rate controller's hold, until the last reopening ACT has been pushed, and the reopening ACT has a valid of its own on the push handshake.
     - ``workload_fast``, ``workload_slow``, ``random_mixed``, ``soak``; directed ``writes_across_refresh``
   * - N2
     - Reopening every bank on its kept row lets an entry for another row of a bank wait for as long as the L2 streams hits to the open row, because its PRE is never picked while a ready entry hits that row. Release 1.0 bounded that wait by the next REFab.
     - serious
     - The first reopening ACT opens the bank of the oldest waiting entry on that entry's own row, so the wait stays within one tREFI plus the entry's round trip.
     - directed ``oldest_row_bound`` (slow) and ``oldest_row_bound_fast``
   * - N3
     - Kept rows go stale on any stream that leaves row 0. With the queue on row 9 of banks kept on row 4, reopening all 16 banks costs a PRE and tRP before the first useful ACT, about 43 DFI cycles later than release 1.0 at every REFab.
     - minor
     - Only the kept banks whose row equals the oldest waiting entry's row are reopened; the others stay closed and are opened on demand.
     - throughput model on 2,048- and 4,096-sector streams; directed ``stream_2048``
   * - N4
     - The first estimate of the change (0.835 fast at depth 30) came from a model that sent one reopening ACT every other cycle between picks, so its first RD followed tRFC by about tRCD. The rule sends every ACT first, and the first RD follows the last of them.
     - minor
     - The model follows the rule, and no figure is quoted from the old option.
     - throughput model against ``workload_fast`` and ``workload_slow`` at depth 30: 0.830 and 0.525 estimated, 0.8345 and 0.5224 on the bench (whole sign-off run of ``1d4f772``)
   * - N5
     - The register set has no four-activate window, and the reopening is the first case that sends up to 16 ACTs at tRRD.
     - minor
     - No rule is added. The specification and the integration notes state the limit, and the weaknesses list carries it.
     - none; a device with tFAW over four times tRRD is not served within its timing


Release 1.2
-----------

The four-activate window and its ECO on the routed database of release 1.1
were worked through before the RTL change, case by case, against the
specification, the RTL patch and the steps of the ECO. The specification's
section "Four-activate window" carries the rule. For release 1.2 it closes
the limit that N5 records, and N5 stays as the record of release 1.1.

The ECO bench is the directed refresh bench with runs added for the window.
A monitor on its DFI command pins checks t(n) - t(n-4) against the tFAW held
when ACT n-4 was sent, in every directed run. The runs named below were
made on the patched RTL and on the ECO database of release 1.2
(``runs/eco_directed.rst``, ``runs/sustained_hits.rst``, ``runs/eco1.rst``),
and each passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With tFAW in the spare byte [31:24] of FAST_REF and SLOW_REF, software written for release 1.1 turns the window off. Such a driver rewrites FAST_REF in full, with [31:24] as 0, to halve tREFI when the stack is hot. tFAW becomes 0, which never binds, and the next reopening sends seven ACTs within 13 DFI cycles. The new reset value in [31:24] would also change what the locked testbench reads back.
     - serious
     - tFAW has a register of its own, TFAW, at 0x034, a word that the locked testbench neither uses nor probes as unmapped (it probes 0x030 and 0xFFC). FAST_REF and SLOW_REF stay as in release 1.1.
     - ECO bench run ``tfaw_rel11_software``, and the locked testbench on the patched RTL (seeds 1 to 5)
   * - F2
     - Copying the cone of every changed register rebuilds the issue logic of both sequencers. The new term of ``act_ok`` changes the next state of the row-command port registers, the current command, the command FIFO's read pointer, the tRRD counter and the per-bank timers that ACT loads. Their cones reach back through the whole send decision, over a thousand cells per pseudo-channel, which would be placed in leftover sites on the 1.25 ns issue path.
     - serious
     - Only the cones of the new registers are copied. Each existing net whose function changes (the ACT decision, the APB read data and the error decode) is patched with one or a few gates, found by comparing the old and new netlists.
     - cell counts of the ECO record against the targets set from the patch (795 added against at most 800, none removed or moved), and sign-off ``equiv`` of the ECO netlist with the patched RTL
   * - F3
     - The ECO steps in their first order leave nets open and move cells of the starting database. A repair after the last route leaves its buffers unrouted. Swapping flops to scan flops after placement widens them over their fixed neighbours. An upsized starting cell that no longer fits must move, which fails the placement check of sign-off ``frozen``.
     - minor
     - The ECO swaps to scan flops, places, stitches and repairs with the starting cells at their sizes unless a resize is listed, then routes incrementally, times and fills.
     - the router's violation count and unrouted nets after the ECO (0 and 0), and sign-off ``frozen``
   * - F4
     - The monitor as first planned fails a correct run after a tFAW write. With tFAW 0, ACTs in cycles 0, 2, 4 and 6 and a write of 13 that arrives in cycle 7, the fifth ACT in cycle 8 is correct under the rule, because running counters keep their load, but a monitor that judges it against the new value reports a violation.
     - minor
     - The monitor checks t(n) - t(n-4) against the value held when ACT n-4 was sent.
     - ECO bench run ``tfaw_write_traffic``
   * - F5
     - A new field in the packed timing set renames existing register bits. Declared after tRFC, the field takes the low bits and moves every other field of both sets, so ``dfi_config`` and the held copy pair old bits with new fields by name, and equivalence fails on some 240 registers in each copy.
     - minor
     - The value is held in registers of its own at every stage (``tfaw``, ``dfi_held_tfaw``, ``dfi_tfaw``), outside the existing structures, so every register of release 1.1 keeps its name and bits.
     - sign-off ``equiv`` of the ECO netlist with the patched RTL, and the register list of sign-off ``frozen``

The cases below were found to hold. The runs beside them are to confirm
them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - holds
     - covered by
   * - The ring gives t(n) - t(n-4) of at least tFAW from flops, and the ACT decision gains one AND input.
     - the monitor in every directed run of the ECO bench and run ``tfaw_reopen``
   * - tFAW 0, and any value up to four times tRRD, never binds.
     - ECO bench run ``tfaw_zero``
   * - At the reset values the reopening's ACTs span 45 DFI cycles in place of 30 in fast mode (0.48% of tREFI, and about 0.830 sustained, estimated from the 0.8345 of the whole sign-off run of ``1d4f772``) and 24 in place of 15 in slow mode (0.58%).
     - ECO bench run ``tfaw_reopen`` (45 and 24 DFI cycles), and ``workload_fast`` and ``workload_slow`` of the locked testbench on the patched RTL (0.8115 to 0.8378 fast, 0.5258 to 0.5314 slow; the estimate of 0.830 did not hold at every seed)
   * - On-demand ACTs of a row-local stream do not meet the window.
     - ECO bench run ``tfaw_demand`` (the window binds there only when tFAW is raised to 80)
   * - The window adds 116 flops, 16 in TFAW, 16 in each of the held and DFI copies and 34 in each ring.
     - the register list of the patched synthesis (116 added, none removed)
   * - Rate changes both ways put self-refresh and tRFC between the last ACT at the old rate and the first at the new rate.
     - ECO bench run ``tfaw_rate_change``
   * - Each reset alone. A DFI reset clears the counters, a core reset leaves them running, and an APB reset leaves the DFI copy as it is.
     - ECO bench run ``tfaw_dfi_reset``, the monitor in the bench's ``refresh_core_reset`` run, and run ``tfaw_register`` for the APB reset (a DFI reset that failed to clear the counters cannot be seen at the pins)
   * - The new bits cross to the DFI domain with the held timing sets, under the existing four-phase handshake.
     - ECO bench run ``tfaw_write_traffic``, and sign-off ``equiv`` and ``crossings`` of the ECO database

Run ``tfaw_register`` resets the APB domain alone and checks that the next
reopening still binds at the fast byte that the DFI copy kept. The slow byte
kept over an APB reset is not checked.

Release 1.2.2
-------------

The self-refresh record was worked through for every order of the three
resets before the RTL change, against the specification's section "DRAM
state across a DFI reset", which carries the rule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A DFI reset falls while both DRAMs are in the self-refresh of a rate change, and a core reset falls and rises inside it. The core reset cleared the core side's record and the DFI reset cleared the DFI side's level, so PREA and then traffic went to a DRAM in self-refresh.
     - serious
     - Only a power-up clears the record. The block takes as a power-up every time at which all three resets are asserted together, as the core clock sees them (``rst_power_up_n``), and the interface forbids self-refresh then.
     - directed ``sr_record_dfi_then_core_reset``
   * - S2
     - The same with the core reset first and the DFI reset inside it.
     - serious
     - As S1.
     - directed ``sr_record_core_then_dfi_reset``
   * - S3
     - A record that a core reset no longer clears but that ignores the DFI side during a core reset misses the SRX that a rate change sends while a long core reset is asserted. A DFI reset inside the same core reset then clears the DFI level, and SRX would go to a DRAM that has left self-refresh.
     - serious
     - The synchronizers of the SRE and SRX levels and the record keep running through a core reset. Only ``rst_power_up_n`` resets them.
     - directed ``srx_in_core_reset_then_dfi_reset``
   * - S4
     - The block has no power-on reset, and the record needs a defined value at power-up.
     - moderate
     - ``rst_power_up_n`` comes from a third core-clock reset synchronizer, of ``apb_rst_n``, beside those of ``core_rst_n`` and ``dfi_rst_n``. The power-up order of the integration notes asserts all three together.
     - every testbench run (bring-up), reset X check
   * - S5
     - An APB reset that overlaps a core or a DFI reset, or both one after the other, while the DRAMs are in self-refresh, must not count as a power-up.
     - moderate
     - A power-up needs all three core-clock synchronizers asserted at once, so the record holds as long as the second overlap begins once the first reset is no longer counted. Each synchronizer counts its reset until the second rising edge of ``core_clk`` after the pin rises (interface, section "Resets of one domain").
     - directed ``sr_record_apb_reset_overlap``, whose last round asserts all three resets together outside self-refresh and checks PREA first
