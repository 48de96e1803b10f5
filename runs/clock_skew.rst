Clock skew and the DFI clock mux gates
======================================

The plan allows 60 ps of skew within each clock domain. Until now the own
checks took one spread per domain from the timing report, at the slow corner
in fast mode, with registers and SRAM clock pins mixed and the early arrival
of one sink set against the late arrival of another. The clock report now
gives every domain's figures, registers and SRAM clock pins apart, and the own
checks judge each of them. It also reports the enable flops of the DFI clock
mux and the clock-gating checks at its two AND gates, which the constraints
keep timed (design review, second reading, case R6).

How the figures are made
------------------------

You make the reports with ``make cts_clocks`` and ``make final_clocks``,
which run ``flow/report_clocks.tcl`` on the database after the tree (wires estimated from the placement) and on
the final database (wires extracted), and write ``clocks.rpt`` in the stage
folder. Both functional modes are timed at the slow and fast corners, with
clocks propagated. For each domain (``core_clk``, ``dfi_clk`` behind the mux,
``apb_clk``) the script reads the clock arrival at every register clock pin
and every SRAM clock pin, on the rising and the falling source edge, and
writes one line for each group of sinks: registers, SRAM clock pins, and both
together. The APB domain clocks no SRAM.

Each line is written twice, once with the derates of the constraints (5%
early and late on cells and wires) and once with every derate set to 1. The
SRAMs' 10% derate applies to their own arcs, which lie on no clock path to a
sink. The spread that is judged compares every sink on its late arrival, so
that no early-to-late difference stands between two sinks. The line also
gives the range from the earliest early to the latest late arrival. That
range counts the early-to-late difference of the shared tree on both sides
without CRPR: the derates, and even without them the timer's own early and
late delays, which lie about 4% apart. With derates it reads 55 to 90 ps at
the slow corner on trees whose own spread is 3 to 30 ps, so it is reported for
reference and not judged. The old figure of 117.7 ps was that range for all
core sinks without derates, and the new report gives the same number.

``scripts/own_checks.py`` reads both reports strictly (``--only-clocks`` runs
these checks alone, and ``--build`` names another build folder). Every spread (each
group, edge, mode, corner and derate setting) must be at most 60 ps. Each of
the four scenes must have a line for both mux gates, with positive gating
setup and hold slack. A missing report, header, line or scene, or a line that
does not parse, makes its key miss. The keys are
``skew_DOMAIN_clk_GROUP_STAGE`` and ``mux_gating_STAGE``, with STAGE ``cts``
or ``final``.

Database ``68935f8``
--------------------

This is the database of the frozen RTL with useful skew at the write-buffer
mask RAM (``u_write_buffer.u_mask.u_macro/clk``, 88 ps after the register
mean). The spreads are in ps, rising / falling, and the figures with and
without derates differ by about 5%. Both modes give the same figures to
within 0.1 ps.

.. list-table:: Spread of late arrivals, final database (extracted)
   :header-rows: 1

   * - domain, sinks
     - count
     - slow, no derates
     - fast, no derates
     - slow, derates
     - fast, derates
   * - core, registers
     - 21,523
     - 29.4 / 30.0
     - 20.8 / 23.7
     - 30.8 / 31.5
     - 21.9 / 24.9
   * - core, SRAMs
     - 25
     - 91.4 / 94.6
     - 45.7 / 47.8
     - 96.0 / 99.3
     - 48.0 / 50.1
   * - core, all
     - 21,548
     - 100.2 / 105.4
     - 49.4 / 52.3
     - 105.2 / 110.7
     - 51.9 / 54.9
   * - DFI, registers
     - 2,746
     - 7.5 / 9.0
     - 12.4 / 15.3
     - 7.9 / 9.5
     - 13.0 / 16.1
   * - DFI, SRAMs
     - 16
     - 6.6 / 6.0
     - 6.5 / 9.0
     - 6.9 / 6.3
     - 6.8 / 9.4
   * - DFI, all
     - 2,762
     - 11.1 / 11.2
     - 12.4 / 15.3
     - 11.7 / 11.8
     - 13.0 / 16.1
   * - APB, registers
     - 724
     - 3.4 / 3.9
     - 3.4 / 3.4
     - 3.6 / 4.0
     - 3.5 / 3.5

.. list-table:: Spread of late arrivals after the tree (estimated wires)
   :header-rows: 1

   * - domain, sinks
     - slow, no derates
     - fast, no derates
     - slow, derates
     - fast, derates
   * - core, registers
     - 16.9 / 22.2
     - 17.6 / 19.5
     - 17.7 / 23.3
     - 18.5 / 20.5
   * - core, SRAMs
     - 86.8 / 90.3
     - 42.8 / 44.7
     - 91.1 / 94.8
     - 44.9 / 46.9
   * - core, all
     - 94.1 / 99.8
     - 46.6 / 49.0
     - 98.7 / 104.7
     - 48.9 / 51.4
   * - DFI, registers
     - 6.4 / 7.2
     - 14.0 / 17.3
     - 6.7 / 7.6
     - 14.7 / 18.2
   * - DFI, SRAMs
     - 5.6 / 4.6
     - 11.0 / 14.0
     - 5.9 / 4.8
     - 11.6 / 14.7
   * - DFI, all
     - 8.7 / 9.5
     - 14.7 / 17.9
     - 9.1 / 10.0
     - 15.5 / 18.8
   * - APB, registers
     - 2.0 / 2.4
     - 2.3 / 2.3
     - 2.1 / 2.5
     - 2.4 / 2.4

The core registers, the DFI domain and the APB domain are well inside 60 ps
at both stages. The core SRAM group misses at the slow corner, and with it the
whole core domain, because of the mask RAM alone: its clock pin is the latest
core sink (455.4 ps rising at the slow corner without derates, against a
register range of 355.2 to 384.6 ps). The four keys ``skew_core_clk_srams``
and ``skew_core_clk_all``, after the tree and final, miss on this database.
The line of the final report that shows it::

    skew core all rise fast_slow derates off: 21548 sinks, late 355.2 to 455.4 ps, mean 366.5 ps, spread 100.2 ps, early to late 117.7 ps

Database ``a588161``, after the tree
-------------------------------------

``a588161`` takes the useful-skew buffers off the mask RAM's clock pin. Its
flow run reached the tree and then stopped at global routing, with 26 gcell
edges over their capacity, so it has no final database, and only the report
after the tree (estimated wires) was made on it. Every key of that stage
passes.

.. list-table:: Spread of late arrivals after the tree of ``a588161`` (estimated wires)
   :header-rows: 1

   * - domain, sinks
     - slow, no derates
     - fast, no derates
     - slow, derates
     - fast, derates
   * - core, registers
     - 13.6 / 17.5
     - 19.9 / 22.5
     - 14.3 / 18.4
     - 21.0 / 23.6
   * - core, SRAMs
     - 8.7 / 10.7
     - 11.4 / 12.4
     - 9.2 / 11.2
     - 12.0 / 13.0
   * - core, all
     - 13.9 / 17.5
     - 19.9 / 22.5
     - 14.6 / 18.4
     - 21.0 / 23.6
   * - DFI, registers
     - 6.0 / 6.7
     - 11.1 / 13.8
     - 6.3 / 7.0
     - 11.6 / 14.5
   * - DFI, SRAMs
     - 5.7 / 7.5
     - 10.3 / 12.9
     - 6.0 / 7.9
     - 10.8 / 13.5
   * - DFI, all
     - 6.2 / 7.5
     - 11.2 / 13.8
     - 6.5 / 7.9
     - 11.8 / 14.5
   * - APB, registers
     - 1.6 / 2.3
     - 3.0 / 3.2
     - 1.7 / 2.5
     - 3.2 / 3.4

Without the useful skew the core SRAM clock pins spread 12.4 ps at worst
(falling, fast corner), against 90.3 ps after the tree of ``68935f8``, and
the core domain as a whole 22.5 ps.

DFI clock mux gates
-------------------

Each enable flop is clocked on the falling edge of its own source and drives
its AND gate through an inverter. The setup check at the gate is strobed by
the next rising edge at the gate's clock pin, and the hold check by the
falling edge. The insertion delay below is the late arrival at the enable
flop's clock pin on the falling edge, and the gate clock is the late arrival
at the gate's clock pin on the rising edge. Both modes give the same figures,
because both gates are timed in each of them.

.. list-table:: Mux gates of ``68935f8``, after the tree and after the ECO (final database)
   :header-rows: 1

   * - gate, corner
     - enable flop insertion (ps), tree / ECO
     - gate clock (ps), tree / ECO
     - gating setup slack (ps), tree / ECO
     - gating hold slack (ps), tree / ECO
   * - ``u_fast_gate``, slow
     - 344.8 / 335.9
     - 65.5 / 57.3
     - 205.7 / 207.2
     - 312.6 / 311.8
   * - ``u_fast_gate``, fast
     - 171.7 / 165.0
     - 42.0 / 36.3
     - 404.8 / 406.2
     - 143.8 / 143.3
   * - ``u_slow_gate``, slow
     - 356.8 / 347.4
     - 65.9 / 57.5
     - 733.6 / 730.2
     - 357.9 / 361.5
   * - ``u_slow_gate``, fast
     - 176.2 / 169.3
     - 42.3 / 36.5
     - 973.9 / 973.1
     - 158.3 / 159.6

Every gating slack is positive, and the ECO changed none by more than 4 ps.
Note that each enable flop is clocked about 280 ps after its gate at the slow
corner. The flops hang at the end of a chain of tree buffers on their source
clock, while the gates are reached in about 60 ps. That delay comes out of the
setup margin, which is half a fast period less the clock-to-output, the
inverter and the uncertainty, and leaves 207 ps at the fast gate.

After the tree of ``a588161`` the slacks are alike: fast gate setup 190.4 ps
and hold 324.9 ps at the slow corner, 400.2 ps and 150.4 ps at the fast one,
and slow gate setup 747.5 ps and hold 160.8 ps at worst. The enable flops are
clocked at 313 to 324 ps and the gates at 22 to 23 ps (slow corner).

Broken reports
--------------

``tests/clocks/bad_reports.sh`` first checks that the keys it uses pass on
the flow's own reports, then edits a copy for each case and expects that key
to miss. On the reports of ``68935f8`` every case missed as it should:

.. list-table::
   :header-rows: 1

   * - edit
     - key that missed
   * - APB register spread set to 75 ps (rising, fast mode, slow corner, no derates)
     - ``skew_apb_clk_registers_final``
   * - spread taken out of one DFI SRAM line
     - ``skew_dfi_clk_srams_cts`` (unparsed line)
   * - DFI register lines without derates removed
     - ``skew_dfi_clk_registers_final``
   * - one slow-gate line removed
     - ``mux_gating_final``
   * - fast gate setup slack written as ``none``, as the script writes it when the timer finds no gating check
     - ``mux_gating_final`` (unparsed line)
   * - gating hold slack of the fast gate set to -3 ps
     - ``mux_gating_cts``
   * - report after the tree removed
     - ``mux_gating_cts`` and every other key of that stage

With case analysis set on the fast gate's enable pin, the timer finds no path
to it (``No paths found.``), so the script writes ``none`` there, which is the
fault of design review case R6 seen from the report.

A first report after the tree, written by an earlier form of the script with
an APB SRAM line reading ``no sinks``, also failed every key of its stage as
unparsed, before the script was corrected.

What was not run
----------------

The sign-off command was not run on these reports. ``a588161`` has no
report after the ECO, because its routing stopped. The insertion delay check
is unchanged and still reads the clock tree report of ``make final_timing``.
Run on the tree's own report of ``a588161`` (``--stage cts``), it gives a
mean DFI register arrival of 452.0 ps against the 450 ps target, which the
final database has yet to decide. The whole ``scripts/own_checks.py`` was not
run, only its clock checks (``--only-clocks``). Every figure rests on the
SRAMs' typical-only views and is an estimate.

Closing database
----------------

The own checks of the ``make signoff`` run at ``d9003ce`` read the clock
reports of the final database built at ``33fa837``, which has no useful
skew. Every skew figure and both mux gates met; the core clock's insertion
delay missed its target by 1.0 ps.

.. list-table:: Worst spread at the slow corner, derates off / on (ps)
   :header-rows: 1

   * - sinks
     - after the tree
     - final
   * - core registers
     - 40.7 / 42.7
     - 51.8 / 54.4
   * - core SRAM clock pins
     - 41.2 / 43.2
     - 42.9 / 45.0
   * - all core sinks
     - 41.3 / 43.4
     - 51.8 / 54.4
   * - DFI registers
     - 14.5 / 15.2 (fast corner)
     - 16.9 / 17.8
   * - DFI SRAM clock pins
     - 11.7 / 12.2 (fast corner)
     - 14.1 / 14.8
   * - APB registers
     - 4.4 / 4.6
     - 4.5 / 4.7

Every worst figure is on falling edges. The limit is 60 ps.

.. list-table:: DFI clock mux enable flops and gates, slow corner
   :header-rows: 1

   * - gate
     - stage
     - enable flop clock latency
     - gating setup slack
     - gating hold slack
   * - ``u_fast_gate``
     - after the tree
     - 409.2 ps
     - 118.9 ps
     - 390.7 ps
   * - ``u_fast_gate``
     - final
     - 401.4 ps
     - 121.0 ps
     - 389.2 ps
   * - ``u_slow_gate``
     - after the tree
     - 421.7 ps
     - 649.9 ps
     - 437.1 ps
   * - ``u_slow_gate``
     - final
     - 414.2 ps
     - 651.7 ps
     - 435.8 ps

At the fast corner the hold slacks are the smaller ones: 178.9 ps (fast
gate) and 195.5 ps (slow gate) after the tree, 177.8 and 194.5 ps on the
final database.

The mean register arrivals on the final database, at the slow corner with
derates, are 381.0 ps for the core clock (target 380 ps, missed by 1.0 ps),
422.1 ps for the DFI clock (target 450 ps) and 357.4 ps for the APB clock
(target 380 ps). The core tree alone reached 403.5 ps by the placement
estimate at the clock tree stage, so no root delay buffer was added; only a
shallower core tree can lower it.

Core clock insertion delay: three tries
---------------------------------------

The closing database's core tree missed its 380 ps target by 1.0 ps. Three
changes were tried, each judged before a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - where judged
     - core mean arrival (ps)
     - timing
     - outcome
   * - leaf slew aim of 60 ps (``-max_slew 60``) in place of the libraries' 37.5 ps
     - not committed
     - clock tree stage, placement estimate
     - 392.8 for the tree alone (403.5 before), 8 levels
     - setup -94.5 ps after the tree, before repair (-60.5 ps before)
     - stopped at the tree stage
   * - tree built of SLVT buffers, SLVT root cell
     - ``9fe70ba``
     - clock tree stage and global routing
     - 335.5 for the tree alone, 364.6 with one root delay buffer
     - setup +3.0 ps after the tree's repair (-2.3 ps before), hold met
     - global routing left 15 gcell edges over their margin, by 2 tracks at worst, at x = 136 um on the south edge, where the nets of the write-data RAM's pin edge leave its keep-out; the route stage stopped, and the change was taken back
   * - the first two cells of the routed core tree (below the scan mux) swapped to their SLVT twins in the final stage
     - ``26344d0``
     - the flow's extracted timing of the final database, then the whole sign-off run
     - 373.5 with the first cell, 365.5 with both
     - worst setup unchanged in every mode; fast-corner hold 4.4 to 5.6 ps in fast mode, and in shift 2.6 to 0.3 ps by the final stage's report of shift alone (3.9 ps in the trial session with all three modes loaded); sign-off's ``slack`` check gave +4.8 ps (fast) and +5.9 ps (shift) at the fast corner
     - kept: the twins keep footprint and pins, so no wire moves

The trial session that judged the swap had the three modes loaded together,
and its shift-mode hold (3.9 ps) did not hold up in the final stage's report
of shift alone (0.3 ps, from 2.6 ps). The comment in ``flow/final.tcl`` and
the message of ``26344d0``, which say hold got better, rest on that session.
The worst shift-mode hold path in that report ends at a core register
(``u_ingress.g_entry[3].data[12]``); it was not analysed further, because
sign-off's own timing of the same database, run alone before the whole run,
gave every mode at least 4.8 ps of hold (``signoff run --only slack``, before the whole run).

The two cells (``clkbuf_0__027001_``, ``clkbuf_2_0_0__027001_``, inverters)
feed every core clock pin, so the swap moves all core sinks alike and leaves
the core skew as it was. The final stage stops unless it swaps exactly two
cells; a copy of it that walked three levels on the ECO database of
``26344d0`` swapped a third cell (``clkbuf_3_0_0__027001_``) and stopped with
``3 core clock tree cells swapped at the first two levels, not 2`` (exit 1).
