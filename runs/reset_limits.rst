Release 1.2.2: two reset limits stated in the documents
=======================================================

Cause
-----

Two passages of release 1.2.2 said less than the block does, and a user who
followed either one could lose data. Both cases fall in the cycles in which
a domain leaves reset. The RTL, the constraints and the layout are
unchanged, so every figure of the clean-checkout ``make signoff`` of
``43eb184`` stands (``runs/signoff.rst``).

The power-up rule was stated on the reset pins. The block decides on the
core-clock copies of the three resets (``rst_power_up_n`` in
``nk_clocks``), and each copy is released only on the second rising edge of
``core_clk`` after its pin rises, since ``nk_reset_sync`` is a two-flop
synchronizer. The record flop samples ``rst_power_up_n`` on that edge
before the copy changes, so the edge counts. Two overlaps in a row, in which
the three pins are never low at once, can therefore clear the self-refresh
record when the second overlap begins within two core periods of the first
reset's rise.

The fresh copy that a receiver takes after its own reset was not bounded in
time. ``nk_apb`` loads its held words from the APB registers at the APB edge
that serves the request, and an APB reset before the receiver has loaded
them restarts the handshake, which then serves the reset values. For the
core domain, the tag initializer then clears the reset range (INIT_COUNT
0x40) rather than the range that was written.

Cases
-----

These inputs were run on the whole block outside the project's benches.
They were not repeated for this change, and no run was added to the benches.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - outcome
   * - power-up, fast to slow (TQ_DEPTH 30)
     - SRE at 4,526,371 ps, switch at 4,574,769 ps. ``dfi_rst_n`` low from 4,582,269 to 4,639,791 ps, ``core_rst_n`` low from 4,585,239 to 4,592,511 ps, ``apb_rst_n`` low from 4,593,017 ps (506 ps after ``core_rst_n`` rose) to 4,644,324 ps
     - PC0 sends PREA first at 4,946,371 ps to a DRAM in self-refresh
   * - power-up, slow to fast (TQ_DEPTH 30 and 56)
     - SRE at 6,482,269 ps, switch at 6,568,871 ps. ``apb_rst_n`` low from 6,572,313 to 6,609,791 ps, ``core_rst_n`` falls 88 ps later, both others rise at 6,695,028 ps
     - PC1 sends PREA first at 7,003,871 ps, on every seed tried
   * - power-up, second reset more than two core periods after the first one's rise
     - as above
     - the record holds and SRX comes first, on every seed tried
   * - fresh copy (TQ_DEPTH 56)
     - INIT_COUNT written 0x100. ``core_rst_n`` low from 4,862,484 to 4,867,029 ps, ``apb_rst_n`` low from 4,869,397 ps (2.4 ns after) to 4,913,388 ps
     - the core copy loaded at about 4,952 ns with INIT_COUNT 0x40, so bursts 0x40 to 0xFF kept old tags and a partial-mask write that should miss was written into HBM as a hit

Bound of the fresh copy
-----------------------

The bound comes from reading ``nk_apb``, ``nk_sync`` and ``nk_reset_sync``. The receiver's
``core_need`` (or ``dfi_need``) rises, and its acknowledge falls, on its
first clock edge with the synchronized reset asserted, so no later than one
receiver period after the pin rises. After a DFI reset in slow mode that
edge can wait for the mux to give ``dfi_clk_fast``, at most 7.5 ns after the
pin falls (interface, section "Clocks and resets"), which is still before the
second APB edge after the pin rises. The counts below take the longest case,
in which the APB side is releasing an earlier update when the receiver
leaves reset, and allow one extra edge for each synchronizer whose input
changes close to its sampling edge.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - APB edges after the pin rises, at most
   * - first stage of ``u_core_need_sync`` and ``u_core_ack_sync`` samples the change
     - ``apb_clk``
     - 2
   * - second stage, plus one edge for a late first stage
     - ``apb_clk``
     - 4
   * - RELEASE to IDLE, then IDLE to REQUEST, the held words loaded
     - ``apb_clk``
     - 6
   * - request through ``u_core_request_sync`` (or ``u_dfi_request_sync``) and the load, plus one edge for a late first stage
     - ``core_clk`` or ``dfi_clk``
     - 6, and at most four receiver periods (5 ns with ``dfi_clk_fast``, which a DFI reset selects)

So the receiver has taken its copy within 65 ns, seven cycles of ``apb_clk``
after its pin rises. When the receiver's reset is long enough for the APB
side to serve the request during it, the receiver loads within six of its
own cycles after its pin rises.

Documents
---------

.. list-table::
   :header-rows: 1

   * - passage
     - before
     - after
   * - interface, "Resets of one domain", power-up paragraph
     - every time at which the three resets are all asserted together
     - every rising edge of ``core_clk`` at which all three are asserted, each counted until the second rising edge of ``core_clk`` after its pin rises, that edge included, and one edge longer for a pin that rises within its synchronizer's recovery time
   * - specification, "DRAM state across a DFI reset"
     - all asserted together, as seen on the core clock
     - the same rule, with the synchronizers named as its cause
   * - integration notes, "Resets"
     - the time at which all three are asserted together
     - the same rule, and a line to write INIT_BASE and INIT_COUNT before ``core_rst_n`` is released and to keep ``apb_rst_n`` released until the core domain has taken its copy
   * - specification, "Clocks, resets and modes", the register receivers
     - nothing on the fresh copy
     - the receiver asks from its first edge in reset, the APB side serves the request from the registers as they stand, and an APB reset that ends the request before the receiver has seen it serves it again from the reset values
   * - interface, "APB4 port", the fresh copy
     - takes every register in full
     - within seven cycles of ``apb_clk`` after its reset pin rises, from the registers as they stand when the APB side serves the request, and an APB reset before then can give the reset values

The design review's case S5 now says that the record holds only where the
second overlap begins once the first reset is no longer counted, and the
test plan's row of ``sr_record_apb_reset_overlap`` that its rounds never have
all three resets counted as asserted at once.

Not checked
-----------

No run checks either limit at the ports. The bench's run
``sr_record_apb_reset_overlap`` keeps ten core cycles between the release of
one reset and the assertion of the next, so it stays clear of the first
limit, and no run asserts ``apb_rst_n`` within seven APB cycles after a core
or DFI reset rises. The recovery case of the synchronizers cannot be seen in
zero-delay simulation.
