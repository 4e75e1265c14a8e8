============================================
Panel-link transmitter: release 1.4
============================================

.. sectnum::
   :suffix: .

Design
======

``panel_tx`` is the panel-link transmitter of a UHD TV timing controller in IHP SG13G2 at 127.5 MHz. A top with a
line buffer of sixteen two-port 512x32 SRAMs, the crossbar, the timing generator, the register-ring node and the
memory BIST drives sixteen serial links through four instances of the hardened ``link_partition``. Release 1.4
rebuilds both levels from release 1.3's sources with less standard-cell area and power, at the same function, clocks,
modes, outline and limits (plan, section Release 1.4: power and area recovery). The RTL and the testbench are release
1.3's. Its results come from run 54, a ``make signoff`` and ``make handoff`` from a clean checkout of commit ce3b21a.
The top's power goal is not met and stands pending; every other target is met.

Changes
=======

=========  ============================================================================================================
Item       Change
=========  ============================================================================================================
Account    Release 1.3's layouts divided by class with sign-off's power of each instance (``make cell-account``),
           the stage that put each cell in, and the worst path through each setup-repair buffer
Placement  The timing-driven placement keeps its own buffers while it places and they leave before the slew repair,
           inverter trees joined back to their drivers; scan_en keeps the tester's 20 ns bound in the layout flow's
           own mode; repairs before routing take a 10% slew margin, 20% on the global route
Setup      Setup repair before routing acts only where an end fails, a few cells at a time (a hook in tools/)
Spares     The top's groups hold one flop, two nand2, a nor2 and two inverters (two delay cells more near the
           SRAMs), about 111 um2 against 307.6; the spare check bounds the top's share at 5%
Trees      The delay chain in front of the top's core tree and each partition's clock pin starts with one buf_16
           and goes on in buf_2
Routing    The top's global route check accepts no gcell edge over the adjusted capacity
ECO        The hold ECO strengthens or splits the long touched wires near the limit before its route, and a second
           pass on sign-off's parasitics of its layout mends what the route left over the data limit
Goals      Top cell area at most 620,000 um2 and power at most 150.0 mW, partition power at most 14.41 mW, in each
           level's own sign-off configuration
Tools      The setup repair, hold repair and router options of the layout tool stand in tools/
=========  ============================================================================================================

The review items that each change closes are in the design review, section Release 1.4 (A1 to A5 and P1 to P10).

Results
=======

The main results of run 54 are listed below beside those of run 29 (release 1.3). The README gives every target of
the requirements against its result, and the run record of release 1.4 compares the two class by class.

============================================  ===================================  ===================================
Figure                                        Run 29 (release 1.3)                 Run 54 (release 1.4)
============================================  ===================================  ===================================
Sign-off, partition and top                   SIGNOFF PASS at both, also with      partition SIGNOFF PASS, also with
                                              --release                            --release; top SIGNOFF OPEN (power
                                                                                   goal pending)
Top standard-cell area                        686,482 um2                          617,339 um2 (goal at most 620,000)
Top power, partitions included                155.24 mW                            152.76 mW (goal at most 150.0,
                                                                                   pending)
Partition power                               14.405 mW                            14.405 mW (goal at most 14.41)
Top spares: groups, share                     202, 9.88%                           209, 4.39% (2% to 5%)
Top global route                              two tracks over accepted, none       no edge over the adjusted capacity
                                              needed
Setup slack at the slow corner                +2.498 ns partition, +0.679 ns top   +2.498 ns partition, +0.105 ns top
Hold slack, worst over modes and corners      +0.108 ns partition, +0.023 ns top   +0.108 ns partition, +0.051 ns top
Worst data slew, top, slow corner             0.714 ns                             0.750 ns
Worst clock-pin slew, top, slow corner        0.274 ns                             0.274 ns
SRAM clock lead, nearest bound (slow, typ,    0.458, 0.269, 0.186 ns               0.369, 0.271, 0.178 ns
fast)
Hold cells, top                               0.850%                               1.386%
Clock latency / skew, top                     4.035 / 1.284 ns                     3.908 / 1.314 ns
Bench                                         450 cycles, line start 6             450 cycles, line start 6
============================================  ===================================  ===================================

Open items
==========

- The top's power goal: 152.76 mW against 150.0 mW (signoff/pending). Three attempts (buffers out of the
  placement, the layout tool's power recovery, power weighed in every step) ended near 152.7 mW. The data buffers'
  own power is 2.2 mW in all; the rest of the top's own power is wire switching, the clock tree, the registers and the
  SRAMs, and power that only RTL clock gating can save is left to a later release. With the row pending the top's
  verdict is SIGNOFF OPEN, and its release bars do not pass.
- The hold ECO routes about 2,000 touched nets again, and its second pass on sign-off's parasitics mends the long
  wires that come back over the data limit; the flow's own extraction cannot see them.
- 189 trees of the placer's inverters (about 3,100 cells) stay where a load sits behind an odd number of inverters.
- The hold-buffer check's count of used spares as pads is no longer exercised by a planted fault.
- Release 1.3's weaknesses that concern the design stand: the SRAM clock leads are won by delaying the rest of each
  tree, the test_mode-free repair session times paths that exist in no mode, the clock-slew check reads the clock path
  only, the partition's models carry the data limit on the clock pin, the BIST and shift IR loads are estimates, the
  port bench takes the set cycle as K + 2, and the top's unnamed register bits are held to 0 by reading the RTL only.
