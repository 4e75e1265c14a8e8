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
mends five reset and crossing faults of the top, found at its ports against the interface specification, puts clock
gates on the top's own registers, and lays out and signs off the top again. The partition's RTL and layout are
release 1.4's. Its results come from run 81, a ``make signoff`` and ``make handoff`` from a clean checkout of commit
0bd2054. Both levels are signed off, and every goal is met.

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
           static entry for ``scan_out`` comes ahead of them, since chains may end on their registers
Gating     Synthesis reads the top's constraints in their mode synthesis, which times each reset port to its own
           clock and test_mode to the core clock, so that it puts clock gates behind the synchronized clears: 257
           gates on 1,439 bits of the top's registers. The RTL and the layout and sign-off modes are unchanged
Placement  The BIST controller's signature registers are fenced in the left half of the middle vertical channel's
           rows under the arm, and their readers take the right half (plan, section Lower band); the global route
           is made again in full after the repair on its wires
ECO        The hold ECO also sizes a clock cell whose net passes 0.14 ns at the functional mode's typical scene, and
           the second pass repairs clock slews as the hold ECO does (commit 68b95a8, after run 74, whose own
           clock-slew check failed at 0.315 ns)
=========  ============================================================================================================

The faults, their tests and the weaknesses found on the way are in the design review, section Release 1.5 (F1 to
F15), and the runs in the run record of release 1.5.

Results
=======

The main results of run 81 are listed below beside those of run 54 (release 1.4). The README gives every target of
the requirements against its result, and the run record of release 1.5 compares run 81 with run 76, the release run
before the clock gates.

============================================  ===================================  ===================================
Figure                                        Run 54 (release 1.4)                 Run 81 (release 1.5)
============================================  ===================================  ===================================
Sign-off, partition and top                   partition SIGNOFF PASS, also with    partition and top SIGNOFF PASS,
                                              --release; top SIGNOFF OPEN (power   both also with --release (runs 82
                                              goal pending)                        and 83)
Reset and crossing cases                      five fail                            all pass; crossings check passes
Top standard-cell area                        617,339 um2                          610,152 um2 (goal at most 620,000)
Top power, partitions included                152.76 mW                            147.48 mW (goal at most 150.0)
Partition power                               14.405 mW                            14.405 mW (goal at most 14.41)
Top global route                              no edge over the adjusted capacity   no edge over the adjusted capacity
Setup slack at the slow corner                +2.498 ns partition, +0.105 ns top   +2.498 ns partition, +0.032 ns top
Hold slack, worst over modes and corners      +0.108 ns partition, +0.051 ns top   +0.108 ns partition, +0.051 ns top
Worst data slew, top, slow corner             0.750 ns                             0.770 ns
Worst clock-pin slew, top, slow corner        0.274 ns                             0.274 ns
SRAM clock lead, nearest bound (slow, typ,    0.369, 0.271, 0.178 ns               0.421, 0.287, 0.173 ns
fast)
Hold cells, top                               1.386%                               1.180%
Clock latency / skew, top                     3.908 / 1.314 ns                     3.850 / 1.417 ns
Bench                                         450 cycles, line start 6             450 cycles, line start 6
Mutants caught, top, all / control            28 of 30 / 19 of 20                  29 of 30 / 19 of 20
============================================  ===================================  ===================================

Open items
==========

- None of the requirements' targets or the specification's goals; the pending list is empty.
- The top's worst setup slack is +0.032 ns, a recovery check from the core reset synchronizer to a bank register.
- The weaknesses F7, F8, F13 and F14 of the design review, section Release 1.5, and those that the README lists.
