======================================
Panel-link transmitter: interface
======================================

.. sectnum::
   :suffix: .

Design
======

The panel-link transmitter (``panel_tx``) takes UHD video from the input receiver and sends each line to sixteen
source drivers over sixteen serial links. Each line of 3,840 pixels is held in a banked line buffer and split into
sixteen column groups of 240 pixels. Link n carries pixels x = 240 n to 240 n + 239 of every line. Each link sends two
12-bit symbols (16 payload bits) per core cycle to its serializer, so the 7,200 bits of a column group take 450
cycles. The registers, among them those of link training and of the memory BIST, are reached over a register ring.

The top holds the line buffer, the crossbar, the timing generator, the ring node and the memory BIST. Four instances
of ``link_partition`` (``u_part0`` to ``u_part3``) each drive four links. Partition k, lane l drives link 4 k + l.

Unless stated otherwise, a cycle is a core cycle and all signals are sampled on the rising edge of their clock.

Clocks and modes
================

The three clocks are asynchronous to each other. They are listed below.

=============  ===========  ===========  =====================================================
Clock          Frequency    Period       Use
=============  ===========  ===========  =====================================================
``core_clk``   127.5 MHz    7.843 ns     Line buffer reads, links, registers, BIST
``pixel_clk``  74.25 MHz    13.468 ns    Pixel input and line buffer writes
``ring_clk``   12.5 MHz     80 ns        Register ring
=============  ===========  ===========  =====================================================

The operating modes are listed below. ``bist`` is entered and left by register access while the design runs in
``func``.

===========  =============  ===========  ===========================================================
Mode         ``test_mode``  ``scan_en``  Operation
===========  =============  ===========  ===========================================================
``func``     0              0            Normal operation
``bist``     0              0            Memory BIST on the line buffer, links send blank lines
``capture``  1              0            Every scan root pulses once per frame of four test cycles
``shift``    1              1            Scan roots pulse in four phases, section 13
===========  =============  ===========  ===========================================================

Ports of panel_tx
=================

The ports of the top are listed below. Inputs on the pixel and ring clocks are sampled on that clock. Every reset is
active low, asserted asynchronously and released through two flops of its own clock.

======================  =====  =====  =======  ===========================================================
Port                    Dir    Width  Clock    Function
======================  =====  =====  =======  ===========================================================
``core_clk``            in     1               Core clock, test clock in scan modes
``core_rst_n``          in     1      async    Core reset (top core logic and all partitions)
``pixel_clk``           in     1               Pixel clock
``pixel_rst_n``         in     1      async    Pixel reset
``pix_data``            in     240    pixel    Eight pixels, pixel k of the cycle in bits [30 k + 29 : 30 k]
``pix_valid``           in     1      pixel    The cycle carries eight active pixels
``pix_line_start``      in     1      pixel    Line marker, one cycle at the start of every line
``pix_frame_start``     in     1      pixel    First line of a frame, high together with the marker
``link_data``           out    384    core     Link n in bits [24 n + 23 : 24 n], section 6
``link_lock``           in     16     async    Lock of source driver n on bit n
``ring_clk``            in     1               Ring clock
``ring_rst_n``          in     1      async    Ring reset
``ring_in_data``        in     8      ring     Ring byte from the previous node
``ring_in_valid``       in     1      ring     Ring byte valid
``ring_out_data``       out    8      ring     Ring byte to the next node
``ring_out_valid``      out    1      ring     Ring byte valid
``test_mode``           in     1      static   Scan test mode
``scan_en``             in     1      core     Scan shift enable
``scan_in``             in     24     core     Scan chain inputs
``scan_out``            out    24     core     Scan chain outputs
======================  =====  =====  =======  ===========================================================

Scan bits [7:0] belong to the top's own chains and bits [8 + 4 k + 3 : 8 + 4 k] to partition k. The chains are
stitched in the layout, so in the RTL ``scan_out`` is tied low.

The port timing budgets are listed below. They apply in ``func`` and ``bist``.

=====================================  ===========  ===================
Ports                                  Clock        Budget
=====================================  ===========  ===================
``pix_*``                              pixel_clk    input delay 5.4 ns
``link_data``                          core_clk     output delay 3.1 ns
``ring_in_*``                          ring_clk     input delay 40 ns
``ring_out_*``                         ring_clk     output delay 40 ns
``link_lock``                          none         asynchronous
=====================================  ===========  ===================

Pixel input
===========

Every line of the 2,250-line frame starts with a one-cycle ``pix_line_start`` (the marker), blanking lines
included. ``pix_frame_start`` is high with the marker of the first line of a frame and is ignored in other cycles.
An active line has exactly 480 cycles with ``pix_valid`` high, in or after the marker's cycle and before the next
marker. A blanking line has none. Valid cycle c of a line (c = 0 to 479) carries pixels x = 8 c + k (k = 0 to 7).
The nominal line lasts 550 pixel cycles, which is 944.4 core cycles. A line lasts at most 636 pixel cycles. A longer
one can be overtaken by free run (section 5.1), which then drops its end marker.

A line is complete when exactly 480 valid cycles came between its marker and the next marker, and a marker was
sampled since the pixel reset ended. Only a complete line is sent with its pixels. Valid cycles after the 480th are
not written.

``pix_data`` is ignored in cycles with ``pix_valid`` low. The marker and the pixels of one line are independent of the
core clock, so the input needs no handshake and gives no backpressure.

Line timing
===========

Strobes
-------

The timing generator issues a line strobe in the core for each marker. The strobe comes 3 to 9 core cycles after the
pixel clock edge that samples the marker. At each strobe every link starts a new line, which carries the line that
ended at that marker (the line before it). The first symbol of the line (t0) leaves the port of every link in DATA
(section 7) in the same cycle, 6 cycles after the strobe.

A marker that comes less than 800 cycles after the last strobe is dropped. It gives no strobe, and the line that
ended at it is never sent. The first marker after a core reset gives a strobe unless a free-run strobe came less than
800 cycles before it. A marker sampled by ``pixel_clk`` before ``core_rst_n`` rises is not seen, and one sampled 2 or
more core cycles after the rise is seen. No marker is seen while the pixel reset (synchronized into the core) is
asserted. The line toggle is taken as the new reference then, so no reset on its own produces a strobe.

When no marker has come for 1,100 cycles, counted from the strobe of the last marker (for a dropped marker, from the
cycle in which the core saw it) or from the cycle in which the core logic leaves reset, the timing generator runs
free. It issues a strobe then and one every 944 cycles until the next marker comes. Free-run lines are blank.

Line header
-----------

Every line carries a flags byte and a 12-bit line number, filled in at its strobe as listed below.

===============  =========================================================================================
Field            Value on the line sent at a strobe
===============  =========================================================================================
valid            1 when all of the following hold, else 0 (blank line):
                 the strobe came from marker M, the strobe before it came from the previous marker seen by
                 the core (M - 1), the line between the two markers is complete, and BIST blanking is off
                 (section 10)
parity           The inverse of the line toggle at the strobe. The toggle is the number of markers sampled
                 since the pixel reset ended, modulo 2, up to and including the strobe's own marker
frame_start      The ``pix_frame_start`` of marker M - 1 on a strobe from marker M whose previous strobe came
                 from M - 1, and 0 on any other marker strobe. On a free-run strobe it is 1 when the previous
                 line number + 1 is at least FREERUN_LINES
line number      0 when frame_start is 1, else the previous line number + 1, modulo 4096.
                 It resets to 0, so the first line after a core reset carries 1 unless it starts a frame
===============  =========================================================================================

The first strobe after a core reset therefore sends a blank line, and so does the first strobe after free run or
after a dropped marker. The line number and the free-run state of the last line sent are in LINE_STATUS.

Link format
===========

Symbols
-------

Each link sends two symbols per cycle. Symbol 0 is sent first and occupies bits [23:12] of the link's 24 bits, symbol
1 bits [11:0]. Each symbol is the two clock-transition bits 2'b10 followed by a 10-bit code group in the order
abcdeifghj (a in bit 9). Bit 11 of a symbol is sent first.

Code groups follow the 8b/10b tables and running-disparity rules of IEEE 802.3 clause 36. The running disparity (RD)
is negative after a core reset and runs on across lines and training states. Symbol 0 is coded with RD, symbol 1 with
the RD that follows symbol 0.

Scrambler
---------

Every D byte of the line schedule is scrambled. K symbols are not, and their keystream bits are dropped. The
scrambler is a 16-bit Galois LFSR for x^16 + x^5 + x^4 + x^3 + 1. One step outputs s[15] and then sets
s = {s[14:0], 1'b0} xor (output ? 16'h0039 : 16'h0000). The state is 16'hFFFF in cycle t0 of every line and advances
16 steps every cycle. The 16 outputs of cycle t, in step order, are XORed onto bits 0 to 7 of symbol 0's byte, then
onto bits 0 to 7 of symbol 1's byte (bit 0 is the A bit of the code group). As an example, the masks are 8'hFF and
8'h17 in cycle t0 and 8'hC0 and 8'h14 in cycle t0 + 1.

Line schedule
-------------

Every line, valid or blank, follows the fixed schedule below from its t0.

===================  ==================  ==================  ==============================================
Cycle                Symbol 0            Symbol 1            Content
===================  ==================  ==================  ==============================================
t0                   K27.7               flags               Line start, flags = {5'b0, valid, parity,
                                                             frame_start}
t0 + 1               number[7:0]         {4'b0,              Line number
                                         number[11:8]}
t0 + 2 to t0 + 9     K28.5               K28.5               Idle
t0 + 10 to t0 + 459  payload             payload             Pixels, K28.5 on a blank line
t0 + 460             K28.2               CONTROL[7:0]        Control packet
t0 + 461             K28.3               CONFIG[31:24]       Configuration packet
t0 + 462             CONFIG[23:16]       CONFIG[15:8]
t0 + 463             CONFIG[7:0]         crc[15:8]
t0 + 464             crc[7:0]            K28.5
after t0 + 464       K28.5               K28.5               Idle until the next t0
===================  ==================  ==================  ==============================================

The payload is the bit stream of the line's 240 pixels on that link, with bit b of pixel j (x = 240 n + j) at stream
bit 30 j + b. Cycle t0 + 10 + c carries stream bits 16 c to 16 c + 7 in symbol 0 (stream bit 16 c in byte bit 0) and
stream bits 16 c + 8 to 16 c + 15 in symbol 1.

The CRC is CRC-16-CCITT (polynomial 0x1021, initial value 0xFFFF, most significant bit first, no reflection and no
final XOR) over the four CONFIG bytes in the order sent. CONFIG = 0 gives crc = 0x84C0. CONTROL and CONFIG are those
of the link's lane, copied at the line start.

Training
========

Each lane trains its link from the lock input of its source driver. The states and patterns are listed below.

=====  =======  ==============================================================  =================================
State  Name     Link output                                                     Leaves for
=====  =======  ==============================================================  =================================
0      CLOCK    {D21.5, D21.5}, which is 24'hAAAAAA and keeps RD                EQ when lock is seen high
1      EQ       Scrambled D bytes of value 0, LFSR at 16'hFFFF in the first     WAIT after EQ_CYCLES cycles
                EQ cycle and advancing 16 steps a cycle
2      WAIT     {K28.5, K28.5}                                                  DATA at the next t0
3      DATA     The line schedule of section 6                                  CLOCK when lock is seen low
=====  =======  ==============================================================  =================================

A lane is in CLOCK after a core reset. Lock passes through a two-flop synchronizer. Lock held high for 4 cycles is
always seen, and the first symbol after the CLOCK pattern (EQ, or with EQ_CYCLES = 0 WAIT or a line start) leaves the
port no later than 12 cycles after ``link_lock`` rises. EQ_CYCLES is read when the lane enters EQ, and with
EQ_CYCLES = 0 the lane goes from CLOCK straight to WAIT. The lane enters DATA at the first t0 after its last EQ cycle,
or, with EQ_CYCLES = 0, after its last CLOCK cycle. That t0 can be the next cycle, and then no WAIT pattern is sent.

Lock seen low sends the lane to CLOCK from any state at once, in mid-line too. The link shows the CLOCK pattern no
later than 8 cycles after ``link_lock`` falls, when lock stays low for at least 4 cycles. Shorter pulses of either
level may or may not be seen. The rest of the cut line is never sent. A lane that is not in DATA discards its pixel
words, and at the next strobe empties its gearbox. Each lane trains on its own lock and never affects another lane.

Register ring
=============

Frames
------

The ring carries frames of exactly 7 bytes on 7 consecutive ring cycles with ``ring_in_valid`` high, after at least
one cycle with it low. The bytes are listed below.

====  ====================================================================================
Byte  Content
====  ====================================================================================
0     {response, write, status[1:0], hop[3:0]} (response in bit 7)
1     address[15:8]
2     address[7:0]
3     data[31:24]
4     data[23:16]
5     data[15:8]
6     data[7:0]
====  ====================================================================================

Node behaviour
--------------

The node delays every byte by exactly 16 ring cycles. ``ring_out_valid`` follows ``ring_in_valid`` 16 cycles later,
and ``ring_out_data`` carries the byte, changed only as listed below. ``ring_out_data`` has no meaning while
``ring_out_valid`` is low. A run of valid cycles that is not exactly 7 long is passed on unchanged.

==================================  ==============================================================================
Frame received                      Frame sent
==================================  ==============================================================================
Response (response = 1)             Unchanged
Request with hop not 0              Unchanged, except hop - 1
Request with hop = 0                Executed here. Response = 1, status set, hop 0, address echoed, bytes 3 to 6
                                    are the read data (read) or the write data (write)
==================================  ==============================================================================

The node executes one access at a time. It starts the access after byte 6 has arrived and places the result in the
response as its bytes leave. The status codes are listed below. On status other than 0 a read returns 0 and a write
has no effect.

======  ==============  ===========================================================================================
Status  Name            Cause
======  ==============  ===========================================================================================
0       ok              The access was performed
1       bad address     Address 0x0500 or above
2       no answer       The core is in reset (section 11), or the access did not finish in time
3       busy            The previous access of this node had not finished when byte 6 arrived
======  ==============  ===========================================================================================

With the core out of reset, an access always finishes in time, and a request whose byte 0 arrives 24 or more ring
cycles after the byte 0 of this node's previous executed request is never answered busy. A request that comes sooner
is answered 0 or 3.

The transfer between the ring and the core is a four-phase handshake on levels. The core reset is synchronized into
the ring clock, so that a pending access ends with status 2 when the core is reset and both sides return to idle
before the next request.

Registers
=========

The ring address space has 16 bits. The blocks are listed below. An unmapped address inside a mapped block reads 0
and ignores writes with status 0, and so does a write to a read-only register. In every register, top and partition,
a bit that no field below names reads 0 and ignores writes.

==========================  ===================================================
Address                     Block
==========================  ===================================================
0x0000 to 0x00FF            Top registers
0x0100 (k + 1) + a          Register a (a < 256) of partition k (k = 0 to 3)
0x0500 to 0xFFFF            Bad address (status 1)
==========================  ===================================================

The top registers are listed below. All are 32 bits wide and reset by the core reset.

============  ================  ====  =======  =================================================================
Address       Name              Type  Reset    Fields
============  ================  ====  =======  =================================================================
0x00          BIST_CONTROL      W     none     Bit 0 = 1 starts the BIST, ignored while busy. Reads 0
0x01          BIST_STATUS       R     0        [0] busy, [1] done, [2] pass (every bank), [31:16] pass flag of
                                               bank n in bit 16 + n. Done, pass and the flags clear at the start
0x02          FREERUN_LINES     RW    2250     [11:0] lines per frame in free run
0x03          LINE_STATUS       R     0        [11:0] number of the last line sent, [12] free running (1 from
                                               the first free-run strobe until the next marker that the core
                                               sees, dropped or not). Both fields take a line's values in the
                                               cycle after its strobe, 5 cycles before its t0, and the
                                               free-running bit falls in the cycle after the core sees a marker
0x10 + n      BIST_SIGNATURE_n  R     0        [31:16] reference signature, [15:0] test signature of the last
                                               background of the last run on bank n (n = 0 to 15)
============  ================  ====  =======  =================================================================

Each partition holds one register set per lane at a = 16 l + r (lane l < 4), so register r of link n is at ring
address 0x0100 (n / 4 + 1) + 16 (n mod 4) + r (for example link 6's CONFIG at 0x0220 and link 15's STATUS at
0x0433). The partition registers are listed below. They are reset by the core reset.

===  ==========  ====  =======  =======================================================================
r    Name        Type  Reset    Fields
===  ==========  ====  =======  =======================================================================
0    CONFIG      RW    0        [31:0] sent in the configuration packet
1    CONTROL     RW    0        [7:0] sent in the control packet
2    EQ_CYCLES   RW    1024     [15:0] length of EQ training in cycles
3    STATUS      R     0        [1:0] training state (section 7), [2] synchronized lock, [3] LOCK_LOST
                                (present from release 1.2 on; a write of 1 clears it, bits [2:0] stay read-only)
===  ==========  ====  =======  =======================================================================

LOCK_LOST (STATUS bit 3, present from release 1.2 on) tells after the fact whether a lane lost lock while it was sending
data. Each lane has its own flag: a lock loss on one lane never sets another lane's flag, and a write to one lane's
STATUS never clears another's. The flag behaves as listed below.

==================================================  ================================================
Event                                               LOCK_LOST
==================================================  ================================================
Core reset                                          0
The lane in DATA sees its synchronized lock low     Set to 1, in the cycle in which the lane leaves
                                                    DATA for CLOCK
Lock seen low in CLOCK, EQ or WAIT                  Unchanged
Lock returns, the lane trains and re-enters DATA    Unchanged (it stays 1 until cleared)
A write to the lane's STATUS, data bit 3 = 1        Cleared. The write answers status 0, as writes
                                                    to STATUS do, and bits [2:0] stay read-only
The same write with data bit 3 = 0                  Unchanged
Set and clear in the same cycle                     Stays 1 (set wins)
==================================================  ================================================

STATUS reads return the flag in bit 3. The cycles in which a write and a set take effect are given at the
partition's register port in section 14.

Memory BIST
===========

A write of 1 to BIST_CONTROL bit 0 starts the BIST and sets busy. The line buffer finishes the line it is reading,
stops its writes and switches the SRAMs to their BIST ports, with no SRAM access within one cycle of either clock of
an enable change. The banks are then tested in four groups of four (banks 4 q to 4 q + 3 together). When the last
group is done the SRAMs return to the pixel and core ports in reverse order, and busy falls with done set.

The SRAM clocks behave as follows around every BIST enable change, whether at entry, at exit or when a core reset
ends the BIST. The pixel-side clock (A_CLK) is stopped from at least one pixel cycle before an A_BIST_EN change until at least
one pixel cycle after it. On port B the functional and BIST clocks are both the core clock, so B_CLK keeps running.
No access and no B_CLK edge other than the one that launches the change comes within one core cycle of a B_BIST_EN
change.

Each bank goes through four backgrounds in the order 0x00000000, 0xFFFFFFFF, the checkerboard C (0x55555555 on even
word addresses and 0xAAAAAAAA on odd ones) and the inverse of C. For each background a, with a' its inverse:

#. a is written to all 512 words in ascending order.
#. Prediction {up(r a); up(r a')} runs into the reference signature. The second pass reads a and folds in the
   inverted read data.
#. The base test {up(r a, w a')} and then {up(r a')} runs into the test signature.
#. The two signatures are compared.

A bank passes when the signatures are equal for all four backgrounds. Both signatures are cleared to 0 before each
phase. The signature is a 16-bit serial-equivalent MISR on x^16 + x^12 + x^3 + x + 1. Each 32-bit read is folded in as
two steps, bits [15:0] first and then [31:16]. One step with input d is
s = {s[14:0], 1'b0} xor (s[15] ? 16'h100B : 16'h0000) xor d.
On a fault-free bank BIST_SIGNATURE_n reads 0xD0EDD0ED after the run. The signatures and the bank pass flags are
meaningful only when done is set.

A run takes at most 65,536 cycles from the start write to the fall of busy. The contents of the line buffer are lost.
Blanking starts when the start write is performed and ends after the second strobe that follows the fall of busy:
every line sent from the first strobe after the write up to and including that second strobe is blank. A line whose
strobe came before the write is sent in full. A pixel reset during the BIST does not disturb it.

Resets
======

Each clock domain has its own reset, and each may be asserted alone or together with the others, in any order. The
clocks run while their resets are asserted. The logic of a domain leaves reset two cycles of its clock after the
port rises. An input sampled at the third rising edge after the rise, or later, is accepted, and earlier ones are
ignored. No port accepts a transfer while the logic behind it is in reset. The resets are listed below.

===============  ======================  =====================================================================
Reset            Minimum low time        Effect of this reset alone
===============  ======================  =====================================================================
``core_rst_n``   4 ring cycles (320 ns)  Resets the top's core logic and every partition to the reset values
                                         of section 9. A running BIST is abandoned and the SRAMs return to
                                         their pixel and core ports. ``link_data`` is 0 during the reset and
                                         for at most 8 cycles after it, then every lane sends the CLOCK
                                         pattern. Ring accesses are answered with status 2. Pixel writes go on
                                         and the ring node forwards frames. No strobe comes from the reset
``pixel_rst_n``  8 pixel cycles          Pixel input is ignored and the line being written is lost. No marker
                                         strobe is issued while the core sees the reset, and the timing
                                         generator runs free (section 5.1) if it lasts long enough. The line
                                         being sent goes on to its end. Every line sent at a strobe from the
                                         reset's assertion up to and including the first strobe after it ends
                                         is blank, but for the line that ended at a marker sampled before the
                                         assertion. That line is sent if the core saw the marker before the
                                         reset, which it always does when the assertion comes one pixel cycle
                                         and two core cycles or more after the marker's sampling edge and
                                         never when it comes less than one pixel cycle and one core cycle
                                         after it. Otherwise it is never sent. When the first marker after the
                                         reset comes less than 270 pixel cycles after that marker, the payload
                                         of that line, and of a line being sent at the assertion, can carry
                                         pixels of the line after the reset, as for a line shorter than 270
                                         pixel cycles (section Where requests meet). The BIST is not disturbed
``ring_rst_n``   4 ring cycles (320 ns)  Frames in flight are lost and ``ring_out_valid`` is low until 16
                                         cycles after valid bytes are accepted again. Cycles sampled in reset
                                         count as cycles with ``ring_in_valid`` low. An access already taken
                                         by the core is performed once and its response is lost
===============  ======================  =====================================================================

A ring access meets a core reset as follows. If ``core_rst_n`` is high from the arrival of byte 0 until the
response's byte 0 leaves, the access is performed as usual. If ``core_rst_n`` is low when byte 6 arrives, the status
is 2 (a bad address is always answered 1). If it is low at some other time in that window, the status is 0 or 2. A
write answered with status 2 leaves no effect after the reset, because the reset returns every register to its reset
value.

Where requests meet
===================

The outcome of every case in which two requests can meet on one register, line or SRAM is listed below.

==========================================  ======================================================================
Case                                        Outcome
==========================================  ======================================================================
Ring access during traffic                  Performed. Only the register written changes the links
CONFIG or CONTROL written during a line     The line carries the values copied at its line start. A write
                                            performed before the strobe is sent with that line, a later one from
                                            the next line. A write whose access (byte 6 arrival to response byte
                                            0) contains the strobe (6 cycles before t0) lands on either line. A
                                            packet never mixes old and new bytes, and its CRC always matches
Ring access during the BIST                 Performed as usual. Signatures and bank pass flags have no meaning
                                            until done is set
Ring access during a core reset             Status 2 or performed, as in section 11
BIST start while busy                       Ignored, status 0
BIST start during traffic                   A line whose strobe came before the write is sent in full. A line
                                            whose strobe falls inside the access may be valid or blank. Later
                                            lines are blank as in section 10
BIST end during traffic                     Lines stay blank up to and including the second strobe after busy
                                            falls (section 10). Pixel writes resume before busy falls
Core reset during the BIST                  The BIST ends, BIST_STATUS reads 0. No SRAM access comes within one
                                            cycle of an enable change. Lines resume as after any core reset
Lock lost mid-line                          The lane cuts the line (section 7) and sets its LOCK_LOST (section 9).
                                            Other lanes are not affected
LOCK_LOST set and cleared in one cycle      Set wins: the flag stays 1 (from release 1.2 on; the cycles at the
                                            partition's register port are in section 14)
STATUS read in LOCK_LOST's set cycle        The read returns the flag's value from before the set, with the
                                            training state DATA and bit 2 = 0; later reads return 1 (section 14)
Marker under 800 cycles after a strobe      Dropped (section 5.1). The line that ended at it is never sent and
                                            the next line is blank
Line shorter than 270 pixel cycles          The line before it, if valid, can carry pixels of the line after it
                                            in its payload, because that line's writes reach the half being read,
                                            and a word that is written while it is read gives an undefined pixel.
                                            Flags, line number and packets are not affected
Input stopped and restarted                 Free run (section 5.1). The first marker after the restart is dropped
                                            or gives a strobe with a blank line. Lines are valid again from the
                                            second strobe that comes from a marker
FREERUN_LINES written in free run           Used from the next free-run strobe
Two ring requests to one node               One access at a time, later ones busy (section 8)
==========================================  ======================================================================

Test modes
==========

``test_mode`` is static during a test and changes only with every reset asserted. While it is high, every SRAM
enable is held low, each reset comes straight from its port, and the pixel and ring logic is clocked from the top's
scan root. The tester drives ``core_clk`` at 80 MHz (12.5 ns) as the test clock, so a frame of four test cycles
lasts 50 ns.

A phase counter on ``core_clk`` counts the test cycles modulo four. It is cleared while ``test_mode`` is low, so the
first test cycle after ``test_mode`` rises is phase 0. The roots that pulse in each phase are listed below.

=======  =====================================  =====================================
Phase    Shift (``scan_en`` = 1)                Capture (``scan_en`` = 0)
=======  =====================================  =====================================
0        Top and partition 0                    Top and all four partitions
1        Partition 1                            None
2        Partition 2                            None
3        Partition 3                            None
=======  =====================================  =====================================

``scan_en`` changes only while ``core_clk`` is stopped low after a whole frame. Between the last shift frame and the
capture frame the tester stops ``core_clk`` for at least one frame (50 ns), so the last partition's shift is never
12.5 ns before the capture. Each chain holds at most 1,000 flops and every chain of a level has the same length to
within one flop. The chain lengths are given with the netlist.

Ports of link_partition
=======================

The partition's ports are listed below. All are on ``clk`` except the asynchronous ones.

======================  =====  =====  ========================================================================
Port                    Dir    Width  Function
======================  =====  =====  ========================================================================
``clk``                 in     1      Partition clock (its own scan root in the top)
``rst_n``               in     1      Core reset, synchronized in the top (the raw port reset in test mode)
``line_strobe``         in     1      One-cycle line strobe
``line_frame_start``    in     1      frame_start of the line, valid with ``line_strobe``
``line_parity``         in     1      parity of the line, valid with ``line_strobe``
``line_valid``          in     1      1 for a line with payload, 0 for a blank line, valid with ``line_strobe``
``xbar_data``           in     128    Pixel word of lane l in bits [32 l + 31 : 32 l], {2'b00, pixel}
``xbar_valid``          in     1      ``xbar_data`` holds one word for each lane
``reg_request``         in     1      Register access request, held until ``reg_ready``
``reg_write``           in     1      1 for a write, held with the request
``reg_address``         in     8      Register address 16 l + r, held with the request
``reg_write_data``      in     32     Write data, held with the request
``reg_read_data``       out    32     Read data, valid while ``reg_ready`` is high
``reg_ready``           out    1      One-cycle acknowledge of the request
``link_data``           out    96     Link of lane l in bits [24 l + 23 : 24 l]
``link_lock``           in     4      Lock of lane l on bit l, asynchronous
``test_mode``           in     1      Scan test mode
``scan_en``             in     1      Scan shift enable
``scan_in``             in     4      Scan chain inputs
``scan_out``            out    4      Scan chain outputs, tied low in the RTL
======================  =====  =====  ========================================================================

Let L be the cycle in which ``line_strobe`` is high at the partition's port (cycle 1 after the top's strobe). The
first symbol of the line leaves ``link_data`` in cycle L + 5. On a valid line the 240 words of each lane arrive in
order, word j (pixel j) with ``xbar_valid`` high in cycle L + 5 + floor(15 j / 8). A blank line brings no words. The
partition gives no backpressure and counts the line number itself from ``line_frame_start`` as in section 5.2.

The master raises ``reg_request`` with ``reg_write``, ``reg_address`` and ``reg_write_data`` and holds them until
``reg_ready``, which is high for exactly one cycle, 1 to 4 cycles after ``reg_request`` rises. The master then drops
``reg_request`` for at least one cycle.

Let A be the first cycle in which ``reg_request`` is high at the partition's port. The partition performs the access
in cycle A + 1: a write changes its register at the end of cycle A + 1, and a read returns the values that the
registers hold in cycle A + 1. ``reg_ready`` is high in cycle A + 2, with the read data.

Let S be the cycle in which a lane in DATA sees its synchronized lock low (the lane is in CLOCK from cycle S + 1).
With ``link_lock`` first sampled low at the end of cycle K, S is cycle K + 2, or K + 3 when the sampling flop resolves
late. LOCK_LOST (present from release 1.2 on) is set at the end of cycle S and reads 1 from cycle S + 1. A STATUS
write with bit 3 = 1 whose access is in cycle S (A + 1 = S) leaves the flag at 1: set wins. A STATUS read whose access is in
cycle S returns the flag's value from before the set (0 unless an earlier loss set it), with bits [1:0] = 3 (DATA)
and bit 2 = 0; a read whose access is in cycle S + 1 or later returns bit 3 = 1.
