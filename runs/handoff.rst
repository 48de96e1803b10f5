Hand-off views
==============

The figures below are those of the release database, the final database of
``26344d0``. Its final stage swaps the first two cells of the core clock tree
below the scan mux (``clkbuf_0__027001_``, an INVx6, and
``clkbuf_2_0_0__027001_``, an INVx11) from RVT to their SLVT twins. Against
the closing database of ``33fa837`` no wire moved, and the cell count stayed
at 132,668 without taps, fill and SRAMs. Against ``d9003ce``, ``26344d0``
changes the final stage's script and no other stage, constraint or hand-off
script. The final stage ran at ``26344d0`` on the ECO database of the same
build folder, whose stages ran earlier from those unchanged scripts, at
8 threads.

The views were rebuilt from that database by the rules of ``make handoff``,
and ``make signoff`` at ``26344d0`` found them current. The picture
``layout.png`` was drawn in the same step and is titled "final database of
26344d0". The read-back, the timed rate switch at both corners and the own
checks ran inside that ``make signoff``, beside the whole sign-off run, which
ended in ``SIGNOFF PASS`` (``runs/signoff.rst``). Where a figure below equals that of
the closing database's views (written at ``0284695`` and read back at
``d9003ce``), it is kept, and it now stands for the views rebuilt at
``26344d0``. The views were first built from the development database of
``68935f8``, and its figures are kept below only where they are compared.
Timing figures rest on the SRAMs' typical-only views and are estimates.

Against the closing database
----------------------------

The swap moves the core clock pins earlier, by 15.5 ps on average at the
slow corner, so the figures that changed are those that hang on the core
clock's arrival. The own check ``insertion_core_clk`` missed its 380 ps
target by 1.0 ps on the closing database and passes on ``26344d0``, so all
25 own checks were met. The core skew (54.4 ps), the DFI and APB arrivals
and the worst setup slack (+5.2 ps at the slow corner) did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - closing database
     - ``26344d0``
   * - core mean register arrival, slow corner, with derates (own check)
     - 381.0 ps, missed
     - 365.5 ps, met
   * - core mean arrival without derates, slow and fast corner
     - 380.3 and 218.0 ps
     - 364.8 and 213.5 ps
   * - worst hold slack at the fast corner, fast and shift mode
     - +4.4 and +2.6 ps
     - +5.6 and +0.3 ps
   * - largest difference, model against block
     - +1.04 ps
     - +1.05 ps
   * - model figures more than 0.5 ps apart
     - 24 of 248
     - 19 of 248
   * - core cycles of the timed rate switch, slow and fast corner
     - 18,329 and 17,763
     - 18,065 and 17,574
   * - own checks met
     - 24 of 25
     - 25 of 25

The slack figures are the flow's own extracted timing of each final database
(``final/timing_*.log``). The abstract, the ports timed, the constraints'
read-back, the SDF's matched counts and the shortest phases of the rate
switch came out as on the closing views.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - written by
     - size
     - note
   * - ``gds/nakuru_hcs.gds``
     - hard link to ``final/final.gds``
     - 210 MB
     - not read back here; sign-off reads the same file
   * - ``lef/nakuru_hcs.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - 0.44 MB
     - also closes the threshold-voltage implant layers over the outline, which no router reads
   * - ``lib/nakuru_hcs_{fast,slow,shift}_{slow,fast}.lib``
     - ``write_timing_model``, one session each
     - 6.99 to 7.23 MB each
     - the tool warned that path exceptions with ``-through`` or ``-to`` and the clock-gating margins are left out
   * - ``netlist/nakuru_hcs.v``, ``netlist/nakuru_hcs_physical.v``
     - ``write_verilog``
     - 17.2 and 32.3 MB
     - the first is byte for byte the flow's ``final/final.v`` (compared with ``cmp``)
   * - ``spef/nakuru_hcs_slow.spef``, ``spef/nakuru_hcs_fast.spef``
     - one extraction, written twice
     - 216 MB each
     - the kit has one set of extraction rules, so both files hold the same extraction, with 74 drivers without wires, as in the flow's own timing
   * - ``sdc/{fast,slow,shift}.sdc``
     - ``write_sdc -mode`` after reading every mode behind the tree
     - 1.23 to 1.38 MB
     - 8,260 commands in fast and slow, 11,106 in shift
   * - ``sdf/nakuru_hcs_slow.sdf``, ``sdf/nakuru_hcs_fast.sdf``
     - ``write_sdf -scene fast_slow``, ``fast_fast``
     - 356 and 355 MB
     - 1,148 arcs that start at an output pin are left out, as Verilog specify paths cannot start there, and 175 rows of arcs that the timer does not time (120 set or reset arcs, 55 held by constants) hold 0 for the most part

By the times of their files, the abstract, netlists, parasitics, constraints
and delays were written within 52 s, and the six model sessions, run one
after another, ended 20 to 36 s apart (``handoff/handoff.log``,
``handoff/model_*.log``).

Read-back
---------

``python3 scripts/handoff_check.py`` (``make handoff_check``) read every view
but the GDS, netlists and parasitics back and passed in 254 s, as the log of
``make signoff`` at ``26344d0`` shows::

    handoff-check: abstract 328.27 x 133.92 um, 2722 pins, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
    handoff-check: VDD: 30 straps on M7, POWER
    handoff-check: VSS: 30 straps on M7, GROUND
    handoff-check: north edge: 2558 pins on M5, M7, in the frozen order
    handoff-check: west edge: 162 pins on M4, M6, in the frozen order
    handoff-check: nakuru_hcs_fast_slow: 26 ports timed through the model
    handoff-check: nakuru_hcs_fast_fast: 26 ports timed through the model
    handoff-check: nakuru_hcs_slow_slow: 26 ports timed through the model
    handoff-check: nakuru_hcs_slow_fast: 26 ports timed through the model
    handoff-check: nakuru_hcs_shift_slow: 10 ports timed through the model
    handoff-check: nakuru_hcs_shift_fast: 10 ports timed through the model
    handoff-check: models: 248 figures compared, largest difference +1.05 ps (nakuru_hcs_fast_slow, axi_arvalid, clock to output, late)
    handoff-check: fast: 8260 commands of fast.sdc read against the netlist, 0 unmatched, check_setup: 0 lines
    handoff-check: slow: 8260 commands of slow.sdc read against the netlist, 0 unmatched, check_setup: 0 lines
    handoff-check: shift: 11106 commands of shift.sdc read against the netlist, 0 unmatched, check_setup: 0 lines
    handoff-check: PASS, lef, models, sdc, 254 s

The abstract is read by OpenROAD. Its size must equal the DEF's die, and
every pin of ``flow/pin_order.txt`` must lie on its edge, on M5 or M7 (north)
or M4 or M6 (west), at the position of the same pin in the final DEF, and in
the frozen order along the edge. The DEF is parsed by the script, not read
into a tool. The outline of the final database is 328.266 um wide, one
placement site narrower than the 328.32 um of ``68935f8``, because the
floorplan sizes the core from the synthesized area.

Each timing model is read by OpenSTA into a top with one instance of it,
with the block's clocks, uncertainties, 4 fF loads, 5% OCV derates and
propagated clocks, and 26 ports (10 in shift) are timed from or to the edge
at their clock pin. The same ports were timed on the block itself in the
session that wrote the model, with the same parasitics. The sample covers
inputs and outputs of the L2, AXI4, both DFI groups and APB, and the scan
ports in shift. Setup and hold are the requirements at the pin (a negative
setup lets data arrive after the edge at the pin), and the limit is 3 ps.
The largest difference was 1.05 ps, at the late clock to output of
``axi_arvalid`` at the slow corner in the fast and slow modes (714.31 ps on
the block, 715.36 ps in the model). The 1.04 ps of the closing views, at
``apb_prdata[0]`` in shift, came out again. Of the 248 figures, 19 differ by
more than 0.5 ps, 17 late clock-to-output figures and the setup of
``apb_paddr[11]`` at the slow corner in the fast and slow modes (0.54 ps).
A few figures of the fast mode (``handoff/check/models.txt``):

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - slow corner, block (ps)
     - slow corner, model (ps)
     - fast corner, block (ps)
     - fast corner, model (ps)
   * - ``l2_req_valid``
     - setup
     - -15.47
     - -15.43
     - -15.24
     - -15.22
   * - ``l2_req_valid``
     - hold
     - 272.55
     - 272.55
     - 165.14
     - 165.14
   * - ``l2_req_ready``
     - clock to output, late
     - 693.09
     - 693.37
     - 412.33
     - 412.55
   * - ``l2_req_ready``
     - clock to output, early
     - 572.10
     - 571.63
     - 320.64
     - 320.36
   * - ``axi_rdata[0]``
     - setup
     - -118.32
     - -118.32
     - -81.22
     - -81.22
   * - ``dfi0_rddata[0]``
     - setup
     - 21.21
     - 21.21
     - -41.92
     - -41.92
   * - ``dfi0_rddata[0]``
     - hold
     - 142.12
     - 142.12
     - 115.67
     - 115.67
   * - ``dfi0_wrdata[0]``
     - clock to output, late
     - 611.59
     - 612.19
     - 342.08
     - 342.39
   * - ``apb_prdata[0]``
     - clock to output, late
     - 583.98
     - 584.30
     - 297.35
     - 297.54

The whole table of 248 figures is written to ``handoff/check/models.txt``.
Two faults of the read-back were found and fixed on ``68935f8``. The first
run without derates in the top gave clock-to-output figures 4.7% short and
5.2% long against the block, because the models' delay arcs are plain and
their check arcs already hold the derates. That run also timed the DFI
inputs on the block against ``dfi_clk``, the generated clock at the mux
output, whose own latency (about 80 ps at the slow corner) then moved the
launch, and 17 hold figures missed by up to 81 ps. The block side now times
the DFI ports against the selected source clock, as a top sees them.

Each mode's written constraints are read by OpenSTA against the netlist,
after the cell and SRAM libraries of the slow corner. No command named an
object that is not there, and ``check_setup -verbose -unconstrained_endpoints``
printed nothing. On ``68935f8``, a copy of ``fast.sdc`` with one reference
pin renamed stopped OpenSTA at that line (``Error 130: bad_fast.sdc line 34,
pin not found``), which the script takes as a failed run. That copy was not
made again from the later views.

Negative run
~~~~~~~~~~~~

``python3 scripts/handoff_check.py --only lef --moved-pin`` reads a copy of
the abstract with ``dfi0_row_cmd[0]`` moved 0.5 um east. On the views of
``68935f8`` it failed as it must, and it was not run again on the closing
views or on those of ``26344d0``::

    handoff-check: north edge: 2558 pins, order broken
    handoff-check: mismatch: pin dfi0_row_cmd[0] at (2720, 133920) on M5 in the abstract, at (2220, 133920) on M5 in the DEF
    handoff-check: mismatch: north edge out of order from place 0: dfi0_row_cmd[1] where the order has dfi0_row_cmd[0]
    handoff-check: FAIL, 2 mismatches, 1 s

Rate switch with delays
-----------------------

The simulator takes SDF (see the tools document for its options). In
``make handoff_check`` at ``26344d0``, the routed netlist of the final
database ran the bench's rate switch (``+test=rate_switch``, seed 8) with the
fast mode's delays at each corner, through ``scripts/phase_netlist.py
--sdf``. The netlist is wrapped so that each of its 42 data inputs reaches
the block one mean clock arrival of its domain after the edge at the clock
pin, as a top balanced to the block would drive it. The arrivals are those
of the final clock tree report without derates (core 364.8 ps, DFI
421.4 ps, APB 357.1 ps at the slow corner, and 213.5 ps, 248.3 ps and
193.1 ps at the fast corner). The bench accepts a DFI output that moves up
to the latest clock-to-output of the block's model plus 20 ps after an edge
(868 ps at the slow corner, 486 ps at the fast corner). Timing checks are
off, because the synchronizers see violations by design. The SRAM models
take their SDF delays at their pins. Every cell of the SDF was matched
(131,557 of 131,557 cells, every IOPATH applied), and 413,576 of the 415,016
interconnect entries were applied, the same counts as on the closing
views. The simulator's own line for the final netlist of ``26344d0`` is
kept in the tools document. The slow corner's run ended with::

    phase-netlist: mean arrivals at the slow corner: apb_clk 357.1 ps, core_clk 364.8 ps, dfi_clk 421.4 ps
    FIGURE rate_switch_cycles 18065
    PHASE phase_netlist_tb.u_phase_checker: 27150 phases, 20115 at the fast and 7017 at the slow half period, shortest high 634 ps, shortest low 616 ps, limit 600 ps
    phase-netlist: PASS, netlist, slow corner delays, 69 s

The run without delays is the own check ``mux_phase_netlist`` of the same
``make signoff``, on the same netlist.

.. list-table::
   :header-rows: 1

   * - delays
     - switches to slow, to fast
     - core cycles
     - requests accepted, answered
     - shortest high, low phase (ps)
     - result
   * - none (flop outputs 10 ps)
     - 9, 8
     - 17,557
     - 1,020, 1,020
     - 625, 625
     - pass, 30 s
   * - slow corner (max)
     - 9, 8
     - 18,065
     - 1,020, 1,020
     - 634, 616
     - pass, 69 s
   * - fast corner (min)
     - 9, 8
     - 17,574
     - 1,020, 1,020
     - 629, 621
     - pass, 42 s

The figures come from ``phase_netlist/sim.log``, ``phase_netlist_slow/sim.log``
and ``phase_netlist_fast/sim.log`` in the build folder. Each run ended in
``BENCH PASS`` and ``PHASE PASS``. The tenth change is requested during a
DFI reset, which returns the block to the fast clock without a switch of its
own, so two switches to slow follow each other there. The scoreboard checks
every read against the data of the writes to its sector that the port
accepted before it, so a lost or reordered same-address request fails the
run. The phases of the fast clock come out at 616 and 634 ps at the slow
corner, because the clock path to the mux output rises and falls at
different speeds. The shortest phases are those of the closing views. The
integration notes turn them into the duty-cycle limit of ``dfi_clk_fast``.

On ``68935f8`` the timed runs took 17,377 core cycles at the slow corner and
17,555 at the fast corner, with shortest phases of 615 ps and 621 ps. There,
the same run with ``--phase-min-ps 620`` failed as it must (``PHASE FAIL:
9605 phases shorter than 620 ps``). That negative run was not repeated on
a later database.

The first timed run on ``68935f8`` used a DFI output window of the mean
arrival plus 250 ps (682 ps) and failed at 551 ns with ``PC1: DFI output
moved off the edges of the fast clock``. PC1's command outputs sit at the
far end of the north edge from their registers and left up to 885 ps after
the edge at the slow corner (with derates), within their 440 ps budget, so
the window is now taken from the model.

Not checked
-----------

- The GDS, the netlists and the parasitics were not read back into a tool
  here. The netlist without physical cells equals the flow's ``final.v``,
  which sign-off and the equivalence tool read, and the models' sessions read
  the parasitics.
- The 1,440 interconnect entries of the SDF that the simulator did not apply
  were not traced, nor were the 175 rows of untimed arcs that hold 0.
- The timed simulation ran with the timing checks off, so setup and hold in
  it rest on static timing, and the glitch-free mux's gates on the
  clock-gating checks of sign-off.
- The SDF is of the fast mode only. The slow and shift modes differ only in
  case analysis and clocks, not in the netlist's delays.
- The negative runs (moved pin, renamed reference pin, phase limit of
  620 ps) were made on ``68935f8`` only.
- Power and IR drop of the release database come from the whole sign-off
  run of ``26344d0`` (207.6 mW, 2.63% on ``VDD`` and 2.37% on ``VSS``),
  which the integration notes give.
