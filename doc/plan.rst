=================================
Panel-link transmitter: plan
=================================

.. sectnum::
   :suffix: .

Design
======

The transmitter takes eight 30-bit pixels per 74.25 MHz cycle from the input receiver, holds two UHD lines in 16
two-port SRAMs and sends each line to sixteen source drivers of 720 channels over sixteen links at 127.5 MHz. What is
seen at the ports and registers is given in the interface specification.

The design has two levels. The top (``panel_tx``) holds the line buffer, the crossbar, the timing generator, the
ring node, the memory BIST and the test clocking. The link partition (``link_partition``) is hardened once and placed
four times in orientation R0 (``u_part0`` to ``u_part3``). Its size is set by ``LINKS_PER_PARTITION`` in the design
package (2 to 4 accepted), because a hardened block is instantiated without parameter overrides. It is set to 4 for
the reason given in section 2.1, and all figures below are for 4.

The units of the top are listed below. SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers stand
behind wrappers, and only the wrappers instantiate kit cells.

=============================  ============  ===========================================================
Unit                           Clock         Function
=============================  ============  ===========================================================
``pixel_input``                pixel         Input registers, column counter, line toggle, frame and
                                             complete flags
``line_write``                 pixel         Eight pixels to eight banks, A ports, pixel side of BIST
                                             entry
``line_bank`` (16)             pixel, core   SRAM wrapper, bank output register, BIST signature
``line_read``                  core          Read schedule of the sixteen column groups
``crossbar``                   core          Two register stages from 16 banks to 16 links
``partition_port_register``    core          Strobe, metadata and pixel words beside each partition
``timing_generator``           core          Line strobe, line metadata, free run
``ring_node``                  ring, core    Ring frames and the handshake into the core
``control_registers``          core          Top registers and the partition register master
``mbist_controller``           core          BIST entry and exit, march, signature compare
``scan_phase``                 core          Shift phase, five root clock gates, test-mode reset bypass
=============================  ============  ===========================================================

Each partition holds four lanes and one register block. A lane is built from the units below.

=====================  ==============================================================================
Unit                   Function
=====================  ==============================================================================
``pixel_gearbox``      Word FIFO, 30-bit pixels to 16 bits per cycle (8 pixels in 15 cycles)
``packet_arbiter``     Line-start, payload, control and configuration packets, idle, training patterns
``link_scrambler``     16-bit LFSR, 16 steps a cycle
``symbol_encoder``     Two 8b/10b symbols per cycle with clock-transition bits
``link_training``      Lock synchronizer and training states
=====================  ==============================================================================

Throughput and line timing
==========================

The input delivers 594 Mpixel/s with 4,400 pixel times a line, so a line lasts 7.407 us, which is 944.4 core cycles.
Each link sends two symbols a cycle, 16 payload bits. A column group of 240 pixels holds 7,200 bits and therefore
takes 450 cycles, 48% of the line. The line schedule of the interface specification (line start, idle, payload,
control and configuration packets) ends at t0 + 464, so 465 cycles of the line are scheduled and the rest is idle.

The requirements state the throughput for three links a partition, 320 pixels a link in 600 of the line's 944
cycles. With four links a partition, each link sends 240 pixels in 450 of the line's 944 cycles.

The strobe spacing bounds follow from these figures. The minimum spacing of 800 cycles lies above the 465 scheduled
cycles and the 450-cycle read, so a new strobe never cuts a line on the links or overlaps a read. It also lies below
the shortest spacing of complete lines (480 valid pixel cycles, 824 core cycles). The free-run timeout of 1,100
cycles lies above the longest normal spacing (946 cycles, one line plus the synchronizer's uncertainty), so the
timing generator never runs free in normal traffic.

Links per partition
-------------------

The link count was set from the first synthesis. At three links the partition took 5,278 cells and the top 17,895,
against the requirements' estimates of 25,000 cells a partition and 22,000 in the top. Four links, the top of the
accepted range, come nearest those estimates, although the four-link partition still synthesizes to only 6,942 cells
(section 7.3). Two links would move further from them and would also strain the line schedule. Each link would then
carry 480 pixels in 900 cycles and the schedule would need 915 cycles, so the minimum strobe spacing would have to
rise above 915 cycles, too close to the 944-cycle line.

Line buffer
===========

Mapping
-------

Pixel x of a line belongs to column group g = x / 240 at offset o = x mod 240. It is stored in bank (o + g) mod 16
at address 256 p + 15 g + o / 16, where p is the line parity, as the word {2'b00, pixel}. A group takes 15 words of
each bank, so each half of a bank holds 240 words of its 256.

A write cycle brings eight pixels x = 8 c to 8 c + 7. Since 240 is a multiple of 8 they share one group and have eight
consecutive offsets, so they fall into eight distinct banks. At read step i all sixteen links read offset i of their
own group, so link g reads bank (i + g) mod 16. For g = 0 to 15 these are the sixteen banks, each once, so every bank
is read at every step. Writes use port A and reads port B, and within one line period they use opposite halves.

Read schedule
-------------

After a strobe s of a valid line, step i (i = 0 to 239) is issued in cycle s + 1 + floor(15 i / 8). This gives 8
steps every 15 cycles, which is the rate at which a link consumes 30-bit pixels at 16 bits a cycle, and the last
step is issued at s + 449. The crossbar rotates the bank outputs so that link g receives bank (i + g) mod 16.

The read pipeline is listed below.

=========================  ===================================================
Cycle after the strobe     Register
=========================  ===================================================
1 + floor(15 i / 8)        Address and B_MEN of step i
2 + floor(15 i / 8)        SRAM read on B_CLK
3 + floor(15 i / 8)        Bank output register at B_DOUT
4 + floor(15 i / 8)        Crossbar stage 1
5 + floor(15 i / 8)        Crossbar stage 2
6 + floor(15 i / 8)        Register beside the partition
7 + floor(15 i / 8)        Partition input register
=========================  ===================================================

The payload leaves the packet arbiter 13 cycles after the strobe and needs the first bit of word i, stream bit 30 i,
floor(30 i / 16) cycles later. Since 30 i / 16 = 15 i / 8, every word is in the partition's input register exactly 6
cycles before it is needed, so the gearbox never runs empty and holds only a few words.

Half ownership
--------------

Line N is written into half N mod 2 while line N - 1 is read from the other half. The read of line N - 1 starts at
the strobe of marker N and ends 450 cycles later. Line N + 1 writes into the same half from marker N + 1, which
follows marker N by at least 480 pixel cycles (824 core cycles) when line N is complete. The strobe comes at most 9
cycles after its marker, so the read ends at least 365 cycles before the first write of line N + 1. The read ends at
most 459 core cycles (267.3 pixel cycles) after marker N, so a line shorter than 270 pixel cycles can break this
margin, and the interface specification states what is then sent. The 800-cycle minimum strobe spacing keeps a second
read from starting while the first runs.

Line-start path
===============

The first symbol of a line must reach every link port in the same cycle, at most 7 cycles after the strobe. The
path has the fixed depth listed below, one cycle inside the limit.

=====  ================================  ==================================
Cycle  Register                          Place
=====  ================================  ==================================
0      Line strobe                       ``timing_generator``
1      Strobe copy, one per partition    Top, beside the partition's top edge
2      Input register                    Partition top edge
3      Packet header                     ``packet_arbiter``
4      Scrambler output                  ``link_scrambler``
5      Both disparity versions           ``symbol_encoder``
6      Symbol pair, port register        Partition bottom edge
=====  ================================  ==================================

The encoder computes both disparity versions of each symbol and its disparity flip in cycle 5. In cycle 6 it selects
symbol 0 with RD and symbol 1 with RD xor flip0, and registers RD xor flip0 xor flip1. The flip of a code group does
not depend on the disparity that chose it, so the chain is two XOR gates deep. The payload path has no such bound,
because reads start at the strobe and the 10 cycles before the payload cover its latency.

Clocks, resets and modes
========================

The clocks are listed below. Names are those of the ports and of the SDC.

=============  ===========  ==========  ===========================================================
Clock          Frequency    Period      Relation
=============  ===========  ==========  ===========================================================
``core_clk``   127.5 MHz    7.843 ns    Main clock. Test clock at 80 MHz (12.5 ns) in scan modes
``pixel_clk``  74.25 MHz    13.468 ns   Asynchronous. Pixel data crosses only through the SRAMs
``ring_clk``   12.5 MHz     80 ns       Asynchronous. Register access by four-phase handshake
=============  ===========  ==========  ===========================================================

The crossings between the domains are listed below. Every one goes through a synchronizer wrapper, and the SRAMs
carry the pixel data.

===================================  ==================  =============================================
Signal                               Direction           Crossing
===================================  ==================  =============================================
Line toggle                          pixel to core       Three flops, flags in two slots beside it
Pixel reset                          pixel to core       Two flops, arrives before the toggle
BIST request and acknowledge         core and pixel      Two flops each way, four-phase
Register request and acknowledge     ring and core       Two flops each way, four-phase, data held
Core reset                           core to ring        Two flops
Lock                                 port to core        Two flops in each lane
===================================  ==================  =============================================

The data that a toggle or a handshake qualifies has no reset, so that no reset of the sending domain changes it while
the other domain samples it. The ring node loads its access buses only in the cycle that raises its request, and the
core loads its read data only in the cycle that raises the acknowledge. Neither is loaded again before the other domain
has seen the handshake end. The pixel input writes the flags of each marker into the slot that the toggle's new value
selects, and the core reads that slot once it sees the new value. The next marker writes the other slot, so a slot is
written again two markers later, at least 53.9 ns after its toggle change, while the core samples it at most 47.1 ns
after the change (the 7.843 ns crossing bound and five core cycles, a metastable first synchronizer stage included).
The pixel side of the BIST handshake synchronizes the request and drives the acknowledge through a pixel reset, so a
BIST can start and end while the pixel domain is held in reset.

Each domain has its own reset, asserted asynchronously and released through two flops. A reset must be long enough
for every synchronizer and handshake that it clears. The core reset therefore lasts at least 4 ring cycles, so that
the ring side sees it and ends a pending access. In test mode every reset comes straight from its port through a mux.

The modes of each level are listed below.

===========  =============  ===========  ========  ==============  ===========================================
Mode         ``test_mode``  ``scan_en``  Top       Partition       Clocks at the registers
===========  =============  ===========  ========  ==============  ===========================================
``func``     0              0            yes       yes             Core, pixel and ring clocks
``bist``     0              0            yes       as ``func``     As ``func``, SRAM BIST pins on core clock
``capture``  1              0            yes       yes             All five roots at phase 0, 20 MHz
``shift``    1              1            yes       yes             Root k at phase k, 20 MHz
===========  =============  ===========  ========  ==============  ===========================================

Shift stagger
-------------

In scan modes the tester drives ``core_clk`` at 80 MHz. ``scan_phase`` counts the test cycles modulo four and opens
one of five root clock gates in the top: the top's own root and one root for each partition. Only the phase is
registered. The enables are decoded from the phase and ``scan_en`` ahead of the gate latches, so a change of
``scan_en`` while ``core_clk`` is stopped low takes effect at the next pulse. The pixel and ring roots are switched to
the top's root by clock muxes in test mode.

Each root is a generated clock of ``core_clk`` with the edges listed below. Edges {2 k + 1, 2 k + 2, 2 k + 9} give a
rise at 12.5 k ns, a fall 6.25 ns later and a period of 50 ns.

===================  =============  ========================  ======================
Root                 Shift phase    Edges of ``core_clk``     Rise in the frame
===================  =============  ========================  ======================
``clk_top``          0              {1, 2, 9}                 0 ns
``clk_part[0]``      0              {1, 2, 9}                 0 ns
``clk_part[1]``      1              {3, 4, 11}                12.5 ns
``clk_part[2]``      2              {5, 6, 13}                25 ns
``clk_part[3]``      3              {7, 8, 15}                37.5 ns
===================  =============  ========================  ======================

In capture every root uses the edges of phase 0. Partition 3 shifts last, 12.5 ns before the next frame, so the
tester leaves one frame without pulses between the last shift and the capture.

Timing budgets
==============

SRAM read and clock lead
------------------------

The SRAM read access at the slow corner is 6.56 to 6.70 ns. The read path budget is listed below.

=========================================  ==========
Item                                       Time
=========================================  ==========
Clock period                               7.843 ns
SRAM access, slow corner                   6.70 ns
Late derate, 5% of the access              0.33 ns
Setup uncertainty                          0.235 ns
Scan flop setup                            0.32 ns
Left for wire                              0.26 ns
=========================================  ==========

Nothing but wire may therefore stand between B_DOUT and the bank output register. At the inputs the SRAM needs
0.88 ns of hold on the address and 1.00 to 1.03 ns on the data at the slow corner (0.36 to 0.40 ns fast), while a
scan flop's clock-to-output is only 0.36 ns slow and 0.15 ns fast.

Every SRAM clock pin (A_CLK, B_CLK and both BIST clocks) therefore leads the registers that launch its inputs and
capture its outputs by about 1.0 ns at the slow corner, which becomes about 0.5 ns at the fast corner. The effect of
the lead is listed below.

==========================================  ===============  ===================================
Path                                        Slow corner      Fast corner
==========================================  ===============  ===================================
Read access to bank output register, setup  about 1.2 ns     safe (2.35 ns minimum access)
Bank output register, hold                  safe             safe (2.35 ns minimum access)
SRAM address and data inputs, hold          about 0.2 ns     about 0.15 ns
SRAM inputs, setup                          safe             safe (the pins' setup is -0.74 ns)
==========================================  ===============  ===================================

The lead is a clock-tree target on the core and pixel trees at every corner, within the window derived below. Where
the tree cannot hold it there, the SRAM inputs are launched from falling-edge registers instead.

SRAM clock lead window
----------------------

The lead L of an SRAM clock pin over one of its registers is the register's clock arrival less the pin's, both taken
late at the corner. Every check at the SRAM's ports bounds L, with input hold and read setup from below and input
setup and read hold from above. Each bound adds the check's Liberty value at the slews and loads of the layout, the
data path, the period T and uncertainty U of the check's clock, and the derate E. E is the difference between the 1.05
late and 0.95 early derates on the branch of the tree beyond its common point with the other clock pin, which the
removal of common path pessimism leaves. The bounds are listed below.

===========  ===============================================================================================
Check        Bound
===========  ===============================================================================================
Input hold   L >= SRAM hold + U - (register clock-to-output + logic + wire, early) + E of the register
Read setup   L >= (SRAM access + wire, late) + register setup + U - T + E of the register
Input setup  L <= T - U - SRAM setup - (register clock-to-output + logic + wire, late) - E of the SRAM
Read hold    L <= (SRAM access + wire, early) - register hold - U - E of the SRAM
===========  ===============================================================================================

The window of each corner is the tightest of these bounds over the 16 SRAMs and their 64 clock pins, taken on the
final layout's extracted wires with the SRAM's and the cells' Liberty of that corner. The least lead is set at every
corner by the hold of A_DIN behind a pixel register with nothing but wire, where the SRAM needs 0.925 ns of hold at
the slow corner. At the typical and fast corners the most lead is set by the hold of the bank output register behind
the shortest read access (2.365 ns at the fast corner), and at the slow corner by the setup of B_ADDR. Read setup
leaves room at every corner. The bounds on the final layout of run 09, and the window rounded inwards from them, are
listed below.

==========================================  ============  ============  ============
Bound (ns)                                  Slow          Typical       Fast
==========================================  ============  ============  ============
Input hold, least lead                      0.829         0.522         0.350
Read setup, least lead                      0.465         -2.787        -4.637
Input setup, most lead                      5.877         6.507         6.851
Read hold, most lead                        6.169         3.660         2.222
Window, rounded inwards                     0.83 to 5.87  0.53 to 3.66  0.36 to 2.22
Input hold, least lead without hold cells   0.936         0.588         0.397
==========================================  ============  ============  ============

The lead report judges each SRAM clock pin by its earliest and latest register, which must both lie within the window
of the corner. Hold cells on an SRAM input let its register lead by less than the window's least lead, and the last
row gives that bound with their delay taken out.

The lead at the typical corner is about 0.64 times the lead at the slow corner, and at the fast corner about 0.43
times (0.39 for A_CLK). A mean lead of about 3.0 ns at the slow corner would centre the pins in all three windows,
about 0.75 ns from both bounds of the fast window. The two SRAM clock roots can't be moved that far, because they
stop at the core root gate and at the pixel clock mux, where the tree stage measured leads of about 1.4 ns and 1.1 ns
at the slow corner. The least lead at the fast corner is therefore the bound that sets the targets. With each root's
pins moving together, every register clears it when the mean lead of the A_CLK pins at the slow corner is at least
1.18 ns and that of the core clock pins at least 1.01 ns, or 1.30 ns and 1.12 ns without hold cells. The core root
is therefore placed on the net below the root gate. The write clock gate stays on the net below the clock mux,
because on the mux's own output the extracted lead fell and the write port needed more hold cells. Since release 1.3
the gate's wire is repeated for the clock-path limit and the rest of the pixel tree moves later behind buffers, so the
A_CLK lead is no longer bound by the mux (section Transition limits).

The tree builder balances the write clock tree under the gate on estimated wires, and it is held to buffers
(sg13g2_buf_1 to sg13g2_buf_16), because a tree with inverters left the write clock gate no net to move up to. Once
routed, the A_CLK pins of the SRAM column farthest from the tree's root (banks 3, 7, 11 and 15) came up to 0.18 ns
after the nearest at the fast corner, and their earliest write registers led them by up to 0.073 ns less than the
window's least lead. A step of the routing stage therefore measures the lead of every A_CLK pin at the fast corner on
the extracted routes, before hold is repaired, and gives each pin that leads its earliest register by less than the
least lead and 0.02 ns a branch of its own. The pin's leaf buffer is moved onto a branch buffer (sg13g2_buf_16) fed
from the root's net and sized up to sg13g2_buf_8. There is one branch buffer for the pins above the back-to-back gap
and one for those below, each just right of vertical channel 1 at the height of its leaves. The long wire to the far
column then runs along the leaves' bank channel on a buffer of its own, and the root's net grows by a short stub
only. Hold repair and the hold ECO see the final tree. Up to release 1.0 the branches were built on the finished
layout, after hold repair had padded the late pins' inputs for a clock that the branches then moved. Since release
1.3 each branch is buffered every 500 um, and with the larger A_CLK lead the step finds no late pin.

Hold buffers
------------

Hold buffers may take at most 2% of each level's standard-cell area, macros excluded. The partition's 0.179 mm2 of
cells (section 7.3) give a budget of about 3,600 um2. The top took 0.43 mm2 with scan flops in the first synthesis at
three links, and four links add about 260 flops in the crossbar's second stage and the partition port registers, so
its budget is about 8,900 um2. Padding the 1,568 live SRAM data and address pins with delay cells (16.3 um2 each)
would take about 25,600 um2, about three times the top's budget, which is why the clock lead is used. The hold-buffer
area is measured on each level's final layout.

Hold is repaired at the top only on extracted wires. On the tree's and the global route's estimates the top's
register leaves arrive 0.33 to 0.4 ns later at the fast corner than once extracted, and the link ports, whose budget
counts from the registers' mean arrival, were padded for misses that the routed design does not have. The routed
stage repairs hold in the functional and both scan modes, and the hold ECO on sign-off's parasitics closes every
mode and corner to 0.05 ns.

Floorplan
=========

Outline
-------

The outline is an L. Its bounding box is W by H with W = 2.4 H, and the upper-right notch (0.4 W by 0.45 H) is left
to the input receiver's PHY. The upper arm (0.6 W by 0.45 H) holds the SRAMs, and its height sets the outline, as
derived below.

=====================================================  ==========================
Item                                                   Size
=====================================================  ==========================
SRAM rows, 4 x 219.77 um                               879.08 um
Bank channel A (rows 1 and 2)                          110 um
Bank channel B (rows 3 and 4)                          140 um
Gap between rows 2 and 3                               20 um
Margins, 2 x 10 um                                     20 um
Arm height, 0.45 H                                     1,169.08 um
H, rounded up to the row grid                          2,600.64 um
W = 2.4 H, rounded to the site grid                    6,241.92 um
Bounding box                                           16.23 mm2
Notch, 0.4 W by 0.45 H                                 2,496.96 um by 1,171.80 um
L outline                                              13.31 mm2
Arm width, 0.6 W                                       3,744.96 um
=====================================================  ==========================

These are the outline's figures at RTL freeze (commit 73c8f61, four links per
partition), as the layout scripts derive them from the SRAM and partition
views. Bank channel B is 30 um taller than A: it also carries the write words
of its banks past the mouths of the vertical channels, and at 110 um the
global route overflowed there. The lower band holds the four partitions of
1,469.76 by 196.56 um (section on the lower band).

Upper arm
---------

The SRAMs (685.49 by 219.77 um, pins on the bottom edge) stand in four columns and four rows. Rows 1 and 2 face their
pins into a shared bank channel, and so do rows 3 and 4 (R0 above, MX below), while rows 2 and 3 stand back to back.
The bank channels hold the per-bank logic. Four columns take 2,742 um of the arm's 3,745 um, which leaves three
vertical channels of 245.28 um between the columns, a 20.16 um margin at the left edge and the rest beside the notch. The vertical channels carry the read data
down on Metal2 and Metal4. The pixel words (at least 256 wires, since any pixel can land in any bank) run from the
notch side to the left on Metal5 over the SRAM rows, which block only Metal1 to Metal4, so the channels keep their
Metal3 for local wiring.

Lower band
----------

The lower band (0.55 H, 1,392 um, full width) holds the four partitions in a row along the bottom edge, with a 30 um
margin at each end and 40 um channels between them. Each partition can then be (6,075 - 60 - 120) / 4 = 1,474 um
wide, and 1,470 um is planned. Its height follows from the synthesized cell area at 68% utilization, with every flop
counted at the size of its scan flop. The first synthesis at four links gives the outline derived below.

=====================================================  ========================
Item                                                   Size
=====================================================  ========================
Cells after synthesis                                  6,942
Cell area after synthesis                              0.150 mm2
Cell area with scan flops                              0.179 mm2
Core at 68% utilization                                0.263 mm2
Core width, 3,022 sites of 0.48 um                     1,450.56 um
Core height, 48 rows of 3.78 um                        181.44 um
Outline, with 9.60 um and 7.56 um margins              1,469.76 um by 196.56 um
=====================================================  ========================

The 68% is the floorplan figure, taken on the synthesized cells, and the floorplan check holds it within 2 points.
Placement and repair add buffers and resize cells, so the placed cells fill 70.8% of the core, and the final layout
with its clock tree fills 73.2% (about 8,500 cells). Both figures are reported beside the floorplan figure. The
outline is derived again from every synthesis. It leaves a strip of about 1,165 um above the partitions for the
crossbar under the arm, the timing generator, the partition port registers and the ring node at the left edge.

Partitions 2 and 3 lie past the notch's corner, so the crossbar's 512 wires (16 links of 32 bits) run far to reach
them. The longest path, from a bank in column 1 of the upper channel to link 15 at partition 3, is about 7.5 mm
Manhattan. It has three register hops after the bank output register (the two crossbar stages and the register beside
the partition), so each hop covers about 2.5 mm of wire in a cycle. Every partition data port is driven by, or
drives, a register within about 100 um of the boundary. Each partition holds its four lanes side by side (about
367 um each), with inputs on the top edge and link pins below, so the data flows straight down.

The top has rows only where it places logic (the strip, the bank channels and the vertical channels), because the
run time of the sign-off decks follows the row area.

The BIST controller's 512 signature registers each take one bank's signature and feed the compare and the register
read multiplexer. They are fenced in the left half of the middle vertical channel's rows under the arm, from 150 um
below the arm, at half density, and the gates that read them take the right half. Their 512 wires then cross the
fence's long side on the horizontal layers, since the channel's 205 um of rows give only about 28 gcell columns of
vertical tracks across its width. Unfenced, the registers can spread along bank channel B, and their outputs then
take every vertical track in the middle channel beside row 4.

Pins
----

The pin sides are listed below.

=======================================================  ===============================================
Ports                                                    Edge
=======================================================  ===============================================
``pix_*``, ``pixel_clk``, ``pixel_rst_n``                Notch, inner vertical edge
``link_data``, ``link_lock``                             Bottom, in driver order
``ring_*``, ``test_mode``, ``scan_*``                    Left
``core_clk``, ``core_rst_n``                             Bottom, channel between partitions 1 and 2
Partition ``clk``, ``rst_n``                             Partition top edge, centre
Partition ``line_*``, ``reg_*``, ``xbar_*``              Partition top edge, pixel words above each lane
Partition ``link_data``, ``link_lock``                   Partition bottom edge, lane order
Partition test ports                                     Partition top edge, left end
=======================================================  ===============================================

Every pin shape lies inside the L. The pixel pins (0.2 by 2 um on Metal3) end on the notch's inner edge, where the PHY
meets them, and the notch's blockage on the signal layers stands 0.5 um off that edge, so that no pin abuts it.

Spare cells
-----------

Both levels hold groups of spare cells for fixes after tape-out that change the metal layers only. Each group holds the
cells listed below, all of kinds that the design already uses, at small drives. Since release 1.4 the top's groups are
smaller (section Release 1.4: power and area recovery, Spare groups of the top); the partition's are as listed.

==========================  =====  ============================================================
Cell                        Count  Use
==========================  =====  ============================================================
sg13g2_nand2_1              2      Logic
sg13g2_nor2_1               2      Logic
sg13g2_inv_1                2      Logic
sg13g2_mux2_1               1      Logic
sg13g2_and2_1               1      Logic
sg13g2_or2_1                1      Logic
sg13g2_xor2_1               1      Logic
sg13g2_sdfrbpq_1            2      Register, the scan flop with reset of the design's registers
sg13g2_buf_4                1      Buffer
sg13g2_dlygate4sd1_1        2      Hold pad, the delay cell that hold repair uses most
sg13g2_dlygate4sd1_1        4      Top only, in groups within 60 um of an SRAM
sg13g2_tielo, sg13g2_tiehi  5      Ties, at most eight inputs each
==========================  =====  ============================================================

Every spare input is tied to a tie cell of its group at its inactive level (RESET_B high, the flops' D, SCD, SCE and
CLK low), and the outputs are left open. The spare flops therefore stay off the clock tree and out of the scan chains.
Every spare is placed fixed, the gates and tie cells are dont_touch, and every name starts with ``spare_``.

Groups are placed after placement and before the clock tree, so that the tree and the router see them. Every logic
cell must lie within 200 um (Manhattan) of a group's centre, and the unused spares must take at least 2% of the level's
standard-cell area. The groups cover every row, not only the logic placed so far, because the tree and the repairs
place cells later wherever rows are free (the core clock's trunk runs through rows of the lower band). Candidate sites
are the emptiest 20 um bins of 60 um squares that hold rows, and sites are chosen greedily, each covering the most
bins still out of reach, with 40 um of the reach kept for the legalizer and the bins. The top's rows lie along its
channels and strips, so coverage alone sets its number of groups, and its spares take several times the required
share. Unused spares count in neither term of the hold-buffer share.

Release 1.2 ECO
---------------

Release 1.2 added LOCK_LOST to release 1.1's routed partition as a change of the metal layers alone, on 36 spare cells
of five groups, with no cell added, removed, moved or resized. Its stage, patches and configurations left the tree at
release 1.3, which builds the change from the RTL (section Changes after RTL freeze). The change is recorded in the
run record of the LOCK_LOST metal-only ECO and in "Panel-link transmitter: release 1.2".

Power
=====

Layers
------

The layers of each level are listed below.

===========  ======================  ============================================================
Level        Signals                 Power grid
===========  ======================  ============================================================
Partition    Metal1 to Metal4        Metal5 straps, vertical, via stacks to every rail of their net
Top          Metal1 to Metal5        TopMetal1 (vertical) and TopMetal2 (horizontal)
===========  ======================  ============================================================

Metal5 and the Metal1 rails are both horizontal, and no other layer may carry the partition's grid. The Metal5 straps
therefore run vertically (Metal5's non-preferred direction, which no partition signal uses), cross every rail and
join each rail of their own net by a via stack. These straps are the partition's supply pins. The top's grid reaches
the cell rails, the SRAMs' Metal4 supply pins and the partitions' Metal5 straps by via stacks.

Supply taps
-----------

Each rail gets five TopMetal2 taps from the chip ring: three on the left edge and two on the left half of the bottom
edge. The notch side has none, because its supply belongs to the PHY. The taps on the bottom edge are 28 um wide, below
the 30 um above which the kit requires slits in TopMetal2, and land on the wide straps, at 0.24 and 0.48 of the width. TopMetal2 carries one set of 18 um straps at a 60 um pitch,
6 um apart, which is 60% of the layer: each rail then has 414 um of strap width below the notch, so the 3 mm run to
partition 3 is about 0.1 ohm (TopMetal2 at 0.0145 ohm a square). A VSS and a VDD strap pass either side of the
partitions' mid-height, and a 10 um TopMetal1 strap covers each of a partition's Metal5 supply straps along its
length, so that a partition's current reaches TopMetal2 without running along its 2.2 um Metal5 straps. Lines wider
than 5 um that run side by side for over 50 um keep 5 um apart (the kit's TM2.bR); the grid keeps 6 um.

IR drop
-------

The limit is 2% per rail at 1.25 times the heavier of two loads, full-rate traffic and staggered shift. Static drop
scales with the load, so the limit is 2% / 1.25 = 1.6% at the workload's own load. The drops of the two levels add,
and the limit is shared as listed below.

===========  ==========================
Level        Static IR drop at the load
===========  ==========================
Top          1.0%
Partition    0.6%
Total        1.6%
===========  ==========================

The traffic load is the mean over the payload window of a line in steady traffic, not over the whole line. Every bank
is read in 8 of 15 cycles only during the 450-cycle window, where the SRAMs draw about 62 mW against about 39 mW on
average over the line. The window lasts about 3.5 us, far longer than the grid's time constant, so its drop is
static. The workload run prints the window's start and end (``window_start_ns`` and ``window_end_ns``), and the power
and IR checks of both levels count only the activity inside it.

The shift load is the mean over a 50 ns frame of the staggered shift. In every frame each root passes one pulse in its
own phase: the top's root and partition 0's in phase 0, and partition k's in phase k. A scan load lasts about 641
frames (about 32 us), far longer than the grid's time constant, so the frame is the averaging period and the drop of
its mean is static. The stagger moves the peak current within the frame and leaves the mean unchanged. Dynamic drop
within the frame is not judged.

In the frame, each shifting flop toggles once, as with an alternating pattern, the clock pins behind every root see
its one pulse, and the logic behind the flops follows by propagation. The ports that the mode holds by case analysis
keep that level in the power model: test_mode is high, so the SRAMs are held off and draw only the power of their
clock and data pins, and scan_en is high. At the top each partition is given the shift figure of its own run. The
shift IR check fails if any root draws no shift power in the frame, because a root or partition left stopped would
lower the judged load.

The frame means at 1.25 times the load, measured by the shift IR check on the final layouts of run 15, are listed
below.

=========  ==========  ==========  ==========  ==========
Level      Power       VDD         VSS         Limit
=========  ==========  ==========  ==========  ==========
Top        74.1 mW     0.401%      0.367%      1.25%
Partition  10.1 mW     0.081%      0.083%      0.75%
=========  ==========  ==========  ==========  ==========

Of the top's load, 40.3 mW is drawn in the four partitions. Its drop peaks where the channels between SRAM columns 3
and 4 and rows 3 and 4 cross, farthest from the supply taps, which lie on the left edge and the left half of the bottom
edge only. The partition's traffic load of 14.9 mW gives 0.061% in sign-off's IR check. The shift IR check draws
the maps of the frame mean (doc/images/ir_top_shift_frame_VDD.png and doc/images/ir_partition_shift_frame_VDD.png),
and those of the phases and of traffic lie beside them. The maps are drawn from the final layouts of run 75 (release
1.5), whose frame means are 74.8 mW with 0.338% on VDD and 0.339% on VSS at the top, and 9.9 mW with 0.092% and
0.069% in the partition.

For information, the shift IR check also solves each phase alone with the other roots stopped, and estimates the
peak of each 12.5 ns phase window. A phase spends a frame's switching within its own window, so the window draws the
0.3 mW of the stopped load plus four times the phase's switching above it. The window figures are static estimates of
a dynamic peak and are not judged. The top's figures at 1.25 times each load, measured on the final layout of run
14, are listed below.

=====  ===================  ==========  ==============  ==========  ==============
Phase  Roots                Phase       VDD, VSS        Window      VDD, VSS
=====  ===================  ==========  ==============  ==========  ==============
0      Top, partition 0     43.9 mW     0.360%, 0.297%  174 mW      1.429%, 1.180%
1      Partition 1          10.6 mW     0.049%, 0.058%  40.9 mW     0.194%, 0.222%
2      Partition 2          10.6 mW     0.089%, 0.071%  40.9 mW     0.354%, 0.279%
3      Partition 3          10.6 mW     0.156%, 0.117%  40.9 mW     0.616%, 0.462%
=====  ===================  ==========  ==============  ==========  ==============

The BIST load at the top is an estimate, because no workload run covers the BIST. The BIST tests the banks in four
groups of four (banks 4q to 4q + 3, one SRAM row) with one access a core cycle, and a load is formed for each group.
Each SRAM of the group is taken to write in every cycle on its BIST port, since a write costs more than a read in the
SRAM's Liberty (42.3 pJ against 36.0 pJ), and the timer prices it at 5.57 mW with its pins. The registers of the
group's banks and of the BIST controller toggle in half of their cycles, and the logic behind them follows by
propagation. Every clock tree runs, including the pixel-side SRAM clocks that the BIST stops, and the other registers
and the inputs hold still. Each partition sends blank lines and is given its traffic figure of 14.9 mW. A group then
draws about 131 mW, of which 22.3 mW is in its SRAMs and 59.5 mW in the partitions. The drops at 1.25 times each
group's load are listed below against the top's 1.25%.

=======  ============  ==========  ==========  ==========
Group    Banks         Power       VDD         VSS
=======  ============  ==========  ==========  ==========
0        0 to 3        131.1 mW    0.796%      0.692%
1        4 to 7        131.2 mW    0.796%      0.682%
2        8 to 11       130.4 mW    0.807%      0.651%
3        12 to 15      130.0 mW    0.827%      0.627%
=======  ============  ==========  ==========  ==========

On VSS each group's drop peaks in the right half of the arm, in or beside the bank channel that its SRAMs face. On
VDD every group peaks at the same node, at the lower end of vertical channel 1 (1,675 um, 1,413 um). The worst, 0.827% on VDD in group 3, passes and stays close to the traffic load's 0.822% (VDD) and 0.771% (VSS) at
156.6 mW. The figures above are run 15's. In run 29 (release 1.3) each group draws about 128 mW, and the worst drop
is 0.703% on VDD and 0.701% on VSS, both in group 0, against 0.809% and 0.779% for traffic at 155.2 mW. In run 75
(release 1.5) the worst is 0.686% on VDD in group 3 and 0.679% on VSS in group 0, against 0.789% and 0.778% for
traffic at 153.8 mW. The maps are drawn by the shift IR check on the final layouts of run 75
(doc/images/ir_top_bist_group0_VDD.png to doc/images/ir_top_bist_group3_VDD.png).

The free rows of both levels hold the kit's decap cells, placed ahead of the detailed route in every gap of four
sites or more, and the narrower gaps hold fill cells. A decap is an NMOS and a PMOS of 1 um gate length, each with its
gate on one supply and its channel on the other. In the kit's cell netlist their widths are 0.42 and 1.0 um in
sg13g2_decap_4 and twice that in sg13g2_decap_8. A small-signal AC run of that netlist on the kit's MOS models at the
typical corner (1.2 V, 25 C) gives 17.9 fF and 35.5 fF between the supplies, about 4.7% less at the slow corner and
4.1% more at the fast one. The grid's time constant is R_eff times the level's decap capacitance, where R_eff is the
worst static drop divided by the level's supply current at the same load. The figures of run 15 are listed below.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Level       Decap cells  Capacitance  R_eff,       tau,         R_eff,       tau,
                                      traffic      traffic      shift        shift
==========  ===========  ===========  ===========  ===========  ===========  ===========
Partition   4,954        157 pF       59 mohm      9 ps         93 mohm      15 ps
Top         210,697      7.36 nF      60 mohm      0.44 ns      62 mohm      0.46 ns
==========  ===========  ===========  ===========  ===========  ===========  ===========

The drops are sign-off's for traffic and the shift IR check's frame mean for shift, on VDD. With the four partitions'
0.63 nF counted at the top as well, its time constants become 0.48 and 0.50 ns. The cells' own capacitance between
the supplies is not counted, so both the capacitance and the time constants are lower bounds. Every time constant
lies more than three orders below the 3.5 us payload window and the 32 us scan load, so both loads are static.

Test
====

Scan
----

Every flop is a scan flop except the phase counter of ``scan_phase``, which is cleared while ``test_mode`` is low.
Chains never leave their level or their shift phase and never end on a synchronizer's first stage. They are balanced
within one flop and hold at most 1,000 flops. The flops are swapped after the floorplan and the chains are stitched by
location after the first global placement. The chain plan is listed below.

===========  ======  ================================  ================================
Level        Chains  Scan port bits                    Capacity at 1,000 flops a chain
===========  ======  ================================  ================================
Top          8       [7:0]                             8,000 flops
Partition k  4       [8 + 4 k + 3 : 8 + 4 k]           4,000 flops
===========  ======  ================================  ================================

The first synthesis gives the partition 1,989 flops, about 500 a chain. The top had 4,874 flops at three links, and
four links add about 260, so its chains hold about 640 flops each. The scan ports stay at 24 bits.

Memory BIST
-----------

The BIST follows the march of the reference document (Demenkovets and Levantsevich, experiment description) over four
backgrounds, 0x00000000, 0xFFFFFFFF, a checkerboard and its inverse, which lie at least 16 bits apart in every word.
Solid backgrounds alone leave equal values in neighbouring words and hide half of the coupling faults between them,
which the checkerboards expose. The signature polynomial x^16 + x^12 + x^3 + x + 1 is primitive, whereas the
reference's x^16 + x^12 + x^3 + 1 has order 32,767. All 16 banks on both ports would draw about 150 mW against about
62 mW in the payload window of traffic, so the banks are tested four at a time. Each SRAM of the group under test
makes one access a core cycle on its BIST port, which its Liberty prices at about 5.6 mW, so the group's SRAMs draw
about 22 mW in one part of the arm, where traffic draws about 16 mW. Neither IR load of the requirements covers this
case, so the shift IR check forms an estimated BIST load for each group (section IR drop) and holds it to the top's
limit. The procedure is given in the interface specification.

Sign-off set-up
===============

Each level has a configuration in signoff/ that includes its locked limits: ``panel_tx`` with modes ``func``,
``bist``, ``capture`` and ``shift``, and ``link_partition`` with ``func``, ``capture`` and ``shift``. The project's own
scripts measure the IR drop of the shift load and of the estimated BIST load, flat timing across the levels, the
hold-buffer area, the partition's utilization, clock-tree slew and the TopMetal2 spacing.

Risks
=====

The main risks and their plans are listed below.

===========================================  ===================================================================
Risk                                         Plan
===========================================  ===================================================================
SRAM read access fills 85% of the period     Bank output register at the pins, SRAM clock lead of about 1.0 ns
Hold at 1,568 live SRAM input pins           Tied pins, SRAM clock lead, falling-edge launch as the fallback
BIST enable change during an access          Handshake with the pixel domain, A_CLK gated, enables low around
                                             the change
512-bit crossbar to partitions 2 and 3       Two crossbar stages and a register beside each partition
Partition 3 far from the taps, shifts last   18 um TopMetal2 straps on 60% of the layer, TopMetal1 over the
                                             partitions' straps, shift-load IR run, hold in
                                             shift at both corners
Die set by the SRAM arm, not by the logic    Rows only where logic is placed
===========================================  ===================================================================

Changes after RTL freeze
========================

Release 1.3 rebuilds both levels from the sources with three changes to release 1.2. Every target of the sections
above and every locked limit stands as before.

LOCK_LOST in the RTL
--------------------

Release 1.2 proved LOCK_LOST (interface specification, sections Registers, Where requests meet and Ports of
link_partition) as a patch on the register block and a metal-only change that tapped release 1.1's nets by the names
synthesis gave them. A rebuild that renamed them would have needed a new edit, so release 1.3 folds the patch into
``link_registers`` as release 1.2 proved it, and the testbench takes the lock-loss runs and the partition-port bench.
The RTL changes after freeze for this reason alone; the function is release 1.2's.

Sign-off counts an extra bench only outside a release, so the partition's main bench runs the top bench's lock-loss
case beside the workload, and the port bench, which reaches set against clear in one cycle and the read in the set
cycle, stays as the partition's extra bench. The seven mutants of the change stay as a project check on the RTL
(``make lock-lost-mutants``), run by CI and ``make signoff``: five are caught by the top bench's lock-loss run, and
the set-wins and read-in-the-set-cycle mutants only by the port bench.

Capture gate of the bank output registers
-----------------------------------------

In scan capture every SRAM enable is held low (``test_mode``), so B_DOUT is unknown, and up to release 1.2 the 512
bank output registers captured it: every pattern had to mask them. The read path leaves about 0.26 ns for wire between
B_DOUT and the register (section SRAM read and clock lead), so no multiplexer can go between them, and the fix acts on
the clock. ``line_bank`` clocks its output register through a clock-gate wrapper (``u_output_gate``, the kit's
latch gate) whose enable is ``!test_mode`` and whose test enable is ``scan_en``: the register runs freely outside test
mode, keeps its loaded bit in capture and shifts in shift. The gate stands in the RTL, so equivalence with
``test_mode`` free still holds. Holding the registers' scan enable high in capture would not: that enable exists only
in the netlist, and equivalence and the scan run's capture rule would both fail on 512 registers.

A four-state capture run on each level's final netlist loads every chain through shift with a seeded pattern, with the
stagger in place, applies one capture frame, unloads, and fails on any unknown bit. Release 1.2's top fails it with 512
of 13,099 bits unknown, all bank output registers.

Transition limits
-----------------

Each SDC limits transition in every mode: 0.8 ns on the whole design and 0.3 ns on every clock path
(``set_max_transition -clock_path``). Both hold at every corner.

- Data, 0.8 ns: about a tenth of the core period. A cell's delay in the kit's slow tables grows by about 0.04 ns for
  each 0.1 ns of input slew, so a 0.8 ns edge costs a stage about 0.3 ns against a sharp one. Release 1.1's layout had
  data slews of 1.26 to 1.40 ns, inside the Liberty's 2.5 ns. The SRAM input pins' own limit of 0.595 ns is tighter
  and stays.
- Clock paths, 0.3 ns: a register's clock-to-output in the slow tables grows by about 0.037 ns for each 0.1 ns of
  clock slew (sg13g2_sdfrbpq_1, 0.435 ns at 0.1 ns and 0.522 ns at 0.33 ns), so a 0.3 ns edge keeps that spread
  near a third of the 0.235 ns setup uncertainty. The kit's output slews at the slow corner are about 1.54 times those
  at the typical corner, so 0.3 ns lies near sign-off's own bound of 0.15 ns at the register pins at the typical
  corner, and extends it to every pin of the trees.

The layout repairs to the data limit at placement, after the tree, on the global route and after routing, the last
with a 10% margin for sign-off's extraction, which read the longest wires slower than the flow's. Three kinds of net
are constant in the flow's own mode and escape those repairs: the root gates' enables, the reset ports' paths through
the bypass, and the ``test_mode`` tree, which case analysis holds in every mode. The top therefore repairs slew and
capacitance in a session for each of capture and shift and in one with ``test_mode`` free, after the tree and again
after routing. Release 1.2's one fixed buffer on each long root-gate enable, sized for the Liberty's 2.5 ns, is gone.

The trees are built to the clock-path limit at the slow corner. After the tree, each SRAM clock root's wire from the
net that the lead chose is repeated every 600 um with sg13g2_buf_16, the first repeater beside the driver, since the
pixel clock mux and the root gate are weak cells (the write clock gate's wire from the mux runs about 2 mm), and clock
cells whose nets pass 0.24 ns on the estimate are sized up. The hold ECO on sign-off's parasitics sizes up any clock
cell whose net still passes 0.28 ns, and where the driver has no larger size it gives each far load of the net a
repeater of its own halfway along its wire. The repeated wire made the write clock gate later,
and the extracted A_CLK pins of the far columns then led their registers by 0.45 ns, under the window's 0.83 ns. The
rest of the pixel tree is therefore moved later instead: buffers go in front of its root, beside the mux, until the
estimated lead over the A_CLK pins reaches 1.55 ns at the slow corner. Extraction reads that lead about 0.3 ns lower,
and the far columns 0.3 ns under the mean. The larger lead also moves the write inputs away from the window's least
lead, where their hold lay. The core root's wire, about 1.9 mm from the net below the root gate, is repeated too, and
the core SRAM pins' lead then fell under the window at 25 of 64 pins once extracted. The top's own core tree moves
later in the same way, behind sg13g2_buf_16 cells beside the root gate's first buffer, until the estimated lead
reaches 1.45 ns; each partition's clock pin takes the same chain, so that the partitions stay aligned with the top's
registers. The routing stage's late-pin branches stay, each buffered every 500 um, and find no pin to branch.

The project's own clock-slew check reads the slew at every pin of every clock network that the timer traces (root
gates, clock muxes, tree cells, clock gates, register, SRAM and partition clock pins) at the slow, typical and fast
corners and in every mode, on each level's final netlist and sign-off's extraction, and flat at the top. Gate enables
and mux selects are data pins and fall under the data limit. The partition's timing views carry the input limit of
its pins, and the integration notes state what the top delivers there.

Partition outline and scan ports
--------------------------------

The partition's core was sized to the next whole row above the 68% target. LOCK_LOST's cells lie 0.09 of a row over
48 rows, and the next row would give 294,452 um2 of die against the specification's 288,900, so the core now takes the
row count nearest the target: 48 rows, with the synthesized cells at 68.1%, within the floorplan check's two points.

Outside shift the top's scan ports carry no data. Their paths were cut, but the layout now stitches a top chain that
starts on a pixel register and one that starts on a ring register, and a cut crossing has no bound. The ports
therefore keep a bound of 20 ns, the tester's frame, with hold cut, in the functional and BIST modes.


Release 1.4: power and area recovery
====================================

Release 1.4 rebuilds both levels from release 1.3's sources with less standard-cell area and less power, at the same
function, clocks, modes, outline and limits. The RTL and the testbench are release 1.3's. Every target of the sections
above and every locked limit stands.

Account of release 1.3
----------------------

Release 1.3's routed layouts were rebuilt from its sources and divided by class with the project's cell account
(``make cell-account``, ``flow/common/cell_account.py``): classes by instance name and cell type, power as sign-off's
power check gives it for each instance in the payload window. The account reproduces sign-off's figures of run 29
(686,482 um2 and 97.61 mW at the top, 196,728 um2 and 14.41 mW in the partition). The top's power in sign-off's figure
adds the four partitions' 4 x 14.405 mW to the top's own.

==========================  ==============  ==============  =================  =================
Class                       Top area (um2)  Top power (mW)  Partition (um2)    Partition (mW)
==========================  ==============  ==============  =================  =================
Registers                   326,935         31.43           126,709            9.65
Clock gates                 599             0.12            6,632              0.81
Other logic (synthesis)     132,658         2.71            43,049             1.41
Setup-repair buffers        113,309         17.15           8,617              0.29
Slew and fanout repair      21,976          1.85            3,703              0.19
Clock tree and delays       13,726          11.13           2,584              2.06
Hold cells                  8,914           0.46            15                 0.00
Spares                      61,065          0               5,356              0
Antenna diodes              7,299           0               65                 0
SRAMs (16)                                  32.60
==========================  ==============  ==============  =================  =================

Of the top's 12,152 setup-repair buffers, 11,817 stood in the placement and 335 came with the repair after the tree.
The timing-driven global placement put 12,986 in, since it buffers and sizes the netlist twice on its way (at 30% and
18% overflow) and keeps those cells; the placement's own setup repair then took out 2,069 and put in 1,153. Timed on sign-off's
parasitics in the functional mode, not one of them lies on a path with less than 0.5 ns of setup slack, and 1,163 lie
on no timed path at all (scan_en's tree, which every sign-off mode holds constant). By path class they serve the SRAM
read data (3,040), the partition ports (1,946), the pixel input (1,887), the crossbar (1,433), the SRAM write and BIST
paths (1,518), the ring and registers (793) and the scan ports (186). They are slew repair of a placement still
spreading, named as setup repair, and what the final layout needs of them is what the data limit needs.

Four causes were found in the reports before anything was changed:

- The timing-driven placement keeps the buffers of its trial repairs, made on the wires of a placement at 30% overflow.
- The layout flow's constraints time ``scan_en`` into every scan enable against the 7.843 ns core period from a 3 ns
  input delay. No sign-off mode times that path, since each holds ``scan_en`` constant, yet it was the worst setup
  path of the placed top (-3.2 ns) and drew 960 of its 981 failing ends into setup repair.
- Every repair before routing took a 30% slew margin, set while the Liberty's 2.5 ns bound the slew; against the 0.8 ns
  limit it repaired every net over 0.56 ns.
- The layout tool's setup repair before routing sizes and buffers every cell for slack and area, the ends that meet
  included: on a placed top with no failing end it took out 4,618 buffers and put in 8,117.

A buffer's share of power in the account is mostly the switching of the wire that it drives. On release 1.3's top the
data buffers (buffers and inverters outside the trees and spares) draw 2.22 mW of internal power and 16.97 mW of
switching, and a wire that loses its buffers is buffered again for the data limit. Taking buffers out therefore saves
their internal power and the wire they add, not the 1.4 mW a thousand that the class's share suggests.

Changes
-------

- The timing-driven placement keeps its buffers while it places, so that it leaves room for them along their nets,
  and they are taken out before the slew repair (``flow/top/place_unbuffer.tcl``): the resizer's buffer removal leaves
  inverter pairs, so the script joins each tree of placement cells back to its driver's net where every load sits
  behind an even number of inverters. Placed without them at all, the slew repair's buffers landed beside their
  drivers, and where bank channel B meets vertical channel 1 the global route overflowed by up to 93 gcell edges.
- In the layout flow's own mode ``scan_en`` keeps the scan ports' bound of the tester's frame, 20 ns, as ``scan_in``
  and ``scan_out`` do. The sign-off modes are unchanged.
- Every repair before routing takes a 10% slew margin, the margin of the routed repairs.
- Setup repair before routing changes nothing when no end fails, and otherwise repairs the failing paths a few cells
  at a time (the hook ``setup_repair`` in tools/), to a margin of -0.005 ns. Sign-off's slack is closed after routing
  and by the hold ECO on sign-off's parasitics.
- The delay chain in front of the top's core tree and each partition's clock pin starts with one sg13g2_buf_16, which
  drives the tree or the pin, and goes on with sg13g2_buf_2, which drives only the next buffer's 0.016 pF.
- The repair on the global route keeps a 20% slew margin, since the global route shows the detours of the crowded
  bank channels while the rows still have room.
- The hold ECO routes every net that it touches again, and long wires in bank channel B came back up to 0.19 ns
  slower than sign-off had read them (a buf_2 driving 790 um went from 0.646 to 0.837 ns), while the flow's own
  extraction read them under the limit. Before its route the ECO gives each touched data net over 400 um whose slew
  passes 0.6 ns the next size of its driver, or a buffer halfway where it has one load and over 700 um of wire. A
  second ECO pass then reads the ECO's layout with sign-off's parasitics of it and does the same for any net with a
  pin over 0.776 ns (the limit less 3%), pads the ends that then miss hold, and routes only what it touched
  (``flow/top/eco_slew.tcl``, ``make top-eco-slew-final``).
- The top's spare groups hold one flop, two nand2, a nor2 and two inverters (below), and the top's global route check
  accepts no gcell edge over the adjusted capacity.

Goals
-----

The area goal follows from the account. The classes other than setup-repair buffers and spares come to about 512,000
um2, and spares at 5% of a top of about 590,000 um2 of other cells take at most about 29,500 um2, which leaves about
78,000 um2, or about 8,400 buffers, under 620,000 um2. The top's goals, in its own sign-off configuration, are
``cell_area_um2`` at most 620,000 and ``power_mw`` (partitions included) at most 150.0; the partition's is ``power_mw``
at most 14.41. The power goal asks 5.2 mW of the top's own 97.6 mW. The account bounds what buffers can give (2.2 mW
of internal power in all); the rest must come from shorter or fewer wires and from the clock tree, and about 64 mW of
the top's own power (registers and SRAMs) no layout step changes. Release 1.4's run 54 meets the area goal (617,339
um2) and misses the power goal at 152.76 mW: three attempts on power (buffers out of the placement, the layout tool's
power recovery, power weighed in every step) each ended near 152.7 mW (run record Release 1.4). Release 1.5 takes
the power from the registers instead: synthesis puts clock gates on the top's own registers, and release 1.5's run 81
meets the goal at 147.48 mW (run record Release 1.5).

Spare groups of the top
-----------------------

Release 1.2's metal-only change used, for each lane's flag, two nand2, a nor2, an and2, an or2, a mux2 and a flop in one
group, and seven more gates and a buffer elsewhere. An and2 or an or2 is a nand2 or a nor2 and an inverter, and a mux2
is three nand2 and an inverter, so a group of one flop, two nand2, a nor2 and two inverters builds such a change from
two or three neighbouring groups, which every logic cell has within reach. With their three tie cells the groups take
about 111 um2 each, against 307.6 um2 before, and the groups within 60 um of an SRAM keep two delay cells instead of
four. The groups cover every bin within the reach less the bin's half size and 10 um for the legalizer's moves (20 um
before), since the top's cells move little once the groups are fixed. The partition's groups are unchanged.
