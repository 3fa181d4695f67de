.. ======================================================================
.. integration.rst  placing the RSE in the chip
.. ======================================================================

=======================
RSE integration notes
=======================

1 Block
=======

The RSE is delivered as one flat hard block, ``rse``, in IHP SG13G2, with
nine SRAMs and about 114,000 placed standard cells, running from a 120 MHz
core clock. The block is long and narrow. The SerDes PHY is placed along its
south edge and the backbone transmitter along its north edge. The radio
baseband meets it at the west end, and its registers, clocks, resets and
test ports are at the east end. Its supply pins are TopMetal1 straps, and
TopMetal2 over the block is left to the chip.

Where these notes say that the chip must do something, the block's timing
and function rest on it. Section 11 collects these assumptions.

Figures marked release1 come from the database and records of release
1.0's release run, release1, which is run full6: ``make signoff`` of
commit 5b2c725 in a clean clone, signed off (SIGNOFF PASS). The others are
fixed by the specification, the constraints or the floorplan scripts, and
were read back from release1's abstract where this says so.

1.1 Outline
-----------

The outline is given below. The core is sized at 53% starting utilization
for the frozen RTL, macros included, at a ratio of about 3:1.

.. table:: Outline

   ========================= ==============================================
   Item                      Value
   ========================= ==============================================
   die                       4037.76 um x 1364.58 um, origin at the
                             south-west corner
   core                      4017.6 um x 1341.9 um, from (10.08, 11.34) um
   layers used               Metal1 to TopMetal1
   placed standard cells     121,334, of which 84,407 logic (release1)
   SRAMs                     8 x RM_IHPSG13_1P_512x64_c2_bm_bist,
                             1 x RM_IHPSG13_2P_512x16_c2_bm_bist
   ========================= ==============================================

The eight bank SRAMs stand in two rows of four, the north row flush with
the north core edge and the south row about 200 um above the south edge,
with the lane buffers in the strip below it. The link SRAM is at the west
center.

2 Pins
======

2.1 Edges
---------

Every signal pin is a 0.2 um by 0.72 um rectangle at the die edge, on the
layer given below. Positions are the pin centers, measured along the edge from
the die's south-west corner, as the floorplan script places them.

.. table:: Pins by edge

   ====== ======= ======= ================= ========================================
   Edge   Layer   Pitch   Span (um)         Interfaces, in order along the edge
   ====== ======= ======= ================= ========================================
   south  Metal2  4.8 um  468.96 to 3568.80 lanes 0 to 3 with rx_clk0 to rx_clk3
   north  Metal2  4.8 um  219.36 to 560.16  backbone output
   west   Metal3  4.2 um  637.56 to 927.36  radio forward output, radio return input
   east   Metal3  4.2 um  261.66 to 900.06  test, resets, clocks, AXI4-Lite
   ====== ======= ======= ================= ========================================

2.2 Lane pins
-------------

The lane pins face the PHY along the south edge and follow the PHY's pin
order. The four lane groups follow each other from west to east, lane 0
first, and every group holds the 19 pins below, listed from west to east at
a pitch of 4.8 um.

.. table:: Pins of lane N, west to east

   ========= ==========================================
   Position  Pin
   ========= ==========================================
   1 to 8    ``laneN_data[15]`` to ``laneN_data[8]``
   9         ``laneN_k[1]``
   10        ``rx_clkN``
   11        ``laneN_k[0]``
   12 to 19  ``laneN_data[7]`` to ``laneN_data[0]``
   ========= ==========================================

Each group is centered on its quarter of the south edge, as shown below.

.. table:: Lane groups on the south edge

   ====== =================== ==============
   Lane   Group span (um)     rx_clkN (um)
   ====== =================== ==============
   0      468.96 to 555.36    512.16
   1      1473.60 to 1560.00  1516.80
   2      2477.76 to 2564.16  2520.96
   3      3482.40 to 3568.80  3525.60
   ====== =================== ==============

Byte 0 of a column arrives on bits 15:8 of lane 0, so the byte order rises
from west to east along the whole edge, and each K flag stands next to the
byte that it marks. The lane's input flip-flops are placed within 100 um of
their pins, on a short tree rooted at the clock pin in the middle of the
group. The chip must bring the PHY's pins to the block in this order.
Read back from release1's abstract (``rse.lef``), every lane group holds
its 19 pins on Metal2 at a pitch of 4.8 um over the spans above, with
rx_clk0 to rx_clk3 at 512.16, 1516.80, 2520.96 and 3525.60 um.

2.3 Other pins
--------------

The other interfaces are placed as shown below. Each interface's pins
stand together, with bus bits in order.

.. table:: Other interfaces

   ===================== ====== ================================================ ==== ===================
   Interface             Edge   Ports                                            Pins Span (um)
   ===================== ====== ================================================ ==== ===================
   radio forward output  west   ``radio_out_*``                                  35   637.56 to 780.36
   radio return input    west   ``radio_in_*``                                   35   784.56 to 927.36
   backbone output       north  ``bb_*``, at the west end, clear of the bank row 72   219.36 to 560.16
   test                  east   ``scan_en``, ``test_mode``, ``scan_in[11:0]``,   26   261.66 to 366.66
                                ``scan_out[11:0]``
   resets                east   ``core_rst_n``, ``cfg_rst_n``, ``rx_rst0_n`` to  6    370.86 to 391.86
                                ``rx_rst3_n``
   clocks                east   ``core_clk``, ``cfg_clk``                        2    417.06, 438.06
   AXI4-Lite             east   ``axi_*``                                        106  459.06 to 900.06
   ===================== ====== ================================================ ==== ===================

The lane resets enter at the east end with the other resets, and not beside
their lanes, because they come from the chip's reset control.

3 Keep-outs
===========

The abstract obstructs every layer from Metal1 to TopMetal1 over the whole
outline, so the chip routes nothing of its own over the block below
TopMetal2. Nothing of the block lies on TopMetal2 or TopVia2: no wire, pin,
fill or obstruction. The chip may use TopMetal2 over the whole block, and
must drop to the block only through TopVia2 onto the block's supply straps.

The chip's own TopMetal2 lines above the block must keep the kit's TM2.bR
rule. Where one of two TopMetal2 lines is wider than 5 um and they run side
by side for more than 50 um, they must be at least 5 um apart. This binds the
chip's supply straps across the block and their ring.

4 Supply
========

4.1 Supply pins
---------------

The block has one supply net, VDD, at 1.2 V nominal, and one ground net,
VSS. The SRAMs' core and array supplies are joined to VDD inside the block.
The grid inside the block has Metal1 rails under the standard cell rows,
Metal5 straps across the SRAMs' Metal4 supply pins and vertical TopMetal1
straps. The TopMetal1 straps are the block's supply pins, laid out as given
below.

.. table:: TopMetal1 supply straps

   ================ =================================================
   Item             Value
   ================ =================================================
   width            3.2 um
   pitch, each net  75.6 um, 53 straps a net
   VSS centers      x = 28.98 um + k x 75.6 um, k = 0 to 52
   VDD centers      x = 66.78 um + k x 75.6 um, k = 0 to 52
   length           y = 11.1 um to 1353.5 um, the height of the core
   ================ =================================================

Release1's abstract holds these straps as they are given: 53 a net,
3.2 um wide at a pitch of 75.6 um, the first VSS at 28.98 um and the
first VDD at 66.78 um, from y = 10.7 or 11.1 um to 1353.5 um. The chip's
TopMetal2 straps cross the block's straps and join them with TopVia2 at
every crossing of the same net.

4.2 IR drop
-----------

The block's static IR drop is judged with its supply fed at the crossings of
its TopMetal1 straps with the chip's TopMetal2 straps. The chip is assumed
to run its TopMetal2 straps across the block from west to east, each net
every 200 um, VDD at y = 50 um + k x 200 um and VSS at y = 150 um +
k x 200 um. This gives 371 feed points a net on a grid of 75.6 um by 200 um (the
sign-off configuration's sources, as release1's IR check used them),
and no point of the core is more than about 107 um from a feed point of
either net. The feed points stand in the sign-off configuration, and ``make
power-sources`` lists them for the current floorplan. A coarser chip grid
moves the feed points apart, and the block's figure then no longer holds.

The specification's limit of 2.5% of the supply on each rail covers the
whole drop from the chip's pads to the cells, so it is shared between the
chip and the block, whose drops add. The block takes 0.5% of it, about four
times its measured drop, and the chip's grid from the pads to the feed
points has the remaining 2.0%. The block's sign-off bar stays at 2.5%, so
its share is held by the measured figure below, taken by the sign-off's IR
check at the power of its workload run. In release1 the VDD rail drops
0.126% (1.51 mV).

.. table:: Static IR drop of the block

   ========================== ===============================
   Item                       Value
   ========================== ===============================
   block's share              0.5% (6 mV) a rail
   chip's share               2.0% (24 mV) a rail
   measured, worst rail       0.186% (2.23 mV, VSS) (release1)
   block power, func workload 171.0 mW (release1)
   ========================== ===============================

5 Clocks
========

5.1 Clock inputs
----------------

The block has the six clock inputs below. Every clock is used on its rising
edge, and every one is propagated inside the block from its own pin.

.. table:: Clock inputs

   ================ ===== =========== ===================================================
   Clock            Edge  Period (ns) Source
   ================ ===== =========== ===================================================
   core_clk         east  8.333       payload reference, through the chip's clock tree
   cfg_clk          east  16.667      core_clk divided by two in the chip, rising with
                                      every second rising edge of core_clk at the pins
   rx_clk0 to 3     south 8.331       recovered per lane by the PHY, 120 MHz +/-200 ppm,
                                      asynchronous to core_clk and to each other
   ================ ===== =========== ===================================================

The insertion delays from each clock pin to the block's registers are
given below at the slow corner (release1). The port budgets of section 9
count from the mean, so a chip register that faces a port is clocked for
the block's mean insertion. At the typical and fast corners core_clk's
insertion is at most 1.726 ns and 1.317 ns.

.. table:: Insertion delay at the slow corner (release1)

   ============ ========== =========== ========== ========== ======================
   Clock        Min (ns)   Mean (ns)   Max (ns)   Skew (ns)  Limit, skew / insertion
   ============ ========== =========== ========== ========== ======================
   core_clk     1.938      2.122       2.410      0.473      0.6 / 2.7 ns
   cfg_clk      2.178      2.185       2.194      0.016      matched to core_clk
   rx_clk0      0.942      1.024       1.073      0.131      0.5 / 1.5 ns
   rx_clk1      0.922      1.028       1.097      0.175      0.5 / 1.5 ns
   rx_clk2      0.916      1.011       1.059      0.143      0.5 / 1.5 ns
   rx_clk3      0.999      1.045       1.138      0.139      0.5 / 1.5 ns
   ============ ========== =========== ========== ========== ======================

Every figure is within its limit at every corner in both modes (``make
clock-report``). The SRAM clocks come 0.312 to 0.495 ns ahead of their
registers at the slow corner.

5.2 cfg_clk phase
-----------------

The chip divides cfg_clk from core_clk, and the block takes it at its own
pin as a clock synchronous to core_clk. The request and acknowledge
handshake between the AXI4-Lite slave and the registers is timed between the
two clocks and is not synchronized. The block's timing assumes that the
coinciding rising edges reach the two pins together. Which of two successive
core_clk edges cfg_clk follows does not matter.

Inside the block a delay at the cfg_clk root matches its insertion to that
of core_clk within 0.3 ns (cfg_clk 0.063 ns behind at the slow corner,
release1). An offset of the two edges at the pins is taken from the slack of
the paths between the clocks. The window below is the offset that those
paths absorb (``make views``, release1). A late cfg_clk edge takes hold
slack from core_clk to cfg_clk and setup slack from cfg_clk to core_clk, and
an early one the other two.

.. table:: cfg_clk offset at the pins against core_clk (release1)

   ======= ============== ===============
   Corner  Late at most   Early at most
   ======= ============== ===============
   slow    0.280 ns       0.637 ns
   fast    0.120 ns       0.097 ns
   ======= ============== ===============

The chip must keep cfg_clk within the fast corner's window at its pin, from
0.097 ns before to 0.120 ns after the coinciding core_clk edge.
Outside it a crossing bit can be taken a cycle early or late, which corrupts
a register access without any sign at the ports. cfg_clk must start without
a short pulse, and cfg_rst_n must stay low until it runs in this phase
(section 6.2).

5.3 Lane clocks
---------------

Each rx_clkN comes from the PHY with its lane's data. It clocks only that
lane's input registers and the write side of its FIFO, and needs no relation
to the other lanes or to core_clk. The PHY must change a lane's data and K
flags only between 0.6 ns and 3.3 ns after the rising edge of its rx_clkN at
the block's pin. The window counts at the pin, so the lane tree's insertion
counts against hold inside the block. In release1 every lane input meets
hold at every corner; the model's hold figure at the lane inputs is
-0.036 ns (``lane1_data[12]``), inside the 0.6 ns that the window
leaves.

The block never stalls the lanes. A lane that stops while its reset is high
stops the forward direction, because the deskew waits for a word from every
lane. The chip must therefore hold a lane's rx_rstN_n low while the PHY has
not locked to that lane. The remote transmitter must insert ALIGN and SKIP
columns as the specification requires (section 3.1).

6 Resets
========

6.1 Reset inputs
----------------

Each clock domain has its own active-low reset input, as shown below.

.. table:: Reset inputs

   ============= ============ ===========================================================
   Reset         Domain       Assertion and release
   ============= ============ ===========================================================
   core_rst_n    core_clk     both synchronized to core_clk
   cfg_rst_n     cfg_clk      both synchronized to cfg_clk
   rx_rstN_n     rx_clkN      asynchronous assertion, release synchronized to rx_clkN
   ============= ============ ===========================================================

A reset input may fall at any time. It must then stay low for at least 16
core_clk cycles (133 ns) with every clock running, and may rise at any time
after that. The length covers the two-stage synchronizers of every domain
that the reset reaches, the handshake between cfg_clk and core_clk and the
lane buffers' pointer synchronizers. The reset inputs have no port budget.
Each is timed as an asynchronous input into its synchronizers, within
8.331 ns and without a hold check.

Because core_rst_n and cfg_rst_n are sampled by their own clocks, those
domains enter reset only while their clocks run. From power-up until both
clocks have run with the resets low, the block's outputs are undefined.

6.2 Power-up
------------

At power-up the chip must bring the block up in the order below.

#. Hold scan_en and test_mode at 0 and every reset input low from the
   moment the supply is applied.
#. Start core_clk and cfg_clk, with cfg_clk in the phase of section 5.2.
#. Keep core_rst_n and cfg_rst_n low for at least the minimum length after
   both clocks run, then release them in either order.
#. Release each rx_rstN_n once the PHY has locked to lane N and its clock has
   run for the minimum length with the reset low. Lanes may be released at
   different times.
#. After core_rst_n rises, the block builds its free list (section 6.4). The
   radio input then opens, AXI4-Lite accesses are taken, and the deskew
   aligns on the next ALIGN column common to all four lanes.

Software writes the quotas that it wants once the block is ready.

6.3 A reset alone
-----------------

A reset of one domain while the others run has the effects below.

.. table:: Effect of each reset alone

   +------------+------------------------------------------------------+------------------------------------------------------+
   | Reset      | Inside the block                                     | At the ports                                         |
   +============+======================================================+======================================================+
   | core_rst_n | Every core_clk register returns to its reset value   | radio_in_ready, radio_out_valid and bb_valid are low |
   |            | and every lane buffer is cleared on both sides.      | in the reset and until the list is built, and a      |
   |            | Queued packets and frames in progress are lost       | frame being sent stops without its last word. Lane   |
   |            | without being counted. Counters read 0 and every     | words are discarded. The AXI4-Lite slave accepts     |
   |            | QUOTA reads 512. The free list is then built         | nothing, and an access already accepted completes    |
   |            | (section 6.4).                                       | with SLVERR. A response already valid is kept.       |
   +------------+------------------------------------------------------+------------------------------------------------------+
   | cfg_rst_n  | The AXI4-Lite slave returns to idle. The registers   | Every AXI4-Lite output is low. An access in flight   |
   |            | keep their contents and traffic goes on. A request   | gets no response, so the chip must reset its         |
   |            | that the core side has not taken is discarded, and   | AXI4-Lite master with cfg_rst_n.                     |
   |            | one that it has taken is still carried out.          |                                                      |
   +------------+------------------------------------------------------+------------------------------------------------------+
   | rx_rstN_n  | Lane buffer N is cleared on both sides. The deskew   | No change. The lanes are never stalled, and forward  |
   |            | leaves alignment, aborts a frame in progress         | frames are lost until the lanes are aligned again.   |
   |            | (counted in frames_bad) and realigns on the next     |                                                      |
   |            | ALIGN column of all four lanes after the release.    |                                                      |
   +------------+------------------------------------------------------+------------------------------------------------------+

6.4 Free-list build
-------------------

After core_rst_n is released, the buffer manager writes every one of the 512
link entries, one a cycle, to build the free list. The build takes 512
core_clk cycles after the reset synchronizer releases, about 4.3 us. Until
it is done, ``STATUS.ready`` is 0, ``radio_in_ready`` is low, lane words are
discarded and the AXI4-Lite slave holds ``axi_awready``, ``axi_wready`` and
``axi_arready`` low. The first access after a core reset is therefore held
until the block is ready, and a read of STATUS then returns ready at 1. The
chip's AXI4-Lite interconnect and the radio baseband must accept that wait
without a timeout.

7 Scan
======

7.1 Chains
----------

The block has twelve scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, in the clock domains below. The lengths are those of the
stitched layout (release1).

.. table:: Scan chains

   ========= ================ ======================================== ===========
   Chain     Clock            Flip-flops                               Length
   ========= ================ ======================================== ===========
   0 to 6    core_clk         every core_clk flip-flop                 1,731 to 1,732
   7         cfg_clk          the AXI4-Lite slave                      84
   8 to 11   rx_clk0 to 3     the rx_clk side of lane buffers 0 to 3   620 each
   ========= ================ ======================================== ===========

No chain crosses a clock domain or ends on a synchronizer's first stage, so
the chains need no lockup latches. The tester shifts for as many cycles as
the longest chain holds flip-flops (1,732 in release1).

7.2 Test controls
-----------------

The block is set for each mode as shown below.

.. table:: Test controls

   ================== ============ =====================================
   Input              func         shift
   ================== ============ =====================================
   ``scan_en``        0            1
   ``test_mode``      0            1
   every reset input  as needed    held high
   every clock input  as above     driven by the tester, 20 ns period
   ================== ============ =====================================

While ``scan_en`` is 1, every flip-flop takes its scan input and every clock
gate (``sg13g2_slgcp_1``) passes its clock. While ``test_mode`` is 1, the
reset synchronizers are bypassed and each reset input acts on its
flip-flops at once, so the chip must hold every reset high during shift to
avoid clearing the chains. A reset is applied only with ``scan_en`` low.
scan_en and test_mode must be 0 in functional operation.

8 SRAM test pins
================

The SRAMs' built-in test ports are not brought out. Every macro's BIST
inputs are tied inside the block as given below, so the chip has no SRAM
test access through the block.

.. table:: SRAM pins tied inside the block

   ======================================================= ==========
   Pins                                                    Tied to
   ======================================================= ==========
   ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,          0
   ``A_BIST_WEN``, ``A_BIST_REN``, and on the link SRAM
   the same ``B_BIST_*`` pins
   ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, and     0
   ``B_BIST_*`` buses on the link SRAM
   ``A_DLY``, ``B_DLY``                                    1
   ``A_BM``, ``B_BM`` (bit masks)                          all ones
   ======================================================= ==========

9 Port budgets
==============

9.1 Functional mode
-------------------

The chip's share of each period at the block's pins is given below. An
input delay is the latest time after the clock edge at which the chip
delivers an input, and an output delay is the time that the chip needs
between the block's output and the next clock edge. The earliest input
delay is 0 unless stated. Every input is taken to be driven no more weakly
than by ``sg13g2_buf_4``, and every output to drive at most 20 fF beyond
its pin.

.. table:: Port budgets in func

   ================= ============ ================ ================= =====================================
   Interface         Clock        Input (ns)       Output (ns)       Counted from
   ================= ============ ================ ================= =====================================
   lanes             rx_clkN      0.6 min, 3.3 max none              rx_clkN at the block's pin
   radio ports       core_clk     4.2              4.2               core_clk at the port registers
   backbone output   core_clk     3.8              3.8               core_clk at the port registers
   AXI4-Lite         cfg_clk      7.5              7.5               cfg_clk at the port registers
   scan ports        chain clock  3.3              3.3               chain clock at the port registers
   resets            none         none             none              asynchronous, section 6.1
   ================= ============ ================ ================= =====================================

A budget counted at the port registers starts at the mean insertion of
section 5.1, so the chip times those ports against the block's Liberty
view, whose arcs hold the insertion.

9.2 Shift mode
--------------

In shift the tester strobes every port at 40% of the 20 ns shift period, as
given below. The resets are held high and scan_en and test_mode at 1.

.. table:: Port budgets in shift

   ==================== ================================ ============ =============
   Ports                Clock                            Input (ns)   Output (ns)
   ==================== ================================ ============ =============
   ``scan_in[i]``,      the clock of chain i             8.0          8.0
   ``scan_out[i]``
   radio, backbone      core_clk                         8.0          8.0
   AXI4-Lite            cfg_clk                          8.0          8.0
   lanes                rx_clkN, at the port registers   8.0          none
   ==================== ================================ ============ =============

10 Hand-off views
=================

``make views`` writes the views below from the final database into
``build/views/``, reads each back with the tool that uses it, and fails on
any error. The source is the ECO stage's output, variant ``eco``, which
is the final layout of ``make signoff``; ``VIEWS_VARIANT`` names another
(``make views VIEWS_VARIANT=base`` for the flow's own layout).

.. table:: Hand-off views

   ================================ ========================================== ==========================================
   File                             Content                                    Use
   ================================ ========================================== ==========================================
   ``rse.gds``                      layout, Metal1 to TopMetal1, with the      chip GDS merge, DRC and LVS
                                    SRAM layouts
   ``rse.lef``                      abstract: outline, pins, TopMetal1         chip floorplan, routing and grid
                                    supply pins, obstructions on Metal1 to
                                    TopMetal1
   ``rse_slow.lib``,                timing model in func, one corner each,     chip timing with the block as one cell
   ``rse_typ.lib``,                 with the clock insertion in its arcs
   ``rse_fast.lib``
   ``rse.v``                        logic netlist after scan insertion, with   simulation, equivalence, flat timing
                                    no fill or antenna cells
   ``rse_lvs.v``                    netlist with supply pins and every cell    chip LVS
   ``rse_slow.spef``,               parasitics of every net at each corner     flat timing with ``rse.v``
   ``rse_typ.spef``,
   ``rse_fast.spef``
   ``rse_func.sdc``,                the constraints of each mode as plain      chip constraints at the block's ports,
   ``rse_shift.sdc``                SDC, with case analysis and the register   flat timing with ``rse.v``
                                    pins that the port budgets count from
   ================================ ========================================== ==========================================

The SPEF files are extracted with the kit's OpenRCX rules and its via
resistances, with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as for sign-off; sign-off's own slow-corner slack on
release1 is setup +0.395 ns and hold +0.280 ns in func. The Liberty models are written without the SDC's
driving cells and without its derates, so the chip must apply its own OCV
derates to the model's arcs. The model gives one clock-to-output delay for
both the earliest and the latest arrival.

The slow model was compared with flat timing of the same 646 port arcs on
release1's database (``build/views/port_timing.txt``), as summed up
below. The differences are flat timing less the model.

.. table:: Slow model against flat timing (release1)

   ========================= ===================== =====================================
   Arc                       Flat, no derates      Flat, 5% derates
   ========================= ===================== =====================================
   setup at inputs           within 0.001 ns       up to 0.244 ns more (``bb_ready``)
   hold at inputs            within 0.001 ns       up to 0.173 ns more (``axi_araddr[8]``)
   latest clock to output    up to 0.003 ns more   up to 0.185 ns later (``scan_out[0]``)
   earliest clock to output  up to 0.002 ns more   up to 0.177 ns earlier (``scan_out[1]``)
   ========================= ===================== =====================================

The chip applies its own OCV derates to the model's arcs. With the
constraints' 5% derates, flat timing of release1 gives outputs up to
0.177 ns earlier and inputs up to 0.244 ns more setup and 0.173 ns more
hold than the model, so a chip that times the block without derates of
its own keeps at least that much margin at the block's ports: 0.18 ns of
hold at its outputs and inputs, 0.25 ns of setup at its inputs.

The hand-off SDC of each mode gives the same timing summary (check_setup,
worst setup and hold slack, total negative slack and design rule
violators) as the mode's own SDC on the same database. Its port budgets
count from the register clock pins that the slow corner's mean arrival
picks.

11 Assumptions about the chip
=============================

The block's timing and function rest on the assumptions below. Each is
stated in the section given.

.. table:: Assumptions about the chip

   +----------------------------------------------------------------------------------+---------+
   | Assumption                                                                       | Section |
   +==================================================================================+=========+
   | The PHY's lane pins meet the block's south pins in the order given.              | 2.2     |
   +----------------------------------------------------------------------------------+---------+
   | The chip routes nothing over the block below TopMetal2.                          | 3       |
   +----------------------------------------------------------------------------------+---------+
   | The chip's TopMetal2 lines over the block keep the kit's TM2.bR rule.            | 3       |
   +----------------------------------------------------------------------------------+---------+
   | The chip's TopMetal2 straps cross the block's straps at the pitch given, with a  | 4.2     |
   | via at every crossing.                                                           |         |
   +----------------------------------------------------------------------------------+---------+
   | The chip's drop from its pads to the feed points stays within 2.0% a rail.       | 4.2     |
   +----------------------------------------------------------------------------------+---------+
   | cfg_clk is core_clk divided by two, within the phase window given at the pins.   | 5.2     |
   +----------------------------------------------------------------------------------+---------+
   | The PHY changes lane data only in the window given after rx_clkN.                | 5.3     |
   +----------------------------------------------------------------------------------+---------+
   | A lane's reset is held low while the PHY has not locked to it.                   | 5.3     |
   +----------------------------------------------------------------------------------+---------+
   | Resets are held low for the minimum length with every clock running.             | 6.1     |
   +----------------------------------------------------------------------------------+---------+
   | The AXI4-Lite master is reset with cfg_rst_n.                                    | 6.3     |
   +----------------------------------------------------------------------------------+---------+
   | The radio baseband and the backbone transmitter discard a frame that a core      | 6.3     |
   | reset cuts short.                                                                |         |
   +----------------------------------------------------------------------------------+---------+
   | The AXI4-Lite interconnect and the radio baseband accept the wait of the         | 6.4     |
   | free-list build.                                                                 |         |
   +----------------------------------------------------------------------------------+---------+
   | scan_en and test_mode are 0 in functional operation.                             | 7.2     |
   +----------------------------------------------------------------------------------+---------+
   | Every reset is held high, and the tester drives every clock, during shift.       | 7.2     |
   +----------------------------------------------------------------------------------+---------+
   | Inputs are driven and outputs loaded within the stated drive and load.           | 9.1     |
   +----------------------------------------------------------------------------------+---------+
   | The chip keeps within its share of every port budget.                            | 9       |
   +----------------------------------------------------------------------------------+---------+
   | The chip applies its own OCV derates to the Liberty views.                       | 10      |
   +----------------------------------------------------------------------------------+---------+

12 Release 1.1
==============

Release 1.1 changes only the event counters, which stop at 0xFFFF_FFFF
(interface description, section 2), by gates added beside the counters on
the final layout that ``make signoff`` builds; the specification, section
13, states what release 1.1 is made from. Nothing at the block's boundary
changes: the ports, pin shapes and their order, the outline, the supply
pins, the clock tree and the place of every cell of that layout are held
by release 1.1's ``[frozen]`` table, so sections 1 to 9 and 11 hold for
release 1.1 as written. Its views are written by ``make v11-views`` into
``build/views_v11/``, and ``make v11-ports`` compares them arc by arc with
the views of the design that ``make signoff`` builds and fails on any arc
that moves by more than 0.005 ns. The figures of that comparison come from release 1.1's
release run, which has not been made yet.

