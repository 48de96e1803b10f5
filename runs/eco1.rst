Release 1.2 ECO: the four-activate window on release 1.1's database
=====================================================================

Release 1.2 adds the four-activate window (tFAW) to release 1.1 as a
functional ECO on its final database. ``make`` rebuilds release 1.1's
database from the locked RTL, constraints and flow scripts, applies
``eco/rtl.patch`` to a copy of the RTL, synthesizes the copy with release
1.1's settings, finds the patch (``scripts/eco_patch.py``) and applies it
with ``eco/eco1.tcl``. Release 1.1's own flow fills and writes the result.

.. image:: eco_layout.png

The picture (``scripts/eco_picture.py``, final database of the ECO against
release 1.1's) shows the start cells in grey and the SRAMs in dark grey. The
116 new flops are blue, the copied cones and patch gates red and the repair
buffers orange. The cells sit in two groups at the west edge, the APB
registers in the north and the DFI timing units of both pseudo-channels
further south.

Release 1.1's database
----------------------

The database was built twice in this work from the locked files, at
``e87d70c`` and again after the synthesis make include took its optional RTL
list (``55f0f84``). Both final DEFs have the SHA-256
``3a7166b8d69fb260a4eab191c72fd630c79c73de69ff01087bdc9e529f2a4c74``. The
DEF of the release run of ``d9cf112`` was not kept, so the comparison with
the release run rests on the figures: 107,704 cells at synthesis and the
flow's final slack of +2.5 ps setup and +8.0 ps hold, as that run gave.

The patch
---------

``scripts/eco_patch.py`` reads release 1.1's final netlist and the new
synthesis and simulates one clock edge of both on 4,096 random patterns
(register values and inputs at several densities, half of them holding both
sequencers in RUN with their timers run out, a quarter of the APB addresses
at TFAW). With the ring term tied to 1 (the new flops at zero), the next
state of every register of release 1.1 is equal in both netlists except
``u_apb.rdata_q[15:0]``, ``u_apb.error_q``, ``u_apb.core_pending`` and
``u_apb.dfi_pending``. Each patch point is the nearest net where one gate
makes every next state equal:

.. list-table::
   :header-rows: 1

   * - function
     - patch point
     - gate
   * - ACT decision, PC0
     - ``_034947_`` (AND4 of tRRD counter bits 4 to 1, one load)
     - AND2 with the ring's term
   * - ACT decision, PC1
     - ``_055057_`` (AND5 of tRRD counter bits and the command decode, one load)
     - AND2 with the ring's term
   * - unmapped address
     - ``_040484_`` (AO221, three loads)
     - AND2 with the inverted TFAW address
   * - read data [15:0]
     - one net of fanout one before each of ``rdata_q[15:0]``
     - OR2 with NOR2 of the TFAW flop and the inverted address

No single net of release 1.1's netlist carries the ACT decision, because
synthesis merged ``act_ok`` with the command decode. The tRRD counter is
used by nothing else, so the AND on its zero term changes exactly the ACT
decision. The cones of the 116 new registers were copied from the new
netlist (429 gates); a cone ends on a register or port of release 1.1, or on
a net whose value matches on two seeds of patterns. The ring's term (13
gates a pseudo-channel) and the address decode are built beside them. A
start net that takes four or more new loads gets a buffer of its own (25
buffers). On a third seed, the ECO netlist's next state of all 25,737
registers equals the new netlist's; ``--break-patch`` swaps the rings of the
two pseudo-channels, and the check then fails on 33 registers.

ECO targets and result
----------------------

The targets in the ECO's sign-off configuration were set from the patch
before the first layout run (607 cells then, 632 with the 25 buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ECO database
   * - cells added
     - at most 800
     - 795: 116 flops, 516 copied and patch gates, 163 repair buffers
   * - cells removed
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - start cells resized
     - none listed
     - 0
   * - router violations
     - 0
     - 0, and no unrouted net

Flow timing (``eco/eco1.tcl``, parasitics written and read back, three
modes in one session):

.. list-table::
   :header-rows: 1

   * - scene
     - release 1.1 setup / hold (ps)
     - after the edit
     - ECO, final
   * - fast_slow
     - +2.5 / +23.2
     - -329.7 / +23.0
     - +2.0 / +23.5
   * - fast_fast
     - +170.6 / +8.0
     - +170.4 / +8.0
     - +170.6 / +8.0
   * - shift_slow
     - +119.5 / +23.2
     - +118.1 / -150.4
     - +118.7 / +23.5
   * - shift_fast
     - +366.6 / +8.0
     - +365.8 / -71.9
     - +366.1 / +8.0

After the edit, the failing setup paths start at the ring pointer, whose
single flop drove eight loads with an 800 ps slope, and the failing hold
paths in shift run from APB data pins to the TFAW flops. The repair sized
new cells and buffered new nets only. Three start nets (the data inputs of
``u_dfi1.u_sequencer.cur_address[14]``, ``[4]`` and
``u_apb.fast_timing[37]``) were released to the second repair round, because
the new sinks on their clock leaves had taken their hold slack 0.5 ps under
the 8 ps margin.

The flow's one-mode timing report of the final database reads shift_fast
hold +3.2 ps on the DFI read-data input paths. Their launch follows the
shift mode's mean clock arrival, which the one-mode session takes 7 ps
earlier than the three-mode session of the ECO. Sign-off measures it with
its own timing.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - what was changed
     - result
   * - 1
     - the routed repair of release 1.1's ECO stage
     - 2,422 repair cells; 14 router violations, and 138 port nets left without wire
   * - 2
     - flops placed among the sinks of their clock leaf, inputs taken behind their port buffers
     - 2,423 repair cells; rerouting the nets of violations took them from 3 to 19
   * - 3
     - timing from written parasitics, plain setup and hold repair
     - 3,212 repair cells; 165 router violations, 165 unrouted nets
   * - 4, 5
     - start nets held (dont_touch) during repair, then during routing
     - 147 and 155 repair cells; still 144 unrouted port nets
   * - 6, 7
     - port nets special during detailed routing; hold ends released
     - 158 repair cells, 0 violations, 0 unrouted nets
   * - 8
     - scan mode free in the patch finder, buffers for shared start nets
     - the database above

Release 1.1's final database, read in a fresh session and timed straight
after an extraction, showed shift hold -155.1 ps, and +23.2 ps once the same
parasitics were written and read back. The routed repair timed the first
way, which explains most of the 2,400 buffers of trials 1 to 3. The router
took up the wires between some 170 ports and their buffers whenever it ran
after an edit, although no edit reached them, and with those nets held it
left them open. Held as special nets during detailed routing, they kept
their wires.

Trial 7 took the DFI reset of its new cones from the synchronizer's stage
ahead of its scan multiplexer, whose value equals the multiplexer's output
in the functional modes, and hung eight new loads on it. The hand-off's
timed rate switch at the slow corner then failed: a DFI command or data
enable was still high three fast DFI edges into a DFI reset, and two L2
reads returned wrong data. The delayed reset is the cause inferred from the
change, not traced in the waveforms. The patch finder now leaves the scan
mode free in its patterns, so such a net no longer matches, and gives a
start net with four or more new loads a buffer of its own. On the database
of trial 8 the timed rate switch passes at both corners (17,662 core cycles
with the slow-corner delays, 17,391 with the fast-corner ones, shortest mux
output phase 613 and 619 ps).

The directed bench first read the DFI copy of TFAW by a hierarchical
reference. The sign-off's mutant runs build every bench against a flattened
copy of the design, where that name does not exist, so the bench did not
build there. Its monitor now models the copy from the APB and reset pins
(``runs/eco_directed.rst``).
