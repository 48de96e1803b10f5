Mutants
=======

The sign-off command's mutant check first failed before drawing any mutant:
with no mutant on, the workload run missed 1,536 of 2,048 hits on the RTL as
read for mutation, while it passed on the RTL itself. The tag word update
used a variable part-select, which became a select with a negative start
index once the RTL was flattened, and the simulator took it as no shift, so
three of every four tag updates were dropped. Writing the entry through
constant selects fixed it (commit ``b9c3bb1``).

The first full draw then caught 25 of 30 mutants over all modules (bar 26)
and passed the control set. Two better tests followed: the DRAM model now
checks that the DFI command fields hold between commands (a mutant flipped a
bank bit of PC0's row command between commands), and the dfi_reset run loses
eleven PC0 commands to one DFI reset so that the replay list fills past its
eighth place (a mutant corrupted that place).

.. list-table:: ``signoff run --only lock,design,bench,mutants`` at ``b504bd8``
   :header-rows: 1

   * - set
     - caught
     - bar
   * - all modules
     - 26 of 30 (86.7%)
     - 85%
   * - control logic
     - 18 of 20 (90%)
     - 70%

Survivors and why no test catches them, argued from the RTL and not proved
(the command could not try them for equivalence, because the design holds
memories and loops that its prover cannot model):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect
   * - 11
     - the rate controller's idle count restarts at 2 instead of 0
     - the frequency request rises two core cycles sooner; the sequencer still waits for its own idle, and no rule bounds the drain
   * - 16
     - one slot-tag register clocked on the falling edge
     - it takes the same value half a cycle earlier, and its only reader already bypasses a slot written at that edge
   * - 17
     - one waiter entry's slot bit stuck at 1 in the search
     - a request to the neighbouring slot waits or is looked up again; order and data are kept, only latency grows
   * - 29
     - one queue entry's hazard column not cleared at its WR pick
     - the column clears one cycle later by the level rule; only latency grows
   * - 102 (control)
     - one entry's status reset inverted
     - no run returns an error status through that entry
   * - 103 (control)
     - one bit of a read-timing counter's constant
     - reads wait longer; no rule bounds the delay

After the RTL freeze
--------------------

The whole sign-off run of ``1a29d1a`` (RTL ``85212da``) drew one mutant in
the new kit-cell mux of the reset synchronizers, and the set over all
modules fell to 25 of 30 caught (83.3%, bar 85%); the control set is
unchanged. The earlier survivors keep their numbers but one: the waiter
search mutant is now 18, and acts on slot bit 0 (address bit 0), not bit 1.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect
   * - 17
     - ``scan_mode`` stuck at 0 at the select inverter of the DFI reset synchronizer's mux
     - in the functional modes nothing changes; with ``scan_mode`` at 1 the mux gives ``stage2 | dfi_rst_n``, and ``stage2`` is cleared whenever ``dfi_rst_n`` is low, so the output equals ``dfi_rst_n`` as before: equivalent, argued and not proved
   * - 18
     - one waiter entry's slot bit 0 stuck at 1 in the search
     - a directed run of 600 reads and writes to two words of slot 88 (slot bit 0 clear), three tags and refills of 30 to 120 cycles, did not catch it on a hand-made copy of the mutant; the run was not kept, since it caught nothing that the bench misses

The miss stood in the pending list until the draw below.

Latency and count checks
------------------------

The slot-tag and waiter-entry registers were then written as registers of
their own and the mask RAM's enable changed (``1fa14ae``, ``f95b235``). The
mutant check on ``a588161``, before any of the checks below, gave:

.. code-block:: text

   signoff run signoff/nakuru_hcs.toml --only lock,design,bench,mutants -j 4 --out BUILD/mut1
   FAIL  mutants      2 of 3 items passed, 1039 s
         fail pending/*: nothing fails under the pending row nakuru_hcs:mutants: remove the row

.. list-table:: Mutant check on ``a588161``
   :header-rows: 1

   * - set
     - caught
     - bar
   * - all modules
     - 26 of 30 (86.7%)
     - 85%
   * - control logic
     - 19 of 20 (95%), one more proved equivalent and replaced
     - 70%

Both bars were met, and the check failed only on the pending row. Every
survivor of that draw only changes latency, or changes a status that no run
returned through the entry concerned, so the specification now states the
rules that these survivors break, and the bench checks them at the ports.
Each new check was seen to fail on a hand-made mutant in a scratch copy of
the RTL outside the repository. The five mutants sat behind plusargs
(``+hand_mutant=N``) in one scratch build, and none was committed. The
failing runs were made in that copy with the bench's own script, for example
``python3 scripts/run_bench.py --build BUILD/scratch --runs "+test=stall_errors
+seed=9 +hand_mutant=3"``, where ``BUILD`` is a build folder outside the
repository. In that copy stall_errors passed without a plusarg, and all
twelve runs passed on the repository's RTL.

.. list-table:: New checks and their failing runs
   :header-rows: 1

   * - check (run)
     - hand-made mutant
     - first error of the failing run
   * - a tag-cache hit on an open row, alone in its queue, reaches the PHY no later than a pick in C4 allows (workload_fast, workload_slow)
     - 1: an added register stage that keeps every new queue entry out of the pick in C4
     - ``tag-cache hit of sector 00000000005 sent its RD 11772 ps after the accept edge, a pick in C4 gives 10522`` (10 of 12 samples fast, 4 of 11 slow)
   * - the PREA of a rate change whose drain ends on a read burst comes no sooner than four idle core cycles allow (every run with a rate change; rate_switch fails if none is timed)
     - 2: the rate controller's idle count restarts at 2 after a busy cycle
     - ``PC0 rate change PREA 11250 ps after the last read burst, the idle count allows 13750`` (rate_switch)
   * - the PREA of a rate change comes no sooner than four idle core cycles allow after the APB edge of the CTRL write (every run with a rate change)
     - 6: bit 1 of every value that the drain writes into the idle count inverted, as survivor 12
     - ``PC0 rate change PREA 21350 ps after the CTRL write, the idle count allows 22600`` (workload_slow and dfi_reset; rate_switch, whose changes all start busy, passed)
   * - an uncached read right behind a full-mask write hit to its location sends its AR exactly one cycle later than alone, with 0 to 22 PC0 entries held (stall_errors)
     - 3: queue 0, entry 19, column not cleared at the WR pick
     - ``uncached read behind a write hit to its location with 19 PC0 entries held: AR after 12 cycles, 10 when alone``
   * - every response of two waves of 64 uncached requests, one whose AXI4 transfers all fail and one whose transfers all succeed, has its own transfer's status (stall_errors)
     - 4: queue 0, entry 20, status cleared in every cycle without a response instead of at one
     - ``L2 response ID 00348 status 0, its AXI4 transfer answered 2``
   * - with nothing else waiting, the ACT follows its PRE by exactly tRP and the RD its ACT by exactly tRCD (workload_fast, workload_slow)
     - 5: tRCD loaded one cycle long
     - ``RD of sector 0000004b000 16250 ps after its ACT, tRCD is 12 cycles``

.. list-table:: Survivors of the draw on ``a588161``
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 12
     - bit 1 of the value that the drain writes into the rate controller's idle count inverted
     - survived the drain check after a read burst (see below), caught by the check from the CTRL write
   * - 17
     - slot 89's tag register clocked on the falling edge (its clock gate's clock inverted)
     - equivalent, argued and not proved: the register takes ``start_tag`` half a cycle early, in the cycle in which ``start_done`` names slot 89. Both come from rising-edge registers and hold through that cycle, so the value is the same, and the only reader, the C0 slot state, takes ``start_tag`` through its bypass whenever ``start_done`` names its slot, so C1 registers the same state at every rising edge
   * - 18
     - ``scan_mode`` stuck at 0 at the select inverter of the DFI reset synchronizer's mux
     - survivor 17 of the draw after the RTL freeze, equivalent as argued there
   * - 29
     - queue 0, entry 19, column not cleared at the WR pick
     - the same change as hand-made mutant 3, caught by the hazard release sweep
   * - 102 (control)
     - queue 0, entry 20, status clear condition inverted
     - the same change as hand-made mutant 4, caught by the error status waves

The first check run after these tests, on ``1d8e564``, met both bars with
room to spare and caught survivors 29 and 102, but not 12:

.. code-block:: text

   signoff run signoff/nakuru_hcs.toml --only lock,design,bench,mutants -j 4 --out BUILD/mut2
   PASS  bench        19 of 19 items passed, 99 s
         note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 742 s

.. list-table:: Mutant check on ``1d8e564``
   :header-rows: 1

   * - set
     - caught
     - bar
   * - all modules
     - 27 of 30 (90%), survivors 12, 17 and 18
     - 85%
   * - control logic
     - 20 of 20 (100%), one more proved equivalent and replaced
     - 70%

Survivor 12 is not the change of hand-made mutant 2. In the mutated netlist
the inverter sits on bit 1 of the drain's whole next-count value, not only
on the restart value. After a busy cycle the count then runs 2, 1, 0, 3 and
still takes four idle cycles, and only a drain that starts with both paths
idle runs 0, 3 and asks for the change two cycles early. The rate_switch run
starts every change under traffic, so the read-burst check saw nothing. The
check from the CTRL write covers the changes that start idle
(workload_slow, dfi_reset) and was seen to fail on hand-made mutant 6.

The check on ``2a5d98c``, with the CTRL write timed as well, caught
survivor 12 in workload_slow:

.. code-block:: text

   signoff run signoff/nakuru_hcs.toml --only lock,design,bench,mutants -j 4 --out BUILD/mut3
   PASS  bench        19 of 19 items passed, 106 s
         note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 767 s

.. list-table:: Mutant check on ``2a5d98c``
   :header-rows: 1

   * - set
     - caught
     - bar
   * - all modules
     - 28 of 30 (93.3%), survivors 17 and 18, both equivalent by argument
     - 85%
   * - control logic
     - 20 of 20 (100%), one more proved equivalent and replaced
     - 70%

The bench's runs took 48 s in all in the check on ``a588161`` and 44 s on
``2a5d98c``, both over the 40 s that the command asks for; the new checks
add about 11 us of simulated time to workload_fast, workload_slow and
stall_errors, and the difference between the two figures is within the
spread of a shared machine. The bench's own script on the same tests
(``python3 scripts/run_bench.py``, four runs at a time) passed all twelve
runs in 51.1 s of simulation in all.

The hazard release sweep relies on lowest-free allocation to place the
write in each entry in turn, which the bench cannot see. With 20 or more PC0
entries held (and 12 PC1 responses held in front of them), the write hit's
WR came one to three DFI cycles after a pick in C4 would put it, so the
sweep skips those samples; the cause was not looked into. The first legal
cycle is checked only for a read after PRE and ACT with nothing else
waiting, and the drain check only where the drain ends on a read burst.

Whole run of release 1.0
------------------------

The whole sign-off run of ``26344d0`` drew its mutants from the release
RTL and caught enough of them in both sets:

.. list-table:: Mutant check of the whole run of ``26344d0``
   :header-rows: 1

   * - set
     - caught
     - bar
   * - all modules
     - 28 of 30 (93.3%), survivors 17 and 18
     - 85%
   * - control logic
     - 19 of 20 (95%), survivor 92; one more proved equivalent
     - 70%

Survivors 17 and 18 are the clock-inversion of a slot tag gate and the
``scan_mode`` stuck-at in the DFI reset synchronizer's mux, both argued
equivalent above. Survivor 92 is new: the condition
``!rst_n || store_a_here[p] || store_b_here[p]`` stuck at 0 in
``!port_busy[p]`` of ``rtl/nk_write_buffer.sv``, in the logic of
``u_write_buffer.merge_write_grant``. It is not equivalent, and the
same_address run now catches it (next section).

Survivor 92 and the merge test
------------------------------

In the mutated netlist the drawn term feeds only ``merge_write_grant[1]``,
the merge write of data RAM 1 (PC1), and PC0 keeps the condition. A merge
reads its entry's stored sector and mask only in a cycle without a C3 store
of L2 write data, because that store also writes the mask RAM. It then holds
the RAM output and writes back in the first cycle in which no C3 store goes
to its data RAM (the specification, Write buffer). The mutant grants that
write in the cycle after the read even when a store goes to the same RAM.
The RAM then takes the store's data at the OR of the two entry indices, the
merged sector is never written, and the WR of the partial write hit sends
the L2 write data with its unmasked bytes unmerged. The store itself may
land in another entry. A later read of the sector returns wrong data, so the
mutant changes an output and is not equivalent.

The bench already made this meeting, but seldom and in no fixed cycle. A
display in a scratch copy of the RTL, outside the repository, counted the
cycles in which a held merge met a store to its RAM. On the unchanged RTL
there were 12 such cycles over the twelve runs (random_mixed 2, same_address
1, dfi_reset 2, rate_switch 4, soak 3). With
the term removed for PC1 alone, the bench's own build failed same_address at
1.4 us, where one partial write hit of the vectors met a store. The
sign-off's build of the mutant has other macro models and random initial
values, and its traffic runs slightly differently (its same_address run
ends 0.1 to 0.2 us earlier). It passed every run, so the survival rested on
the timing of a few cycles.

The same_address vectors now end with a directed sequence, generated with
the others by the reference model. For each pseudo-channel, 48 sectors of
tag 9 are allocated by full writes, and then each gets one partial write hit
right behind a free cycle, among full writes to other sets of the other
pseudo-channel (``S _ P S S``, where ``_`` is the free cycle). A merge that
waits for its RAM can read only in the free cycle, and the partial write
behind it stores to the same RAM in the next cycle. The sequence ends by
reading back all 96 sectors, which the scoreboard and the vector
expectations check. The full writes go to sets that are never merged, so no
later write covers a lost merge.

On the unchanged RTL, 13 to 18 PC1 merges and 9 to 17 PC0 merges met a store
in the cycle after their read (the same display from 7.5 us on, seeds 1, 4, 6
and 9). The other merges read while the L2 port stalled. In the traces looked
at, the stalls came mostly from a full queue in the pseudo-channel that takes
the partial writes, and from refresh. Other orders of the writes were tried
in the scratch copy, such as partial writes alone with a free cycle every
third request, or short bursts of partial writes followed by runs of full
writes. None made every merge meet a store, and the first fell to 2 PC1
meetings at seed 6.

.. list-table:: same_address, seed 4, with the new vectors
   :header-rows: 1

   * - RTL and build
     - result
     - first error
   * - release mutant build (the mutants folder of the release run), ``+signoff_mutant=92``, old vectors
     - pass
     -
   * - release mutant build, ``+signoff_mutant=92``
     - fail, stopped after 20 errors
     - ``L2 read ID 003ff sector 0001200052b data 4ea798405f738c45...``, expected ``4ebd982358732c82...``
   * - release mutant build, no mutant (``+signoff_mutant=150``)
     - pass, 431 vector reads matched
     -
   * - scratch copy, term removed for both data RAMs (bench script)
     - fail, stopped after 20 errors
     - the 1.4 us error of the old vectors, then ``L2 read ID 003f0 sector 0001200050d`` and on
   * - repository RTL at ``e2af8b3`` (bench script)
     - pass
     -

The release mutant build was run from the repository root at ``e2af8b3``, so
that it read the new vector file, with the plusargs of its own command file
(``+verilator+seed+1 +verilator+rand+reset+1 +test=same_address +seed=4
+period_ns=0.909``). Its data for sector ``0001200052b`` is exactly the
32 bytes of that sector's partial write (mask ``a49a44c0``), so the merge
was lost. On the scratch copy with the term removed for both RAMs, rate_switch
and soak failed as well, with the old vectors too. The scratch copy with the
term removed for PC0 alone failed the new same_address run at seeds 1, 4, 6
and 9, so the PC0 half of the sequence catches the mirror of the mutant,
which this draw did not make.

The sequence adds 1.5 us of simulated time to same_address (8.2 to 9.7 us),
and the run took 2.25 s alone against 1.8 s before. The directed case makes
only stores of L2 write data meet a merge. It makes no C3 store of an old
tag burst (``store_b``) meet one, and that path is still reached only by
chance.

The sign-off command's mutant check on ``e2af8b3`` drew the same mutants as
the release run and caught survivor 92 in same_address, with the first
error given above:

.. code-block:: text

   signoff run signoff/nakuru_hcs.toml --only mutants -j 4 --out BUILD/signoff_mutants
   PASS  mutants      2 of 2 items passed, 477 s
           note: survivor 17 (all): rtl/nk_clock_gate.sv:9: ...
           note: survivor 18 (all): rtl/nk_reset_sync.sv:28: ...

.. list-table:: Mutant check on ``e2af8b3``
   :header-rows: 1

   * - set
     - release run (``26344d0``)
     - ``e2af8b3``
     - bar
   * - all modules
     - 28 of 30, survivors 17 and 18
     - 28 of 30, survivors 17 and 18
     - 85%
   * - control logic
     - 19 of 20, survivor 92
     - 20 of 20, one more proved equivalent
     - 70%

No new survivor appeared. The run that first caught mutants 2, 21 and 95
moved from same_address to core_reset, where 2 and 95 hung and 21 failed (in
the release run 2 and 95 failed and 21 hung). ``signoff run signoff/nakuru_hcs.toml --only
design,bench -j 4`` passed on the same commit, with 36.4 s of simulation in
all twelve runs.

The whole sign-off run of ``fc74612``, with the four-tREFI workload runs as
well, drew the same mutants and gave the same counts: 28 of 30 over all
modules, with survivors 17 and 18, and 20 of 20 in control logic. The CI run
of ``8825f5f`` gave the same survivors.

Release 1.1
-----------

With ``TQ_DEPTH`` 30 and the reopening after refresh, the whole sign-off run
of ``1d4f772`` drew a new set and caught 27 of 30 over all modules (90.0%,
bar 85%), with survivors 0, 17 and 18, and 19 of 20 in control logic (95.0%,
bar 70%), with survivor 102. Survivors 0 and 102 lie in queue entry 28,
which no locked or directed run fills; why, and that its reachability was
not decided, is in the directed bench record (section "Sign-off mutants").
They stay open. The survivors are those of the directed bench's mutant run.
