Routing, ECO and the first whole sign-off run
=============================================

The design was taken from the placed database through global and detailed
routing, the ECO stage, fill, the GDS merge and the whole sign-off run for the
first time. Figures are at the slow corner unless the fast one is named, and
rest on the SRAMs' typical-only views, so timing and power are estimates.

South row
---------

Global routing had overflowed on the gcell column at the pin edge of the first
write-buffer data RAM, which faced the mask RAM across a narrow gap. Each data
RAM has 523 pins on one 46.8 um edge, one on every M4 track of its pin groups.
The south row now packs the tag, mask and data RAMs outwards from a 40 um
channel in the middle of the die, so that the two data RAMs face each other
across it. The placed design then routed globally with no overflow, against 7
edges with a 24 um channel and 12 with the mask RAM moved to the east half.

.. list-table:: Global routing on the placed design, margins 0.25 / 0.15 / 0.05
   :header-rows: 1

   * - south row
     - overflowing gcell edges
   * - data RAM facing the mask RAM (``810bdb4``)
     - 15 after the tree
   * - data RAMs facing each other, 24 um channel
     - 7
   * - data RAMs facing each other, mask RAM in the east half
     - 12
   * - data RAMs facing each other, 40 um channel (``ec2394b``)
     - 0, and 0 after the tree

Detailed routing
----------------

Detailed routing took 337 s at 8 threads and left 4 violations, all at the pin
edge of the first data RAM (x 140 um, y 25 to 31 um): three shorts on M6 and a
corner-spacing marker on M3. In each short the router had put a pin-access
stub of one net on the M6 track that a long wire of another net already held.
Its own rounds counted no violation there, and only the final check found
them. These did not remove them:

- more rounds of the same router and its mending step, also at higher effort;
- wires allowed off track (identical markers);
- two other seeds of the router (9 and 5 markers at other data RAM and FIFO
  RAM pin edges);
- unrouting the nets of the violations, with their neighbours, and routing
  them again: the router left every such net open.

Keeping M6 off a 1.3 um strip over the data RAMs' pin edges overflowed global
routing by 15 to 26 edges, because the nets that cross the RAMs on M6 lost
their way, and was dropped. The cause is room at the pin edge: each data RAM
pin group takes every M4 track, and the 3.5 um keep-out, sized for hold
buffers alone, left the nets too little depth to stagger their vias. The
keep-out of an edge whose pins take more than half its M4 tracks is now
doubled (6.9 um on the data RAMs, ``8f6be70``). Global routing then left 4
edges over their margin by one track, all with free tracks, and detailed
routing left one short, at a FIFO RAM's pin edge, which the ECO's reroute
removed. The route stage now lets detailed routing absorb up to ten such
edges (``63055c0``).

.. list-table:: Detailed routing after the tree, 8 threads
   :header-rows: 1

   * - data RAM keep-out
     - global routing
     - router markers
     - where
   * - 3.5 um
     - no overflow
     - 4
     - first data RAM's pin edge
   * - 3.5 um, wires off track
     - no overflow
     - 4
     - same
   * - 3.5 um, router seed 1 and 2
     - no overflow
     - 9 and 5
     - both data RAMs' and one FIFO RAM's pin edges
   * - 6.9 um (``0fff036``)
     - 4 edges one track over their margin
     - 1
     - a FIFO RAM's pin edge

Clock trees
-----------

The trees were about 90 to 250 ps short of their planned insertion delays. A
chain of buffers after each scan mux now brings each register mean to within
one buffer of its target (``089d631``). The skew that the plan bounds is the
trees' own spread of register arrivals, without the 5% OCV derates, which
alone add about 36 ps to the spread at these insertion delays. Both are given
below, from the final database at the slow corner.

.. list-table:: Clock trees of the final database (``0fff036``), slow corner
   :header-rows: 1

   * - clock
     - mean register arrival (ps)
     - target (ps)
     - spread rise / fall (ps)
     - with derates (ps)
   * - ``core_clk``
     - 357.3
     - 380
     - 42.9 / 44.3
     - 78.8 / 83.3
   * - ``dfi_clk``
     - 427.0
     - 450
     - 26.6 / 29.0
     - 69.4 / 77.3
   * - ``apb_clk``
     - 345.4
     - 380
     - 13.0 / 17.2
     - 47.5 / 57.2

ECO
---

Unrouting nets on the routed database and routing them again left them open
in this router, so the ECO stage uses the router's own routed repair through
the layout hooks in ``tools/``. It mends the router's markers, extracts the
wires, repairs hold and setup on them and routes each round again.

.. list-table:: Worst slack in every mode (``0fff036``), extracted parasitics
   :header-rows: 1

   * - step
     - setup, slow (ps)
     - setup, fast (ps)
     - hold, slow (ps)
     - hold, fast (ps)
   * - global routing, estimated
     - -67.2
     - 159.7
     - -4.3
     - -25.8
   * - detailed routing, extracted
     - 54.7
     - 246.3
     - -105.2 (shift)
     - -77.6
   * - after the ECO (1,321 cells added)
     - 3.9
     - 182.3
     - 22.1
     - 7.7 (shift)

Setup came out about 120 ps better once extracted than the global-route
estimate. Hold came out up to 100 ps worse, and a hold repair on the global
routes with a 35 ps margin added 26,000 buffers, so hold is repaired in the
ECO alone. The final database has 124,429 cells and 25 SRAMs at 71.8%
utilization, with no router marker left.

What was not run
----------------

Antenna repair found nothing to do, since the kit's LEF has no antenna rules.
The ECO's repair was not tried at other margins, and the route stage's hold
repair was tried once, at the 35 ps margin named above.
