.. ======================================================================
.. specification.rst  RSE relay engine specification
.. ======================================================================

=====================================================
RSE relay frame reassembly and segmentation engine
=====================================================

1 Design
========

The RSE relays space packets between the spacecraft backbone and the
proximity radio of an orbiter payload. Forward frames arrive from the
backbone SerDes PHY on four bonded lanes, each 16 bits and two K flags wide
on its own recovered clock. Return frames arrive from the radio baseband as a
32-bit valid/ready stream. The engine checks each frame, extracts its space
packets, stores whole packets in a shared pool of 512 cells of 64 bytes,
queues them in eight queues per direction and sends each packet in a frame of
its own, to the radio (32-bit) and to the backbone transmitter (64-bit).

The block is one flat level named ``rse`` with top module ``rse``, in IHP
SG13G2, clocked at 120 MHz.

The data path is shown in the table below, in the order a word passes.

.. table:: Units

   ====================== ========================= ================ ==========================================================
   Unit                   Module                    Clock            Function
   ====================== ========================= ================ ==========================================================
   lane buffer (x4)       ``rse_lane_buffer``       rx_clkN, core    input registers, SKIP and IDLE deletion, 32 x 18-bit FIFO
   deskew                 ``rse_deskew``            core_clk         column alignment, frame delimiting, 64-bit words
   frame parser (x2)      ``rse_parser``            core_clk         header decode, CRC-16, length checks
   packet extractor (x2)  ``rse_extractor``         core_clk         contexts, sequence check, packet realignment, admission
   buffer manager         ``rse_buffer_manager``    core_clk         free list, prefetch, links, 16 queues, quotas
   bank crossbar          ``rse_crossbar``          core_clk         bank reservation, write and read ports
   segmenter (x2)         ``rse_segmenter``         core_clk         queue scheduling, frame building, CRC
   registers              ``rse_regs``              core_clk         configuration and counters
   AXI4-Lite slave        ``rse_axi_slave``         cfg_clk          AXI4-Lite protocol, request handshake to rse_regs
   wrappers               ``rse_sram_bank``,        ..               kit SRAMs, clock gate, synchronizers
                          ``rse_sram_link``,
                          ``rse_clock_gate``,
                          ``rse_sync``,
                          ``rse_reset_sync``
   ====================== ========================= ================ ==========================================================

The forward path is lane buffers, deskew, forward parser, forward extractor,
crossbar, banks, crossbar, radio segmenter. The return path is return parser,
return extractor, crossbar, banks, crossbar, backbone segmenter. Both share the
buffer manager and the eight banks.

The number of reassembly contexts per direction is the parameter ``NUM_CTX``
(4 to 12). It sets the block's size and not its throughput. The block is
built with 4, the setting nearest the planned cell count, so virtual
channels 0 to 3 are served in each direction.

1.1 Main figures
----------------

The figures below are the block's main sizes and limits.

.. table:: Main figures

   ================================== =================================
   Item                               Value
   ================================== =================================
   core clock                         120 MHz (8.333 ns)
   forward input                      one 64-bit column per cycle
   return input                       one 32-bit word per cycle
   cell pool                          512 cells of 64 bytes
   queues                             8 forward (0 to 7), 8 return (8 to 15)
   frame length on input              16 to 256 bytes (lanes), 12 to 256 bytes (radio)
   packet length                      7 to 1,024 bytes
   full throughput                    packets of 32 bytes and longer
   return latency                     12 core cycles at most (section 11.3)
   ================================== =================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has six clock inputs.

.. table:: Clocks

   =============== =========== ===================================================
   Clock           Period (ns) Source and relation
   =============== =========== ===================================================
   core_clk        8.333       payload reference, main clock
   cfg_clk         16.667      divided from core_clk by the chip, synchronous
   rx_clk0 to 3    8.331       recovered per lane, 120 MHz +/-200 ppm, asynchronous
   =============== =========== ===================================================

cfg_clk rises with every second rising edge of core_clk at the block's pins.
Paths between cfg_clk and core_clk are timed as synchronous paths. Every
other crossing passes a synchronizer: the lane FIFO pointers cross as Gray
codes, and static or slow signals cross through two-stage synchronizers.

2.2 Resets
----------

Each clock domain has its own active-low reset input.

.. table:: Resets

   ============= =========== ===================================================================
   Reset         Domain      Clears
   ============= =========== ===================================================================
   core_rst_n    core_clk    deskew, parsers, extractors, buffer manager, crossbar, segmenters,
                             registers (counters and quotas), and every lane buffer, both sides
   cfg_rst_n     cfg_clk     AXI4-Lite slave
   rx_rstN_n     rx_clkN     lane buffer N, both sides, and the deskew's alignment
   ============= =========== ===================================================================

A reset input may fall at any time. It must stay low for at least 16 cycles
of core_clk, with every clock running, and may then rise at any time. The
length covers the two-stage reset synchronizers of every domain that the
reset reaches (three cycles of the slowest, cfg_clk), the request handshake
between cfg_clk and core_clk (two cfg_clk cycles) and the lane buffers'
pointer synchronizers (three cycles of each clock).

In the core_clk and cfg_clk domains both the assertion and the release of
the reset are synchronized to the domain's clock, so that every register
whose output reaches the other of these two domains changes only on its own
clock edge, and static timing covers the change. Where such a register is
cleared or set through its asynchronous pin, the change runs from the
synchronizer's clock through that pin, a path that the timer leaves out
unless its preset and clear arcs are enabled. The project's reset crossing
check enables them and times these paths into the other domain in both
modes at every corner (run full7: worst setup slack +1.027 ns, worst
hold slack +0.350 ns). The rx_clkN domains assert asynchronously and
release through their own synchronizer.

The effect of each reset alone is as follows.

- core_rst_n: all core_clk state returns to its reset value. Counters read 0
  and quotas read 512. A frame in progress on either input is lost without
  being counted. Every lane buffer is cleared on both sides. After the
  release the buffer manager builds its free list, which takes 512 cycles.
  Until the list is built, ``radio_in_ready`` is low, lane words are
  discarded, no AXI4-Lite transfer is accepted, and ``STATUS.ready`` reads 0.
- cfg_rst_n: the AXI4-Lite slave returns to idle and its outputs are low. A
  register access in flight gets no response. A request that the core side
  has not yet taken is discarded. One that it has taken is still carried
  out (a write takes effect), because the core side sees the reset one
  cycle later through a timed path and not through a synchronizer.
- rx_rstN_n: lane buffer N is cleared on both sides. The deskew leaves the
  aligned state, aborts a frame in progress (counted as bad), and realigns on
  the next ALIGN column of all four lanes after the reset ends.

While core_clk logic is in reset or building the free list, the AXI4-Lite
slave holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low. An
access that was accepted before the reset completes with SLVERR, and a
response already valid is kept. ``radio_in_ready``, ``radio_out_valid`` and
``bb_valid`` are low.

2.3 Modes
---------

The block has two modes.

.. table:: Modes

   ====== ========================= ==============================================================
   Mode   scan_en, test_mode        Clocks
   ====== ========================= ==============================================================
   func   0, 0                      as in section 2.1
   shift  1, 1                      every clock pin driven by the tester at 20 ns
   ====== ========================= ==============================================================

In ``shift`` the twelve scan chains run from ``scan_in[11:0]`` to
``scan_out[11:0]``. Chains 0 to 6 hold core_clk flip-flops, chain 7 the
cfg_clk flip-flops and chains 8 to 11 those of rx_clk0 to rx_clk3. Clock
gates pass the clock while ``scan_en`` is 1, and reset synchronizers are
bypassed while ``test_mode`` is 1. Scan is inserted after synthesis. In the
RTL the scan outputs are tied low and the scan inputs are not read. Each
chain ends in a buffer beside its last flip-flop and a second buffer beside
its ``scan_out`` pin, and the run between them is repeated like any other
long net.

While the chains shift, the tester must hold ``core_rst_n``, ``cfg_rst_n``
and ``rx_rst0_n`` to ``rx_rst3_n`` high. With ``test_mode`` at 1 each raw reset reaches
the reset pins of its domain directly, so an assertion during shift would
clear the chains. A reset is applied only with ``scan_en`` low, and its
release is a load cycle of its own, so no timing path starts at a reset
port in ``shift``.

3 Lanes
=======

3.1 Lane words and column codes
-------------------------------

Each lane delivers one 16-bit word and two K flags per rx_clk cycle. The
flags mark which byte of the word is a control character (``k[1]`` for bits
15:8). A column is the set of four words, one per lane, that the transmitter
sent together. Control columns carry the same code on all four lanes.

.. table:: Lane word codes

   ========= ======== ========= ===================================================
   Code      k[1:0]   data      Use
   ========= ======== ========= ===================================================
   DATA      00       any       two frame bytes
   IDLE      11       0xBCBC    gap between frames
   SKIP      11       0x1C1C    clock compensation, at least every 1,024 columns
   ALIGN     11       0x7C7C    lane alignment, at least every 256 columns
   SOF       11       0xFBFB    start of frame, precedes the first data column
   EOF       11       0xFDFD    end of frame, follows the last data column
   ========= ======== ========= ===================================================

Any other word with a K flag set is an unknown control word.

Every lane carries the same columns from one transmitter, whose column rate
is at most that of the slowest lane clock. A lane whose recovered clock runs
faster than the transmitter shows an IDLE word in each cycle in which no new
word has arrived. Because IDLE words are deleted by code, these extra words
never move one lane against the others, and lane clocks within +/-200 ppm of
core_clk, in any mix, leave the lane buffers' fill bounded by the skew.

A frame on the lanes is a SOF column, the frame's data columns and an EOF
column. IDLE, SKIP and ALIGN columns may appear only between frames; SKIP and
ALIGN columns are inserted between frames by the transmitter, which keeps its
frames short enough for that (256 bytes is 32 columns). In a data column,
lane 0 carries bytes 0 and 1 of the 64-bit word, lane 1 bytes 2 and 3, and so
on, with the lower-numbered byte in bits 15:8. Byte 0 of a word is the first
byte on the wire and is bits 63:56 of the word.

3.2 Lane buffer
---------------

Each lane buffer registers its lane's inputs on rx_clkN and writes every word
that is not IDLE or SKIP into a 32-entry FIFO of 18-bit words. The decision
depends only on the word, never on the FIFO's fill, so all four lanes drop the
same columns. A word that finds the FIFO full is lost and sets the lane's
sticky overflow flag (``STATUS.lane_overflow``), which only a reset of the
lane or of the core clears. The read side, on core_clk, offers the FIFO's
head word and an empty flag to the deskew. Pointers cross as Gray codes
through two-stage synchronizers.

3.3 Deskew
----------

The deskew reads a column only when all four lane FIFOs hold a word, and then
reads one word from each. A lane running slow therefore causes a bubble, not
an underflow.

After a reset, or after losing alignment, the deskew is unaligned. It then
discards the head word of every lane whose head is not ALIGN, and when all
four heads are ALIGN it reads them together and is aligned. While aligned,
each column read is classified as below.

.. table:: Aligned column classes

   ============================ ==============================================================
   Column                       Action
   ============================ ==============================================================
   all four DATA                frame data if a frame is open, otherwise discarded
   all four ALIGN               consumed
   all four SOF                 opens a frame; an open frame is first aborted
   all four EOF                 closes the open frame; ignored when none is open
   all four one unknown code    aborts an open frame
   lanes disagree               aborts an open frame, counts ``lane_realign``, leaves alignment
   ============================ ==============================================================

The deskew passes each data column of an open frame to the forward parser as
a 64-bit word, marking the first word after SOF and the last word before EOF.
It holds each word until the next column is classified, so that the last word
is marked. An aborted frame is ended with an abort indication and counted as
bad. After ``core_rst_n`` the deskew stays unaligned until the free list is
built. While any lane's core side is in reset, the deskew discards the head
word of every lane, ALIGN included, so that the other lanes cannot fill.

Two rules keep a realignment from filling the lanes that wait. A lane holds
an ALIGN head word for at most 12 cycles while another lane has none, after
which the held ALIGN words are discarded. For 24 cycles after a discard, and
after a lane reset ends, ALIGN head words are discarded as well, so that
alignment is taken on a later ALIGN column that every lane holds. A frame
with no data column between SOF and EOF is aborted.

4 Frame format
==============

Frames on all four ports have the same layout: an 8-byte header, a data field
and a CRC-16. The header carries no length. The end of a frame is marked by
the EOF column on the lanes, by ``radio_in_last`` and ``radio_out_last``, and
by ``bb_end`` with ``bb_bytes`` at the backbone output.

.. table:: Frame header

   ====== ===================================================================
   Bytes  Content
   ====== ===================================================================
   0      flags: 0x00 when sent, ignored on input
   1      virtual channel (VC) in bits 5:0, bits 7:6 are 0 when sent and
          ignored on input
   2 to 3 sequence count, 16 bits, byte 2 most significant
   4 to 5 first-header pointer (FHP) in bits 10:0, bits 15:11 are 0 when sent
          and ignored on input
   6 to 7 reserved: 0x0000 when sent, ignored on input
   ====== ===================================================================

The FHP is the offset, in bytes from the start of the data field, of the
first packet that starts in the frame. The value 0x7FF means that no packet
starts in the frame. The CRC is CRC-16 with polynomial 0x1021, initial value
0xFFFF, no bit reflection and no final inversion. It covers the header, the
data field and any fill, and occupies the frame's last two bytes, most
significant byte first. The CRC of the ASCII string ``123456789`` is 0x29B1.

Frames on the lanes and on the radio ports are a whole number of interface
words (8 bytes on the lanes, 4 on the radio ports). Where the packets do not
fill the last word, the data field is filled with 0xFF bytes up to the two
CRC bytes. A packet never starts with 0xFF, since that would be packet version
7, so an extractor that finds 0xFF where a packet would start takes the rest
of the data field as fill. The FHP may point to fill. Frames at the backbone
output end on any byte and carry no fill.

An input frame is at most 256 bytes and at least the header, one data byte
and the CRC: 16 bytes (two columns) on the lanes and 12 bytes (three words) on
the radio input.

4.1 Space packets
-----------------

A space packet starts with a 6-byte primary header. Bytes 0 and 1 hold the
version (bits 15:13), type, secondary header flag and the 11-bit APID (bits
10:0). Bytes 2 and 3 hold the sequence flags and count, which the engine does
not read. Bytes 4 and 5 hold the data length, which is the packet's total
length minus 7. A packet is therefore 7 to 65,542 bytes; the engine stores
packets of up to 1,024 bytes and drops longer ones. A packet's queue is
APID[2:0] within its direction: forward packets go to queues 0 to 7, return
packets to queues 8 to 15.

5 Frame checks
==============

The parser delivers a frame's data field to its extractor word by word and
ends each frame with a verdict. A frame is checked as follows, and the first
rule that applies decides its counter.

.. table:: Frame outcomes

   ===== =============================================================== ==================
   Order Condition                                                       Counter
   ===== =============================================================== ==================
   1     shorter than the minimum, longer than 256 bytes, or aborted     ``frames_bad``
         by the deskew
   2     CRC mismatch                                                    ``frames_crc``
   3     VC not below ``NUM_CTX``, or an FHP other than 0x7FF that is    ``frames_bad``
         not below the data field's length
   4     sequence count equal to the context's last accepted count       ``frames_dup``
   5     otherwise: accepted                                             ``frames_ok``
   ===== =============================================================== ==================

The verdict of a frame follows its last word by one cycle. A frame whose last
word is still part of its header is counted as bad. The words of a frame
beyond 256 bytes are ignored.

An accepted frame whose sequence count is not the context's last count plus
one (modulo 2^16) also counts ``frames_gap``. The first frame on a context
after a core reset has no last count, so it is accepted on any count and
counts no gap. Only an accepted frame changes its context.

The check rests on the 16-bit sequence count. When 65,535 or more frames of
one channel in a row are lost or fail, a later frame can be taken for a
duplicate or for the next in order, and a partial packet can then be
completed with another packet's bytes.

6 Packet extraction
===================

6.1 Contexts
------------

Each extractor has ``NUM_CTX`` reassembly contexts, one for each virtual
channel 0 to ``NUM_CTX`` - 1. A context holds the channel's last accepted
sequence count and, when a packet runs across frames, that packet's state:
its header bytes collected so far, its length, the cells already written, the
bytes not yet written to a cell, and its quota and pool charges.

A frame works on one context. The extractor takes a working copy of the
context at the header and writes it back only when the frame is accepted. A
frame that is not accepted leaves its context as it was; every cell that the
frame took is freed and every charge that it made is returned.

6.2 Data field
--------------

The bytes of the data field before the FHP continue the context's partial
packet. When the context holds no partial packet, or the frame has a gap,
those bytes are discarded. When the FHP is 0x7FF the whole data field
continues the partial packet, and bytes after the partial packet's end are
discarded. A partial packet that ends before the FHP is complete, and the
bytes from its end to the FHP are discarded. A partial packet still open at
the FHP is cut short and discarded when the frame is accepted, and no counter
counts it. From the FHP on, packets follow each other
without gaps. A packet's primary header may be split across words and across
frames. A byte 0xFF where a packet would start makes the rest of the data
field fill.

A gap discards the context's partial packet: its cells are freed and its
charges returned when the frame is accepted. A packet that ends exactly at
the end of the data field is complete.

6.3 Admission
-------------

A packet is admitted or dropped whole when its sixth header byte arrives,
once its length is known. Its cell count is the length divided by 64,
rounded up. The rules below are taken in order, and the first that fails
drops the packet and counts it.

.. table:: Admission rules

   ===== ======================================================================= ===================
   Order Rule                                                                    Counter on failure
   ===== ======================================================================= ===================
   1     length at most 1,024 bytes                                              ``drop_length``
   2     cell count at most the free pool, less one, less the cells reserved     ``drop_pool``
         for packets already admitted
   3     queue's charged cells plus the cell count at most the queue's quota     ``drop_quota``
   4     at least three cells in the prefetch, two of which stay behind          ``drop_alloc``
   ===== ======================================================================= ===================

An admitted packet takes its first cell from the prefetch at once, reserves
the rest of its cells in the pool, and charges all of them to its queue. A
packet takes its next cell ahead of need, so while it is open it may hold one
cell more than its bytes fill. The last two cells of the prefetch serve only
the next cells of packets already admitted, so an admitted packet always
finds its next cell. A dropped packet's bytes are skipped and take no cell.
When both extractors admit in one cycle, the forward extractor is served
first. A drop is counted when it happens, also in a frame that is later not
accepted. A duplicate frame or one whose VC is out of range skips its data
field, taking no cell and counting no drop. A frame whose FHP lies beyond its
data field counts its drops, as one that fails its CRC does.

At most one packet header can complete in one 64-bit word (on the radio
input, frame bytes 8k to 8k+7), leaving out the header of a packet that the
FHP cuts in that word. A second header that completes in the word, which is
possible only behind a 7-byte packet, is dropped and counted in
``drop_alloc``, or in ``drop_length`` when its length is over 1,024 bytes. A
packet that the FHP cuts in the 64-bit word in which its header completes is
neither admitted nor counted.

A packet that completes in a frame is put on the extractor's pending list.
The pending list holds 16 packets; a packet that completes while it is full
is dropped, its cells freed, and counted in ``drop_alloc``.

6.4 Commit
----------

When a frame is accepted, its pending packets are enqueued in the order in
which they completed, and each counts ``pkts_in``. A packet is enqueued only
after the bank write of its last word has completed, so that a read issued
after the enqueue returns the written data. When a frame is not accepted, its
pending packets are freed and not counted. The cells that such a frame added
to the context's partial packet return to the free list, while the partial
packet keeps their pool reservation and queue charge, so that it takes them
again when the next frame continues it.

7 Buffer manager
================

7.1 Pool, free list and prefetch
--------------------------------

The pool is 512 cells. Cell c's link entry, in the link SRAM, holds a 9-bit
next cell and a 7-bit byte count. Every cell not owned by a packet is on the
free list or in the prefetch. The free pool is the number of such cells.

After ``core_rst_n`` the free list is built by writing every link entry, one
per cycle, so that it holds cells 0 to 511 in order. The last cell of the
free list is never popped, because a free may be writing its link entry.

A pop reads the link entry of the list's head; the registered read data is
the next head and drives the link SRAM's read address directly, so the list
yields one cell every second cycle. The prefetch holds up to six popped
cells and serves both extractors in the cycle they ask.

7.2 Links and queues
--------------------

A packet's cells are chained through their link entries. An inner cell's
entry is written once, when its successor is allocated, with byte count 0.
The last cell's entry is written when the next packet joins the same queue,
with the next packet's first cell and the number of bytes in the last cell
(1 to 64). Until then the queue table holds that byte count. A queue table
entry holds the first cell of its first packet, the last cell of its last
packet and that cell's byte count, and the number of packets.

Each queue has a quota, in cells, set in ``QUOTA[q]``. A queue's charged
cells (``QUEUE_CELLS[q]``) count the cells of its admitted packets, from
admission until the packet is freed after it is sent. A quota changed during
traffic applies to admissions after the write; charges already made stand.

Every link read is compared with the link writes of the same cycle and takes
the written value on a match, because the macro has no conflict handling. No
link address is read and written in one cycle.

A sent packet is freed by appending its chain to the free list with one link
write, after its last bank read has been granted.

8 Banks and crossbar
====================

Word k (0 to 7) of cell c is stored at address c of bank (c + k) mod 8, so
the first words of consecutive cells fall in different banks. Every SRAM
output is registered at once beside its pins, and every SRAM input is
registered beside the macro, except the link SRAM's read address (section
7.1).

The crossbar has four ports: the forward writer (two writes per cycle), the
return writer (one), the backbone reader and the radio reader (one each).
Each port announces its banks one cycle ahead. A bank takes one access per
cycle, in the priority order below.

.. table:: Bank priority

   ===== ======================================================
   Order Port
   ===== ======================================================
   1     return writer, with a write held from the last cycle
   2     backbone reader, when it lost the last cycle
   3     return writer
   4     radio reader, when it lost the last cycle
   5     forward writer, older write before younger
   6     backbone reader
   7     radio reader
   ===== ======================================================

A port that finds its bank taken waits a cycle, so no grant returns across the
die in the cycle it is asked. Writers absorb their waits in skid buffers. A
return write is held when a lost backbone reader takes its bank, or when it
comes behind a held write, and goes in the next cycle, so it is never more
than one cycle late. A return write that waits behind a held one keeps the
backbone reader off its bank, so a read always finds the written data.

9 Segmentation
==============

Each segmenter serves the eight queues of its direction in round-robin order,
starting after the queue it served last, and sends every packet in a frame of
its own. After a core reset the round starts at the direction's first queue (0
or 8). The radio segmenter sends forward queues 0 to 7; the backbone segmenter
sends return queues 8 to 15. The frame's VC is the queue number within its
direction (0 to 7). Each VC has its own sequence count, which starts at 0
after a core reset and advances by one for each frame sent. The FHP is 0.

The header leaves as soon as a queue is chosen, and the packet's words follow
as they are read. Radio frames are filled with 0xFF to a whole number of
32-bit words. Backbone frames end on the packet's last byte, with
``bb_bytes`` giving the number of valid bytes in each word (8 in every word
but the last). Once the bank read of the packet's last word has been granted
the packet is freed and its queue's charge returned. ``pkts_out`` and
``frames_out`` count when the frame's last word leaves.

A core reset stops a frame in progress at either output without its last
word. The receiving side must discard such a frame.

Both outputs hold their word while valid is high and ready is low.

10 Registers
============

The registers are reached over AXI4-Lite on cfg_clk and live on core_clk. The
register map and the access rules are in the interface description.

Each of the 25 event counters registers its event pulse and steps one cycle
later, in two 16-bit halves, the upper one on the lower one's carry. From
release 1.1 a counter at 0xFFFF_FFFF takes no step and holds until it is
cleared, while release 1.0 and the design without the release 1.1 patch
wrap to 0. A clear loads 0, or 1 when the counter's event falls in the
same cycle, whatever the counter held. Section 13 states what release 1.1
is made from and how it is built.

11 Budgets
==========

11.1 Bandwidth
--------------

The table compares what full load needs with what the structure gives.

.. table:: Bandwidth at full load

   ===================================== ======================================= =========================
   Resource                              Need, worst case                        Provided
   ===================================== ======================================= =========================
   forward writer, bank writes a cycle   1.21 (33-byte packets), 2 peak          2, with skid buffer
   return writer, bank writes a cycle    0.61                                    1, with skid buffer
   each reader, bank reads a cycle       0.5 (radio), 1.0 draining (backbone)    1
   all banks, accesses a cycle           3.7 (33-byte packets)                   8
   cell allocations per 8 cycles         2 forward, 1 return (32-byte packets)   4
   link writes per 8 cycles              3 entries, 3 frees                      8
   link reads per 8 cycles               3 pops, 3 dequeue reads                 8
   ===================================== ======================================= =========================

11.2 SRAM read path
-------------------

The slow-corner clock-to-output of both macros is 6.4 to 6.7 ns, 7.07 ns with
the 5% derate. With the register's 0.19 ns setup and 0.25 ns of uncertainty
the path takes 7.5 ns of the 8.333 ns period, so nothing may lie between a
data output and its register. Each macro's clock is planned to arrive about
0.4 ns before its registers' clock, which adds to the read path's margin and
to the inputs' hold time of 0.9 to 1.0 ns.

Every data output in use drives one load, placed so that the half-perimeter
of its net is at most 80 um. The macros' Liberty limit on a data output is
64 fF at every corner, and half of it is budgeted, because the extracted
capacitance per micron of the read nets spreads widely with their neighbours.
The table gives the derivation.

.. table:: Read net length

   ================================== ============ ==============================================
   Figure                             Value        Basis
   ================================== ============ ==============================================
   output limit                       64 fF        macro Liberty, every corner
   budget                             32 fF        half the limit
   load pin                           3.2 fF       nand2_1 B at fast (scan flop D 2.6 to 3.0 fF)
   wire                               0.27 fF/um   highest on the routed read nets over 50 um of
                                                   run full1 at slow (mean 0.17, kit 0.173)
   routed length per half-perimeter   1.25         at most 1.10 in run full1
   longest half-perimeter             80 um        (32 - 3.2) / (0.27 x 1.25) = 85 um
   ================================== ============ ==============================================

11.3 Return latency
-------------------

The return latency is counted from the cycle in which ``radio_in_valid`` and
``radio_in_ready`` are high for a frame's last word (cycle 0) to the cycle in
which ``bb_valid`` is high with the first word of its packet, the word after
the frame header. With the packet's queue, the backbone segmenter and the
backbone output idle and no other access at the banks, a one-cell packet
gives the count below.

.. table:: Return latency count

   ===== ====================================================================
   Cycle Event
   ===== ====================================================================
   0     last word accepted at the radio input
   1     parser passes the last word to the return extractor (``f_last``)
   2     parser gives the frame's verdict (``f_end``), extractor stage 1
         holds the last word
   3     extractor stage 2 (admission) holds the word and the frame end,
         stage 3 forms the packet's last bank write and the return writer
         takes it
   4     frame end at stage 3, frame accepted, the packet's enqueue
         registered
   5     enqueue at the buffer manager, which passes the packet straight to
         the backbone segmenter, segmenter loads the header and requests
         word 0
   6     header word valid at ``bb_data``, read of word 0 granted
   7     bank input register to the SRAM
   8     SRAM output registered beside the bank
   9     read data at the segmenter, into its output register
   10    first packet word valid at ``bb_data``
   ===== ====================================================================

The count is 11 in two placements of the packet. When the frame's last data
word completes two bank words of the packet, the return side passes one bank
write a cycle and holds the second, so the enqueue and every later step come
one cycle later. A packet of at most 8 bytes has its first word as the
frame's last data word, which waits one cycle in the segmenter's buffer (RSE
unit interfaces, section 9).

Under other traffic the read of word 0 can lose its bank in cycle 6 to a
return write of a later frame, a lost radio read or the forward writer. In
cycle 7 it ranks second (section 8), behind only a held return write, and a
return write is held in cycle 7 only if a lost backbone read took its bank in
cycle 6, which the idle backbone output rules out. The read therefore waits at
most one cycle, and the worst case is 12 cycles, which meets the limit.

11.4 Clock insertion
--------------------

The core clock enters at the east, and the buffer at its pin drives the
whole trunk, with no loads, to the middle of the center band. There eight
spine drivers, all placed at the middle, feed two Metal5 spines, one 190 um
above and one 190 um below the band's middle line, each in an inner and an
outer segment per side. The core width is cut into 16 columns of about
250 um, and each column has a tap 95 um above and 95 um below each spine,
64 taps in all. Every tap is therefore three buf_16 stages from the pin,
and each register hangs on the nearest tap of its column, which keeps a
local tree to about 300 registers. The lower taps of the south spine
serve the lanes' core_clk sides and the deskew. The trunk and spines run at twice the spacing and at
three times the width on Metal3 and Metal5 (twice on Metal2 and Metal4),
because global routing takes them on Metal2 and Metal3. Each SRAM clock
pin has a buffer of its own beside the pin, driven from the spine segment
of its row and column (the north spine for the north row and the link
SRAM), so that the balancing after the tree can clock each macro about
0.4 ns ahead of its registers. A macro thus shares the trunk and the spine
wire with the taps of its registers, and no SRAM clock net runs longer
than a spine segment. The limits
are 2.7 ns of insertion and 0.6 ns of skew at the slow corner. cfg_clk gets
a root delay that matches its insertion to core_clk's within 0.3 ns. The two
clocks enter at separate pins, so the derates apply to their whole
insertion, and the hold repair pads the few direct register pairs between
them that this leaves short. Each rx_clk tree stays
inside its lane's fence, within 1.5 ns of insertion and 0.5 ns of skew.

The planned insertion at the slow corner is about 0.4 ns for the pin
buffer and its 2.2 mm trunk (0.33 pF of wire and eight driver inputs),
0.5 ns for an outer spine segment with its lead, 0.25 ns for a tap and
0.7 ns for a local tree of three or four levels, about 1.85 ns in all
against 2.7 ns.

The stages of one core_clk path of run full3, whose trunk and halving
branches had seven buf_16 stages ahead of the taps, are given below, at the
slow corner with sign-off's extraction and late derate. The plan's budget of
2.0 ns (0.5 ns to the middle, 0.5 ns along a branch, 1.0 ns in the local
trees) assumed a 3.5 mm core. On the 4.0 mm core the trunk and branches
alone take 1.7 ns, so the latest registers (2.786 ns, on the core_clk side
of lane 3) are over the limit.

.. table:: Core clock insertion by segment, run full3

   ============================== ======== ============
   Segment                        Stages   Delay (ns)
   ============================== ======== ============
   pin and trunk to the middle    3        0.814
   branches to the column         4        0.875
   tap with its balancing pad     2        0.278
   local tree                     4        0.714
   total to the register                   2.681
   ============================== ======== ============

12 Floorplan
============

The core is 4017.6 um by 1341.9 um inside a die of 4037.8 um by 1364.6 um.
Both come from the frozen RTL's synthesized area with scan flip-flops and
its nine macros at 53% starting utilization and an aspect ratio of 3:1.
The plan's 3.5 mm by 1.17 mm assumed about 32,000 placed cells, and the
frozen RTL maps to about 84,000 logic cells (113,614 placed cells in run
full1), most of them in the extractors, the crossbar and the registers.

The regions follow the data flow, as listed below.

.. table:: Floorplan regions

   ============ ====================================================================
   Region       Contents
   ============ ====================================================================
   north row    banks 0 to 3, R0, pins facing south, flush with the north core edge,
                40 um apart, with the north-west corner left for the backbone pins
   south row    banks 4 to 7, MX, pins facing north, 200.3 um above the south core
                edge, with a street of 120 um at the middle
   lane strip   below the south row, the rx_clk side of each lane buffer in an
                exclusive fence of its own under its pins (section 12.2)
   center band  between the rows, 758.9 um high, bank interface registers on both
                macro edges, crossbar buses running east to west
   west         radio ports, return parser and extractor, radio segmenter,
                backbone segmenter under the backbone pins
   west center  buffer manager with the link SRAM, pins facing the manager
   center       deskew, forward parser and forward extractor above the street
   east         registers, AXI4-Lite slave, clock and reset pins, core_clk root
   ============ ====================================================================

The plan's change review proposed a closed-up strip, with the four lane
groups at a 180 um pitch in a street of 759.7 um between south pairs at the
ends of the row. It was placed and globally routed in trials B, B2 and C2
and not adopted, because its global route overflowed in the street, where
the spread strip below routed without overflow (run record of the lane
strip trials). The floorplan script builds either layout.

12.1 Macros
-----------

The floorplan script places the macros at the lower-left corners below, in
die coordinates.

.. table:: Macro placement

   ======== =========== ========== ==========
   Macro    Orientation x (um)     y (um)
   ======== =========== ========== ==========
   bank 0   R0             769.76    1161.90
   bank 1   R0            1594.24    1161.90
   bank 2   R0            2418.72    1161.90
   bank 3   R0            3243.20    1161.90
   bank 4   MX             349.92     211.68
   bank 5   MX            1174.56     211.68
   bank 6   MX            2078.88     211.68
   bank 7   MX            2903.52     211.68
   link     R0             512.16     672.84
   ======== =========== ========== ==========

Every macro carries a halo of 20 um in x and 6 um in y in which no standard
cell row is left.

12.2 Lane strip
---------------

The lane pins stand in four groups of 19, lane 0 to lane 3 from west to
east, in the PHY's order with each rx_clkN pin in the middle of its group.
The pins of a group are 4.8 um apart, and each group is centered on its
quarter of the south edge. The position of every lane pin is given in the
RSE integration notes, section 2.2.

Each lane's rx_clk side is placed in an exclusive fence of its own, 640 um
wide and 160 um high from the south core edge, centered on the lane's
rx_clkN pin, as given below.

.. table:: Lane fences

   ====== ============== =======================
   Lane   rx_clkN x (um) Fence x (um)
   ====== ============== =======================
   0      512.16         192.5 to 831.8
   1      1516.80        1197.1 to 1836.5
   2      2520.96        2201.3 to 2840.6
   3      3525.60        3205.9 to 3845.3
   ====== ============== =======================

The group of a fence holds the whole rx_clk side of its lane:

- the registers and clock gates clocked by rx_clkN, directly or through the
  lane's clock gates,
- the gates between them whose nets reach only those cells, the lane's own
  ports (``laneN_data``, ``laneN_k``, ``rx_clkN``, ``rx_rstN_n``) or the data
  input of a core_clk synchronizer's first stage (write pointer, overflow),
- every buffer or inverter that repair or the tree builder adds later on a
  net whose loads all lie in the fence, except a chain fed from a port of
  another interface (``scan_in``, ``scan_en``, a core reset), which stays
  at its port.

The gates join when the fence is drawn. Cells added later join after global
placement and before every legalization in detailed placement, clock tree
synthesis and global routing. A joining cell that lies outside its fence is
first moved to the nearest point inside it, and a cell outside every group
that lies in a fence is moved onto the fence's north edge, so that the
legalizer starts near a free site. In trial A each group came to about
1,740 cells and 55,400 um2, 54% of its fence, at the end of global
routing.

The core_clk side of each lane (read pointer, read multiplexer and its
select, read word, write pointer synchronizer, core reset synchronizer) is
not fenced and is placed by timing above and beside its fence, with the
deskew in the street above the lanes.

12.3 Pins
---------

The radio ports are on the west edge between the two bank rows, and the
backbone output is at the west end of the north edge, clear of bank 0. The
test, reset, clock and AXI4-Lite pins on the east edge lie from y = 261.66
um to 900.06 um, below the north row at y = 1161.90 um. The RSE
integration notes give every pin's position (section 2).

12.4 Power grid
---------------

The power grid has Metal1 rails, Metal5 straps across the SRAMs' Metal4
supply pins and TopMetal1 straps, which are the block's supply pins. TopMetal2
belongs to the chip. Signals route on Metal1 to TopMetal1.

12.5 Antenna protection
-----------------------

Every net of the final GDS must meet the antenna rule of the technology
LEF, the SRAMs' own metal and gates included: the cumulative metal area
connected to a gate stays under 200 times the gate's area on every metal,
and a diffusion (a diode or a driver's drain) protects only the layers
through which it is joined to the gate. The router protects the logic
nets after detailed routing. It sees an SRAM only through its LEF and does
not count the metal inside the SRAM behind an input pin, so the SRAM nets
are protected when the global route step starts, as follows:

- a diode (``sg13g2_antennanp``) is placed beside each SRAM input pin on a
  net driven by a logic cell, just outside the macro's row cut,
- a diode is placed beside each logic cell input that an SRAM output
  drives,
- an input tied to a constant gets no diode, because its own tie cell
  stands beside the pin and joins the net on Metal1.

The diodes are legalized with every other cell held in place. The table
below gives their numbers in run full8.

.. table:: Antenna diodes at the SRAMs, run full8

   ==================================== ================
   Diodes                               Count
   ==================================== ================
   beside SRAM inputs                   656
   beside loads of SRAM read data       528
   SRAM inputs tied, without diode      1,800
   distance to the pin, mean / worst    24.4 / 60.3 um
   ==================================== ================

The strict antenna check (``make antenna-strict``) reads the final GDS
with the kit's antenna rules, changed so that a diffusion counts only from
the metal that joins it. A gate whose cumulative ratio stays at or under
220 stands, as the sign-off tool's notes for this kit allow, and is
listed with its figure; any gate over 220 and any other antenna item
fails the check. On the final GDS of run full8 no gate is over 220 and
three logic gates stand from 200 to 220 (201.2 at most), none of them at
an SRAM. The run's GDS before the ECO stage, with the SRAM diodes taken
out (``make antenna-strict-stripped``), fails at 15 SRAM inputs, up to
330.7.

13 Release 1.1 counter saturation ECO
=====================================

Release 1.1 makes every event counter stop at 0xFFFF_FFFF (section 10). It
is made from the current design, the one that ``make signoff`` builds and
signs off, with the bank priority of section 8 (return latency at most 12
cycles), and not from release 1.0. ``make v11-src`` applies the counter
patch to a copy of the current tree, and ``make v11-release`` makes the ECO
on the final layout that ``make signoff`` has built (variant ``eco``),
called the base layout below. ``make signoff`` does not build release 1.1:
it builds and signs off the current design alone, and release 1.1 leaves
that design's RTL, constraints, flow and closure ECO stage unchanged. The
gates of section 13.2, the margins of section 13.3 and trials v11a to v11p
were worked out on release 1.0's netlist and final database (release1),
whose counter logic comes from the same register unit RTL, and the
figures in sections 13.2 to 13.5 come from there: the ECO has not yet been
run on a base layout.

13.1 RTL
--------

The change is a patch (``eco/counter_saturation.patch``) that make applies
to a copy of the tree under ``build/v11/src``. In ``rse_regs`` each counter
steps on ``step = event_seen & ~(&count)`` instead of its event, in both
halves, and its clear still loads the event. The patch also makes the
reference model's counters stop at 0xFFFF_FFFF, makes the register unit
bench's count model saturate, and adds the saturation unit bench
(section 13.4). The flow's own synthesis of the patched RTL, with the
design's synthesis settings, is the reference netlist of the ECO's
equivalence check.

13.2 Layout change
------------------

The gates are written by hand, from the function of the patched RTL and
the structure of the counters' step logic, for each of the 25 counters as
given below. Here q is the counter's 32 register outputs, e its event
register's output and d the D inputs that the base layout's step logic
computes.

.. table:: Gates of one counter

   ================ ==================== ===== ===================================
   Signal           Function             Cells Cell
   ================ ==================== ===== ===================================
   held             e & (&q)             11    ten sg13g2_and4_2, one sg13g2_and3_2
   bit 0 input      d[0] | held          1     sg13g2_or2_2
   d[0], buffered   d[0]                 1     sg13g2_buf_2
   fix_n, a half    d[0] | ~held         2     sg13g2_nand2b_2
   fix_n, 8 bits    fix_n, buffered      4     sg13g2_buf_2
   bit n input      d[n] | ~fix_n        31    sg13g2_nand2b_1, n = 1 to 31
   ================ ==================== ===== ===================================

A register or event net of the base layout that reads over the slew margin
(section 13.3) with its new load hands that load to a tap buffer
(sg13g2_buf_2) beside its driver, since the base layout's cells keep their
size. On release1's database 4 of the 823 nets needed one (trial v11j).

At 0xFFFF_FFFF with an event and no clear, the step logic wraps every
d to 0, and the gates force each bit back to 1. With a clear in that cycle
d is 1 at bit 0 and 0 elsewhere, which is already release 1.1's value, so
d[0] switches the fix off. In every other case held is 0 and d passes
unchanged. The 25 counters take 1,250 cells and no register.

The step logic ripples from the event and bits 0 to 2 through
all 32 bits, and its latest counter input has 0.53 ns of setup slack at
the slow corner. The gates therefore run beside the ripple, which gains
only the nand2b at its end, chosen for its fall delay (0.13 ns against
0.18 ns for an or2 at the same slew and load). A counter's registers lie
spread over up to 470 by 280 um among those of the other counters, so
its bits are cut into halves, pairs of groups and groups of four, each
cut made across the longer side of the bits' box and then improved by
exchanging bits between its two sides while that brings them closer to
their side's centre. Each gate sits at the centre of the bits it serves,
the and3 at the event register. The fix reaches each eight bits through
their own buffer, which keeps every new net to eight loads or fewer. The fix is driven by nand2b, whose
rising output suits the long wire across half a counter better than the
two series pull-up transistors of a nor2b. The gate that drives
d[0] is small (an xor2_1 in counter 2), so the fix gates take d[0] from a
buffer beside it. A group that holds bit 0, 1 or 2,
the ripple's heads, has its and4 at the lowest of them, so that their
outputs carry little more wire than before.

Two other changes were rejected. Copying the patched synthesis's cones
into the layout would replace most of the counter logic: the flow's
synthesis puts 7,982 cells in the fan-in cones of the 800 counter
registers without the patch and 9,395 with it, of which at least 1,760
are of masters that the unpatched cones lack (``eco/cones.py``), and their names
and structure differ throughout. Gating e itself, at the head of the
step logic, is smaller, 13 cells a counter (325 in all), but that logic
ripples from e through all 32 bits in about 6.3 ns at the slow corner, and
the 32-input AND ahead of it left a setup slack of -0.967 ns on global
routes (trial v11b).

13.3 ECO procedure
------------------

``eco/layout.tcl`` runs on the base layout's final database (variant ``eco``)
and writes variant ``v11``. It finds every object by query: the counter
registers by the names that synthesis gives them (``u_regs.count[32n to
32n+31]``), and each counter's event register as the ``u_regs.event_seen``
register whose output reaches those 32 D pins through logic. Synthesis
merged the event registers of the ``pkts_out`` and ``frames_out`` counters
of each segmenter, so 23 event nets serve the 25 counters. No instance or
net of a repair or of the tree is named.

The new cells start at the centre of the cells they serve and are
legalized with every other cell locked, after all fill is lifted as in
the closure ECO stage. A cell that lands where a signal pin has no Metal2
track free of the held clock wires is moved again, as in that stage, and
so is a new cell with a held clock wire within one Metal2 pitch of a
signal pin's shape, on the pin's tracks or those beside them. After
routing and antenna repair the fill is placed again, as in the closure
ECO stage. The script stops before routing if a path through the new
gates misses setup by less than 0.10 ns or holds by less than 0.017 ns on
its global routes, or if a new net reads more than 0.55 ns of slew there,
45% under the limit. A net of the base layout's cells that reads over that
margin hands its new load to a tap buffer (section 13.2). One still over
it behind its buffer is recorded and left to sign-off's electrical group,
since its driver keeps its size and its new load is only the buffer's
input, and one over the limit itself stops the script. Routing is incremental with every clock wire held,
as in the closure ECO stage, and a round that fails keeps its placed
database and its routed one with the router's report.

13.4 Verification
-----------------

The sign-off bench, coverage and mutants run on the patched copy with the
other checks of release 1.1's sign-off configuration. 2^32 events cannot
be simulated, so saturation is shown by the unit bench
``rse_regs_sat_tb``, which presets a counter by forcing the register vector
of ``rse_regs`` for one cycle. Every one of the 25 counters is stepped from
0xFFFF_FFFD to 0xFFFF_FFFF and held there through single and back-to-back
events, cleared from there (to 0, or to 1 with an event in the clear's
cycle), read while events arrive, left unchanged by a write without
strobes, and carried from 0x0000_FFFF and 0xFFFE_FFFF. The preset reaches
the RTL only, so the netlists are covered for saturation by the
equivalence checks (``equiv`` against the patched synthesis, ``rtl``
against the patched RTL) and not by simulation. The bench must fail on
the tree's unpatched RTL, which wraps, and on a copy of release 1.1 whose lower
half keeps stepping at 0xFFFF_FFFF (``make v11-sat-bad``).

13.5 Targets of the ECO
-----------------------

The ECO's own goals follow from section 13.2 and are set before its run.
Its ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree
and placement against the base layout's final database, as ``make
signoff`` has built it. It excepts nothing: no cell of the base layout is
removed, and the check does not count the fill that the ECO lifts (a
first form that excepted ``FILLER_*`` failed, since an except must match
a change).

.. table:: Goals of the ECO

   ================= ===== ================================================================
   Figure            Bound Derivation
   ================= ===== ================================================================
   cells_added       1,275 50 gates for each of 25 counters, and up to one tap buffer a
                           counter (4 on release1's database)
   cells_removed     0     no cell of the base layout loses its function
   cells_moved       0     every cell of the base layout is locked during legalization
   nets_rerouted     4,060 2,898 nets that the gates touch (800 register outputs, 800
                           old D nets, 23 event nets, 1,250 new nets, up to 25 tap nets)
                           and 40% for nets that the router moves to clear its markers
                           and after the antenna repair: 830 on top of 2,876 (29%) in
                           trial v11p, which missed the first bound of 10% (3,190)
   ================= ===== ================================================================
