Mask RAM enable and the full-mask input path
============================================

The databases after the RTL freeze met timing at the write-buffer mask RAM
only through useful skew. Their worst core path ran from ``u_tag_path.c3``
through the stores, the merge and DFI grants and the AXI4 landing to the
AXI4 read grant, and ended at ``u_write_buffer.u_mask.u_macro/ce_in`` (36
cells). Routing met it, and the ECO's hold repair then took 60 to 95 ps from
it. ``1a29d1a`` and ``68935f8`` closed it by delaying the RAM's clock pin by
about 88 ps, which spread the core clock's sinks over 117.7 ps against the
plan's 60 ps.

Lines from the placement timing of ``68935f8``'s flow (fast mode, slow
corner, ideal clocks)::

    u_tag_path.c3[105]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)     40.3
    ...  35 cells of the grant chain ...
    u_write_buffer.u_mask.u_macro/ce_in (fakeram7_128x64)     906.0
    slack (VIOLATED)                                          -74.0

Cause and fix
-------------

The mask RAM's enable waited for the whole arbitration of the two data
RAMs, because an AXI4 read of the write buffer reads its mask only when its
data RAM grants it. Commit ``1fa14ae`` lets a waiting AXI4 read read its
mask whenever the mask RAM is free, granted or not. A read that is not
granted only refreshes the RAM output, which nothing reads while no merge
holds it, and a granted read still finds its own mask there in the next
cycle. Grants and data are unchanged, and the bench passed with the same
figures (0.8262 and 0.4569 hits per cycle, 17,196 cycles for the rate
switch). Commit ``a588161`` then took the three buffers off the RAM's clock
pin.

With the mask RAM off the list, the placement of ``a588161`` and ``29dfc7d``
ended its worst path at ``u_ingress.c0_request[0]``, the request's
full-mask bit, from ``l2_req_wstrb`` through a 32-input AND, the skid select
and the head load enable (-28.6 and -56.3 ps with ideal clocks, -67.0 ps
after the tree's repair on ``a588161``, 10.5 ps of slack on ``1a29d1a``).
Commit ``7679f59`` registers that test in four parts, one for each eight
strobes, and ANDs them after the C0 register. The first consumer of the bit
is C2, so no cycle is added.

Results
-------

Figures are the flow's own (extracted after the ECO), rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - database
     - after placement (ideal clocks)
     - after the tree's repair
     - routed, before the ECO
     - after the ECO
     - worst core endpoint after the ECO
   * - ``68935f8`` (useful skew)
     - -74.0 ps at the mask RAM
     - met
     - setup -19.6, hold -7.5 ps
     - setup +2.7, hold +2.9 ps
     - the mask RAM's ``ce_in``
   * - ``a588161`` (enable fixed, no skew)
     - -28.6 ps at ``c0_request[0]``
     - -67.0 ps at ``c0_request[0]``
     - stopped: 26 gcell edges over at global routing
     -
     -
   * - ``33fa837`` (both fixes)
     - +24.1 ps
     - -2.3 ps (TNS -4.4 ps)
     - setup +72.6, hold -170.6 ps
     - setup +5.2, hold +2.6 ps
     - ``u_dfi0.u_core_side.push_cmd[17]``

The clock figures of ``33fa837`` are in the clock skew record. The routed
hold miss of ``33fa837`` (-170.6 ps at the slow corner) is larger than on
the earlier databases; the ECO repaired it with 1,980 cells and left no
router violation. The global-routing overflow of ``a588161``, on the south
edge beside the write-buffer data RAMs (x = 136 and 191 um, y under 2.3 um),
did not recur on ``33fa837`` (2 edges over by one track), and its cause was
not pursued.
