Runs
====

Each row is one run of the flow that decided something. Slack figures are at
the slow corner in fast mode, with estimated parasitics after placement unless
the row says extracted, and rest on the SRAMs' typical-only views, so they are
estimates. The rows of release 1.1 carry the run numbers of its placement
record.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - utilization
     - record
   * - flow bring-up on stand-in units
     - stand-in units with the real RAM wrappers
     - placement
     - 92,654
     - -2,170
     - not kept
     - -8.8
     - 0.10
     - 69.3%
     - none; the stand-in folds its inputs across the die
   * - first synthesis, ``TQ_DEPTH`` 40
     - first full RTL
     - synthesis
     - 176,121
     -
     -
     -
     -
     -
     - trial synthesis and queue depth
   * - first placement, ``TQ_DEPTH`` 40
     - after the first area reductions
     - placement
     - 147,080
     - -1,593
     - -6,995
     - -8.5
     - 0.10
     - 73.6%
     - placement timing
   * - placement, ``TQ_DEPTH`` 28, no setup repair
     - ``f12666c``
     - placement
     - 101,523
     - -1,580
     - -3,129
     - -8.5
     - 0.10
     - 67.6%
     - placement timing
   * - placement, ``TQ_DEPTH`` 28, setup repair
     - ``f12666c``
     - placement
     - 101,523
     - -336
     - -272
     - -8.5
     - 0.10
     - 68.3%
     - placement timing
   * - placement after the first round of path fixes
     - ``10055f2``
     - placement
     - 99,854
     - -162
     - -33
     - -8.5
     - 0.10
     - 68.5%
     - placement timing
   * - placement after the second round of path fixes
     - ``bc6f3b2``
     - placement
     - 102,684
     - -1.4
     - -0.001
     - -8.5
     - 0.10
     - 68.8%
     - placement timing
   * - full flow to global routing
     - ``1f64b60``
     - global routing, 10 edges over
     - 102,684
     - -36.9 after the tree (-68.2 placed)
     - -0.35
     - 9.0 (fast corner)
     - 10 edges
     - 68.8%
     - clock tree and first routing
   * - full flow with a second setup repair after the routability pass
     - ``810bdb4``
     - global routing, 15 edges over
     - 102,684
     - +1.1 after the tree (-26.2 placed)
     - 0
     - 6.9 (fast corner)
     - 15 edges
     - 68.7%
     - clock tree and first routing
   * - full flow to GDS with the root delays and the data RAM keep-out, ECO on extracted wires
     - ``0fff036``
     - GDS and the whole sign-off run
     - 124,429 in the final database
     - +3.9 extracted (-41.9 after the tree)
     - 0
     - 7.7 (fast corner, shift)
     - 4 edges one track over their margin, no router violation after the ECO
     - 71.8%
     - routing, ECO and the first whole sign-off run
   * - frozen RTL, port buffers, grid end-caps, area-for-period repair
     - ``c0d207e``
     - GDS
     - 103,380 synthesized
     - -29.3 extracted (-91.1 after the tree)
     - -0.03
     - 2.2 (fast corner)
     - 1 edge one track over, no router violation after the ECO
     - 72.7%
     - databases after the RTL freeze
   * - as above, with useful skew at the mask RAM
     - ``1a29d1a``
     - GDS and a whole sign-off run
     - 130,017 in the final database
     - +8.5 extracted (+3.0 after the tree)
     - 0
     - 5.4 (fast corner)
     - 1 edge one track over, no router violation after the ECO
     - 72.7%
     - databases after the RTL freeze, sign-off record
   * - as above, with a BUFx6f driving the mask RAM's clock pin
     - ``68935f8``
     - GDS
     - 129,380 in the final database
     - +2.7 extracted
     - 0
     - 2.9 (fast corner)
     - 3 edges one track over, no router violation
     - 72.4%
     - databases after the RTL freeze

   * - mask RAM enable without the grant chain, no useful skew
     - ``a588161``
     - global routing (stopped: 26 gcell edges over)
     - 103,024 synthesized
     - -28.6 after placement, -67.0 after the tree
     - -0.09 after the tree
     - 16.6 after the tree
     - 26 edges, 3 tracks at worst
     -
     - mask RAM enable and full-mask record
   * - as above, with the SRX fix
     - ``29dfc7d``
     - placement
     - 103,185 synthesized
     - -56.3
     - -0.72
     - 19.0
     -
     -
     - mask RAM enable and full-mask record
   * - full-mask test in four parts
     - ``7679f59``
     - placement
     -
     - +15.1
     - 0
     - 19.1
     -
     -
     - mask RAM enable and full-mask record
   * - closing database: both fixes and the tRFC hold
     - ``33fa837``
     - GDS, hand-off views and the whole sign-off run (at ``d9003ce``)
     - 103,304 synthesized, 132,668 in the final database
     - +24.1 after placement, -2.3 after the tree, +5.2 extracted after the ECO
     - 0
     - 2.6 (fast corner, shift)
     - 2 edges one track over, no router violation
     -
     - mask RAM enable record, sign-off record, cells record
   * - SLVT clock tree
     - ``9fe70ba``
     - global routing (stopped: 15 edges over, 2 tracks at worst)
     - 103,304 synthesized
     - +3.0 after the tree
     - 0
     - 15.5 after the tree
     - 15 edges, 2 tracks at worst, at x = 136 um on the south edge
     -
     - clock skew record, insertion delay tries
   * - release 1.0: the closing database with two core tree cells swapped to SLVT in the final stage
     - ``26344d0``
     - GDS, hand-off views and the whole sign-off run
     - 103,304 synthesized, 132,668 in the final database
     - +5.2 extracted in the final stage
     - 0
     - 0.3 (fast corner, shift)
     - 2 edges one track over, no router violation
     -
     - clock skew record, sign-off record
   * - release 1.1 run 1: the outline of release 1.0, ``TQ_DEPTH`` 30
     - ``dfcc188``, flow of ``57ea870``
     - placement
     - 107,704 synthesized
     - -38.0
     - -1.21
     - -6.6 (fast corner, before the tree)
     - 17 edges, 2 tracks at worst, on the placed database
     - 63.3% at the floorplan
     - placement at depth 30
   * - release 1.1 run 2: placement's setup repair trades area for period
     - ``8c6fc45``
     - global routing (stopped: 35 edges over, 2 tracks at worst)
     - 107,704 synthesized
     - +16.2 after placement, +2.7 after the tree
     - 0
     - 10.0 after the tree (fast corner)
     - 35 edges, 2 tracks at worst, at the write-buffer channel's corners and over the first data RAM's east edge
     - 63.3% at the floorplan
     - placement at depth 30
   * - release 1.1 run 3: soft blockage over the write-buffer channel, two core tree cells swapped in the ECO
     - ``497c4a6``
     - final timing
     - 107,704 synthesized
     - +17.8 after placement, -0.1 after the tree, -54.3 at global routing, +2.6 extracted after the ECO
     - 0
     - 2.1 (fast corner, fast mode)
     - 5 edges one track over, 3 router violations, none after the ECO
     - 63.3% at the floorplan
     - placement at depth 30
   * - release 1.1 run 4: three core tree cells swapped in the ECO
     - ``33a09b8``
     - GDS, hand-off views (read-back failed at the slow-corner rate switch), sign-off's layout and deck groups passed
     - 107,704 synthesized, 136,941 in the final database
     - +2.4 extracted in the final stage
     - 0
     - 1.3 (fast corner, shift)
     - 5 edges one track over, no router violation after the ECO
     - 63.3% at the floorplan
     - placement at depth 30
   * - release 1.1 run 5: DFI output registers moved to their pins after the first global placement
     - ``c4a9d3f``
     - GDS, hand-off views and their read-back, own checks
     - 107,704 synthesized, 135,236 in the final database
     - +2.5 extracted in the final stage
     - 0
     - 2.8 (fast corner, shift)
     - 3 edges one track over, no router violation after the ECO
     - 63.3% at the floorplan
     - placement at depth 30
   * - release 1.1 run 6: hold repaired to 8 ps in the ECO
     - ``6e53b3b``
     - GDS, hand-off views and the whole sign-off run
     - 107,704 synthesized
     - +2.5 extracted in the final stage
     - 0
     - 8.0 (fast corner, every mode)
     - 3 edges one track over, no router violation after the ECO
     - 63.3% at the floorplan
     - placement at depth 30, sign-off record
