Nakuru-HCS interface
====================

Nakuru-HCS sits between the L2 slice of one GPU memory partition and one HBM3
channel, which it drives as two pseudo-channels (PC0 and PC1) through two DFI
5.1 groups. It caches the low 2^39 sectors of the LPDDR5X pool in HBM and reaches
the pool over an AXI4 manager port. This document gives everything that you can
see at the ports and registers. Internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - partition clock, 1.1 GHz (909 ps). Clocks the L2 and AXI4 ports.
   * - ``dfi_clk_fast``
     - in
     - PHY clock, 800 MHz (1250 ps). Selected in fast mode.
   * - ``dfi_clk_slow``
     - in
     - PHY second clock, 400 MHz (2500 ps). Selected in slow mode.
   * - ``apb_clk``
     - in
     - control fabric clock, 100 MHz. Clocks the APB port.
   * - ``scan_clk``
     - in
     - tester clock, 100 MHz, used only when ``scan_mode`` is 1.
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously. It is also ARESETn of the AXI4 interface.
   * - ``dfi_rst_n``
     - in
     - DFI reset, active low, asserted asynchronously.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asserted asynchronously.

All clocks are asynchronous to each other. The DFI ports of both groups are
clocked by ``dfi_clk``, the output of the internal glitch-free mux, which is
``dfi_clk_fast`` in fast mode and ``dfi_clk_slow`` in slow mode. The PHY must
sample and drive the DFI ports on the selected clock. Each reset is
synchronized inside the block and released on its own clock.

The DFI outputs take their reset values on rising edges of ``dfi_clk``, so
they are undefined at power-up until the mux gives its first edge. In fast
mode a DFI reset sets them on the next rising edge of ``dfi_clk_fast``. In
slow mode the reset returns the mux to ``dfi_clk_fast``: the slow source is
cut at its next falling edge, and the outputs take their reset values on the
rising edge of ``dfi_clk_slow`` before that falling edge, if there is one, or
at the latest on the fourth rising edge of ``dfi_clk_fast`` after it. At
power-up the same steps follow once both DFI clocks run. The PHY must be held
in reset until the outputs have taken their reset values.

Every valid and ready output is forced low while its domain is in reset. A
reset that falls at least one period of its clock before a rising edge (909 ps
for ``core_rst_n``, 10 ns for ``apb_rst_n``) holds these outputs low at that
edge within their output budget, so no transfer completes on that edge or on
a later one while the reset is held. A transfer can still complete on the
first rising edge after the reset falls.

L2 request port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``l2_req_valid``
     - 1
     - in
     - request valid
   * - ``l2_req_ready``
     - 1
     - out
     - request accepted when valid and ready are both high on a rising ``core_clk`` edge
   * - ``l2_req_opcode``
     - 1
     - in
     - 0 read, 1 write
   * - ``l2_req_id``
     - 20
     - in
     - request ID, returned in the response
   * - ``l2_req_addr``
     - 43
     - in
     - sector address (a sector is 32 bytes)
   * - ``l2_req_attr``
     - 16
     - in
     - attributes (see below)
   * - ``l2_req_wdata``
     - 256
     - in
     - write data, byte k in bits [8k+7:8k]
   * - ``l2_req_wstrb``
     - 32
     - in
     - byte mask of a write, bit k for byte k

The opcode, ID, address and attributes form the 80-bit request. Write data and
mask are ignored for a read. While ``l2_req_ready`` is low, ``l2_req_valid``
may fall and the request may change.

.. list-table:: Request attributes
   :header-rows: 1

   * - bits
     - name
     - use
   * - [3:0]
     - cache
     - copied to ``axi_arcache`` or ``axi_awcache`` of every AXI4 transfer made for the request
   * - [6:4]
     - prot
     - copied to ``axi_arprot`` or ``axi_awprot``
   * - [10:7]
     - qos
     - copied to ``axi_arqos`` or ``axi_awqos``
   * - [14:11]
     - region
     - copied to ``axi_arregion`` or ``axi_awregion``
   * - [15]
     - allocate
     - 1 allocates the sector on a miss, 0 serves a miss around the cache

An eviction carries the attributes of the request that caused it.

L2 response port
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``l2_rsp_valid``
     - 1
     - out
     - response valid
   * - ``l2_rsp_ready``
     - 1
     - in
     - response taken when valid and ready are both high
   * - ``l2_rsp_data``
     - 256
     - out
     - read data of a read; zero for a write
   * - ``l2_rsp_id``
     - 20
     - out
     - ID of the request
   * - ``l2_rsp_status``
     - 2
     - out
     - 0 OKAY; otherwise the AXI4 response code (2 SLVERR, 3 DECERR) of the transfer that served the request. For a read miss that evicts a dirty victim it is the R code of the fill, and an error in the eviction's B response is not reported

Every accepted request gets exactly one response. A response holds its
values while ``l2_rsp_valid`` is high and ``l2_rsp_ready`` is low.

Behaviour of requests
---------------------

The block behaves as a memory of 2^43 sectors. A read returns the value of
its sector after every older write to that sector (older meaning accepted
earlier on the L2 port), merged byte by byte under each write's mask. Bytes
never written read as the LPDDR5X pool holds them. A write takes effect in the
pool or in the cache, and a later read of the same sector always sees it,
whatever path each request takes.

Responses may return in any order, also for requests to one sector. The ID is
not checked for uniqueness; the L2 matches responses by ID.

A write is acknowledged when its data has been written to HBM, or to AXI4 and
answered there. A read is answered once its data is known.

Same-resource cases
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read after write to one sector
     - the read returns the written bytes merged into the older value
   * - write after write to one sector
     - the younger write's bytes win where both masks are set
   * - write after read to one sector
     - the read returns the value before the write
   * - two requests to one set (same HBM location, different tags)
     - served in arrival order; each sees the cache state left by the older one
   * - two requests whose tag bursts share a tag-cache slot
     - the younger is held at the tag lookup until the older's burst has been resolved; values as for any two requests
   * - uncached requests to one sector
     - served in arrival order on AXI4: a younger request waits for the older one's R or B response
   * - requests to one bank, other rows
     - order free; values as above
   * - a rate change between two requests to one sector
     - values as above; requests wait in the queues during the change
   * - a DFI reset between two requests to one sector
     - values as above; no request is lost (see Resets)

Address map and cached range
----------------------------

Sector address bits, from the least significant:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - pseudo-channel
   * - [2:1]
     - bank group
   * - [7:3]
     - column (32 sectors in a 1 KB row)
   * - [9:8]
     - bank within the bank group
   * - [24:10]
     - row
   * - [38:25]
     - tag
   * - [42:39]
     - must be zero for a cached sector

Bits [24:0] are the set, which is also the sector's HBM location. A sector is
cached when bits [42:39] are zero and its row is below 30720 (row bits [14:11]
not all ones). Rows from 30720 up hold tag bursts. Every other request is
uncached: it is served over AXI4 alone and never changes the cache.

The cache is direct mapped: each set holds one sector. What a request does:

.. list-table::
   :header-rows: 1

   * - request
     - set holds the sector (hit)
     - set holds another sector or nothing (miss)
   * - read
     - data from HBM
     - read from AXI4, returned, and written into the set (allocate = 1); a dirty victim is written to AXI4 first
   * - read, allocate = 0
     - data from HBM
     - read from AXI4 and returned; the set is unchanged
   * - write, full mask
     - written to HBM, sector dirty
     - allocate = 1 and victim clean or invalid: written to HBM, set takes the sector, dirty. Otherwise written to AXI4 with all strobes, set unchanged
   * - write, partial mask
     - merged into the old sector in HBM, dirty
     - written to AXI4 with its strobes, set unchanged

A read miss whose AXI4 read answers with an error returns the error in
``l2_rsp_status``. The sector is still filled with the data as returned, so
later reads hit on it. You must not rely on data of a sector whose fill
failed.

AXI4 manager port
-----------------

The port is clocked by ``core_clk`` and reset by ``core_rst_n`` (ARESETn). The
subordinate must reset with it, as AXI4 requires of one interface.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - AW
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid`` [3:0], ``axi_awaddr`` [47:0], ``axi_awlen`` [7:0], ``axi_awsize`` [2:0], ``axi_awburst`` [1:0], ``axi_awlock``, ``axi_awcache`` [3:0], ``axi_awprot`` [2:0], ``axi_awqos`` [3:0], ``axi_awregion`` [3:0]
   * - W
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata`` [255:0], ``axi_wstrb`` [31:0], ``axi_wlast``
   * - B
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid`` [3:0], ``axi_bresp`` [1:0]
   * - AR
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid`` [3:0], ``axi_araddr`` [47:0], ``axi_arlen`` [7:0], ``axi_arsize`` [2:0], ``axi_arburst`` [1:0], ``axi_arlock``, ``axi_arcache`` [3:0], ``axi_arprot`` [2:0], ``axi_arqos`` [3:0], ``axi_arregion`` [3:0]
   * - R
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid`` [3:0], ``axi_rdata`` [255:0], ``axi_rresp`` [1:0], ``axi_rlast``

Every transfer is one 32-byte beat: length 0, size 5, burst INCR, lock 0, and
the byte address is the sector address followed by five zero bits. At most 16
transfers are outstanding, each with its own ID, so responses may come back
in any order. Write data is sent after its address has been accepted on AW.

AXI4 does not order reads against writes. The manager therefore never has two
transfers to one sector outstanding at once: a younger transfer to a sector
waits until the older one has its R or B response. Transfers are:

.. list-table::
   :header-rows: 1

   * - transfer
     - made for
   * - write, full strobes
     - eviction of a dirty victim; full-mask write served around the cache
   * - write, request's strobes
     - partial write miss; uncached write
   * - read
     - read miss (fill); read with allocate = 0 that misses; uncached read

DFI 5.1 ports
-------------

Each pseudo-channel has one group, ``dfi0_`` for PC0 and ``dfi1_`` for PC1,
at a frequency ratio of 1:8, clocked by ``dfi_clk``. The table lists the
group of PC0.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``dfi0_row_cmd``
     - 3
     - out
     - row command on phase 0: 0 NOP, 1 ACT, 2 PRE, 3 PREA, 4 REFab, 5 SRE, 6 SRX, 7 MRS (not issued)
   * - ``dfi0_row_bank``
     - 4
     - out
     - bank group [3:2] and bank [1:0] of ACT and PRE
   * - ``dfi0_row_addr``
     - 15
     - out
     - row of ACT
   * - ``dfi0_col_cmd``
     - 2
     - out
     - column command on phase 0: 0 NOP, 1 RD, 2 WR
   * - ``dfi0_col_bank``
     - 4
     - out
     - bank group [3:2] and bank [1:0]
   * - ``dfi0_col_addr``
     - 5
     - out
     - column (sector within the row)
   * - ``dfi0_wrdata_en``
     - 8
     - out
     - write data enable, one bit per phase; all eight are set in a cycle that carries a burst
   * - ``dfi0_wrdata``
     - 256
     - out
     - one 32-byte burst, port bit i carrying sector bit i. Byte lane j carries bits [64j+63:64j], and its beat k (phase k) carries bits [64j+8k+7:64j+8k]
   * - ``dfi0_rddata_en``
     - 8
     - out
     - read data enable, one bit per phase
   * - ``dfi0_rddata_valid``
     - 8
     - in
     - read data valid, one bit per phase; the PHY sets all eight together
   * - ``dfi0_rddata``
     - 256
     - in
     - one 32-byte burst, in the bit order of the write data
   * - ``dfi0_init_start``
     - 1
     - out
     - initialization and frequency-change request
   * - ``dfi0_frequency``
     - 5
     - out
     - target frequency point: 0 fast, 1 slow
   * - ``dfi0_init_complete``
     - 1
     - in
     - PHY initialized and ready
   * - ``dfi0_ctrlupd_req``
     - 1
     - out
     - controller-initiated update request
   * - ``dfi0_ctrlupd_ack``
     - 1
     - in
     - update acknowledge
   * - ``dfi0_phyupd_req``
     - 1
     - in
     - PHY-initiated update request
   * - ``dfi0_phyupd_type``
     - 2
     - in
     - update type; recorded in the status register
   * - ``dfi0_phyupd_ack``
     - 1
     - out
     - update granted, the channel is idle
   * - ``dfi0_lp_ctrl_req``
     - 1
     - out
     - low-power request, high while the DRAM is in self-refresh
   * - ``dfi0_lp_ctrl_wakeup``
     - 4
     - out
     - wake-up time code, from the APB register
   * - ``dfi0_lp_ctrl_ack``
     - 1
     - in
     - low-power acknowledge
   * - ``dfi0_dram_clk_disable``
     - 1
     - out
     - DRAM clock stopped, high while in self-refresh

Commands
~~~~~~~~

In each DFI cycle the controller can send one row command and one column
command. It issues commands of a pseudo-channel in the order that its
scheduler picked them and keeps every timing of the selected timing set,
counted in DFI cycles:

.. list-table::
   :header-rows: 1

   * - parameter
     - rule
   * - tRCD
     - ACT to RD or WR, same bank
   * - tRP
     - PRE or PREA to ACT or REFab, same bank
   * - tRAS
     - ACT to PRE, same bank
   * - tRRD
     - ACT to ACT, any banks
   * - tFAW
     - ACT to the fourth ACT after it, any banks (from TFAW, not from the timing set)
   * - tCCDS
     - RD to RD or WR to WR, other bank group
   * - tCCDL
     - RD to RD or WR to WR, same bank group
   * - tWTR
     - end of write data to RD
   * - tRTW
     - RD to WR
   * - tWR
     - end of write data to PRE, same bank
   * - tRTP
     - RD to PRE, same bank
   * - tRFC
     - REFab to any command
   * - tREFI
     - interval of the refresh requests, which a free-running count makes while not in self-refresh. Each REFab is sent once PREA and tRP allow, so the mean interval is exact and single intervals are not
   * - tWL
     - WR to the cycle of ``wrdata_en``
   * - tRDEN
     - RD to the cycle of ``rddata_en``

A written TFAW applies to the ACTs sent after the update has reached the DFI
domain, and each ACT already sent keeps the value that it was counted with.
The specification, section "Four-activate window", gives the rule in full.
Release 1.1 has no tFAW. Its ACTs are spaced by tRRD alone, and after each
REFab up to 16 of them follow one another (specification, section
"Reopening after refresh").

REFab is sent with all banks precharged: the controller sends PREA first
where a bank is open. The PREA waits for the commands already queued ahead
of it and for its own timing, and REFab follows it by tRP. In the testbench
runs ``random_mixed``, ``same_address``, ``stall_errors`` and ``soak``
(seeds 3, 4, 9 and 10, fast mode at the reset values, traced with
``+dfi_trace``), each REFab came 18 to 98 DFI cycles after its request, and
single intervals ran from 3,040 to 3,149 cycles. No bound is derived,
because a WR ahead of the PREA waits for its write data and a PHY update
stops the command stream.

tWL must be at least 2 and tRDEN at least 1. Smaller values are taken as
these, and tWR and tWTR then count from the end of the write data at a tWL
of 2. After SRX the controller waits tRFC before the next command.

The PHY must return read data in the order of the reads, with all eight
``rddata_valid`` bits set in the cycle that carries a burst. A cycle in which
only some bits are set sets a sticky status bit and is taken as no data.
The sustained read targets of the specification are met with read data
returned 8 DFI cycles after ``rddata_en``, the latency of the testbench's
PHY. By the throughput model (``python3 model/throughput.py --release 1.2
--phy-latency N``, an estimate) the fast target holds up to a latency of 11
cycles (0.761 hits per core cycle, 0.728 at 12) and the slow target up to 17
(0.401, 0.391 at 18).

A WR to one location (bank, row and column) is sent only after the data of
every earlier RD of that location has returned. After a DFI reset that
dropped the data of such a RD, the RD is sent again before any WR to its
location.

Initialization and frequency change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``dfi_rst_n`` is released, the controller raises ``init_start`` with
``frequency`` at the current rate. When the PHY raises ``init_complete``, the
controller lowers ``init_start``, sends SRX if the DRAM was left in
self-refresh, then PREA, and starts traffic.

A rate change runs on both groups together:

#. The schedulers stop issuing, and every outstanding command and read completes.
#. Each group sends PREA and then SRE, and raises ``lp_ctrl_req`` and ``dram_clk_disable``.
#. The controller raises ``init_start`` with ``frequency`` at the new rate, three DFI cycles after the PHY raises ``lp_ctrl_ack``, or 17 cycles after ``lp_ctrl_req`` rose if no acknowledge came earlier.
#. The PHY lowers ``init_complete``.
#. The controller switches ``dfi_clk`` to the other source while ``init_complete`` is low, then lowers ``init_start``.
#. The PHY raises ``init_complete`` on the new clock.
#. The controller lowers ``lp_ctrl_req`` and ``dram_clk_disable``, sends SRX and resumes with the new timing set.

Update handshakes
~~~~~~~~~~~~~~~~~

A PHY update request is granted (``phyupd_ack``) when the group's command
stream is idle, and new commands wait until the PHY lowers ``phyupd_req``.
The controller raises ``ctrlupd_req`` once after each rate change and holds
it until ``ctrlupd_ack`` or for 16 cycles, whichever is first.

APB4 port
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_pstrb``
     - 4
     - in
   * - ``apb_pprot``
     - 3
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out

Reads take no wait state. A write takes wait states while the previous
register update is still being copied into the core and DFI domains. An
access to an unmapped address, a write to a read-only register, and a write
with ``apb_pprot`` [0] low (unprivileged) complete with ``apb_pslverr`` high
and change nothing. ``apb_pstrb`` selects the bytes written. ``apb_paddr``
[1:0] are ignored. Bits outside the fields of a register read as 0, and
writes to them are ignored.

All timing fields count DFI cycles of their own rate.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - fields
     - reset value
   * - 0x000
     - CTRL
     - [0] rate: 0 fast, 1 slow. Writing a value other than the current rate requests a change. A change that has left its drain (step 1 of a rate change) completes, also across a core reset, and only a DFI reset ends it. If CTRL.rate then differs from the new rate, another change follows. A core reset during the drain drops the change, which starts again after the reset if CTRL.rate still differs. [7:4] lp_wakeup: ``lp_ctrl_wakeup`` code
     - 0x00000000
   * - 0x004
     - STATUS (read only)
     - [0] current rate, [1] rate change pending or running, [2] tag initializer done, [3] PC0 init complete, [4] PC1 init complete, [5] core reset active, [6] DFI reset active, [9:8] PC0 last phyupd_type, [11:10] PC1 last phyupd_type, [12] PC0 partial rddata_valid seen (sticky until a DFI reset), [13] PC1 likewise, [31:16] rate changes completed since the last core reset (a change that a DFI reset cuts is not counted)
     - 0x00000000 apart from live bits
   * - 0x008
     - INIT_BASE
     - [19:0] first tag-burst index that the initializer clears. The index wraps from 0xFFFFF to 0
     - 0x00000000
   * - 0x00C
     - INIT_COUNT
     - [20:0] number of tag bursts cleared in each pseudo-channel
     - 0x00000040
   * - 0x010
     - FAST_T0
     - [7:0] tRCD, [15:8] tRP, [23:16] tRAS, [31:24] tRRD
     - 0x020F0C0C
   * - 0x014
     - FAST_T1
     - [7:0] tCCDS, [15:8] tCCDL, [23:16] tWR, [31:24] tWTR
     - 0x040A0201
   * - 0x018
     - FAST_T2
     - [7:0] tRTW, [15:8] tWL, [23:16] tRDEN, [31:24] tRTP
     - 0x03060203
   * - 0x01C
     - FAST_REF
     - [15:0] tREFI, [23:16] tRFC
     - 0x00E00C30
   * - 0x020
     - SLOW_T0
     - as FAST_T0
     - 0x01080606
   * - 0x024
     - SLOW_T1
     - as FAST_T1
     - 0x02050201
   * - 0x028
     - SLOW_T2
     - as FAST_T2
     - 0x02060202
   * - 0x02C
     - SLOW_REF
     - as FAST_REF
     - 0x00700618
   * - 0x034
     - TFAW
     - [7:0] tFAW fast, [15:8] tFAW slow. [31:16] read as 0, and writes to them are ignored
     - 0x0000070D

STATUS [5] and [6] come from the reset synchronizers. Every other bit
passes through the core domain, and all but [0] read 0 during a core reset.
Bit [0] keeps the rate, which only a DFI reset returns to fast. A live bit
follows its source through a two-flop synchronizer on ``apb_clk``: a read
shows a change once its setup phase begins on the second rising edge of
``apb_clk`` after the change at the core-domain source, or later. Bits
[9:8], [11:10] and [31:16] are taken only when two samples agree, which adds
two APB cycles. After a CTRL write that asks for a change, bit [1] reads 1
in every read whose setup phase begins on the third APB edge after the edge
that completes the write, or later. A read that begins earlier can still
read 0.

Every other address, 0x030 among them, is unmapped. In release 1.1, 0x034 is
unmapped too, and an access to it completes with ``apb_pslverr`` high.
FAST_REF and SLOW_REF are the same as in release 1.1, so software that
writes them in full leaves TFAW unchanged.

The reset value of TFAW is a tFAW of 16 ns rounded up to whole DFI cycles of
each rate. The 16 ns figure is the planning value from which the reset value
is derived, and the table below holds it. It is not taken from a cited
section of the JEDEC HBM3 standard (JESD238) or of a device data sheet, and
these documents cite no source section for the other timing reset values
either. Program the tFAW of your device.

.. list-table:: TFAW reset value
   :header-rows: 1

   * - rate
     - DFI clock
     - tFAW
     - DFI cycles
   * - fast
     - 1.25 ns
     - 16 ns (planning value)
     - 13 (12.8 rounded up)
   * - slow
     - 2.5 ns
     - 16 ns (planning value)
     - 7 (6.4 rounded up)

A written register reaches the core and DFI domains by a four-phase request
and acknowledge, so every receiver takes whole values. Each update carries
the bytes written since the update before it, and a receiver changes only
those bytes of its copy. A receiver that leaves its own reset asks for a
fresh copy and takes every register in full. It has taken that copy within
seven cycles of ``apb_clk`` after its reset pin rises. The copy holds the
APB registers as they stand when the APB side serves the request, so if
``apb_rst_n`` is asserted before the receiver has taken its copy, the
receiver can take the reset values instead of those written.

Resets of one domain
--------------------

``core_rst_n`` discards the cache contents, every queued request and every
AXI4 transfer. The DFI side finishes its current command, discards returning
read data until every outstanding read has returned, and then idles. After
the reset the tag initializer writes empty tag bursts over the range in
INIT_BASE and INIT_COUNT in both pseudo-channels, and ``l2_req_ready`` stays
low until it has finished. Dirty data in HBM is lost: flush through the L2
before you assert it.

``dfi_rst_n`` resets the DFI side of both groups and returns ``dfi_clk`` to
``dfi_clk_fast``. If CTRL.rate asks for slow, a rate change follows once the
initialization handshake has completed. The core side stops issuing
and marks every bank state unknown. After the initialization handshake the
controller leaves self-refresh if it was entered and precharges all banks,
and every request whose command or data was lost is issued again. No request
is lost and the L2 port stays usable, although it may stall.

The DRAM keeps its state through a DFI reset, which you may assert at any
time. The controller sends SRX after the reset only if no SRX was taken by
the PHY since the last SRE, and it keeps tRFC across the reset as the
specification, section "DRAM state across a DFI reset", gives. A core reset
may overlap the DFI reset in either order, also while the DRAM is in the
self-refresh of a rate change.

The block takes every rising edge of ``core_clk`` at which ``core_rst_n``,
``dfi_rst_n`` and ``apb_rst_n`` are all asserted together, each counted as
asserted until the second rising edge of ``core_clk`` after its pin rises,
that edge included, as a power-up, and then clears its record of the DRAM's
self-refresh. Two overlaps in a row can therefore make a power-up although
the three pins are never low at once. A pin that rises within the recovery
time of its synchronizer before an edge of ``core_clk`` can be counted one
edge longer. The DRAM must not be in self-refresh while all three are
counted as asserted. Any two of them may overlap while the third is released
and no longer counted.

``apb_rst_n`` returns the APB registers to their reset values. The copies in
the core and DFI domains keep their values, so traffic continues, and a
write after the reset changes only the bytes of the copies that it writes.
A receiver that has not yet taken its fresh copy after its own reset can
take the reset values, as given above. Note that a register read after the
reset shows the reset value, not the copy in use, until it is written.

A rate change request is held, not dropped, while any domain is in reset, the
initialization handshake has not completed, or the tag initializer runs.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_mode``
     - 1
     - in
     - 1 puts ``scan_clk`` on every clock domain and bypasses the reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - 1 shifts the chains
   * - ``scan_in``
     - 32
     - in
     - chain inputs
   * - ``scan_out``
     - 32
     - out
     - chain outputs

Hold ``scan_mode`` and ``scan_en`` low in functional operation. The 32 chains
are inserted at layout; each holds flops of one clock domain only.
