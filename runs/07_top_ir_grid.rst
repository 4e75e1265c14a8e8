.. ===========================================================================
.. 07_top_ir_grid.rst
.. Top power grid rebuilt for static IR drop
.. ===========================================================================

Top power grid and static IR drop
=================================

Sign-off's static IR drop on the top's final layout of 13:06 (run 06) was
1.67% on VDD and 3.87% on VSS against the top's share of 1.0%, worst at the
partitions::

    fail drop/VDD: 1.6753 % (at most 1), 20.1 mV at u_part0 (783.24, 128.52)
    fail drop/VSS: 3.8738 % (at most 1), 46.5 mV at u_part0 (758.04, 128.52)

Cause
-----

The drop was 8 to 16 mV even near the taps, and three to four times that at
each partition. Two faults of the grid explain it:

- The two bottom taps of each rail ended on thin TopMetal2 lines that the grid
  builder leaves along the port band (2 to 4.5 um wide), which lead nowhere
  useful, since TopMetal1 is cut away over the partitions. In the old VSS map
  one bottom tap carried 0.19 mA, and the three left taps carried about 114 of
  the 116 mA.
- Sign-off draws each partition's whole current (8.7 mA a rail) at one point
  on a 2.2 um Metal5 strap near the partition's mid-height. From there the only
  way out was one via stack at each crossing TopMetal2 strap, and only three
  VSS straps crossed a partition against four VDD straps.

A scratch rebuild of the grid on the routed database reproduced sign-off's
46.4 and 20.1 mV and predicted about 7 mV for the new grid, before the flow
was run (commit 218461f).

Fix
---

TopMetal2 is one set of 18 um straps at a 60 um pitch, 6 um apart (60% of the
layer, clear of TM2.bR), placed so that a VSS and a VDD strap pass 3 um either
side of the partitions' mid-height. A 10 um TopMetal1 strap covers every
Metal5 supply strap of each partition with vias along its length. The bottom
taps are 40 um wide and land on the wide straps, at 0.24 and 0.48 of the
width.

=========================  ===================  ===================
Figure                     Before (run 06)      After
=========================  ===================  ===================
IR drop, VDD               1.67% (20.1 mV)      0.60% (7.21 mV)
IR drop, VSS               3.87% (46.4 mV)      0.58% (7.00 mV)
TopMetal2 closest pair     5.00 um              6.00 um
Setup, sign-off (slow)     +0.458 ns            +0.176 ns
Hold, sign-off             +0.004 ns            -0.094 ns (fast)
=========================  ===================  ===================

The flow runs again from the grid's stage, so placement, tree and routing came
out differently, and hold now misses at sign-off: by up to 0.094 ns at the
SRAMs' A_DIN pins in func and bist at the fast corner (85 endpoints), and by
0.065 ns at bank read-data scan inputs in capture and shift at the slow
corner. The flow's own final report, on its own extraction, shows +0.020 ns at
the fast corner, so the flow's hold margin does not cover sign-off's
extraction there. The misses stand in signoff/pending; the planned mend is a
scripted hold ECO on the routed database with the margin taken from this
difference. DRC, LVS and the rest of sign-off on this layout come from the
full run that follows (runs/README.rst).
