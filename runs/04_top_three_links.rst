.. ===========================================================================
.. 04_top_three_links.rst
.. Top placement at three links per partition
.. ===========================================================================

Top placement at three links
============================

The top was synthesized with the partition as a black box (17,893 cells,
4,874 registers) and placed on the L outline with the partition's placed
abstract (commit 3e8f928, three links per partition, ideal clocks, placement
parasitics).

Cause and fix
-------------

In the first placements the SRAM read path missed by 1.9 ns: the placer pulled
each bank's output register about 1 mm from its SRAM's pins, so the wire after
the read access (about 6.98 ns of the 7.843 ns period) took the rest of the
cycle. Each bank's own cells (output register, signature, ties) are now fenced
into the five rows in front of its SRAM's pins. Before a setup repair was added
after placement, the reset recovery paths from the one core reset synchronizer
to about 4,900 reset pins ranged from -0.96 ns to +0.22 ns between runs.

Figures
-------

=====================================  ==================
Setup worst / total negative slack     +0.116 / 0.000 ns
Standard cells                         28,482, 514,898 um2
Repair buffers and inverters           5,521 and 3,377
Row area and utilization               3.03 mm2, 17%
Global route overflow                  3,527 tracks, worst spot 106%
Scan chains                            8 of 609 flops
=====================================  ==================

Not checked in this run: hold (with ideal clocks the SRAM inputs showed
-0.60 ns on 47 pins, which the SRAM clock lead is meant to remove), the clock
tree, routing and IR drop. The worst congestion is at the mouth of vertical
channel 2 into bank channel B.
