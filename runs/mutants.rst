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

The miss stands in the pending list.
