Integration notes
=================

These notes are for the chip team that places Nakuru-HCS in a GPU memory
partition. The ports and registers are specified in the interface document;
what follows is what the surroundings must provide.

Clocks
------

``core_clk``, ``dfi_clk_fast``, ``dfi_clk_slow`` and ``apb_clk`` are
asynchronous to each other. The block selects the DFI clock itself, through a
glitch-free mux, and drives both DFI groups on the selected clock. The PHY
must sample and drive both groups on the clock that matches the frequency it
was last told on ``dfi0_frequency`` and ``dfi1_frequency``.

The mux never cuts a phase of its output shorter than the shorter of the two
sources' own phases. The shortest mux output phase is therefore the shortest
high or low phase of ``dfi_clk_fast``. To keep every phase at 600 ps or more,
the duty cycle of ``dfi_clk_fast`` must stay within 48% to 52%. The slow
clock keeps more than 1 ns at 45% to 55%. In simulation of the RTL with 50%
sources the shortest phase measured was 625 ps (``make phase``).

Resets
------

``core_rst_n`` is also ARESETn of the AXI4 interface. Reset the subordinate
port of the fabric with it, as AXI4 requires for the two ends of one
interface. A core reset discards the cache, so dirty data held in HBM is lost:
flush the partition through the L2 before you assert it.

``dfi_rst_n`` should be asserted together with the PHY's own reset, because
the block returns the DFI clock to ``dfi_clk_fast`` and starts the
initialization handshake at the fast frequency afterwards. If CTRL.rate
asks for slow, the block changes the rate by itself once initialization has
completed.

``apb_rst_n`` may be asserted at any time. The register copies used by the
core and DFI sides keep their values, so traffic continues with the timing
it had.

Each reset is synchronized inside the block. Hold a reset for at least three
cycles of its own clock.

Rate changes
------------

Write CTRL.rate and poll STATUS until bit 1 is clear and bits [31:16] have
counted the change. Requests keep arriving during the change and wait in the
queues; nothing needs to be stopped outside the block.

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional operation. In scan mode
``scan_clk`` clocks every domain and the reset pins reach the flops directly.
The 32 chains are stitched by location in the layout, each within one clock
domain; the chain list is written by the flow next to the placed database.

Pins
----

All L2, AXI4 and DFI pins lie on the north edge in the order that the Pin
order document gives: PC0 byte lanes 0 to 3 from west to
east, then PC1 byte lanes 0 to 3, each pseudo-channel's command group beside
its lanes, and the L2 and AXI4 words interleaved between the lanes. APB,
clocks, resets and scan lie on the west edge. The order and the outline are
fixed from RTL freeze on.
