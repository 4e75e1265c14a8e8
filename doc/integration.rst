======================================
Panel-link transmitter: integration
======================================

.. sectnum::
   :suffix: .

Design
======

``panel_tx`` is the panel-link transmitter of a UHD TV timing controller in IHP SG13G2. It takes eight 30-bit pixels
per 74.25 MHz cycle from the input receiver, holds two lines in a line buffer of sixteen two-port 512x32 SRAMs, and
sends every line to sixteen source drivers over sixteen serial links at 127.5 MHz. The top holds the line buffer, the
registered crossbar, the timing generator, the register-ring node and the memory BIST. Four instances of the hardened
``link_partition`` (``u_part0`` to ``u_part3``), four links each, do the gearbox, packets, scrambling, 8b/10b coding
and link training.

The chip takes the top as one hard block with an L outline. The partition's own views come with it for hierarchical
timing. Every view of section 6 is built from the repository alone. Port functions, registers and protocols are
given in the interface specification, and the derivation of the outline, the budgets and the grid in the plan.

Outline and pins
================

All coordinates are in micrometres (um) in the layout's frame, with the origin at the lower-left corner of the
bounding box. They are those of the final layout.

Outline
-------

The outline is a 6,241.92 by 2,600.64 um bounding box (16.23 mm2) with its upper-right corner cut away, which leaves
an L of 13.31 mm2. Its vertices are listed below, counterclockwise from the origin.

======  ============  ============
Vertex  x (um)        y (um)
======  ============  ============
1       0.00          0.00
2       6,241.92      0.00
3       6,241.92      1,428.84
4       3,744.96      1,428.84
5       3,744.96      2,600.64
6       0.00          2,600.64
======  ============  ============

The notch, 2,496.96 by 1,171.80 um between vertices 3, 4 and 5, is left for the input receiver's PHY. The pixel
input pins lie on its inner vertical edge (x = 3,744.96), next to the PHY. No supply tap is placed on the notch's
edges, because that part of the chip's supply belongs to the PHY. The sixteen SRAMs fill the upper arm to the left of
the notch. The four partitions (1,469.76 by 196.56 um, orientation R0) stand along the bottom edge with their
lower-left corners at y = 30.24 and x = 30.24, 1,539.84, 3,049.44 and 4,559.04 (``u_part0`` to ``u_part3``).

The top routes its signals on Metal1 to Metal5 and carries its grid on TopMetal1 (vertical) and TopMetal2
(horizontal). The partition routes on Metal1 to Metal4, and its grid straps run vertically on Metal5.

Signal pins
-----------

Every signal pin is 0.2 um wide and reaches 2 um into the block from its edge. The pin groups are listed below.

====================  ======  ======  ============================  =====  ===========================================
Group                 Edge    Layer   Pin centres (um)              Pitch  Ports, in order
====================  ======  ======  ============================  =====  ===========================================
Pixel input           Notch   Metal3  x = 3,743.96,                 4.2    Upward: ``pix_data[0]`` to ``[119]``,
                                      y = 1,502.34 to 2,527.14             ``pixel_clk``, ``pixel_rst_n``,
                                                                           ``pix_valid``, ``pix_line_start``,
                                                                           ``pix_frame_start``, ``pix_data[120]`` to
                                                                           ``[239]``
Ring, test and scan   Left    Metal3  x = 1.00,                     2.1    Upward: ``ring_clk``, ``ring_rst_n``,
                                      y = 231.84 to 376.74                 ``ring_in_valid``, ``ring_in_data[0]`` to
                                                                           ``[7]``, ``ring_out_valid``,
                                                                           ``ring_out_data[0]`` to ``[7]``,
                                                                           ``test_mode``, ``scan_en``, ``scan_in[0]``
                                                                           to ``[23]``, ``scan_out[0]`` to ``[23]``
Links                 Bottom  Metal4  y = 1.00,                     4.8    ``link_data`` and ``link_lock``, link by
                                      x = 163.68 to 5,895.36               link from the left (table below)
Core clock and reset  Bottom  Metal4  y = 1.00,                     5.28   ``core_clk``, then ``core_rst_n``, in the
                                      x = 3,026.88 and 3,032.16            channel between partitions 1 and 2
====================  ======  ======  ============================  =====  ===========================================

Each link pin lies straight below the partition lane pin that drives or reads it. Within link n the pins run from
``link_data[24 n]`` at the left to ``link_data[24 n + 23]`` (bit 11 of symbol 0, sent first), then ``link_lock[n]``
4.8 um further right. The pin positions of every link are listed below.

====  ===============  =====================  ========================  ===================
Link  Partition, lane  ``link_data[24 n]``    ``link_data[24 n + 23]``  ``link_lock[n]``
====  ===============  =====================  ========================  ===================
0     0, 0             163.68                 274.08                    278.88
1     0, 1             526.08                 636.48                    641.28
2     0, 2             888.96                 999.36                    1,004.16
3     0, 3             1,251.36               1,361.76                  1,366.56
4     1, 0             1,673.28               1,783.68                  1,788.48
5     1, 1             2,035.68               2,146.08                  2,150.88
6     1, 2             2,398.56               2,508.96                  2,513.76
7     1, 3             2,760.96               2,871.36                  2,876.16
8     2, 0             3,182.88               3,293.28                  3,298.08
9     2, 1             3,545.28               3,655.68                  3,660.48
10    2, 2             3,908.16               4,018.56                  4,023.36
11    2, 3             4,270.56               4,380.96                  4,385.76
12    3, 0             4,692.48               4,802.88                  4,807.68
13    3, 1             5,054.88               5,165.28                  5,170.08
14    3, 2             5,417.76               5,528.16                  5,532.96
15    3, 3             5,780.16               5,890.56                  5,895.36
====  ===============  =====================  ========================  ===================

Supply taps
-----------

Each rail takes five TopMetal2 taps from the chip's supply ring: three on the left edge, near a sixth, a half and
five sixths of the height, and two on the left half of the bottom edge, beside the gaps between partitions 0 and 1
and between partitions 1 and 2. The right edge, the top edge and the notch carry none. Every tap reaches 10 um into
the block. A left tap is the end of an 18 um grid strap, and a bottom tap is a 28 um stub up to the lowest wide strap
of its rail. The 28 um stays below the 30 um above which the kit requires slits in TopMetal2. The taps are listed
below.

====  ======  ======================  ======================  ==========
Rail  Edge    x (um)                  y (um)                  Width (um)
====  ======  ======================  ======================  ==========
VDD   Left    0.00 to 10.00           422.52 to 440.52        18
VDD   Left    0.00 to 10.00           1,262.52 to 1,280.52    18
VDD   Left    0.00 to 10.00           2,162.52 to 2,180.52    18
VDD   Bottom  1,460.00 to 1,488.00    0.00 to 10.00           28
VDD   Bottom  2,958.00 to 2,986.00    0.00 to 10.00           28
VSS   Left    0.00 to 10.00           398.52 to 416.52        18
VSS   Left    0.00 to 10.00           1,298.52 to 1,316.52    18
VSS   Left    0.00 to 10.00           2,138.52 to 2,156.52    18
VSS   Bottom  1,508.00 to 1,536.00    0.00 to 10.00           28
VSS   Bottom  3,006.00 to 3,034.00    0.00 to 10.00           28
====  ======  ======================  ======================  ==========

The TopMetal2 straps inside are 18 um wide at a 60 um pitch, 6 um apart. The kit's rule TM2.bR (5 um between lines
over 5 um wide that run side by side for over 50 um) also binds the ring's connections to these taps. The SRAMs'
periphery and array supplies are both tied to VDD, so the block has one supply pair. In the payload window of steady
traffic the block draws 156.6 mW (run 15).

Clocks and resets
=================

Clocks
------

The three clocks are asynchronous to each other. They are listed below by mode.

=============  ==================  ===========  ==========  ========================================================
Clock          Modes               Frequency    Period      Use
=============  ==================  ===========  ==========  ========================================================
``core_clk``   func, bist          127.5 MHz    7.843 ns    Line buffer reads, links, registers, BIST
``core_clk``   capture, shift      80 MHz       12.5 ns     Test clock from the tester, drives the five scan roots
``pixel_clk``  func, bist          74.25 MHz    13.468 ns   Pixel input and line buffer writes
``ring_clk``   func, bist          12.5 MHz     80 ns       Register ring
=============  ==================  ===========  ==========  ========================================================

In capture and shift the pixel and ring logic is clocked from the top's scan root through clock muxes, so
``pixel_clk`` and ``ring_clk`` are not used and may be held low. Sign-off times every clock with 0.235 ns of setup and
0.050 ns of hold uncertainty and derates of 0.95 and 1.05 on cell and wire delays.

Resets
------

Every reset is active low, asserted asynchronously and released through two flops of its own clock. The logic of a
domain leaves reset two cycles of its clock after the port rises, and an input sampled at the third rising edge after
the rise, or later, is accepted. Each reset may be asserted alone or with the others, in any order, and the clocks
must run while their resets are asserted. The minimum low times and the effect of each reset asserted alone are
listed below.

===============  ======================  ===================================================================
Reset            Minimum low time        Effect when asserted alone
===============  ======================  ===================================================================
``core_rst_n``   4 ring cycles (320 ns)  The top's core logic and every partition return to their reset
                                         values, and a running BIST is abandoned. ``link_data`` is 0 during
                                         the reset and for at most 8 cycles after it, then every lane sends
                                         its CLOCK pattern. Ring accesses are answered with status 2. Pixel
                                         writes go on, the ring node forwards frames, and the reset itself
                                         gives no line strobe
``pixel_rst_n``  8 pixel cycles          Pixel input is ignored and the line being written is lost. No
                                         marker strobe is issued, and the timing generator runs free if the
                                         reset lasts long enough. The line being sent goes on to its end.
                                         Every line sent at a strobe from the reset's assertion up to and
                                         including the first strobe after it ends is blank, but for the
                                         line that ended at a marker sampled before the assertion, which
                                         is sent or never sent. When the first marker after the reset comes
                                         less than 270 pixel cycles after that marker, the payload of that
                                         line, and of a line being sent at the assertion, can carry pixels
                                         of the line after the reset (interface specification, section
                                         Resets). The BIST is not disturbed
``ring_rst_n``   4 ring cycles (320 ns)  Frames in flight are lost, and ``ring_out_valid`` stays low until 16
                                         cycles after valid bytes are accepted again. An access already taken
                                         by the core is performed once and its response is lost. Core and
                                         pixel logic run on
===============  ======================  ===================================================================

The core reset must cover 4 ring cycles because the ring side has to see it to end a pending access. In test mode
every reset comes straight from its port through a mux, and the tester changes a reset only while the test clock is
stopped.

Port budgets
------------

Each budget is counted from the clock edge as it arrives, on average, at the level's registers on that clock, and not
from the clock port. Every input is taken as driven by ``sg13g2_buf_4`` and every output as loaded with 10 fF. The
budgets of the func and bist modes are listed below.

===============================================  ===========  ======================  ======================
Ports                                            Clock        Delay outside, max      Delay outside, min
===============================================  ===========  ======================  ======================
``pix_*`` (input)                                pixel_clk    5.4 ns                  0.0 ns
``link_data`` (output)                           core_clk     3.1 ns                  0.0 ns
``ring_in_*`` (input)                            ring_clk     40.0 ns                 0.0 ns
``ring_out_*`` (output)                          ring_clk     40.0 ns                 0.0 ns
``link_lock`` (input)                            none         4.0 ns to the first     no hold relation
                                                              synchronizer stage
``core_rst_n``, ``pixel_rst_n``, ``ring_rst_n``  none         4.0 ns to the           no hold relation
                                                              synchronizers
``test_mode``, ``scan_en``                       static       held at 0               held at 0
``scan_in``, ``scan_out``                        none         not timed, used only    not timed
                                                              in shift
===============================================  ===========  ======================  ======================

In capture and shift every root clock is a 50 ns clock with one 6.25 ns pulse. The tester applies every input 25 ns
after the edge of the root that captures it, halfway through the frame, and strobes every output 20 ns before the
next edge of the root that launches it. The budgets of the capture and shift modes are listed below, with k = 0 to 3.

====================================================  ================  ======================================
Ports                                                 Root              Timing
====================================================  ================  ======================================
``pix_*``, ``ring_in_*``, ``scan_in[7:0]``            ``clk_top``       Input applied 25.0 ns after its edge
``ring_out_*``, ``scan_out[7:0]``                     ``clk_top``       Output strobed 20.0 ns before its
                                                                        next edge
``scan_in[8 + 4 k + 3 : 8 + 4 k]``                    ``clk_part[k]``   Input applied 25.0 ns after its edge
``link_data[96 k + 95 : 96 k]``                       ``clk_part[k]``   Output strobed 20.0 ns before its
                                                                        next edge
``scan_out[8 + 4 k + 3 : 8 + 4 k]``                   ``clk_part[k]``   Output strobed 20.0 ns before its
                                                                        next edge
``core_rst_n``, ``pixel_rst_n``, ``ring_rst_n``       none              Maximum delay 20.0 ns, no hold relation
``link_lock``                                         none              Maximum delay 4.0 ns, no hold relation
``test_mode``                                         static            Held at 1
``scan_en``                                           static            Held at 0 in capture, 1 in shift
====================================================  ================  ======================================

The partition's own budgets, against which its views are timed, are listed below. Its clock ``clk`` has a 7.843 ns
period in func and one 6.25 ns pulse every 50 ns in capture and shift.

===========================================================================  ==========  ==========
Ports of ``link_partition``                                                  Max         Min
===========================================================================  ==========  ==========
``rst_n``, ``line_*``, ``xbar_*`` (input)                                    2.5 ns      0.2 ns
``reg_request``, ``reg_write``, ``reg_address``, ``reg_write_data`` (input)  3.0 ns      0.2 ns
``reg_ready``, ``reg_read_data`` (output)                                    3.5 ns      0.0 ns
``link_data`` (output)                                                       3.4 ns      0.0 ns
``scan_en``, ``scan_in`` (input)                                             3.0 ns      0.2 ns
``scan_out`` (output)                                                        3.0 ns      0.0 ns
``link_lock`` (input)                                                        4.0 ns      no hold
===========================================================================  ==========  ==========

Test
====

Test mode and stagger
---------------------

``test_mode`` is static during a test and changes only while every reset is asserted. While it is high, every SRAM
enable is held low, each reset comes straight from its port, and the pixel and ring logic runs on the top's scan
root. The tester drives ``core_clk`` at 80 MHz (12.5 ns). A phase counter counts the test cycles modulo four, and
five root clock gates, one for the top and one for each partition, each pass one pulse in a frame of four test cycles
(50 ns). The counter is cleared while ``test_mode`` is low, so the first test cycle after ``test_mode`` rises is
phase 0. Its flops are the only ones on no chain.

The roots that pulse in each phase are listed below.

=======  =================  ==========================================  ==================================
Phase    Rise in the frame  Shift (``scan_en`` = 1)                     Capture (``scan_en`` = 0)
=======  =================  ==========================================  ==================================
0        0 ns               ``clk_top`` and ``clk_part[0]``             All five roots
1        12.5 ns            ``clk_part[1]``                             None
2        25 ns              ``clk_part[2]``                             None
3        37.5 ns            ``clk_part[3]``                             None
=======  =================  ==========================================  ==================================

Scan protocol
-------------

``scan_en`` may change only while ``core_clk`` is stopped low after a whole frame. The root enables are decoded from
the phase and ``scan_en`` ahead of the gate latches, so the change takes effect at the next pulse. The tester runs a
pattern as follows:

#. Assert ``core_rst_n``, ``pixel_rst_n`` and ``ring_rst_n``, then raise ``test_mode``.
#. With ``core_clk`` stopped, release the resets and raise ``scan_en``.
#. Shift one bit into every chain in each frame. ``core_clk`` is given in whole frames only, so every frame starts
   in phase 0. A load takes 641 frames (32.05 us), the length of the longest chain.
#. After the last shift frame, stop ``core_clk`` low for at least one frame (50 ns) and lower ``scan_en`` within it.
   Partition 3 shifts 12.5 ns before the end of its frame, and the pulse-free frame keeps that shift away from the
   capture.
#. Run one capture frame, in which all five roots pulse together in phase 0.
#. Stop ``core_clk`` low again, raise ``scan_en``, and shift the captured state out while the next pattern shifts in.

The shift simulation of the final netlists runs this sequence on both levels and passes, with every root pulsing only
in its own phase and every chain group capturing.

Chains
------

The chains are stitched in the layout, so in the RTL ``scan_out`` is tied low. The chains of the final netlists are
listed below. Their lengths are those that the shift simulation traces on the final netlists of both levels.

=============================  ===========================  ==================  ==========
Chains                         ``scan_in``, ``scan_out``    Root, shift phase   Flops
                               bits
=============================  ===========================  ==================  ==========
Top, chains 0 to 6             0 to 6                       ``clk_top``, 0      641 each
Top, chain 7                   7                            ``clk_top``, 0      640
Partition k, chain 0           8 + 4 k                      ``clk_part[k]``, k  499
Partition k, chains 1 to 3     9 + 4 k to 11 + 4 k          ``clk_part[k]``, k  498 each
=============================  ===========================  ==================  ==========

The top's chains hold 5,127 flops and each partition's 1,993, of which four are the LOCK_LOST flags, one in each
chain. No chain inverts its data. Every chain holds at most 1,000 flops, and the chains of a level are
balanced within one flop. A chain never leaves its level or its shift phase and never ends on a synchronizer's first
stage. The unused spare flops (two in each spare group, named ``spare_g<n>_sdfrbpq_1_<k>``) stay off the chains.
Their scan enable, scan data, data and clock pins are tied low and their reset high, so they hold 0 in every mode.

Pattern generation
------------------

The SRAMs are held off in test mode, so their B_DOUT carries no defined data. From release 1.3 each bank's output
register (``read_data``, 32 bits) is clocked through a clock gate (``g_bank[n].u_bank.u_output_gate``) whose enable is
``!test_mode`` and whose test enable is ``scan_en``: in capture the 512 registers keep the bit that shift loaded, and
in shift they shift. No flop captures an unknown value, so no flop needs a mask; the four-state capture run on the
final netlists unloads 13,099 bits with none unknown. Up to release 1.2 these 512 flops captured an unknown value and
had to be masked. The SRAMs themselves are tested by the memory BIST.

In capture the pixel and ring logic hangs behind the clock muxes on the top's root, so the crossings between the
three domains are timed paths there. Sign-off times them in the capture mode, so they need no mask.

Memory BIST
===========

The BIST is started and read over the register ring while the block runs in func mode, and the block is in the bist
mode until busy falls. Ring frames, hop counts and status codes are given in the interface specification, section
Register ring. The accesses of one run are listed below.

====  ======================  =========  ===========================================================================
Step  Register                Access     Data and check
====  ======================  =========  ===========================================================================
1     BIST_CONTROL (0x0000)   Write      Bit 0 = 1 starts the run and sets busy. A start while busy is ignored
2     BIST_STATUS (0x0001)    Read,      Until bit 0 (busy) is 0 and bit 1 (done) is 1
                              repeated
3     BIST_STATUS (0x0001)    Read       Bit 2 is 1 when every bank passed, and bit 16 + n holds the pass flag of
                                         bank n
4     BIST_SIGNATURE_n        Read       Bits 31:16 hold the reference signature and bits 15:0 the test
      (0x0010 + n)                       signature of the last background on bank n. A fault-free bank reads
                                         0xD0EDD0ED
====  ======================  =========  ===========================================================================

Polls spaced 24 ring cycles or more apart, byte 0 to byte 0, are never answered busy. The signatures and flags have
meaning only when done is set.

A run takes at most 65,536 core cycles (514 us at 127.5 MHz) from the start write to the fall of busy. The
gate-level run on the final netlists of run 15 saw busy fall 49,573 cycles after the start write (between 49,195 and
49,675 by its polling). The banks are tested
in four groups of four (banks 4 q to 4 q + 3), with four backgrounds each. The line buffer's contents are lost.
Every line sent from the first strobe after the start write up to and including the second strobe after busy falls
is blank, while a line whose strobe came before the write is sent in full. A core reset ends the run, and
BIST_STATUS then reads 0. A pixel reset does not disturb it.

Spare cells and decoupling
==========================

Both levels hold groups of spare cells for a later fix that changes the metal layers only. Each group holds two
nand2, nor2 and inverters, one mux2, and2, or2 and xor2, two scan flops with reset, one sg13g2_buf_4 and two
sg13g2_dlygate4sd1_1, with its own tie cells. The top's groups within 60 um of an SRAM hold four more delay cells for
hold fixes at the SRAM inputs. Every spare is placed fixed, its inputs are tied within its group at their inactive
levels, its outputs are open, and its name starts with ``spare_``. Every logic cell and every row lies within 200 um
of a group's centre. A fix connects a spare by rewiring its inputs from the group's tie nets and routing its output,
and sign-off's frozen check then holds the base layers to the released layout. The groups, their locations and their
cells are listed by ``make handoff`` in ``link_partition_spares.txt`` and ``panel_tx_spares.txt``.

The free rows of both levels hold the kit's decap cells (sg13g2_decap_4 and sg13g2_decap_8) between the supplies,
placed before detailed routing, and the gaps narrower than four sites hold fill cells. Their capacitance is given in
the plan, section IR drop.

Release 1.3
===========

Release 1.3 rebuilds both levels from the sources. Its changes for the integrator are listed below; every register,
port and timing of release 1.2 stands.

- LOCK_LOST, bit 3 of each lane's STATUS register (interface specification, sections Registers, Where requests meet
  and Ports of link_partition), stands in the partition's RTL with release 1.2's behaviour. Release 1.2 had made it
  on spare cells of release 1.1's layout.
- Both levels hold transition to 0.8 ns on data and 0.3 ns on every clock path, at every corner and in every mode.
- The bank output registers keep their loaded bit in scan capture (section Pattern generation).
- The partition's outline is release 1.2's, 1,469.76 by 196.56 um, with the same pins; its cells, tree and routing
  are new, and its abstract and timing models are committed anew under ``views/link_partition/``.
- The top's pixel tree runs later behind seven buffers in front of its root, and its core tree and each partition's
  clock pin behind five sg13g2_buf_16, so that the SRAM clocks lead their registers within the window; the input and
  output budgets count from the registers' mean arrival and follow it.

Transition at the partition pins
--------------------------------

The partition's timing models give every input pin a transition limit that keeps the 0.8 ns data limit inside: in
the slow model from 0.685 ns (``scan_in[2]``) to 0.8 ns, and the Liberty's 2.5 ns on the pins that nothing reads
(``test_mode`` and the eight zero bits of the pixel words). The models give the clock pin 0.798 ns, but the
partition's tree is built for the 0.3 ns clock-path limit with the top's clock at its pin, so the top must deliver at
most 0.3 ns at each partition's ``clk`` and at most the model's limit at every other input. In run 29 the top
delivers at most 0.032 ns at the partitions' ``clk`` pins and 0.420 ns at their other inputs (``u_part3/reg_request``)
at the slow corner in the functional mode, read with OpenSTA on the top's netlist and sign-off's extraction, the
partitions as their models.

Release 1.4
===========

Release 1.4 rebuilds both levels from release 1.3's sources with less area and power. For the integrator:

- The partition is release 1.3's: the same flow builds the same layout, and its abstract and timing models under
  ``views/link_partition/`` are unchanged (sign-off's rebuilt check compares them with the views that run 54 built).
- The top's core tree and each partition's clock pin now run behind three delay buffers (one sg13g2_buf_16, the
  rest sg13g2_buf_2), and the pixel tree behind eight; the input and output budgets count from the registers'
  mean arrival and follow it. Every port budget of release 1.3 stands, and sign-off's sdc check passes in all four
  modes.
- The top's spare groups are smaller (plan, section Release 1.4, Spare groups of the top); the spare inventory of
  the hand-off views lists them.
- The clock pins of the partitions stay within the 0.3 ns clock-path limit (the own clock-slew check, flat at the
  top, run 54).

Release 1.5
===========

Release 1.5 mends five reset and crossing faults of the top and lays the top out again. Its ports, port timing,
registers and reset rules are release 1.4's. For the integrator:

- The pixel domain writes every pixel that it accepts, from the third rising edge of ``pixel_clk`` after
  ``pixel_rst_n`` rises, so the first line after a pixel reset goes out with all its pixels when it is complete.
- A BIST starts and ends while ``pixel_rst_n`` is held low, within 65,536 core cycles of its start write.
- A complete line followed by a blanking line of two pixel cycles goes out valid.
- A ring read that meets a core reset answers status 2 with data 0 or status 0 with the register's value, and a ring
  write that meets a ring reset while the core takes it is performed once as sent or not at all.
- The partition is release 1.4's: its layout, abstract and timing models are unchanged.

Hand-off views
==============

Running ``make handoff`` after ``make signoff`` writes the views of both levels. The corners are listed below. The
``<corner>`` field of a file name takes the name in the first column.

=========  ===========  ============
Corner     Supply       Temperature
=========  ===========  ============
``slow``   1.08 V       125 C
``typ``    1.20 V       25 C
``fast``   1.32 V       -40 C
=========  ===========  ============

The views are listed below, the partition's in ``build/handoff/link_partition/`` and the top's in
``build/handoff/panel_tx/``. ``<mode>`` is one of func, capture and shift for the partition and one of func, bist,
capture and shift for the top.

=====================  ================================  ================================  ============================
View                   Partition                         Top                               Contents
=====================  ================================  ================================  ============================
Merged GDS             ``link_partition.gds``            ``panel_tx.gds``                  Final layout, every cell and
                                                                                           macro merged in
LEF abstract           ``link_partition.lef``            ``panel_tx.lef``                  Outline, pins and
                                                                                           obstructions. Supply pins on
                                                                                           the level's grid layer
                                                                                           (partition Metal5, top
                                                                                           TopMetal2)
Liberty models         ``link_partition_slow.lib``,      ``panel_tx_<mode>_<corner>.lib``  One per corner for the
                       ``link_partition_typ.lib``,       (12 files)                        partition, one per mode and
                       ``link_partition_fast.lib``                                         corner for the top
Gate netlist           ``link_partition.v``              ``panel_tx.v``                    Final netlist with supply
                                                                                           pins
SPEF                   ``link_partition_<corner>.spef``  ``panel_tx_<corner>.spef``        Sign-off's extraction, one
                                                                                           per corner
SDC                    ``link_partition_<mode>.sdc``     ``panel_tx_<mode>.sdc``           Each mode resolved from the
                                                                                           level's constraints
Spare inventory        ``link_partition_spares.txt``     ``panel_tx_spares.txt``           Group, centre and cells of
                                                                                           every spare group
=====================  ================================  ================================  ============================

Every timing model is written on sign-off's extraction of its level, one corner to a session, and from constraints
without the ports' driving cells, which a model would otherwise count into every arc. One partition model per corner
serves every mode, because its ``test_mode`` has no load inside the partition and ``scan_en`` is left free in the
model's constraints. In release 1.0 the top's hold slack on the partition's models lay within 4 ps of flat timing on
the partitions' netlists and never above it (run record Release 1.0). In run 29 sign-off reads the top's worst hold
on the models at +0.023 ns and flat timing at +0.014 ns (func, fast corner): flat timing's worst lies 9 ps under
the models' worst, a margin to keep at the partition's pins. The setup slack is the same on both (+0.679 ns).
In capture and shift the models end the ``link_lock`` paths at the diode beside each partition pin, 0.45 ns short of
the synchronizer that flat timing reaches, where over 3 ns remain. The top's models differ by mode in their clocks and
case analysis, so each mode has its own. The partition's LEF and its three Liberty models are also committed under
``views/link_partition/``, and sign-off checks that a rebuild reproduces them.

Status and open items
=====================

On the final layouts both levels pass sign-off (SIGNOFF PASS) in every mode, and every goal is met. The figures of
the final run are listed below.

=============================================  ==========================================================
Figure                                         Final run
=============================================  ==========================================================
Run and commit                                 Run 81, commit 0bd2054, make signoff from a clean checkout
Top power, partitions included                 147.48 mW (goal at most 150.0 mW)
Top setup slack, slow corner                   +0.032 ns (a recovery check)
Top hold slack, worst over modes and corners   +0.051 ns (fast corner, every mode); flat +0.051 ns
Partition setup slack, slow corner             +2.498 ns
Partition hold slack, worst                    +0.108 ns
Worst clock-pin slew, slow corner              0.274 ns top, 0.213 ns partition (limit 0.3 ns)
Hold buffers, top                              1.180% of the top's standard-cell area (476 cells)
Spare groups                                   18 in the partition, 204 in the top
Decap capacitance                              156 pF (5,067 cells) in the partition, 7.35 nF (210,742 cells, route stage) in the top
=============================================  ==========================================================

Every register of every SRAM clock pin leads it within the window of the plan, section SRAM clock lead window, at
all three corners. What the integrator must still allow for, and what was left unchecked, is listed below.

=====================================  ================================================================================
Item                                   State
=====================================  ================================================================================
BIST current                           A group of four banks under test draws about 122 mW with the partitions, 22 mW
                                       of it in its four SRAMs. The estimated BIST load drops 0.650% at 1.25 times,
                                       within the top's 1.25%
Shift current                          The staggered shift draws 75.0 mW over a frame; the phase windows are
                                       unjudged static estimates of a dynamic peak that the decaps smooth
Hold-buffer area                       1.180% of the top's standard-cell area against the 2% limit,
                                       0.008% of the partition's
Spare area                             The top's spares take 4.33% of its other standard-cell area in 204
                                       groups of one flop and five gates, every row within 200 um of one
Clock latency                          The pixel tree runs behind eight buffers and the top's core tree and
                                       each partition's clock pin behind three (a buf_16 and two buf_2), for the lead
Not checked                            The netlists with supply pins were neither simulated nor compared by LVS. The
                                       BIST and scan runs on the final netlists are zero-delay
=====================================  ================================================================================
