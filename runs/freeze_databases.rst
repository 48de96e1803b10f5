Databases after the RTL freeze
==============================

Four flow runs took the frozen RTL (``85212da``) from synthesis, or from the
clock tree, to GDS, at 8 threads; ``68935f8`` from the tree on gave the same figures at 4 and at 8 threads.
Figures are the flow's own (``make final_timing``, extracted), at the slow
corner unless the fast one is named, and rest on the SRAMs' typical-only
views, so they are estimates.

What changed in the flow
------------------------

- Port buffers: placement now runs ``buffer_ports`` on every input and
  output (1,269 input and 1,401 output buffers, BUFx2) and inserts one by hand
  at ``scan_mode``, which is under case analysis. The sign-off electrical
  check had found 593 ports without a buffer on ``0fff036``.
- M2 end-caps on the grid's V1 cuts: every 115 V1.S.3 marker of ``0fff036``
  paired an M1-to-M2 cut array of the supply grid (its M2 pad 5 nm past the
  cut, where the kit's deck counts an end-cap only beyond 5 nm) with a cell's
  or the router's V1 one M2 track away, 27 nm apart: 60 with router vias,
  55 with V1 cuts inside SDFH cells. The grid now gets M2 20 nm beyond both
  ends of each such array (20,693 pads), so that those cuts fall under the
  kit's 27 nm rule instead of the 30 nm one. The pads lie on the rail's own
  M2 track, where the cells have no M2.
- Setup repair may trade more area for period (tool hook, see the tools
  document), and the routed repair takes more rounds.
- Useful skew at the write-buffer mask RAM (``1a29d1a``, ``68935f8``).

Runs
----

.. list-table::
   :header-rows: 1

   * - commit
     - after the tree
     - routed, before the ECO
     - after the ECO
     - cells added by the ECO
     - router violations
   * - ``e06887f``
     - setup -86.4 ps, TNS -2.3 ns
     - setup +34.7 ps, hold -68.3 ps
     - setup -23.6 ps (TNS -638 ps), hold +2.3 ps
     - 1,532
     - 7 after routing, 0 after the ECO
   * - ``c0d207e``
     - setup -91.1 ps, one endpoint
     - setup +53.3 ps, hold -105.5 ps
     - setup -29.3 ps (TNS -31 ps), hold +2.2 ps
     - 1,644
     - 6, 0
   * - ``1a29d1a``
     - setup +3.0 ps
     - setup +8.4 ps, hold -8.1 ps
     - setup +8.5 ps, hold +5.4 ps
     - 1,804
     - 1, 0
   * - ``68935f8``
     - met
     - setup -19.6 ps, hold -7.5 ps
     - setup +2.7 ps, hold +2.9 ps
     - 1,594
     - 0, 0

In ``e06887f`` and ``c0d207e`` every remaining miss was one path, from
``u_tag_path.c3[105]`` through the hit and merge decision (36 cells) to
``u_write_buffer.u_mask.u_macro/ce_in``. After routing it met, and the ECO's
hold repair took 60 to 95 ps from it. The RAM was clocked 41 ps before the
launching register, with 149 ps in hand on its read paths and 17 ps of hold
on its inputs. ``1a29d1a`` puts two BUFx2 on the RAM's clock pin after the
tree (114 ps later by the placement estimate), which closed setup; the
second BUFx2 on the RAM's 25 fF pin gave 147 ps of clock slew at the slow
corner and 63 ps at the fast one; the sign-off ``clocks`` check, whose limit
is 60 ps at typical, passed on it all the same.
``68935f8`` drives the pin from a BUFx6f behind the two BUFx2 (84 ps later by
the estimate, 88 ps after the register mean on the final database, with the
other 24 RAMs within 15 ps of it).

The cost is the core clock's spread of sinks: 117.7 ps rising at the slow
corner without derates on ``68935f8`` (144.6 ps on ``1a29d1a``), against the
plan's 60 ps, since the mask RAM is one of its sinks. It stands in the
pending list.

Final database ``68935f8``
--------------------------

- 129,380 cells and 25 SRAMs, 9.2% SLVT, 62.0% utilization at the floorplan
  and 72.4% after the ECO; global routing left 3 gcell edges over their
  margin by one track, detailed routing no violation.
- Setup +2.7 ps, hold +2.9 ps (fast corner) at worst in fast and slow mode;
  shift setup +207.1 ps, hold +5.6 ps.
- Insertion delay 359 ps core, 433 ps DFI, 344 ps APB; spread 117.7 ps
  core, 26.3 ps DFI, 14.0 ps APB (rising, no derates).
- The own checks (``scripts/own_checks.py``): scan shift through all 32
  chains, the four-state reset simulation of the RTL and the final netlist,
  the rate switch on the RTL (17,196 core cycles) and on the final netlist at
  zero delay (17,113 cycles), shortest mux phase 625 ps in both; all met but
  the core skew.
- The equivalence tool proves the final netlist equal to the RTL (102 s).

The whole sign-off run of ``1a29d1a`` is in the sign-off record
(``runs/signoff.rst``). ``runs/final.png`` pictured that database until it
was replaced by the final database of release 1.1 (``33a09b8``).
