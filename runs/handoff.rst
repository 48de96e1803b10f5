Hand-off views
==============

The hand-off views were built with ``make handoff`` from the final database
of commit ``68935f8`` (the development database; RTL of the freeze at
``85212da``), at 4 threads, with the scripts of commits ``1b8ba6a`` to
``6c15c89``. The closing database will be built from the current RTL, and the same
targets will run on it unchanged. Timing figures rest on the SRAMs'
typical-only views and are estimates.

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
     - 212 MB
     - not read back here; sign-off reads the same file
   * - ``lef/nakuru_hcs.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - 0.44 MB
     - also closes the threshold-voltage implant layers over the outline, which no router reads
   * - ``lib/nakuru_hcs_{fast,slow,shift}_{slow,fast}.lib``
     - ``write_timing_model``, one session each
     - 7.1 to 7.3 MB each
     - the tool warned that path exceptions with ``-through`` or ``-to`` and the clock-gating margins are left out
   * - ``netlist/nakuru_hcs.v``, ``netlist/nakuru_hcs_physical.v``
     - ``write_verilog``
     - 17 and 33 MB
     - the first is byte for byte the flow's ``final/final.v``
   * - ``spef/nakuru_hcs_slow.spef``, ``spef/nakuru_hcs_fast.spef``
     - one extraction, written twice
     - 218 MB each
     - the kit has one set of extraction rules; 79 drivers without wires, as in the flow's own timing
   * - ``sdc/{fast,slow,shift}.sdc``
     - ``write_sdc -mode`` after reading every mode behind the tree
     - 1.2 to 1.4 MB
     - 8,260 commands in fast and slow, 11,106 in shift
   * - ``sdf/nakuru_hcs_slow.sdf``, ``sdf/nakuru_hcs_fast.sdf``
     - ``write_sdf -scene fast_slow``, ``fast_fast``
     - 355 MB each
     - 1,176 arcs that start at an output pin are left out, as Verilog specify paths cannot start there

The abstract session took about 2 minutes and each model session about 1
minute on a machine shared with other runs.

Read-back
---------

``python3 scripts/handoff_check.py`` (``make handoff_check``) read every view
but the GDS, netlists and parasitics back and passed in 200 s::

    handoff-check: abstract 328.32 x 133.92 um, 2722 pins, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
    handoff-check: VDD: 30 straps on M7, POWER
    handoff-check: VSS: 30 straps on M7, GROUND
    handoff-check: north edge: 2558 pins on M5, M7, in the frozen order
    handoff-check: west edge: 162 pins on M4, M6, in the frozen order
    handoff-check: models: 248 figures compared, largest difference +1.03 ps (nakuru_hcs_fast_slow, axi_arvalid, clock to output, late)
    handoff-check: fast: 8260 commands of fast.sdc read against the netlist, 0 unmatched, check_setup: 0 lines
    handoff-check: slow: 8260 commands of slow.sdc read against the netlist, 0 unmatched, check_setup: 0 lines
    handoff-check: shift: 11106 commands of shift.sdc read against the netlist, 0 unmatched, check_setup: 0 lines
    handoff-check: PASS, lef, models, sdc, 200 s

The abstract is read by OpenROAD. Its size must equal the DEF's die, and
every pin of ``flow/pin_order.txt`` must lie on its edge, on M5 or M7 (north)
or M4 or M6 (west), at the position of the same pin in the final DEF, and in
the frozen order along the edge. The DEF is parsed by the script, not read
into a tool.

Each timing model is read by OpenSTA into a top with one instance of it,
with the block's clocks, uncertainties, 4 fF loads, 5% OCV derates and
propagated clocks, and 26 ports (10 in shift) are timed from or to the edge
at their clock pin. The same ports were timed on the block itself in the
session that wrote the model, with the same parasitics. The sample covers
inputs and outputs of the L2, AXI4, both DFI groups and APB, and the scan
ports in shift. Setup and hold are the requirements at the pin (a negative
setup lets data arrive after the edge at the pin), and the limit is 3 ps. A
few figures of the fast mode:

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
     - -3.28
     - -3.20
     - -12.14
     - -12.03
   * - ``l2_req_valid``
     - hold
     - 270.64
     - 270.64
     - 168.52
     - 168.52
   * - ``l2_req_ready``
     - clock to output, late
     - 715.76
     - 716.30
     - 428.16
     - 428.20
   * - ``l2_req_ready``
     - clock to output, early
     - 570.41
     - 569.99
     - 326.19
     - 325.91
   * - ``axi_rdata[0]``
     - setup
     - -122.30
     - -122.30
     - -104.77
     - -104.77
   * - ``dfi0_rddata[0]``
     - setup
     - -117.65
     - -117.65
     - -116.58
     - -116.58
   * - ``dfi0_rddata[0]``
     - hold
     - 239.58
     - 239.58
     - 183.67
     - 183.67
   * - ``dfi0_wrdata[0]``
     - clock to output, late
     - 612.76
     - 613.24
     - 354.81
     - 355.18
   * - ``apb_prdata[0]``
     - clock to output, late
     - 529.76
     - 530.11
     - 277.80
     - 278.09

The whole table of 248 figures is written to ``handoff/check/models.txt``.
The first run without derates in the top gave clock-to-output figures 4.7%
short and 5.2% long against the block: the models' delay arcs are plain, and
their check arcs already hold the derates. The first run also timed the DFI
inputs on the block against ``dfi_clk``, the generated clock at the mux
output, whose own latency (about 80 ps at the slow corner) then moved the
launch, and 17 hold figures missed by up to 81 ps. The block side now times
the DFI ports against the selected source clock, as a top sees them.

Each mode's written constraints are read by OpenSTA against the netlist,
after the cell and SRAM libraries of the slow corner. No command named an
object that is not there, and ``check_setup -verbose -unconstrained_endpoints``
printed nothing. By hand, a copy of ``fast.sdc`` with one reference pin
renamed stopped OpenSTA at that line (``Error 130: bad_fast.sdc line 34, pin
not found``), which the script takes as a failed run.

Negative run
~~~~~~~~~~~~

``python3 scripts/handoff_check.py --only lef --moved-pin`` reads a copy of
the abstract with ``dfi0_row_cmd[0]`` moved 0.5 um east, and failed as it
must::

    handoff-check: north edge: 2558 pins, order broken
    handoff-check: mismatch: pin dfi0_row_cmd[0] at (2720, 133920) on M5 in the abstract, at (2220, 133920) on M5 in the DEF
    handoff-check: mismatch: north edge out of order from place 0: dfi0_row_cmd[1] where the order has dfi0_row_cmd[0]
    handoff-check: FAIL, 2 mismatches, 1 s

Rate switch with delays
-----------------------

The simulator takes SDF (see the tools document for its options). The routed netlist of ``68935f8`` ran the bench's rate switch
(``+test=rate_switch``, seed 8) with the fast mode's delays at each corner,
through ``scripts/phase_netlist.py --sdf``. The netlist is wrapped so that
each data input reaches the block one mean clock arrival of its domain after
the edge at the clock pin (core 358.8 ps, DFI 432.2 ps, APB 343.5 ps at the
slow corner), as a top balanced to the block would drive it, and the bench
accepts a DFI output that moves up to the latest clock-to-output of the
block's model plus 20 ps after an edge (905 ps at the slow corner, 515 ps at
the fast corner). Timing checks are off, because the synchronizers see
violations by design. The SRAM models take their SDF delays at their pins.
Every cell of the SDF was matched (128,267 of 128,267 cells, every IOPATH
applied); the simulator's own line is kept in the tools document.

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
     - 17,113
     - 1,020, 1,020
     - 625, 625
     - pass
   * - slow corner (max)
     - 9, 8
     - 17,377
     - 1,020, 1,020
     - 635, 615
     - pass, 124 s
   * - fast corner (min)
     - 9, 8
     - 17,555
     - 1,020, 1,020
     - 629, 621
     - pass, 76 s

Each run ended in ``BENCH PASS`` and ``PHASE PASS``. The scoreboard checks
every read against the data of the writes to its sector that the port
accepted before it, so a lost or reordered same-address request fails the
run. The phases of the fast clock come out at 615 and 635 ps at the slow
corner, because the clock path to the mux output rises and falls at
different speeds. The integration notes turn that into the duty-cycle limit
of ``dfi_clk_fast``. The same run with ``--phase-min-ps 620`` failed as it
must (``PHASE FAIL: 9605 phases shorter than 620 ps``).

The first timed run used a DFI output window of the mean arrival plus 250 ps
(682 ps) and failed at 551 ns with ``PC1: DFI output moved off the edges of
the fast clock``. PC1's command outputs sit at the far end of the north edge
from their registers and leave up to 885 ps after the edge at the slow corner
(with derates), within their 440 ps budget, so the window is now taken from
the model.

Not checked
-----------

- The GDS, the netlists and the parasitics were not read back into a tool
  here. The netlist without physical cells equals the flow's ``final.v``,
  which sign-off and the equivalence tool read, and the models' sessions read
  the parasitics.
- The 1,440 interconnect entries of the SDF that the simulator did not apply
  were not traced.
- The timed simulation ran with the timing checks off, so setup and hold in
  it rest on static timing, and the glitch-free mux's gates on the
  clock-gating checks of sign-off.
- The SDF is of the fast mode only. The slow and shift modes differ only in
  case analysis and clocks, not in the netlist's delays.
