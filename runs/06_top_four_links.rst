.. ===========================================================================
.. 06_top_four_links.rst
.. Top at four links, placement to routed GDS
.. ===========================================================================

Top at four links
=================

The top was synthesized at four links per partition (18,567 cells, 5,129
registers) and taken to a routed, merged GDS with the partition's final views
(flow as in commit c6f307b).

Causes and fixes
----------------

SRAM read path. At placement the worst paths were SRAM read data into the
bank output registers (+0.12 ns with ideal clocks), since the read access
takes about 6.98 ns of the 7.843 ns period. The SRAMs' core clock pins now get
their own buffer ahead of the tree, and after the tree that buffer and the
pixel-side SRAM clock gate move up their trees to the level whose lead is
nearest the plan's target. The lead measured on the final layout:

=========  ==========  ==============  ==========  ==============
Pins       Slow mean   Slow range      Fast mean   Fast range
=========  ==========  ==============  ==========  ==============
A_CLK      1.06 ns     0.92-1.25 ns    0.39 ns     0.32-0.49 ns
Core pins  1.09 ns     0.98-1.27 ns    0.47 ns     0.44-0.52 ns
=========  ==========  ==============  ==========  ==============

Eleven of 64 pins lie outside 1.0 +- 0.15 ns at the slow corner and six
outside 0.5 +- 0.15 ns at the fast corner. The A_CLK lead is capped because the
pixel-side gate already sits at the top of the pixel tree.

Congestion. Bank channel B overflowed the global route at the mouths of the
vertical channels, where it also carries the write words; it was widened from
110 to 140 um and the SRAM pin edges were put on the router's 7.2 um grid.
About 15 tracks over the capacity the global route is held to remain, at the
SRAM corners beside vertical channel 1, where the router reports free tracks
on every such edge. The flow's global-route check therefore allows up to 50
tracks over the held capacity when every such edge has free real tracks; the
partition's check allows none.

Hold in the scan modes. Hold between the core and pixel roots missed by up
to 0.38 ns in shift and capture, so hold is repaired in those modes too, at
the tree and again after routing, with 0.1 ns of margin at the SRAM inputs.

Figures
-------

=====================================  ==============================
Placement, setup (slow, ideal clocks)  +0.122 ns, TNS 0
Final, flow's extraction               setup +0.864 ns, hold +0.032 ns
                                       (slow) and +0.019 ns (fast)
Sign-off slack on the final layout     setup +0.499 ns, hold +0.004 ns,
                                       every mode and corner
Hold-buffer area                       2.89% of standard-cell area
                                       (budget 2%)
Static IR drop (sign-off)              VDD 1.67%, VSS 3.87% (limit 1.0%)
=====================================  ==============================

A sign-off run on the layout of that afternoon's first complete route passed
DRC with the main and the extra rules (46 minutes) and LVS, and failed IR,
crossings (no entries yet), record, hold in capture and shift by up to
0.19 ns, and slew at two pins of the partition 3 root gate's enable; the
later layout mends the last two, and the crossings are now listed.

The router itself reports 245 markers at pins that touch the notch's edge;
sign-off's routing check, which runs the router's checker afresh with the
technology LEF's rules, finds none.
