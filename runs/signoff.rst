Sign-off runs
=============

Whole run on the frozen RTL (``1a29d1a``)
-----------------------------------------

The routed database of commit ``1a29d1a`` (RTL ``85212da``) went into the
whole sign-off run at 8 cores (``signoff run signoff/nakuru_hcs.toml -j 8
--record``, configuration of ``ebc81c9``), started at 07:04. Its timing
audit, which serves ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
the port budgets, started 45 minutes in, one session per mode, and searches
the paths of each of the 2,667 ports twice, once before and once after the
exceptions. After 31 minutes it had passed 826, 792 and 452 ports of its first
pass in fast, slow and shift, so it needs hours more, and the shift session
the longest. The table holds what the run had reported when this record was
written; the run's verdict and ``runs/signoff.csv`` are not here. Timing,
power and IR drop rest on the SRAMs' typical-only views and are estimates.

.. list-table:: Checks reported by the run on ``1a29d1a``
   :header-rows: 1

   * - check
     - result
     - figure or failing item
   * - lock, size, design, placement, grid, macros
     - met
     -
   * - bench, coverage
     - met
     - 12 bench runs on the frozen RTL (48 s)
   * - gatesim, equiv
     - met
     - the bench on the synthesized and final netlists; final netlist against the synthesized one
   * - structure
     - met
     - 7 of 7 items; 39 constant outputs and 5 unread inputs listed with reasons
   * - crossings
     - met
     - 25 of 25 items
   * - lvs
     - met
     - metal and vias traced to every pin; SRAMs as LEF black boxes
   * - drc
     - met
     - no marker of a judged rule in the 93 of 462 windows drawn, V1.S.3 included (115 markers on ``0fff036``); 52,002 markers of 14 rules that stock blocks also break are not judged
   * - electrical
     - met
     - 19 of 19 items, port buffers included (593 ports without one on ``0fff036``)
   * - slack, corners, parasitics
     - met
     - worst setup +12.5 ps (slow corner), worst hold +1.7 ps (fast corner), in every mode
   * - power, ir
     - met
     - static drop 2.66% on VDD and 2.61% on VSS against 3%
   * - rtl
     - open, tool
     - the check's RTL reader stops on the register arrays (``$mem_v2``); the equivalence tool stands in
   * - mutants
     - failed
     - 25 of 30 caught over all modules (83.3%, bar 85%); not listed in the pending list of ``ebc81c9``, listed since (``runs/mutants.rst``)
   * - clocks, sdc, constrained, exceptions, goals, record
     - not yet reported
     - in the timing audit

The smallest slack among the paths of the run's timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - fast, slow
     - 12.5
     - 127.6
     - 182.7
     - 25.0
     - 15.9
     - 1.7
   * - shift
     - 217.8
     - 342.8
     - 410.9
     - 25.0
     - 15.9
     - 3.9

The flow's own extracted timing of the same database gave +8.5 ps of setup
and +5.4 ps of hold at worst. The clock pin of the write-buffer mask RAM has
147 ps of slew at the slow corner on this database (flow's report), which the
``clocks`` check should find over its 60 ps at typical; ``68935f8`` drives it
from a BUFx6f.

Whole run on the trial netlist (``0fff036``)
--------------------------------------------

The routed database of commit ``0fff036`` went through every check of the
sign-off command in the modes fast, slow and shift, at the slow, typical and
fast corners, with the command's own extraction. It ran at four cores
(``signoff run signoff/nakuru_hcs.toml -j 4 --record``). Its timing audit of
the slow and fast corners, which serves the checks ``clocks``, ``sdc``,
``constrained`` and ``exceptions``, had not ended after two hours, a third of the way through its pass over the
2,667 ports, and the run was stopped there, 3 h 8 min after its start, so it
gave no verdict and wrote no ``runs/signoff.csv``. Timing, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

The pending list at the start of the run still had a row for every layout
check, from before the layout existed. A row whose check passes makes that
check fail ("nothing fails under the pending row"), so in the table a check
counts as met where that row was its only failing item; those rows were
removed after the run. Every other failure is listed below and stands in the
pending list.

.. list-table:: Checks of the run on ``0fff036``
   :header-rows: 1

   * - check
     - result
     - figure or failing item
   * - lock, size, design, bench, coverage, mutants
     - met
     - 12 bench runs; 99.6% of lines, 99.1% of branches
   * - gatesim
     - met
     - the bench on the synthesized and the final netlist
   * - equiv
     - met
     - final netlist against the synthesized one, with ``scan_en`` and ``scan_mode`` at 0
   * - placement, macros, grid, antenna
     - met
     - the kit has no antenna rules
   * - routing
     - met
     - no marker, open or short
   * - lvs
     - met
     - metal and vias traced to every pin; SRAMs as LEF black boxes
   * - drc
     - open
     - 115 markers of V1.S.3 in 93 of 462 windows; 53,121 markers of 15 rules that stock blocks also break, not judged
   * - slack, corners, parasitics
     - met
     - setup and hold in every mode at the slow, typical and fast corners
   * - power, ir
     - met
     - 208 mW; static drop 2.60% on VDD and 2.56% on VSS against 3%
   * - electrical
     - open
     - 593 ports reach logic with no buffer
   * - structure
     - open
     - 39 constant outputs and 7 unread inputs, not yet listed at the run
   * - crossings
     - open
     - 7,518 unlisted crossings in fast and slow, 7 in shift, not yet listed at the run
   * - rtl
     - open, tool
     - the check's RTL reader stops on the register arrays (``$mem_v2``)
   * - clocks, sdc, constrained, exceptions, goals, record
     - not reported
     - the run was stopped in its timing audit

The smallest slack among the paths of each mode's timing reports (24 paths
for each mode and corner, the worst of each path group), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - fast, slow
     - 5.4
     - 118.4
     - 175.3
     - 23.0
     - 16.6
     - 6.9
   * - shift
     - 213.9
     - 341.7
     - 411.0
     - 23.0
     - 16.6
     - 6.9

The flow's own extracted timing of the same database gave 3.9 ps of setup
and 7.7 ps of hold at worst.

A second whole run on ``0fff036``, with signoff 1.6d and a patience of 6
(``e5f9719``, 05:09 to 07:03), was stopped to make way for the run of
``1a29d1a``, with its timing audit of the fast and slow modes 16% and 29%
through its first pass. Up to then it had reported the same results as the
first, and ``slack``, ``corners``, ``parasitics``, ``routing``, ``ir``,
``macros``, ``power`` and ``gatesim`` met; ``electrical`` (port buffers),
``structure``, ``crossings`` and ``rtl`` were open as below.

Findings
--------

The structure and crossing entries were then written into the sign-off
configuration from the run's drafts, and the two checks were run again on the
same database (``--only crossings`` and ``--only structure``). Structure then
passed 6 of 7 items and crossings 22 of 25, the misses being the first three
items below. Four items cannot be listed, because the design breaks them:

- The APB update requests reach their synchronizers' first stages through a
  decode of the handshake state (``core_state``, ``dfi_state`` in
  ``nk_apb``). The encoding does not glitch, but the request must be a flop
  of its own for the synchronizer scheme.
- The test mux of each reset synchronizer (``nk_reset_sync``) is synthesized
  into gates with a redundant term, through which ``core_rst_n`` reaches 6,271
  core flops and ``apb_rst_n`` 436 APB flops in the functional modes. The mux
  must be a kit cell, as the clock muxes are.
- ``dfi0_lp_ctrl_ack`` and ``dfi1_lp_ctrl_ack`` are never read, and the
  interface does not say that the controller ignores them.
- ``dfi_rst_n`` releases the DFI clock mux select without a synchronizer. It
  is listed as static, since the rate controller pulses the switch only while
  no DFI group is in reset, which the check takes on its reason alone.

The DRC markers come from the router's M1 to M2 vias. The router's own check
does not have the rule, so it left them; the next pass needs the rule in the
router or a fix on the routed database.
