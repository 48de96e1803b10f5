Nakuru-HCS specification
========================

Nakuru-HCS is the HBM cache controller of one GPU memory partition. It serves
one HBM3 channel, which is two pseudo-channels (PC0 and PC1), as a
direct-mapped memory-side cache in front of the LPDDR5X pool. The L2 slice
sends requests, the controller answers hits from HBM, and it fetches misses
and writes back dirty sectors over an AXI4 manager port. Tag and data are
read in parallel, and each pseudo-channel schedules its commands for row
locality. The block is implemented flat in ASAP7 at a 1.1 GHz core clock.

What is seen at the ports and registers is in the interface document. This
document gives the structure behind it: the address map and formats, the
units, the pipeline, the memories, the clocks and resets, and the
floorplan.

Address map and formats
-----------------------

A sector is 32 bytes and every request is for one sector. The 43-bit sector
address ``a`` splits as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - a[0]
     - pseudo-channel
   * - a[2:1]
     - bank group
   * - a[7:3]
     - column
   * - a[9:8]
     - bank
   * - a[24:10]
     - row
   * - a[38:25]
     - tag
   * - a[42:39]
     - zero in the cached range

The bank-group bits sit directly above the pseudo-channel bit, so that a
row-local stream rotates over the four bank groups of each pseudo-channel.
Consecutive reads in one bank group must wait tCCDL (two DFI cycles), and
between bank groups only tCCDS (one). With the bank group above the column,
a stream would read 32 sectors from one bank at tCCDL and peak at
2 x 0.909 / 2.5 = 0.73 sectors per core cycle, below the 0.75 that the
fast mode needs.

The read throughput targets, 0.75 hits per core cycle in fast mode and 0.4
in slow mode, are sustained rates. A sustained rate is the mean over a
window of at least four whole refresh intervals (tREFI) at the reset values
of the timing registers, which starts and ends at the same point of the
refresh cycle while the L2 offers a row-local read stream of hits in every
cycle. Every REFab inside the window, with the precharge before it and the
row openings after it, therefore counts against the rate. The test plan,
section "Sustained read window", gives the window that the testbench uses.

Bits a[24:0] are the set and the sector's HBM location. Within one
pseudo-channel the location is 24 bits, ``{row, bank, column, bank group}``,
and the hazard key of a queue entry is this location.

Tag bursts
~~~~~~~~~~

Rows 30720 to 32767 of every bank (row bits [14:11] all ones) hold tag
bursts. A set whose row lies there is not cached, and a request to it is
served over AXI4.

A tag burst is 256 bits and holds sixteen 16-bit entries, entry j in bits
[16j+15:16j]:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15]
     - valid
   * - [14]
     - dirty
   * - [13:0]
     - sector tag a[38:25]

One burst covers sixteen consecutive sets of one pseudo-channel, whose sector
addresses step by two. With ``p`` = a[0], the entry is ``j`` = a[4:1] and the
burst index is ``b`` = a[24:5] (20 bits). The burst of data in ``p`` is stored
in pseudo-channel ``1 - p``, so a request's tag probe and its speculative data
read always go to different pseudo-channels. Its location there is:

.. list-table::
   :header-rows: 1

   * - location field
     - value
   * - row
     - ``{4'b1111, b[19:9]}``
   * - bank
     - ``b[8:7]``
   * - bank group
     - ``b[6:5]``
   * - column
     - ``b[4:0]``

Consecutive bursts of a stream thus fall into one open tag row. The tag rows
of a pseudo-channel hold 2^20 bursts, of which data needs 15/16.

Tag cache
~~~~~~~~~

The tag cache holds 256 bursts in slots indexed by ``s = {b[6:0], p}``. Each
slot has registers for its 13-bit burst tag ``b[19:7]``, valid, dirty and
filling. The 256 bits of a slot are spread over four tag RAMs of 256 x 64: RAM
k holds burst bits [64k+63:64k] at address ``s``, so one entry lives in RAM
``j[3:2]``, field ``j[1:0]``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - clock
     - content
   * - ingress (``u_ingress``)
     - core
     - port registers (C0), request ready rule, write-data pipeline to C3
   * - tag path (``u_tag_path``)
     - core
     - C1 to C3, slot registers, four tag RAMs, waiter list, tag initializer
   * - transaction queue (``u_queue0``, ``u_queue1``)
     - core
     - ``TQ_DEPTH`` entries, scheduling fields in registers, payload RAM, age and hazard matrices
   * - scheduler (``u_sched0``, ``u_sched1``)
     - core
     - bank table, pick, command issue, read-data credits
   * - write buffer (``u_write_buffer``)
     - core
     - one sector per queue entry in two data RAMs, byte masks in one mask RAM, port arbiters
   * - response (``u_response``)
     - core
     - read-data return from both pseudo-channels, L2 response
   * - AXI4 manager (``u_axi``)
     - core
     - evictions, fills, writes around the cache, uncached requests, same-sector order
   * - DFI path (``u_dfi0``, ``u_dfi1``)
     - core and DFI
     - command FIFO, write-data and read-data FIFOs, DFI sequencer with timing, refresh and initialization, DFI port registers
   * - rate controller (``u_rate``)
     - core and DFI
     - drain, frequency-change handshake, clock mux select, timing set select
   * - APB registers (``u_apb``)
     - APB
     - registers, four-phase update to the core and DFI domains
   * - clocking (``u_clocks``)
     - all
     - glitch-free DFI clock mux, scan clock muxes, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``nk_ram_*``, ``nk_clock_gate``, ``nk_clock_mux``,
``nk_glitch_free_mux`` and ``nk_sync``.

Queue entries and their work
----------------------------

Each queue entry is one HBM location access of its pseudo-channel, or an
access that ends on AXI4. Entry ``e`` of pseudo-channel ``p`` owns write
buffer entry ``{p, e}`` for its whole life, so no separate write-buffer
allocation exists. ``TQ_DEPTH`` is at most 56, and entry indices are 6 bits.
Releases 1.1 and 1.2 set it to 30 (release 1.0 had 28). Between refreshes the
queue depth sets the sustained rate through the ready rule, and 30 stays
within the write buffer's halves, the payload RAM's rows and the 64 read
credits.

.. list-table:: Entry kinds
   :header-rows: 1

   * - kind
     - made for
     - hazard key
   * - READ
     - a cached read
     - data location
   * - WRITE
     - a cached write
     - data location
   * - PROBE
     - the tag burst of a tag-cache miss, in the other pseudo-channel
     - tag burst location
   * - TAG_WB
     - a dirty tag burst that leaves its slot, and each burst that the tag initializer clears
     - tag burst location
   * - UNCACHED
     - a request outside the cached range (read or write)
     - data location

A data entry is resolved when its hit or miss is known. The outcome is one
of HIT, MISS_CLEAN (victim invalid or clean) or MISS_DIRTY, together with
the victim tag. The work that follows:

.. list-table::
   :header-rows: 1

   * - entry
     - HBM commands, in order
     - AXI4
     - L2 response after
   * - READ, any outcome
     - RD (speculative, issued before resolution; data lands in the entry's write-buffer sector)
     -
     -
   * - READ, HIT
     - 
     -
     - RD data landed
   * - READ, MISS_CLEAN, allocate
     - WR fill
     - AR fill, after the RD data landed
     - fill landed
   * - READ, MISS_DIRTY, allocate
     - WR fill
     - AW and W eviction from the landed victim, then AR fill once the eviction's W data has left the write buffer, which may be before the W handshake
     - fill landed
   * - READ, miss, allocate = 0
     -
     - AR, after the RD data landed
     - R landed
   * - WRITE, HIT, full mask
     - WR
     -
     - WR done on DFI
   * - WRITE, HIT, partial mask
     - RD, merge in the write buffer, WR
     -
     - WR done on DFI
   * - WRITE, MISS_CLEAN, full mask, allocate
     - WR
     -
     - WR done on DFI
   * - WRITE, other misses
     -
     - AW and W with the request's strobes (all set for a full mask)
     - B
   * - PROBE
     - RD; data goes to the tag path, not to the write buffer
     -
     - none
   * - TAG_WB
     - WR of the burst stored in the entry's sector
     -
     - none
   * - UNCACHED read
     -
     - AR
     - R landed
   * - UNCACHED write
     -
     - AW and W with the request's strobes
     - B

Each entry holds the status of its L2 response. The R or B response that
ends the entry's own AXI4 work sets it, and every other response is OKAY, so
an entry whose previous request returned an error answers a request served
from HBM with OKAY.

A write issues no command before it is resolved. A read issues its RD at
once. A write miss against a dirty victim is written around rather than
allocated, because its entry has one write-buffer sector, which already holds
the new data.

An entry is freed when all its work is done: its last HBM command completed
on DFI (RD data returned, WR data sent), its AXI4 responses received, and its
L2 response sent. It stays allocated until then, so that a DFI reset can
issue its lost commands again.

Hazards and order
-----------------

Each new entry sets a hazard bit against every valid older entry of its queue
with the same hazard key that still holds its column, including one allocated
in the same cycle, and its new row is masked with any column cleared in that
cycle. A bit set against an entry whose column is already clear would never
be cleared. An entry may issue an HBM command, and may start its AXI4 work,
only when its hazard row is empty. Without the second rule an uncached read
overtakes an older uncached write to the same sector. The column of an entry
is cleared:

- when its last HBM command is picked and the entry is resolved, or at
  resolution if that comes later (READ HIT: the RD; a fill: the WR fill;
  WRITE: the WR; PROBE: the RD; TAG_WB: the WR);
- for an entry that caused an eviction, not before the eviction's B response;
- for an entry that ends on AXI4 (UNCACHED, a write served around the cache,
  a read with allocate = 0 that misses), when the entry is freed.

A waiting entry reads the stored column state of the entry that it waits
for, so it is released one cycle after that column clears. With the queue
otherwise idle, a full-mask write hit is picked in C4, which is the C3 of a
request accepted one cycle later. A request to the same location right
behind it therefore starts its work exactly one core cycle later than one
with no older entry.

A WRITE, TAG_WB or UNCACHED entry also waits while the youngest older entry
of its key still has an RD whose data has not landed. A read's column clears
at its RD pick, so without this rule a younger write could complete in HBM
before the read's data returns; a DFI reset that drops that data then issues
the RD again behind the write, and the read returns the younger data.

The AXI4 manager keeps a table of outstanding transfers and holds any
transfer whose sector matches an outstanding one, in either direction.

Scheduling
----------

Each scheduler keeps a bank table of 16 banks (open flag and row). Every
cycle it picks one command for its pseudo-channel:

#. the oldest ready entry whose next command is RD or WR to an open bank on
   its row (a row hit);
#. else the oldest ready entry that needs an ACT (bank closed) or a PRE
   (bank open on another row, and no ready entry hits the open row).

A WRITE entry whose merge RD has been picked and whose WR has not holds its
row in the same way: no PRE closes the open row while such an entry hits
it. Without this, a stream of row hits to another row of the bank could
close the row between the two commands, and the WR would wait for the next
REFab.

Ready means: valid, hazard row empty, next command known, a command-FIFO
place free, and for an RD a read-data credit. Each pseudo-channel has 64
read-data credits, one per place in its read FIFO; eight are reserved for
PROBE reads, so a data read needs more than eight free. The picked entry's
hazard column is cleared in the same cycle when the rule above says so.

The DFI sequencer sends each command in the first DFI cycle that all its
timing rules allow. When no other command of the pseudo-channel waits and
the four-activate window does not hold the ACT, an ACT follows the PRE of its
bank by exactly tRP, and the RD or WR follows its ACT by exactly tRCD. An
ACT with no ACT between it and the PRE of its bank comes at least tRP + 1
cycles after the ACT before it. At the reset values tRP + 1 is at least
tFAW, so the window cannot hold such an ACT.

Refresh is asked for by the DFI sequencer. The scheduler then stops picking,
puts PREA and REFab into the command FIFO and marks every bank closed.

Reopening after refresh
~~~~~~~~~~~~~~~~~~~~~~~

A REFab closes every bank, and a row-local stream would then reopen them one
bank set at a time as its entries reach the queue. To avoid that, the
scheduler reopens the banks itself before picking resumes.

#. When PREA is pushed, the scheduler copies the open flags of its bank table
   into a kept mask. An ACT that was pushed in the cycle before and has not
   reached the table yet counts as open. The rows of the table are kept.
#. In the cycle that REFab is pushed, every entry is a miss. The oldest entry
   that could be picked as a miss in that cycle (a read needs its read
   credit, as for any pick) gives the reopening bank and row. With no such
   entry nothing is reopened.
#. The first reopening ACT opens that entry's bank on that entry's row. Then
   one ACT follows for every bank of the kept mask whose kept row equals that
   row, in ascending bank order. A bank kept open on another row stays closed
   and is opened on demand.
#. Every reopening ACT is pushed through the command FIFO's handshake with a
   valid of its own and updates the bank table like a picked ACT. Picking
   stays stopped until the last reopening ACT has been pushed, so no entry is
   marked issued, no hazard column is cleared and no write-buffer read starts
   in between.

The sequencer sends the reopening ACTs after tRFC at tRRD, no more than four
of them in any tFAW (section "Four-activate window"), and the first RD
follows the last of them through the in-order command FIFO. The reopening
waits while the rate controller holds the schedulers. It is dropped by a core
reset, by any fall of the DFI side's ready (a DFI reset, a link hold, and the
PREA and SRE of a rate change or of self-refresh entry) and by the next PREA,
which a refresh request puts ahead of any reopening ACT that is still to be
pushed.

Because the first ACT follows the oldest waiting entry rather than the kept
row, refresh still bounds the wait of an entry behind a stream of row hits to
another row of its bank. The PRE that such an entry needs is never picked
while a ready entry hits the open row, but the next REFab closes the bank, the
entry is then the oldest miss, and the bank is reopened on its row. The entry
is therefore answered within one tREFI plus its own round trip. The round
trip counts the older row hits of its queue and the command FIFO ahead of it
at tCCDL, then tRP, tRFC, tRCD, the read latency and the return to the port.
A read that arrives just before a REFab is due can wait for the REFab after
it, which is the longest case.

Four-activate window
~~~~~~~~~~~~~~~~~~~~

The DFI timing unit of each pseudo-channel keeps the last four ACTs in a ring
of four 8-bit down-counters (``faw_wait``) and a 2-bit pointer
(``faw_pointer``). Each ACT loads tFAW into the counter at the pointer and
advances the pointer, which therefore names the counter of the oldest of the
last four ACTs. An ACT waits while that counter has not run out. The test is
one more term of ``act_ok``, beside tRRD and tRFC, and it follows their
convention, in which a rule of t cycles loads t in the decision cycle and the
command may go once the counter reads 1 or 0. The counter that the pointer
selects comes from flops, so the ACT decision gains one AND input and no
adder.

Only ACT counts. REFab, PRE and PREA neither load a counter nor move the
pointer. The core side is the same as in release 1.1. Reopening ACTs and
on-demand ACTs that the window holds back wait in the command FIFO, and
picking resumes when the last reopening ACT has been pushed.

tFAW has a register of its own, TFAW, with one byte for each rate, and the
sequencer takes the byte of the current rate in the same way as the timing
set. The interface document, section "APB4 port", gives the register and its
reset value. A value of at most four times tRRD, 0 included, never holds an
ACT back, and it gives the behaviour of release 1.1.

The value is held apart from the timing sets at every stage: in the APB
register ``tfaw``, in the held copy ``dfi_held_tfaw`` and in the DFI copy
``dfi_tfaw``. Each of these is a register of its own, so the registers of
release 1.1 keep their names and bits. The value crosses to the DFI domain
together with the held timing sets, under the same four-phase handshake.

A written value applies to the ACTs sent after it has reached the DFI domain.
A counter that is already running keeps its load. With t(n) the DFI cycle in
which ACT n is sent, the window therefore requires::

   t(n) - t(n-4) >= tFAW

Here tFAW is the value of ``dfi_tfaw`` in the cycle in which ACT n-4 was
sent. For example, with tFAW at 0 and ACTs sent in cycles 0, 2, 4 and 6, a
value of 13 that arrives in cycle 7 does not hold back a fifth ACT in cycle
8.

A DFI reset clears the counters. Every ACT after the reset comes at least tRFC
after the initialization handshake (section "DRAM state across a DFI reset"),
and tRFC is far longer than tFAW at the reset values, so the window also holds
for ACTs on either side of such a reset. The counters hold while the DFI clock
is stopped, and a core reset alone leaves them running. A rate change puts
self-refresh and tRFC between the last ACT at the old rate and the first ACT
at the new rate, so no window spans a switch.

The reset values are tRRD of 2 and tFAW of 13 DFI cycles in fast mode, and 1
and 7 in slow mode. At these values the 16 reopening ACTs after a REFab span
45 DFI cycles in place of 30 in fast mode, which costs 18.75 ns or 0.48% of
tREFI, and 24 in place of 15 in slow mode, which costs 22.5 ns or 0.58%.
Scaled by this loss, the fast sustained figure of release 1.1 (0.8345 in the
whole sign-off run of ``1d4f772``) becomes about 0.830. This is an estimate,
and no run of release 1.2 has measured it. On a row-local stream the
on-demand ACTs come four at a time, one for each bank of a bank set. The
queue holds an entry for the next bank set only after the stream has read
most of the 128 sectors of the pseudo-channel in this one, so the window
does not hold these ACTs back.

The window adds 116 flops to the RTL: 16 in TFAW, 16 in each of the held and
DFI copies, and 34 in each ring.

Release 1.1 has no four-activate window. Its sequencer spaces ACTs by tRRD
alone, and a device whose tFAW is longer than four times the programmed tRRD
is not served within its timing by release 1.1.

Request pipeline
----------------

A tag-cache hit is eligible for pick four cycles after the request is
registered at the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - C0
     - request, write data and mask registered at the port
   * - C1
     - address map, slot compare, tag RAM read issued
   * - C2
     - tag RAM data with forwarding of the last two updates, entry compare, outcome
   * - C3
     - allocation in the queues with hazard compare, payload RAM write, write-buffer store, tag update write
   * - C4
     - entry valid, eligible for pick

A picked command enters a push register at the end of its cycle and the
command FIFO one core cycle later. The DFI side takes the write pointer
through a two-flop synchronizer, loads the command into its current-command
register in the next DFI cycle, and registers it at the port in the cycle in
which its timing rules allow it. With nothing else waiting, the PHY samples a
RD of a tag-cache hit on an open row on the fourth DFI edge after the first
DFI edge that follows core edge C0 + 6, where C0 is the edge that accepts the
request.

At C1 the request is classed by its slot:

.. list-table::
   :header-rows: 1

   * - slot state
     - action
   * - valid for the request's burst, no unresolved request of the slot in C2, C3 or the waiter list
     - lookup: read the entry's tag RAM word; resolved at C2
   * - valid for the burst, but unresolved requests of the slot exist
     - waiter
   * - filling with the request's burst
     - waiter
   * - invalid, or valid for another burst with no unresolved request and no fill
     - start fill: the slot becomes filling for this burst; a PROBE entry is allocated; if the old burst is dirty all four RAMs are read and a TAG_WB entry gets the old burst; the request is a waiter
   * - filling for another burst, or valid for another burst with unresolved requests
     - held in C1 until the slot is free of them
   * - any, with a tag RAM write in this cycle to the RAM that C1 must read
     - held in C1 for one cycle
   * - uncached request
     - no lookup; resolved as UNCACHED

A waiter is allocated in its queue unresolved and is appended to the waiter
list (32 places; C1 is held while it is full, counting the waiters still in C2
and C3). The list is resolved in order:
when the head's slot is valid for the head's burst, the head is looked up
again through C1 to C3 ahead of new requests, also ahead of a request that is
held in C1, which would otherwise stop the pipeline. Each resolution updates the
tag entry before the next one reads it, through the forwarding of C2, so
waiters of one set are resolved in age order, each against the state that
the one before left (a second read of the same sector sees the first one's
fill as a hit).

A returning tag burst is written into all four tag RAMs with a one-cycle hold
of C1, and its slot becomes valid and clean.

Tag updates at resolution:

.. list-table::
   :header-rows: 1

   * - outcome
     - entry afterwards
   * - read HIT
     - unchanged
   * - write HIT
     - dirty
   * - read miss, allocate
     - valid, clean, new tag
   * - full-mask write MISS_CLEAN, allocate
     - valid, dirty, new tag
   * - other misses
     - unchanged

Each update marks the slot dirty when the stored burst changes.

Ready rule
~~~~~~~~~~

``l2_req_ready`` is high when the tag initializer is done, the core is out of
reset, C1 is not held, and for each queue the free entries exceed the
entries that requests in C0 to C3 can still claim plus three. A cached
request claims one entry in its own queue and, until C1 has classed it, two
in the other.

Tag initializer
~~~~~~~~~~~~~~~

After a core reset, once the registers have been copied into the core
domain, the initializer allocates one TAG_WB entry with an all-zero burst for
each burst index from INIT_BASE in each pseudo-channel, INIT_COUNT times. The
tag cache slots are invalid after the reset. The L2 port becomes ready once
the last of these entries has been allocated. A later probe of a cleared
burst has the same hazard key as its TAG_WB entry and is therefore ordered
behind it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - wrapper
   * - tag cache
     - ``fakeram_256x64``
     - 4
     - ``nk_ram_256x64``
   * - queue payload, one per pseudo-channel
     - ``fakeram7_128x64``
     - 2
     - ``nk_ram_128x64``
   * - write buffer data, one per pseudo-channel
     - ``fakeram7_64x256``
     - 2
     - ``nk_ram_64x256``
   * - write buffer byte masks
     - ``fakeram7_128x64``
     - 1
     - ``nk_ram_128x64``
   * - DFI FIFOs, per pseudo-channel four for write data and four for read data
     - ``fakeregfile_64x64``
     - 16
     - ``nk_ram_2clk_64x64``

The payload RAM holds, at row ``e``, the request ID [19:0], the sector address
bits [42:25] in [37:20] and the attributes in [53:38]; row ``64 + e`` holds the
victim tag in [13:0]. The mask RAM holds the byte mask of write-buffer entry
``i`` at row ``i`` in bits [31:0].

Write buffer
~~~~~~~~~~~~

Data RAM ``p`` holds the sectors of pseudo-channel ``p``'s entries. Its users,
from the highest priority:

#. C3 store of L2 write data and mask (the mask RAM is written in the same cycle);
#. C3 store of an old tag burst for a TAG_WB entry;
#. read for an L2 response;
#. landing of read data from the DFI path, with a merge for a partial write hit;
#. read for a DFI write;
#. landing of AXI4 read data;
#. read for AXI4 write data, which moves ahead of the landings once it has waited 16 cycles.

A merge reads the entry's new bytes and mask, keeps the landed bytes where the
mask is clear, and writes the result back. The C3 stores never wait. The
response read comes before the landings because each response frees a queue
entry: with the landings first, the response path served only about two
thirds of a response per cycle, the queues filled and the sustained read
stream stayed at 0.68 hits per cycle.

Read data return
~~~~~~~~~~~~~~~~

Each DFI path returns read data in issue order, tagged with the entry index,
a probe flag and, for a probe, the slot. The response unit sends a probe's
burst to the tag path and every other burst to the write buffer. The read
FIFOs therefore always drain: no head waits for a tag.

Floorplan
---------

Release 1.1 keeps the outline of release 1.0, because the chip's floorplan
places 128 copies of the block at it. The core is 323.946 x 129.6 um with a
margin of 2.16 um on every side, so the die is 328.266 x 133.92 um (43,961
um2, against at most 44,000 um2). The outline was set at the RTL freeze of
release 1.0 from a starting utilization of 62% and is now a fixed input of the
floorplan, not derived from the netlist. At ``TQ_DEPTH`` 30 the starting
utilization (synthesized cells and SRAMs over the core) must stay at or below
65%. The SRAMs, pins and power grid are placed as in release 1.0.

Release 1.2 is a functional ECO on the routed database of release 1.1. The
cells of the four-activate window are placed in free sites, and each net
whose function changes is patched with one or a few gates. The outline, the
SRAMs, the pins and the power grid stay as in release 1.1, and its other
cells keep their places and, unless a resize is listed, their sizes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - ``core_clk``
     - 909 ps
     - 27 / 10 ps
     - every core unit and the core side of the DFI FIFOs
   * - ``dfi_clk`` (mux output)
     - 1250 ps fast, 2500 ps slow
     - 38 / 10 ps fast, 75 / 10 ps slow
     - DFI sequencers and port registers, DFI side of the FIFOs
   * - ``dfi_clk_fast``, ``dfi_clk_slow``
     - 1250, 2500 ps
     - as ``dfi_clk``
     - the mux's own enable synchronizers
   * - ``apb_clk``
     - 10 ns
     - 300 / 10 ps
     - APB registers
   * - ``scan_clk``
     - 10 ns
     - 27 / 10 ps
     - every domain in shift

The glitch-free mux sits in front of the DFI tree. Each source has an enable
synchronizer clocked on its falling edge, and an enable rises only after the
other source's enable has fallen and its clock has stopped low, so no output
phase is shorter than the shorter source half period. A scan mux at the root
of each domain tree (after the glitch-free mux for DFI) selects ``scan_clk``
when ``scan_mode`` is 1. The reset synchronizers' outputs are bypassed by the
reset pins in scan mode.

The modes are fast (main), slow and shift, all on one layout.

Resets of one domain alone are described in the interface document. Inside,
both sides of every core and DFI FIFO are reset together by a two-way
handshake: each side is in reset before either leaves it. Neither side clears
its crossing pointers until the other side is known to be held. After every
such hold, a core reset alone included, the sequencer sends PREA before any
other command and asks for one refresh, to make up for an interval that fell
due during the reset. After a DFI reset the core side marks every bank closed,
and every RD and WR that was in flight is reported lost in issue order and
issued again in that order. Commands reported lost in a later DFI reset go
back ahead of those still waiting from an earlier one. Write data offered to
the DFI path while it is held is dropped, since its write is issued again.

A register receiver in the core or DFI domain asks for a fresh copy from its
first edge in reset on (``core_need``, ``dfi_need``). The APB side loads its
held words from the registers as they stand when it serves that request, and
the receiver takes them in full once it has left reset. An APB reset that
ends the request before the receiver has seen it makes the APB side serve
the request again after the reset, from the reset values. The interface
document, section "APB4 port", gives the bound in APB cycles.

A rate change starts when the rate controller, with both schedulers held,
has seen both schedulers and both DFI paths idle in four core cycles in a
row. Idle means no refresh in progress, nothing in the push register or the
command FIFO, and no read or write outstanding. A busy cycle restarts the
count at zero. The controller raises the frequency request at the end of the
fourth idle cycle, the DFI side takes it through a two-flop synchronizer, and
each sequencer sends its PREA so that the PHY samples it on the fourth DFI
edge after the first one that sees the request. The last read burst of the
drain moves the read FIFO's write pointer one DFI cycle after the sequencer
samples it, and leaves the outstanding list on the third core edge after
the first one that follows. The PHY therefore samples the PREA of a rate
change no sooner than the fourth DFI edge after the first DFI edge that
follows the last read burst by one DFI cycle and seven core cycles.

The CTRL write that asks for the change raises the core update request one
APB cycle after the APB edge that takes it. The core's copy takes the new
rate two core edges after the first core edge that follows, and the rate
controller starts the drain one core cycle later. With both paths already
idle, the PHY samples the PREA no sooner than the fourth DFI edge after the
first DFI edge that follows the write's APB edge by one APB cycle and seven
core cycles.

A core reset during the drain drops the change, which starts again after
the reset if CTRL.rate still differs from the current rate. Once the
controller has raised the frequency request, a core reset no longer ends the
change. The change completes with the clock switched, the schedulers stay
held until then, and only a DFI reset ends it. A sequencer leaves the
frequency halt only once the request has fallen and the new rate is
reported. The rate change counter (STATUS [31:16]) is reset by a core reset,
so a change that completes after one is counted from 0.

The DFI clock selection is held in a register of its own, reset only by
``dfi_rst_n``. A core-clock synchronizer of ``dfi_rst_n``
(``u_clocks.u_dfi_core_reset_sync``) resets the rate controller's change
sequence, the core copies of the mux enables and the rate report. The
selection takes a switch pulse only while that synchronizer is released, so
``dfi_clk`` is ``dfi_clk_fast`` after every DFI reset. A core reset alone
keeps the rate.

DRAM state across a DFI reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DRAM is not reset with the DFI side, so the controller keeps a record of
its state through a DFI reset, and the SoC may assert ``dfi_rst_n`` at any
time, also in the cycles right after a rate change. A command counts as
taken by the PHY in the cycle after the port drives it. The DRAM counts as in
self-refresh from the taking of an SRE to the taking of the next SRX, and
``dfi_rst_n`` does not clear this record. The DFI side reports each taking
on a level of its own, set in the cycle in which the PHY takes the command.
A DFI reset clears these levels only in its second DFI cycle, so each level
lasts at least two DFI cycles and the core side samples it. After the
initialization handshake the sequencer sends SRX only if the record shows
self-refresh.

The sequencer loses its timing counters in the reset, so it holds tRFC
through every initialization handshake, power-up included. Where the record
shows self-refresh, SRX is driven in the DFI cycle after ``init_start``
falls, and the PREA after it waits the exit time from self-refresh (tXS),
which is taken as tRFC. Otherwise PREA is the first command, and it waits
tRFC from the fall of ``init_start``. Both waits are tRFC of the fast set,
counted in cycles of ``dfi_clk_fast``. No command is sent while the reset is
asserted, so every REFab and SRX before it lies at least that far back. This
also covers an SRX at the slow rate, as long as the fast set's tRFC is no
shorter in time than the slow set's, which holds for the reset values and
for two sets written for one device.

The record is held in the core domain, and ``core_rst_n`` does not clear it
either. It follows the takings during a core reset as well, so it is right
after a core reset, a DFI reset and any overlap of the two, in either order.
Only a power-up clears it. The block takes as a power-up every rising edge
of ``core_clk`` at which ``core_rst_n``, ``dfi_rst_n`` and ``apb_rst_n`` are
all asserted together as seen on the core clock (``rst_power_up_n`` low).
Each reset's core-clock synchronizer keeps it asserted until the second
rising edge of ``core_clk`` after its pin rises, that edge included, so two
overlaps in a row can clear the record although the three pins are never
low at once. The DRAM must not be in self-refresh while all three are
counted as asserted. Any two of the three resets may overlap at any time
while the third is no longer counted.
