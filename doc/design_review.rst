.. ======================================================================
.. design_review.rst  RSE architecture findings and their fixes
.. ======================================================================

=====================
RSE design review
=====================

1 Scope
=======

The architecture was checked before design work began by working concrete
cases through it: traffic patterns, pin and area counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans and the design's own hazards. Only faults that a failing case could
show were kept. Each is listed with its severity, the fix that the
specification now carries, or the reason for none, and the test or run that
covers it. A serious fault makes the block miss a function or a target of
the specification. A minor fault costs margin, area or run time, or leaves an
estimate wrong, while the block still works.

A later change to the architecture is reviewed in the same way, and its
findings are kept in a section of their own.

Section numbers in the Fix columns are those of the specification. The
tests and runs named in the last column are listed below.

.. table:: Checks named in the findings

   ==================== ==================================== ===================================================================
   Check                Where it runs                        What it covers
   ==================== ==================================== ===================================================================
   ``workload`` run     testbench, ``+test=workload``        both inputs at full rate, ingress figures, activity for power
   ``latency`` run      testbench, ``+test=latency``         worst return latency of a one-cell packet
   ``resets`` run       testbench, ``+test=resets``          each reset alone and together, in traffic and at its minimum length
   ``lanes`` run        testbench, ``+test=lanes``           ppm offsets and lane skew over 50,000 cycles
   ``errors`` run       testbench, ``+test=errors``          CRC errors, duplicates, gaps, bad frames, fill
   ``exhaustion`` run   testbench, ``+test=exhaustion``      pool, quota and allocation drops, short packets
   ``burst`` run        testbench, ``+test=burst``           full-rate bursts from an empty pool, every packet delivered
   frame model          ``make model``                       sequence check and reassembly rules
   buffer manager model ``make model``                       buffer manager pipeline with the link SRAM's latency and bypass
   sign-off             ``make signoff``                     setup, hold and port register skew in both modes and corners
   clock report         ``make clock-report``, in            core skew and insertion, cfg_clk offset, lane trees, on
                        ``make signoff``                     sign-off's extraction at every corner
   floorplan check      ``make floorplan-check``, in CI at   floorplan, pin and scan targets, and the lane fence item (no cell
                        global placement and in              of a lane's rx_clk side outside its fence)
                        ``make signoff``
   run trialB           flow through global routing,         closed-up lane strip: slack and electrical figures, worst read
                        record ``runs/strip.rst``            select path of each lane
   ``fwd7`` run         testbench, ``+test=fwd7``            7-byte forward packets at full rate, drops against missing packets
   clock estimate       ``make clock-estimate``              tap and SRAM clock arrivals on extraction against the estimate
                                                             that the tree step balances on
   trials D to G        flow on copies of run full4, record  placement, tree and global route of the third closure round
                        ``runs/full5.rst``
   trials eco4, eco5    ``make eco`` on copies of run full4  ECO stage without and with fixed clock wires
   run full5            ``make signoff`` in a clean clone,   every stage, sign-off, own checks and views, then the ECO round
                        record ``runs/full5.rst``
   trials eco6 to eco8  ``make eco`` on copies of run full5, ECO round kept for reading, then with the clock-track move, then
                        record ``runs/full6.rst``            with the slew margin on changed nets
   ECO probes           ``make eco-probe``,                  each router marker's neighbourhood in a kept round; the clock-track
                        ``make eco-track-check``             search on a kept repaired database
   trial H              tree and global route on a copy of   scaled layer capacitance, setup margin after global routing, no
                        run full5, record ``runs/full6.rst`` buffer removal there, SRAM hold margin
   run full6            ``make signoff`` in a clean clone,   every stage with the ECO stage inside, sign-off, own checks, views
                        record ``runs/full6.rst``
   strict antenna check ``make antenna-strict``, in          the antenna rule on the final GDS, SRAMs' own metal and gates
                        ``make signoff``                     included, a diffusion counted from the metal that joins it
   run full8            ``make signoff`` in a clean clone,   every stage with the SRAM diodes, sign-off, own checks, views
                        record ``runs/full8.rst``
   ==================== ==================================== ===================================================================

2 Findings on the architecture plan
===================================

The faults below were found in the first architecture plan. Every fix is in
the specification.

.. table:: Findings on the architecture plan

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | R1   | Lanes at +200 ppm with six words of      | serious  | Every IDLE and SKIP word is removed on   | ``lanes`` run: 50,000 cycles   |
   |      | skew. A lane buffer that drops SKIP by   |          | write by its code alone. The deskew pops | at mixed +200 and -200 ppm, up |
   |      | its fill level drops a word that another |          | a column only when every lane holds a    | to 8 words of skew, no         |
   |      | lane keeps, and the deskew pairs         |          | word and realigns when control columns   | overflow or underflow.         |
   |      | adjacent columns until the next ALIGN,   |          | disagree (3.2, 3.3).                     |                                |
   |      | so every frame for up to 256 columns     |          |                                          |                                |
   |      | fails its CRC.                           |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R2   | A packet spans frames 10 to 12 of one    | serious  | A frame works on a copy of one context,  | ``errors`` run (failed middle  |
   |      | channel, and frame 11 fails its CRC      |          | written back only when the frame is      | frame, corrupted VC) against   |
   |      | after its bytes joined the packet, or    |          | accepted. Otherwise its cells and        | the reference model. Frame     |
   |      | arrives with a corrupted VC. Frame 12    |          | charges are returned (5, 6.1).           | model.                         |
   |      | completes a corrupt packet or parses     |          |                                          |                                |
   |      | data as a header.                        |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R3   | 32-byte packets at full rate on both     | serious  | Each link entry is written once. The     | ``workload`` and ``burst``     |
   |      | inputs while the backbone drains a       |          | last cell's entry is written when the    | runs. Buffer manager model.    |
   |      | backlog. Chain writes, frees and a       |          | next packet joins the queue, which holds |                                |
   |      | separate write to link each packet       |          | its byte count until then. The need is 6 |                                |
   |      | behind its queue's tail need 9 link      |          | in 8 (7.2, 11.1).                        |                                |
   |      | writes in 8 cycles on one port.          |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R4   | With one cell X on the free list, a pop  | serious  | A link read takes the value of any link  | Buffer manager model (free     |
   |      | reads link[X] as a free writes it, and   |          | write in flight to its address. No       | during pop, enqueue during     |
   |      | the macro returns a stale value. A       |          | address is read and written in one       | dequeue). ``exhaustion`` run,  |
   |      | queued cell is handed out twice and the  |          | cycle, and the last free-list cell is    | pool drained to its last       |
   |      | freed chain is lost. A dequeue races an  |          | never popped (7.1, 7.2).                 | cells.                         |
   |      | enqueue on a queue's last cell alike.    |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R5   | The count left out the reservation       | serious  | The header has no length and leaves once | ``latency`` run, forward       |
   |      | cycle, the commit, the header word and   |          | the queue is chosen. The commit hands    | direction at full load,        |
   |      | repeated bank waits. Back-to-back        |          | the head cell to the segmenter in the    | lengths chosen to collide at   |
   |      | 65-byte lane packets hit bank 0 on       |          | same cycle, banks rotate, and a backbone | the banks. Limit 12 cycles.    |
   |      | successive cycles, and a lowest-priority |          | reader that lost a cycle wins the next,  |                                |
   |      | reader shows the first word at cycle 13. |          | so the count meets the limit (11.3).     |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R6   | 16-byte packets at full rate on both     | serious  | Admission needs a cell in hand, or the   | ``exhaustion`` run: 16-byte    |
   |      | inputs need 0.75 cells a cycle against   |          | packet is dropped whole and counted. The | packets at full rate on both   |
   |      | 0.5 supplied. A packet is admitted with  |          | lanes are never stalled. Word k of cell  | inputs, each delivered or      |
   |      | no cell, or the lanes stall and          |          | c is in bank (c + k) mod 8 (6.3, 8).     | counted, no overflow.          |
   |      | overflow. With every word 0 in bank 0,   |          |                                          |                                |
   |      | that bank needs 1.25 accesses a cycle.   |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R7   | A repeated trunk from the east pin takes | serious  | An unloaded trunk to the middle of the   | Clock report      on the       |
   |      | 0.9 to 1.6 ns across 3.3 mm at the slow  |          | center band feeds matched east and west  | routed design at every corner. |
   |      | corner, against 0.6 ns of skew. Padding  |          | branches on wide Metal5. Insertion is    | Port register skew in          |
   |      | the eastern taps raises insertion to 1.7 |          | 0.5 + 0.5 + 1.0 = 2.0 ns against 2.7 ns  | sign-off.                      |
   |      | to 2.6 ns before derating.               |          | (11.4).                                  |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R8   | A free cfg_clk tree of about 0.4 ns      | minor    | A root delay matches cfg_clk's insertion | Clock report     , which       |
   |      | against 2.0 ns for core_clk needs about  |          | to core_clk's within 0.3 ns (11.4).      | reports the offset. Setup and  |
   |      | 1.8 ns of hold padding on every          |          |                                          | hold sign-off.                 |
   |      | cfg-to-core bit, and core-to-cfg setup   |          |                                          |                                |
   |      | loses as much.                           |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R9   | SRAM address and data inputs need 0.9 to | minor    | Each macro is clocked about 0.4 ns       | Hold at both corners in        |
   |      | 1.0 ns of hold at the slow corner, and a |          | before its registers, and about 1,000    | sign-off. Cell count at each   |
   |      | register beside the pin gives 0.24 to    |          | hold cells are counted (11.2).           | stage in the run table.        |
   |      | 0.34 ns. The cell estimate left out the  |          |                                          |                                |
   |      | padding on about 700 inputs.             |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R10  | With its address registered, the         | minor    | The link SRAM's registered read data     | Slow-corner setup of that path |
   |      | free-list loop takes 3 cycles a pop,     |          | drives its read address directly, the    | in sign-off. ``workload`` and  |
   |      | 2.67 pops in 8 cycles against 3 needed,  |          | one SRAM input with no register at the   | ``burst`` runs.                |
   |      | and the prefetch runs dry after about 96 |          | macro, so a pop takes 2 cycles (7.1).    |                                |
   |      | cycles.                                  |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+

3 Further cases against the statement of work
=============================================

Reading the plan against the statement of work gave the five further cases
below. The specification settles each of them.

.. table:: Further cases

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | S1   | An admitted long packet needs a cell     | serious  | A six-cell prefetch gives a first cell   | ``exhaustion`` and ``burst``   |
   |      | every 64 bytes. Short packets drain the  |          | only while three are held, so two stay   | runs.                          |
   |      | prefetch, and the long packet finds no   |          | for next cells. Every admitted packet    |                                |
   |      | cell for its next 64 bytes, which can be |          | reserves its remaining cells in the pool |                                |
   |      | neither written nor dropped whole.       |          | (6.3, 7.1).                              |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | S2   | At full forward load the return writer   | serious  | The return writer ranks above the        | ``latency`` run.               |
   |      | can lose its bank to the forward writer  |          | forward writer at every bank, and a      |                                |
   |      | word after word. Each wait delays the    |          | return write held for a lost backbone    |                                |
   |      | packet's commit, and the return path     |          | reader wins the next cycle (8).          |                                |
   |      | exceeds 12 cycles.                       |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | S3   | Frames are whole interface words but     | serious  | 0xFF fills up to the CRC. An extractor   | ``errors`` and ``workload``    |
   |      | packets end on any byte. With no fill    |          | takes 0xFF at a packet start as fill,    | runs.                          |
   |      | rule a frame cannot end after an         |          | and the FHP may point to fill (4, 6.2).  |                                |
   |      | arbitrary byte, and spare bytes before   |          |                                          |                                |
   |      | the CRC are parsed as a header.          |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | S4   | An asynchronous core_rst_n or cfg_rst_n  | serious  | Both resets are synchronized at          | ``resets`` run. Setup and hold |
   |      | changes registers at any moment, and     |          | assertion and release, so every change   | sign-off, and the reset        |
   |      | flip-flops of the other domain that      |          | is on a clock edge and timed (2.2).      | crossing check for the paths   |
   |      | sample them on the timed paths between   |          |                                          | through clear and set pins.    |
   |      | the clocks can be upset.                 |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | S5   | The ingress figures count words taken    | serious  | Fixed in the tests. The ``burst`` run    | ``burst`` run.                 |
   |      | in, and the lanes never stall, so a      |          | sends full-rate bursts both ways from an |                                |
   |      | too-slow allocator drops packets in      |          | empty pool, within pool and quotas, and  |                                |
   |      | drop_alloc and still passes the          |          | fails unless every packet comes out.     |                                |
   |      | throughput limit.                        |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+

4 Findings on the lane strip change
===================================

The lane strip was changed after run full3. In that run each lane's fence
held only its registers and clock gates, and the four lane groups were
spread along the south edge under the south row of banks. The changed
plan closes the groups up in a street between two pairs of south banks and
fences the whole rx_clk side of each lane. Reading the changed plan against
the statement of work gave the three faults below. Each fix is part of the
changed plan, and a section number shows where the specification states
it. The review of the changed specification follows in the next section.

.. table:: Findings on the lane strip change

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | R11  | Four fences of run full3's size (640 um  | serious  | Each fence is one lane pitch wide (179.5 | Floorplan check, lane fence    |
   |      | by 160 um) at a pitch of 640 um cover    |          | um at a 180 um pitch) and as tall as its | item. Global-route figures of  |
   |      | 2,560 um against a street of about 750   |          | group needs at a density of 0.5. All     | run trialB.                    |
   |      | um, so lanes 0 and 3 lie wholly under    |          | four stand in the 759.7 um street, with  |                                |
   |      | banks 5 and 6. With the south row 200 um |          | each lane's core_clk side above its      |                                |
   |      | up, a 160 um fence leaves 40 um below    |          | fence and the deskew above those. The    |                                |
   |      | the row, about 30 um after the halo, too |          | center band is 758.9 um high (12, 12.2). |                                |
   |      | little for a lane's read multiplexer,    |          |                                          |                                |
   |      | read pointer, read word and core_clk     |          |                                          |                                |
   |      | subtree. The plan also gave the center   |          |                                          |                                |
   |      | band as 580 um where the rows leave      |          |                                          |                                |
   |      | about 760 um.                            |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R12  | In run full3, ``u_laneN.read_binary`` to | serious  | The read multiplexer is placed above its | Worst read select path of each |
   |      | ``u_laneN.rd_word`` missed setup by      |          | fence's north edge with the rest of the  | lane at global route of run    |
   |      | 1.155 ns through five buf_1 stages. Bit  |          | lane's core_clk side (12.2). If the      | trialB and at sign-off, listed |
   |      | 0 of the select drives about 288         |          | select still fails at global route, the  | in the run records.            |
   |      | multiplexer inputs (18 bits by 16)       |          | read pointer is replicated so that each  |                                |
   |      | spread along the fence edge, and fencing |          | copy drives one slice of the word, with  |                                |
   |      | only the rx_clk side leaves that net as  |          | no select net over about 100 loads or    |                                |
   |      | long as before.                          |          | 200 um. That is an RTL change, and the   |                                |
   |      |                                          |          | run full3 path report is its reason.     |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R13  | The plan gave a core insertion of 0.5 +  | serious  | The budget is stated as measured (11.4). | Clock report on sign-off's     |
   |      | 0.5 + 1.0 = 2.0 ns, while run full3      |          | The tree takes fewer and stronger        | extraction at every corner,    |
   |      | measured 1.69 ns in seven buf_16 trunk   |          | stages, with taps about every 250 um so  | against 2.7 ns of insertion    |
   |      | and branch stages and about 1.1 ns in    |          | that a local tree keeps two or three     | and 0.6 ns of skew.            |
   |      | the local trees, 2.786 ns at the slow    |          | levels, and a spur from the trunk's end  |                                |
   |      | corner. Lane read sides under or beside  |          | runs down the street to the lanes'       |                                |
   |      | the south row also sit far from any      |          | core_clk sides and the deskew.           |                                |
   |      | branch tap, which lengthens their local  |          |                                          |                                |
   |      | trees.                                   |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+

The closed-up strip of R11 was placed and globally routed in the lane strip
trials. Trial B failed to legalize, B2 was stopped before global routing,
and C2, with R14 and R16 fixed, overflowed by 26,889 in the street after
three rounds of global routing, where trial A, the spread strip with the
same fence rework, routed without overflow. The spread strip is therefore
built, and R11's fix is not adopted. R12 and R13 apply to either layout.

5 Findings on the changed specification
=======================================

The changed specification (lane strip and core clock tree) was read against
the statement of work alone in one further round, which found one serious
and four minor faults. Each is listed below with its fix and the run that
covers it. The runs are described in the run record of the lane strip
trials.

.. table:: Findings on the changed specification

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | R14  | With the read multiplexer on the core    | serious  | The read multiplexer (the gates in the   | Global-route overflow of       |
   |      | side above an exclusive fence 179.5 um   |          | fan-in of the read word, up to the first | trials B2 and C2, and the      |
   |      | wide, all 576 storage bits of a lane and |          | register) joins its lane's group, so     | floorplan check's fence item.  |
   |      | about 20 control nets must leave through |          | that only the read word, the select and  | Trial B, with the multiplexer  |
   |      | its north edge, about 84% of the         |          | the pointers cross the edge. Cells left  | free, failed to legalize 11 of |
   |      | vertical tracks of the 720 um street     |          | outside every group are moved out of the | its gates that placement had   |
   |      | edge.                                    |          | fences before each legalization (12.2).  | left inside the fences.        |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R15  | Tap rows land on the link SRAM (column 2 | minor    | The tree script moves a tap that falls   | Placement check after the      |
   |      | lies inside it) and the street's lower   |          | on a macro or a fence to the nearer edge | tree in every trial, and the   |
   |      | taps 13 um inside the lane fences, so    |          | of its keep-out before the tree is       | clock report's skew.           |
   |      | legalization moves them.                 |          | built (11.4).                            |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R16  | With the lanes in the street, the 200 um | minor    | The south row is placed flush with the   | Trials B2 (south row 200 um up)|
   |      | under each south pair holds no assigned  |          | south core edge, and the clock's spine   | and C2 (flush) compared at     |
   |      | logic (0.64 mm2, 16% of the rows), and   |          | and tap rows follow the taller band      | global route.                  |
   |      | registers there hang on taps 400 um      |          | (11.4, 12).                              |                                |
   |      | away across a macro.                     |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R17  | core_clk and cfg_clk enter at separate   | minor    | The claim is dropped: the hold repair    | Sign-off hold at the slow and  |
   |      | pins, so derates apply to their whole    |          | pads the short cfg_clk and core_clk      | fast corners.                  |
   |      | insertion. At 1.5 and 1.8 ns a direct    |          | register pairs (11.4).                   |                                |
   |      | register pair misses hold by about       |          |                                          |                                |
   |      | 0.07 ns unpadded.                        |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R18  | The insertion estimate of 1.5 ns leaves  | minor    | The budget is restated at about 1.85 ns  | The clock report of each       |
   |      | out the trunk's wire and the outer       |          | (11.4).                                  | trial and of the sign-off run. |
   |      | segments' lead, about 0.35 ns.           |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+

R14 and R16 concern the closed-up strip only and were tested in trial C2.
With the spread strip built, the read multiplexer stays free and the south
row keeps its 200 um, under which the lane fences stand.

6 Findings on run full4
=======================

Run full4 passed every sign-off group but slack and the electrical rules,
and the clock report missed one SRAM advance. Reading its reports, and
one forward probe of the testbench, gave the faults below. Each is listed
with its cause, the fix and the run or test that covers it. The runs are
described in the run record of run full5.

.. table:: Findings on run full4

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | R19  | A probe of 7-byte forward packets at     | minor    | The bench was wrong, not the design or   | ``fwd7`` run (in CI), which    |
   |      | full rate made the bench count more      |          | the model. A second header completing in | failed 2,443 against 2,019     |
   |      | drops than missing packets. In the       |          | one 64-bit word is dropped and counted   | before the fix and passes with |
   |      | ``fwd7`` run it read 2,443 drops against |          | in ``drop_alloc`` (6.3), and the design  | it, and fails again with the   |
   |      | 2,019 missing. The 424 extra are the     |          | and the model drop the same 424 headers  | model's count set one short.   |
   |      | second headers that complete in one      |          | in the same frames and words, but such a |                                |
   |      | word behind a 7-byte packet.             |          | packet never enters the expected list.   |                                |
   |      |                                          |          | The rule now adds the model's own drops  |                                |
   |      |                                          |          | to the missing packets. No RTL change.   |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R20  | The 45 failing setup endpoints (worst    | serious  | Two ways to keep the repeaters strong    | Worst setup paths at global    |
   |      | -0.202 ns) ran through chains of buf_1   |          | were tried on full4's floorplan and      | route of trial F and run full5 |
   |      | repeaters at 0.5 to 0.6 ns slew, each    |          | dropped: gain buffering ahead of         | and at sign-off of run full5,  |
   |      | driving seven loads and the next. The    |          | placement (trial D, -1.38 ns on          | listed in its run record.      |
   |      | placer's own repair built them: it found |          | placement estimates against full4's      |                                |
   |      | 2,081 fanout violations and inserted     |          | -0.15 ns) and buf_1, buf_2 and the delay |                                |
   |      | 14,179 buffers in 3,110 nets with the    |          | gates held back in the placer's repair   |                                |
   |      | weakest buffer. The one repair after     |          | (trial E, -0.74 ns). The chains are left |                                |
   |      | global routing left -0.038 ns, and its   |          | to the repairs, and up to two further    |                                |
   |      | legalization and rerouting took it to    |          | repair passes after global routing work  |                                |
   |      | -0.36 ns.                                |          | on the rerouted nets.                    |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R21  | ``u_ret_extractor.s3_y_bytes[1]`` to     | serious  | The estimate could not be brought        | Hold at every corner of run    |
   |      | ``cur[11]`` held +0.15 ns at global      |          | closer: a higher clock wire resistance   | full5 after its ECO round, and |
   |      | route and -0.089 ns at the fast corner   |          | made it worse (deviation 0.19 to 0.44 ns | ``make clock-estimate`` on its |
   |      | after extraction. The data part is the   |          | for 1.0 to 2.2 ohm/um), the global-route | database.                      |
   |      | same (0.19 ns). The loss is in the clock |          | estimate deviated by 0.24 ns, and a      |                                |
   |      | part: across the 64 taps, extraction     |          | 0.30 ns hold margin took 15,784 delay    |                                |
   |      | minus the tree's estimate has a          |          | gates and overflowed global routing      |                                |
   |      | deviation of 0.104 ns and reaches        |          | (trial F). The ECO stage repairs what is |                                |
   |      | 0.235 ns, and here the launch tap came   |          | left on sign-off's extraction, with the  |                                |
   |      | 0.15 ns early and the capture tap        |          | clock wires fixed so that its routing    |                                |
   |      | 0.19 ns late.                            |          | cannot move the spines (trial eco5), and |                                |
   |      |                                          |          | is a stage of ``make signoff``.          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R22  | Each SRAM row hung on one buf_16 star    | serious  | Each SRAM buffer is driven from the      | Clock report at every corner   |
   |      | net from the east pin, up to 3.5 mm      |          | spine segment of its row and column, so  | and the slew item of run       |
   |      | long: its far ends missed the slew limit |          | the macro shares the trunk and spine     | full5.                         |
   |      | (1.49 ns), and its delay on estimates    |          | wire with its registers' taps and no     |                                |
   |      | was 0.107 ns above the extracted one at  |          | SRAM clock net runs beyond a segment     |                                |
   |      | every SRAM, 0.15 ns at bank 4, which     |          | (11.4).                                  |                                |
   |      | came 0.640 ns ahead of its registers.    |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R23  | ``scan_out[0]``, ``[8]`` and ``[9]``     | minor    | Each chain ends in a buffer beside its   | Slew item of run full5 and the |
   |      | missed the slew limit by up to 0.787 ns: |          | last flip-flop and a second one beside   | scan shift check on its        |
   |      | the buffer beside each chain's last      |          | its pin, and the run between them is an  | database.                      |
   |      | flip-flop drove a run of up to 3.5 mm to |          | inner net that the repair after          |                                |
   |      | the port, which the repairs left alone.  |          | placement splits (2.3).                  |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R24  | Run full4 was cloned where the locked    | minor    | The final run is cloned where the lock   | ``lock`` group of run full5.   |
   |      | limits are not found, so its ``lock``    |          | group finds the locked files.            |                                |
   |      | group stood N/A.                         |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R25  | Run full4 routed at 14 threads after     | minor    | One thread count (12) is set in the flow | Log headers of run full5.      |
   |      | placing at 10, so it cannot be repeated  |          | configuration for every stage, and the   |                                |
   |      | exactly.                                 |          | ECO stage reads it from there.           |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+

7 Findings on run full5
=======================

Run full5 passed every sign-off group but slack and the electrical rules,
and the ECO stage could not route its round on it. Reading its reports
and the ECO round's kept database gave the faults below. The trials and
the run that cover them are described in the run record of run full6.

.. table:: Findings on run full5

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | R26  | The ECO round on full5's copy left two   | serious  | A cell that legalization puts where a    | Trial eco6 (the shorts and the |
   |      | Metal2 shorts at (3310.0, 890.3) um      |          | signal pin has no Metal2 track free of   | kept database), the track      |
   |      | between ``net64326`` and the held leaf   |          | held clock wires is moved again under a  | check on it (finds that cell,  |
   |      | net ``clknet_5_9__leaf_``                |          | placement blockage, before any of its    | and fails on the fixed round's |
   |      | ``clock_tap_north_`` ``lower_3400_out``; |          | nets is routed. Changed nets are kept    | database when told to find     |
   |      | routed anew, the clock net stayed        |          | 45% under the slew limit on their global | one), trials eco7 and eco8 on  |
   |      | unrouted. The kept database shows a new  |          | routes, as in the flow's repair after    | full5's copy, and the ECO      |
   |      | buf_1 (``fanout64326``) in a 2.4 um gap  |          | global routing: without it the next      | round of run full6.            |
   |      | beside a locked flip-flop, under that    |          | round routed clean but left 9 slew pins  |                                |
   |      | net's Metal2 wire: its input pin is      |          | at 1.022 to 1.026 ns on one buf_1 net    |                                |
   |      | crossed by one Metal2 track, the clock   |          | that the design repair had aimed at the  |                                |
   |      | wire's, so its only access point shorted |          | limit itself.                            |                                |
   |      | it.                                      |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R27  | ``u_crossbar.bb_valid`` to bank 0's      | serious  | The estimates after global routing scale | Trial H and func setup at slow |
   |      | ``wdata_q[59]`` read 0.000 ns on the     |          | each corner's layer capacitance as       | in run full6, with the         |
   |      | global route and -0.146 ns extracted (7  |          | sign-off scales its extraction (x1.12    | crossbar's worst paths in its  |
   |      | endpoints). The flow timed the slow      |          | slow, x0.88 fast), and the repair after  | record.                        |
   |      | corner with typical wire capacitance,    |          | global routing aims 0.15 ns over the     |                                |
   |      | while sign-off's slow extraction is its  |          | setup limit, the error measured on this  |                                |
   |      | typical one x1.12; the path's long buf_2 |          | path. A registered copy of ``bb_valid``  |                                |
   |      | repeater nets (138 to 146 fF) carry most |          | for each bank was not made: its own net  |                                |
   |      | of the difference, and the launch tap    |          | is the first of four long nets on the    |                                |
   |      | arrives 0.148 ns after the capture tap.  |          | path, and the other three carry the      |                                |
   |      |                                          |          | grant logic's inner signals across the   |                                |
   |      |                                          |          | crossbar, which a copy does not shorten. |                                |
   |      |                                          |          | The RTL stays as frozen.                 |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R28  | Bank 7's ``wdata_q[51]`` to its macro's  | serious  | The repairs after the tree and after     | Hold at every corner in both   |
   |      | ``A_DIN[51]`` held +0.150 ns at global   |          | global routing see the SRAM clock pins   | modes in run full6.            |
   |      | route and -0.052 ns at the fast corner   |          | with 0.20 ns more hold uncertainty, the  |                                |
   |      | after extraction (11 endpoints). The     |          | error measured here; the constraints are |                                |
   |      | register sits 900 um (Manhattan) from    |          | not changed. Clocking each bank's        |                                |
   |      | its macro pin, on a north tap, while the |          | registers from their macro's branch was  |                                |
   |      | macro's clock comes from a south spine,  |          | not done: the registers lie 40 to 1,500  |                                |
   |      | and the fast estimate took typical wire  |          | um from their macros (full5), so that    |                                |
   |      | capacitance where sign-off takes x0.88.  |          | branch would have to reach them.         |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | R29  | nand3_1 ``_253376_`` read 1.0004 ns of   | minor    | The setup repair after global routing    | Electrical group of run full6. |
   |      | slew at the slow corner. The setup       |          | removes no buffer.                       |                                |
   |      | repair after global routing had removed  |          |                                          |                                |
   |      | the buf_1 that placement put after it,   |          |                                          |                                |
   |      | so it drove 421 um of wire to its one    |          |                                          |                                |
   |      | load, and no design repair followed.     |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+


8 Findings on release 1.0
=========================

Release 1.0 (run full6) was reviewed while the counter saturation ECO of
release 1.1 was worked out on its netlist and layout; release 1.1 is now
made on the current design's layout (specification, section 13). The
findings are below;
H5 was found while the four-state bench was first run on a netlist for
release 1.1.
The ECO and the runs that cover them are described in the specification,
section 13, and in the run records of release 1.1.

.. table:: Findings on release 1.0

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | H1   | ``make clock-estimate``, run as the      | minor    | The target sets ``CORNERS`` empty and    | ``make clock-estimate`` run    |
   |      | README gives it in a shell with only the |          | the two scale factors from the flow's    | once in a new shell with only  |
   |      | README's setup, stops: the flow's layer  |          | settings itself; the single-corner       | the README's setup on the      |
   |      | file now scales each corner and reads    |          | session keeps the typical layer values,  | release database of the clean  |
   |      | ``CORNERS`` and both scale factors from  |          | as in every earlier estimate. It changes | rebuild of release 1.0         |
   |      | the environment.                         |          | no database.                             | (run rb10).                    |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | H2   | Release 1.0 holds no spare cells, so no  | minor    | None in release 1.1, which places its    | Release note of 1.1 (known     |
   |      | metal-only change can be made on its     |          | gates on free sites. Spare cells belong  | limits).                       |
   |      | database, and the saturation ECO has to  |          | in a later base build.                   |                                |
   |      | place cells.                             |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | H3   | Release 1.0's thinnest hold slack is     | record   | The ECO's script stops before routing    | The five worst hold paths at   |
   |      | +0.017 ns at the fast corner on the scan |          | when a path through its gates holds by   | fast in the record of release  |
   |      | path ``u_buffer_manager.charge[47]`` to  |          | less than that on its global routes, and | 1.1 (``make v11-paths``).      |
   |      | ``charge[46]/SCD``, inside the 0.05 ns   |          | release 1.1's five worst hold paths at   |                                |
   |      | uncertainty and the 5% derates.          |          | fast are reported from sign-off's        |                                |
   |      |                                          |          | extraction.                              |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | H4   | A clean ``make signoff`` of the release  | serious  | The ECO finds every object by name       | The clean run of release 1.1,  |
   |      | commit on another machine of the same    |          | pattern of the registers, which keep     | the ECO's script run on run    |
   |      | kind passed, but its tree step inserted  |          | their names, and by structure: no        | full5's database as well, and  |
   |      | 1,965 hold buffers where full6 inserted  |          | instance or net of a repair is named.    | the rebuild rb10 on this       |
   |      | 1,966, and every later figure parted     |          | Its ``[frozen]`` start is the database   | machine.                       |
   |      | within the ``record`` check's tolerance. |          | that the same ``make signoff`` has just  |                                |
   |      | An ECO script or ``[frozen]`` start that |          | rebuilt, and the documents say that a    |                                |
   |      | names objects of full6's database fails  |          | rebuild repeats the verdict and stays    |                                |
   |      | on such a rebuild.                       |          | within ``record``, not figure for        |                                |
   |      |                                          |          | figure.                                  |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | H5   | The four-state bench run on release      | minor    | None in release 1.1: the chains are      | ``make fourstate-netlist`` on  |
   |      | 1.0's final netlist instead of its RTL   |          | stitched by release 1.0's flow, which    | release 1.0's final netlist,   |
   |      | (``make fourstate-netlist``) reports     |          | the ECO leaves as it is. A later base    | failing (a listed miss), and   |
   |      | ``scan_out`` unknown after reset. The    |          | build ends every chain on a register     | on 1.1's once built. The own   |
   |      | RTL ties ``scan_out`` to 0, while in the |          | that reset clears, or gates ``scan_out`` | four-state check stays on the  |
   |      | netlist each bit carries the last        |          | with ``scan_en``.                        | RTL, as in release 1.0.        |
   |      | register of its chain, and some chains   |          |                                          |                                |
   |      | end on registers without reset.          |          |                                          |                                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+


9 Findings on run full7
=======================

The final GDS of the design after run full7 (a clean build of commit
09ee3de) was read with a strict copy of the kit's antenna deck, which
counts a diffusion only from the metal that joins it and reads the SRAMs'
own metal and gates. It gave the fault below, which sign-off's antenna
group does not show.

.. table:: Findings on run full7

   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
   | Ref  | Failing case                             | Severity | Fix                                      | Covered by                     |
   +======+==========================================+==========+==========================================+================================+
   | R30  | Five SRAM address nets broke the antenna | serious  | Before global routing, a diode is placed | ``make antenna-strict``, in    |
   |      | rule: ``A_ADDR[5]`` of banks 2, 0 and 5  |          | beside each SRAM input on a net that a   | ``make final-signoff``: on the |
   |      | (250 and 238 on Metal4, 221 on Metal3),  |          | logic cell drives and beside each logic  | final GDS of run full8 no gate |
   |      | ``A_ADDR[4]`` of bank 0 (233 on Metal4)  |          | input that an SRAM output drives         | over 220 and no SRAM gate over |
   |      | and ``A_ADDR[0]`` of bank 4 (231 on      |          | (specification, section 12.5). The       | 200 (``runs/full8.rst``,       |
   |      | Metal3), against 200. check_antennas     |          | strict antenna check reads the final     | section 5). ``make             |
   |      | sees an SRAM only through its LEF, not   |          | GDS in ``make signoff``, and fails on a  | antenna-strict-stripped``      |
   |      | the metal inside it behind an input pin, |          | gate over 220.                           | fails there at 15 SRAM inputs. |
   |      | and the kit's deck counts a driver that  |          |                                          | ``make antenna-strict-bad``,   |
   |      | only a higher metal joins.               |          |                                          | in CI.                         |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------------+
