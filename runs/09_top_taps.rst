.. ===========================================================================
.. 09_top_taps.rst
.. Bottom supply taps narrowed for the TopMetal2 slit rule
.. ===========================================================================

Bottom supply taps and the TopMetal2 slit rule
==============================================

The full sign-off run on the layout with the rebuilt grid (run 07) failed
DRC::

    fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit
         = 30.00' at (1528.00, 28.26) in panel_tx, (3026.00, 28.26) ...

The four markers are the two bottom supply taps of each rail, which the grid's
rebuild had widened from 20 to 40 um. The taps are now 28 um wide, below the
30 um over which the kit wants slits in TopMetal2; a tap then adds
0.047 ohm, about 0.5 mV for every 10 mA through it. The flow ran again from the
grid's stage (about 4.5 minutes), sign-off extracted the new layout, and the
hold ECO (run 08) ran on those parasitics.

Figures on the new layout after the ECO
---------------------------------------

=====================================  ============================================
Sign-off slack, IR, grid, routing,     pass (slack in every mode and corner; IR
antennas, electrical, LVS              VDD and VSS within 1.0%)
DRC                                    passes (main rules and the extra rules)
Hold-cell area                         5.18% of the standard-cell area (limit 2%)
SRAM clock lead                        slow means 1.03 to 1.14 ns, 15 of 64 pins
                                       outside 1.0 +- 0.15 ns; fast: all 64
                                       within 0.5 +- 0.15 ns
Flat timing                            func and bist pass (setup +0.030 ns, hold
                                       +0.018 ns); capture and shift miss hold by
                                       0.029 ns at the slow corner on a scan path
                                       inside partition 0 (lane 2 to lane 3)
Shift-load IR drop, phase 0            VDD 2.22%, VSS 2.04% at 1.25 times an
                                       estimated 177 mW (limit 1.25%)
Scan shift simulation                  passes: 24 chains, roots in phases 0, 0, 1,
                                       2, 3, every group captures
=====================================  ============================================

The flat miss in capture and shift lies on a path that the partition's own
sign-off passes with +0.112 ns; why flat timing reads it 0.14 ns worse has not
been examined.
