Integration notes
=================

Nakuru-HCS is delivered as one hard block, ``nakuru_hcs``, routed on M1 to M7
in ASAP7, for the chip team that places it in a GPU memory partition. The
ports and registers are specified in the interface document. These notes
give the views that you receive, and what the surroundings must provide.

Release 1.2 adds the four-activate window (tFAW) to release 1.1 as a
functional ECO on its routed database. The outline, pins, power straps and
SRAMs stay as in release 1.1. No figure of the release 1.2 database has
been measured yet.

The figures below come from the release 1.1 database, the final database that
``make signoff`` builds from a clean checkout of ``1d4f772`` (the RTL, flow
and constraints of ``6e53b3b``), and from its hand-off views as that run read
them back, unless a line names another run. That database meets setup and hold
in every mode at both corners on the flow's own extraction, with a worst setup
slack of +2.5 ps at the slow corner and a worst hold slack of +8.0 ps at the
fast corner (``final/timing_*.rpt``). Its whole sign-off run gave
``SIGNOFF PASS`` with +14.2 ps of setup and +4.0 ps of hold at worst; the
power and IR-drop figures come from that run. Release 1.0's whole sign-off
run gave +19.4 ps of setup and +4.8 ps of hold. Figures of release 1.0, the
final database of ``26344d0``, appear only where a comparison helps, and are
labelled. Every timing and power figure rests on the SRAMs' typical-only
views and is an estimate (see the last section).

Release 1.2's ECO database has a worst setup slack of +14.1 ps and a worst
hold slack of +5.7 ps in its sign-off run, and +2.0 ps and +8.0 ps in the
ECO's own timing (``runs/eco1.rst``, ``runs/signoff.rst``).

Hand-off views
--------------

``make handoff`` writes the views into ``build/nakuru_hcs/handoff`` from the
final database, and ``make signoff`` builds them too. Nothing in that folder
is committed. ``python3 scripts/handoff_check.py`` reads them back into the
tools that use them and compares them with the database, as the run record
Hand-off views describes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - mode and corner
   * - layout
     - ``gds/nakuru_hcs.gds``
     - the merged GDS that sign-off reads
   * - abstract
     - ``lef/nakuru_hcs.lef``
     - outline, signal pins, supply pins on M7, M1 to M7 closed over the whole outline
   * - timing models
     - ``lib/nakuru_hcs_MODE_CORNER.lib``
     - fast, slow and shift, each at the slow (SS, 0.63 V, 100 C) and fast (FF) corner
   * - netlist
     - ``netlist/nakuru_hcs.v``, ``netlist/nakuru_hcs_physical.v``
     - without and with the taps and fill cells (the block has no decap cells)
   * - parasitics
     - ``spef/nakuru_hcs_slow.spef``, ``spef/nakuru_hcs_fast.spef``
     - max RC and min RC; the kit has one set of extraction rules, so both files hold the same extraction
   * - constraints
     - ``sdc/MODE.sdc``, ``sdc/source/*.sdc``
     - each mode as timed after the clock tree (propagated clocks, port delays against a register near the mean clock arrival), beside the source files
   * - delays
     - ``sdf/nakuru_hcs_slow.sdf``, ``sdf/nakuru_hcs_fast.sdf``
     - fast mode at each corner, without derates, for timed simulation
   * - pin order, sign-off record
     - ``pin_order.txt``, ``signoff/signoff.rst``, ``signoff/signoff.csv``
     - as committed
   * - picture
     - ``layout.png``
     - units coloured, SRAMs outlined

Each timing model is written in a session of its own, with one corner's
libraries loaded, because with both corners loaded the fast model takes the
slow corner's clock-to-output. Since release 1.1 each SDF file is written the
same way. The models are written from a copy of the constraints without
``set_driving_cell``, so your own drivers are not counted twice. Read a model
with propagated clocks, because its clock tree paths stand for the block's
insertion delay. Derate the model as you derate your own cells (5% early and
late): its setup and hold arcs already hold the block's derates, and its delay
arcs are plain. Read that way, the models agree with the block's own timing
within 1.2 ps in all 248 figures that the read-back samples
(``handoff/check/models.txt``).

Release 1.2's models agree with the ECO database's own timing within
1.21 ps in the same 248 figures (``make eco_handoff_check``).

Clocks
------

``core_clk``, ``dfi_clk_fast``, ``dfi_clk_slow``, ``apb_clk`` and
``scan_clk`` are asynchronous to each other. Every clock pin is on the west
edge. The block selects the DFI clock itself through a glitch-free mux and
drives both DFI groups on the selected clock (``dfi_clk``), which the PHY must
follow as the interface document describes.

Your clock tree must balance the edge at each clock pin against the block's
mean register arrival below, so that the block's registers see the same edge
as yours. Use the figures of this release, because its core arrivals are
22.4 ps earlier at the slow corner and 4.9 ps earlier at the fast corner than
those of release 1.0. The arrivals are measured from the clock pin
without derates, in the fast mode (``final/clock_tree_nominal_fast.rpt``, and
the shift mode's report for ``scan_clk``). The slow mode gives the DFI clock
within 0.7 ps of the fast mode. The range in the table runs from the earliest
early arrival to the latest late arrival over the domain's registers and SRAM
clock pins.

.. list-table::
   :header-rows: 1

   * - clock pin
     - domain
     - mean arrival, slow corner (ps)
     - range, slow corner (ps)
     - mean arrival, fast corner (ps)
     - range, fast corner (ps)
   * - ``core_clk``
     - core
     - 342.4
     - 310.7 to 383.4
     - 208.6
     - 193.0 to 234.7
   * - ``dfi_clk_fast``, ``dfi_clk_slow``
     - DFI, through the mux
     - 415.0
     - 397.4 to 440.5
     - 239.8
     - 227.1 to 258.7
   * - ``apb_clk``
     - APB
     - 345.3
     - 336.7 to 354.4
     - 182.1
     - 177.4 to 186.7
   * - ``scan_clk``
     - every domain, shift only
     - 360.5
     - 311.8 to 585.4
     - 216.1
     - 193.3 to 309.9

The ECO of release 1.2 adds 32 flops to the APB tree and 84 to the DFI
tree.

On the ECO database the mean register arrivals at the slow corner, with the
derates, are 343.1 ps for the core, 417.6 ps for DFI and 348.3 ps for APB,
and the worst skew within a domain is 54.4 ps, 20.5 ps and 19.8 ps
(``make eco_own_checks``). The APB figure rose from 3.8 ps with the new sinks.

Every SRAM clock pin lies within 16.9 ps of its domain's mean at the slow
corner and within 10.2 ps at the fast corner (same reports). The
write-buffer mask RAM has no useful skew. Its clock pin lies 4.4 ps after
the core mean at the slow corner, where release 1.0 had it 16.5 ps before.

The specification's targets are 380 ps for core and APB and 450 ps for DFI.
The own check takes the mean register arrival in the fast mode at the slow
corner with derates (``final/clock_tree_fast.rpt``) and requires it to lie
within 60 ps below the target. In the ``make signoff`` run at ``1d4f772`` it
gave 343.1 ps for core, 415.6 ps for DFI and 345.7 ps for APB, so all three
domains meet their targets. The first three cells of the core tree below the
scan mux, one on each of its first three levels, are SLVT cells on the
footprints of the RVT cells they replace, so no wire changed. Release 1.0
had two of them and gave 365.5 ps for core. Within each domain the spread of
late arrivals on the release database is at most 54.2 ps for core (falling
edge), 20.9 ps for DFI and 3.8 ps for APB (rising edge), at the slow corner
with derates (``final/clocks.rpt``), against the specification's 60 ps.

The mux never cuts a phase of its output shorter than the shorter of the two
sources' own phases, less what the block's clock path adds. In the timed
rate-switch runs of ``make signoff`` at ``1d4f772``, with 50% sources, the
shortest mux output phase was 613 ps at the slow corner and 619 ps at the
fast corner (616 ps and 621 ps in release 1.0), so the path shortens a phase
by up to 12 ps. To keep every phase at 600 ps or more, each phase of
``dfi_clk_fast`` at the pin must be at least 613 ps long (a duty cycle of
49.04% to 50.96%), which leaves 1 ps over that figure. The slow clock keeps
more than 1 ns at 45% to 55%.

On the ECO netlist the shortest output phase is 613 ps with the slow-corner
delays and 619 ps with the fast-corner ones, as on release 1.1
(``make eco_handoff_check``).

Port budgets
------------

Each port delay counts from the mean clock arrival of its domain's
registers, not from the clock pin. The written constraints express this with
``-reference_pin`` on a register clock pin close to that mean. The minimum
delay is 0 ps everywhere, so your hold margin is your own.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (ps)
   * - ``l2_``
     - ``core_clk``
     - 455
   * - ``axi_``
     - ``core_clk``
     - 410
   * - ``dfi0_``, ``dfi1_``
     - ``dfi_clk``
     - 440 fast, 875 slow
   * - ``apb_``
     - ``apb_clk``
     - 5500
   * - ``scan_``
     - ``scan_clk``
     - 5500

In the shift mode every port counts 5.5 ns against ``scan_clk``. The port
driver is ``BUFx4_ASAP7_75t_R`` and the port load 4 fF. Each port has a
buffer of its own inside the block.

Resets
------

Each reset is asserted asynchronously and released by a two-flop
synchronizer on its own clock, so the domain leaves reset on the second rising
edge of that clock after the pin rises. Hold a reset for at least three cycles
of its own clock. Every valid and ready output is low from one period of
its clock after the reset falls until its domain has left reset (interface,
section "Clocks and resets"), so no transfer completes later than the first
rising edge after the reset falls.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - first cycles after it ends
   * - ``core_rst_n``
     - the cache, every queued request and every AXI4 transfer; it is also ARESETn of the AXI4 interface
     - ``l2_req_ready`` stays low until the tag initializer has cleared the range in INIT_BASE and INIT_COUNT. A request that you hold valid from the first cycle is accepted in the first cycle in which ``l2_req_ready`` is high. No AXI4 channel is valid before a request needs it.
   * - ``dfi_rst_n``
     - the DFI side of both groups; ``dfi_clk`` returns to ``dfi_clk_fast``
     - the controller raises ``init_start`` at the fast frequency. The L2 port stays usable, although it may stall: a request right after the reset waits in its queue until initialization has completed, and every request whose command or data was lost is issued again.
   * - ``apb_rst_n``
     - the APB registers
     - the core and DFI copies keep their values, so traffic continues. An APB access right after the reset reads the reset values.

At power-up, assert all three resets together, then release ``apb_rst_n``
first, then ``dfi_rst_n``, then ``core_rst_n``, the order in which the
testbench brings the block up. The block takes every time at which all
three are asserted together, each counted until the second rising edge of
``core_clk`` after its pin rises, as a power-up, and the DRAM must not be in
self-refresh then (interface, section "Resets of one domain"). Later, each
reset may be asserted and released alone, also in mid-traffic, which the
testbench covers for each of the three, and any two may overlap while the
third is no longer counted. Reset the AXI4 subordinate port of the
fabric with ``core_rst_n``, as AXI4 requires of the two ends of one
interface. A core reset discards the cache, so dirty data held in HBM is
lost: flush the partition through the L2 before you assert it. Assert
``dfi_rst_n`` together with the PHY's own reset, because the block starts
the initialization handshake at the fast frequency afterwards. If CTRL.rate
asks for slow, the block changes the rate by itself once initialization has
completed.

For the tag initializer to clear the range that you wrote, write INIT_BASE
and INIT_COUNT before you release ``core_rst_n``, and keep ``apb_rst_n``
released until the core domain has taken its copy of them (interface,
section "APB4 port").

Rate changes
------------

Write CTRL.rate and poll STATUS until bit 1 is clear and bits [31:16] have
counted the change. Requests keep arriving during the change and wait in the
queues, so nothing needs to be stopped outside the block. The change runs on
both DFI groups together:

#. The schedulers stop issuing, and every outstanding command and read completes.
#. Each group sends PREA and then SRE, and raises ``lp_ctrl_req`` and ``dram_clk_disable``.
#. The controller raises ``init_start`` with ``frequency`` at the new rate.
#. The PHY lowers ``init_complete``.
#. The controller switches ``dfi_clk`` to the other source while ``init_complete`` is low, then lowers ``init_start``.
#. The PHY raises ``init_complete`` on the new clock.
#. The controller lowers ``lp_ctrl_req`` and ``dram_clk_disable``, sends SRX and resumes with the new timing set.

A request for a change is held while any domain is in reset, the
initialization handshake has not completed or the tag initializer runs. Both
DFI clocks must keep running through the change, because each source's
enable synchronizer needs its own clock to let the mux go.

Scheduling and DRAM timing
--------------------------

Each pseudo-channel queues up to 30 entries (``TQ_DEPTH`` 30 since release
1.1, 28 before). After every REFab the scheduler reopens the banks that the
refresh closed, before it picks anything else: first the bank of its oldest
waiting entry on that entry's row, then every bank that was open on the same
row before the refresh. On a row-local stream the first RD after a refresh
therefore follows up to 16 ACTs, sent after tRFC at tRRD and no more than
four in any tFAW. An entry that waits behind a stream of row hits to another
row of its bank is answered within one tREFI plus its round trip, as in
release 1.0, because the refresh closes the bank and the reopening starts
with that entry's row.

Program your device's tFAW into TFAW (0x034) in DFI cycles of each rate,
rounded up, with the fast rate in [7:0] and the slow rate in [15:8]. The
reset value, 0x0000070D, holds 13 and 7 cycles, the planning value of 16 ns
rounded up at each rate (interface document, section "APB4 port"). Program
tRRD for the device's tRRD alone, because the window now keeps tFAW.

A written value reaches the DFI domain with the register update, as any
other register does, and applies to the ACTs sent after that. An ACT already
sent keeps the value that it was counted with, so up to four ACTs after a
raise are still spaced by the old value. Write TFAW before you start
traffic, together with the timing sets. A value of at most four times tRRD
of its rate, 0 included, turns the window off and gives the scheduling of
release 1.1.

FAST_REF and SLOW_REF are the same as in release 1.1. Software written for
release 1.1 that rewrites them in full, for example to halve tREFI when the
stack is hot, writes their [31:24] as 0 and leaves TFAW at its reset value.
If your device's tFAW is longer than 16 ns, add a TFAW write to such
software.

The window lengthens the reopening after each REFab, which the
specification, section "Four-activate window", derives for the reset
values. On-demand ACTs of a row-local stream are not held back by it.

On the patched RTL the locked testbench gives 0.8115 to 0.8378 read hits
per core cycle fast and 0.5258 to 0.5314 slow at seeds 1 to 5 over four
whole tREFI (``runs/sustained_hits.rst``).

.. note::

   Release 1.1 has no four-activate window. Its sequencer spaces the ACTs of
   one pseudo-channel by tRRD alone, and the reopening sends up to 16 of
   them in a row. With release 1.1, program tRRD to at least a quarter of
   your device's tFAW, or the device will see more than four ACTs in one
   tFAW window. This costs the reopening its speed, and it is a known limit
   of release 1.1.

Pins
----

The 2,558 L2, AXI4 and DFI pins lie on the north edge, in the order that the
Pin order document gives: PC0 byte lanes 0 to 3 from west to east, then PC1
byte lanes 0 to 3, each pseudo-channel's command group beside its lanes, and
the L2 and AXI4 words of the same sector slice between the lanes. The 162
APB, clock, reset and scan pins lie on the west edge from south to north. The
order is fixed from the RTL freeze on, and ``pin_order.txt`` holds the same
order bit by bit. The outline is 328.266 x 133.92 um (abstract and final DEF),
with the core 2.16 um inside it on every side, the same in releases 1.0 and
1.1, and kept by the ECO of release 1.2. It was sized at the RTL freeze of
release 1.0 from the synthesized area. From release 1.1 on, the floorplan builds it as given, so the abstract keeps
its size when the RTL grows.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - pin shape (um)
   * - north
     - 2,558
     - M5 and M7, alternating
     - 0.024 x 0.2 on M5, 0.032 x 0.2 on M7
   * - west
     - 162
     - M4 and M6, alternating
     - 0.2 x 0.024 on M4, 0.2 x 0.032 on M6

The abstract closes M1 to M7 over the whole outline, so your router crosses
the block on M8 and above, and reaches the pins at the edges.

Power
-----

The supply pins are 30 ``VDD`` and 30 ``VSS`` straps on M7, each 0.544 um
wide and running from y = 2.151 um to y = 131.769 um (abstract of the final
database). The straps of each net lie 10.8 um apart, the first ``VSS`` at
x = 2.888 um and the first ``VDD`` at x = 3.752 um. Join every strap from
M8. The block's own analysis feeds each one along its whole length.

The static IR-drop limit is 3% of the supply per rail, shared between the
levels of the chip, because their drops add. The block's share is the whole
3% from its M7 straps down, so your grid must hold every M7 strap within the
rest of the chip's budget. The block used 2.64% on ``VDD`` and 2.39% on
``VSS`` in the whole sign-off run of ``1d4f772``. It drew 212.4 mW there,
171.9 mW of it in the SRAMs, under the sign-off power workload (fast mode,
typical corner, activity of the bench's ``workload_fast`` run over four whole
refresh intervals on the final netlist, without glitches), with the SRAMs at
their stated power of 3 mW for each active single-port RAM and 2 mW for each
two-clock RAM. Release 1.0 gave 211.5 mW, 2.63% and 2.39% under the same
workload (estimates, like the figures above).

Release 1.2's ECO database gives 212.4 mW, 2.64% and 2.39% under the same
workload (estimates).

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional operation. In scan mode
``scan_clk`` clocks every domain and the reset pins reach the flops directly.
The 32 chains are stitched by location in the layout, each within one clock
domain. The chain list is written by the flow next to the placed database
(``place/scan_chains.txt``). On the final netlist the own scan check of the
``make signoff`` run at ``1d4f772`` shifted all 32 chains (25,605 flops) in
981 scan clock cycles. The ECO of release 1.2 stitches the window's flops
into the chains of their domains.

On the ECO netlist the 116 new flops lie at the heads of chains 0 (APB), 29,
30 and 31 (DFI), and all 32 chains shift in 1,015 scan clock cycles
(``make eco_own_checks``).

Estimates
---------

The four SRAM masters have a typical-corner Liberty view only. The flow and
sign-off derate them by 10% at every corner, and every figure that includes
an SRAM path is therefore an estimate: setup and hold of every path into or
out of an SRAM, the SRAMs' clock arrivals in the clock tree figures, the
timing models (whose internal checks include those paths), and the power and
IR-drop figures, which take the SRAMs' power as stated above. The port paths
themselves start and end at registers, so the port budgets and the models'
port arcs do not pass through an SRAM.
