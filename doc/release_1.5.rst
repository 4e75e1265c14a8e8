============================================
Panel-link transmitter: release 1.5
============================================

.. sectnum::
   :suffix: .

Design
======

``panel_tx`` is the panel-link transmitter of a UHD TV timing controller in IHP SG13G2 at 127.5 MHz. A top with a
line buffer of sixteen two-port 512x32 SRAMs, the crossbar, the timing generator, the register-ring node and the
memory BIST drives sixteen serial links through four instances of the hardened ``link_partition``. Release 1.5
mends five reset and crossing faults of the top, found at its ports against the interface specification, and lays
out and signs off the top again. The partition's RTL and layout are release 1.4's. Its results come from run 76, a
``make signoff`` and ``make handoff`` from a clean checkout of commit 78fd11a. The partition is signed off. The top
passes every sign-off check and every own check but its power goal, which stays pending.

Changes
=======

=========  ============================================================================================================
Item       Change
=========  ============================================================================================================
Crossings  The data that a toggle or a handshake qualifies has no reset and holds still until the other domain has
           taken it: the ring node's access buses and the core's read data are loaded only with the rise of their
           request or acknowledge, and the pixel input writes each marker's flags into one of two slots chosen by
           the line toggle's new value (plan, section Clocks, resets and modes)
BIST       The pixel side of the BIST handshake synchronizes the request and drives the acknowledge through a pixel
           reset, so a BIST starts and ends while the pixel domain is held in reset
Writes     The SRAM write path opens at the third pixel edge after a pixel reset, the edge from which the pixel
           input takes markers and valid cycles
Bench      One test for each fault in the sign-off bench, each inside an existing run; assertions in
           control_registers and ring_node check that the handshake buses hold still
Waivers    The top's qualified crossing entry is split in two, each with a reason true of every bus it lists; the
           static entry for ``scan_out``, which no crossing reaches any more, is gone
Placement  The BIST controller's signature registers are fenced in the left half of the middle vertical channel's
           rows under the arm, and their readers take the right half (plan, section Lower band)
ECO        The hold ECO also sizes a clock cell whose net passes 0.14 ns at the functional mode's typical scene, and
           the second pass repairs clock slews as the hold ECO does (commit 68b95a8, after run 74, whose own
           clock-slew check failed at 0.315 ns)
=========  ============================================================================================================

The faults, their tests and the weaknesses found on the way are in the design review, section Release 1.5 (F1 to
F9), and the runs in the run record of release 1.5.

Results
=======

The main results of run 76 are listed below beside those of run 54 (release 1.4). The README gives every target of
the requirements against its result, and the run record of release 1.5 compares the two at more length.

============================================  ===================================  ===================================
Figure                                        Run 54 (release 1.4)                 Run 76 (release 1.5)
============================================  ===================================  ===================================
Sign-off, partition and top                   partition SIGNOFF PASS, also with    partition SIGNOFF PASS, also with
                                              --release; top SIGNOFF OPEN (power   --release; top SIGNOFF OPEN (power
                                              goal pending)                        goal pending)
Reset and crossing cases                      five fail                            all pass; crossings check passes
Top standard-cell area                        617,339 um2                          619,050 um2 (goal at most 620,000)
Top power, partitions included                152.76 mW                            153.77 mW (goal at most 150.0,
                                                                                   pending)
Partition power                               14.405 mW                            14.405 mW (goal at most 14.41)
Top global route                              no edge over the adjusted capacity   no edge over the adjusted capacity
Setup slack at the slow corner                +2.498 ns partition, +0.105 ns top   +2.498 ns partition, +0.149 ns top
Hold slack, worst over modes and corners      +0.108 ns partition, +0.051 ns top   +0.108 ns partition, +0.004 ns top
Worst data slew, top, slow corner             0.750 ns                             0.798 ns
Worst clock-pin slew, top, slow corner        0.274 ns                             0.278 ns
SRAM clock lead, nearest bound (slow, typ,    0.369, 0.271, 0.178 ns               0.416, 0.213, 0.081 ns
fast)
Hold cells, top                               1.386%                               0.686%
Clock latency / skew, top                     3.908 / 1.314 ns                     3.972 / 0.931 ns
Bench                                         450 cycles, line start 6             450 cycles, line start 6
Mutants caught, top, all / control            28 of 30 / 19 of 20                  29 of 30 / 19 of 20 (run 77, bench
                                                                                   of commit 7d5534c)
============================================  ===================================  ===================================

Open items
==========

- The top's power goal: 153.77 mW against 150.0 mW (signoff/pending). Release 1.4's three attempts ended near
  152.7 mW, and release 1.5's placement adds 8% of wire capacitance. Power that only RTL clock gating can save is
  left to a later release.
- The top's hold slack is +0.004 ns, at bank 7's BIST address register into its SRAM behind the second ECO pass's
  clock repeater.
- The weaknesses F7, F8, F13 to F15 of the design review, section Release 1.5, and those that the README lists.
