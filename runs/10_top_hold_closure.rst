.. ===========================================================================
.. 10_top_hold_closure.rst
.. Hold cells, SRAM clock lead, flat timing and route capacity of the top
.. ===========================================================================

Hold closure of the top
=======================

The final layout of run 09 carried 2,141 hold cells, 30,230 um2 or 5.18% of
the top's standard-cell area against the 2% limit. Each cell was traced to
the end it pads and to the stage that inserted it (a script over the final
DEF, not committed). Sign-off's own parasitics of that layout then gave each
end's slack with and without its cells.

Hold cells by class
-------------------

The classes of the final layout of run 09 are listed below.

=====================================  =======  ==========  ==========================================
Class                                  Cells    Area (um2)  Slack at the fast corner, sign-off
=====================================  =======  ==========  ==========================================
Link ports (partition to link_data)    855      13,503      +0.42 ns with the cells; -0.17 ns worst,
                                                            +0.07 ns mean without them
SRAM port A inputs                     785      11,392      +0.10 ns worst, +0.16 ns median with them
SRAM port B inputs                     9        131         +0.14 ns worst
Top input ports                        276      2,126       +0.06 ns worst
Top register to register               216      3,148       +0.04 ns worst, +0.19 ns median
=====================================  =======  ==========  ==========================================

All 854 cells of the link ports came from the tree stage. There, on the
placement's estimated wires, the worst link port missed hold by 0.434 ns;
sign-off's extraction of the finished layout, without those cells, gives
-0.17 ns. A probe on the tree stage's database with the link cells removed
showed why: the register chosen as the ports' reference arrived at
2.035 ns at the fast corner on the estimate and 1.702 ns once extracted,
while the partition's clock pin moved only from 1.178 to 1.007 ns. The
estimate of the global route was further off (2.10 to 2.18 ns). The SRAM
inputs carried the ECO's 0.12 ns margin and the tree stage's 0.1 ns.

Fixes
-----

- Hold is repaired only on extracted wires. The tree and global-route stages
  repair setup alone; the routed stage chooses the ports' reference
  registers again on the extracted tree and repairs hold in the functional
  and both scan modes to 0.02 ns. The ECO on sign-off's parasitics then
  closes every scene to 0.05 ns, the SRAM inputs included.
- The SRAM roots move to the top of their trees: the core root to the net
  below the root gate (1.406 ns estimated lead at the slow corner), the write
  clock gate to the net below the pixel clock mux (1.046 ns). On the mux's
  own output the lead was estimated 0.03 ns longer, but once extracted the
  write port needed 695 hold cells against 384.
- The lead is judged against a window derived from the SRAM's and the
  cells' Liberty (the plan, section on the SRAM clock lead window).

The flow's timing was compared with sign-off's on the final layout of run 10
at the fast corner in the functional mode, over the worst 100 hold ends of
each of the four path groups (400 ends, 95 of them SRAM inputs). Slack
differences against sign-off are listed below (flow less sign-off, ns).

=============================================  ===========  ==========  ================  ===============
Flow's timing on                               Mean, all    Worst, all  Mean, SRAM pins   Worst, SRAM pins
=============================================  ===========  ==========  ================  ===============
Sign-off's SPEF                                +0.000       0.004       +0.000            0.001
Its own extraction, nominal capacitance        +0.031       0.100       +0.087            0.100
Its own extraction, capacitance times 0.88     +0.024       0.097       +0.087            0.097
=============================================  ===========  ==========  ================  ===============

The layout tool's timer agrees with sign-off's once given sign-off's
parasitics, and both extract with the kit's rules and via resistances. The
gap lies in the extractors: sign-off runs OpenROAD's extraction, the flow
the layout tool's own. On the write clock's branch to bank 15, the clock
gate's output and one tree buffer read 0.05 ns slower each at sign-off, so
A_CLK arrives 0.109 ns later there and the write inputs' hold is 0.087 ns
worse. Scaling the capacitance per corner, as sign-off does, does not close
it. Hold is therefore closed by the ECO on sign-off's own parasitics, and
the flow's routed repair keeps only its small margin.

Results
-------

Hold cells by class on the layout after the ECO (commit 8e10dcd) are listed
below.

=====================================  ===========  ===========
Class                                  Run 09       Run 10
=====================================  ===========  ===========
Link ports                             13,503       1,740
SRAM port A inputs                     11,392       5,546
SRAM port B inputs                     131          0
Partition inputs                       0            815
Top input ports                        2,126        1,154
Top register to register               3,148        648
Total (um2)                            30,230       9,850
Share of standard-cell area            5.18%        1.75%
=====================================  ===========  ===========

Before the ECO the routed design missed hold at sign-off in 286 ends at the
fast corner (worst -0.059 ns) and one at the typical corner; the ECO padded
297 SRAM inputs and 874 cells in all were new or resized. Sign-off's slack,
electrical, routing and antenna checks pass on the ECO's layout, with setup
+0.086 ns and hold +0.028 ns (every scene's hold was at least 0.05 ns in the
ECO's own timing, on estimated wires for its new cells). Setup fell from
+0.222 ns in run 09.

SRAM clock lead
---------------

The window is, in ns:

=========  =====  =====
Corner     Min    Max
=========  =====  =====
Slow       0.83   5.87
Typical    0.53   3.66
Fast       0.36   2.22
=========  =====  =====

Every register of every clock pin must lie in it. On the routed layout of
run 10 the slow corner passes (0.035 ns from the nearest bound); at the
typical corner 3 pins and at the fast corner 4 pins miss the least lead, by
up to 0.049 and 0.073 ns. They are A_CLK pins whose earliest write registers
lead by less than the window allows; those registers' paths meet hold with
delay cells. The write clock gate can't move higher than the net below the
clock mux, so the lead of those registers is the open item.

A third attempt put the write registers that led their A_CLK by less than
the fast corner's least lead behind a buffer of their own leaf net, in the
ECO on sign-off's parasitics. It brought the fast corner to 2 pins short by
0.001 to 0.010 ns and the typical corner into the window. With
sg13g2_buf_1, sign-off's clock slew rose to 215 ps at the typical corner
(limit 150 ps) and hold missed by 0.017 ns. With sg13g2_buf_4, hold missed
by 0.006 ns at 7 SRAM write inputs, also after a second ECO round on the
first round's extracted result, whose own timing read those paths as
meeting 0.05 ns: that round extracted with the layout tool's extractor,
which reads the write inputs' hold about 0.09 ns better than sign-off's
(above). The step was not
kept, and the lead stays in signoff/pending.

Flat timing
-----------

The flat check read the kit's newer cell Liberty, while sign-off and the
top's flow read the flow platform's. The newer one gives input pins a
capacitance range of about 7%, which spreads early and late arrivals apart:
a top scan path read -0.029 ns flat against +0.035 ns at sign-off, and the
partition's scan path +0.370 ns against +0.415 ns. With the same Liberty all
eight mode and corner runs pass within 5 ps of sign-off on run 09's layout.
The buffers ahead of each partition's clock pin were checked as a cause and
move the partition path by about 1 ps.

The worst recovery from the core reset synchronizer to a partition, flat on
run 09's layout, is 1.358 ns at the slow corner, and the worst removal
0.694 ns at the fast corner; the 0.017 ns recovery miss of run 07 did not
come back.

Global route
------------

With Metal2 and Metal4 adjusted by 0.45 and 0.10, 7 to 78 vertical gcell
edges at the SRAM corners beside vertical channel 1 stayed a track over the
capacity that the route is held to, and the route check allowed up to 50.
The router's region adjustments only take capacity away, so the layer-wide
adjustments were lowered to 0.40 on Metal2 and none on Metal4; the route
then has no overflow and its check accepts none. The router's 245 markers
at the pixel pins on the notch's inner edge remain: the router takes the
notch for an obstruction that the pins touch, while sign-off's routing check
finds nothing there. That allowance stays as narrow as before (each marker
must be a port pin on the notch edge, and their count must equal the
router's).

Shift-load IR drop
------------------

The shift load was itemized by class and place. Its power model held
test_mode and scan_en at level 0, so the SRAMs drew 44 mW with their enables
high half of the time (commit ac33911 holds them at the mode's level). The
IR solver then added the timer's own power of every cell to the figure set
for it, which counted those cells twice, and the shifting flops toggled at
the tester clock's rate rather than once a 50 ns frame (commit e339fbf). On
the layout of run 10, phase 0 by class, in mW:

=====================================  ==========  ==========
Class                                  Before      After
=====================================  ==========  ==========
SRAMs                                  44.1        1.7
Clock trees and root gates             6.7         2.5
Scan flops                             55.4        15.1
Logic behind the shifting data         60.8        14.4
Partition 0                            8.9         9.2
Total                                  176.0       42.9
Drop at 1.25 times the load, VDD       2.22%       0.335%
=====================================  ==========  ==========

The drop peaks at (2935, 1746) um, where the channels between SRAM columns 3
and 4 and rows 3 and 4 cross, farthest from the supply taps; logic draws
most of the load near it. The maps of the traffic load and of each shift
phase on VDD are committed as doc/images/ir_top_func_VDD.png and
doc/images/ir_top_shift_phase0_VDD.png to ir_top_shift_phase3_VDD.png; the
shift IR check (tests/ir_shift.tcl, make ir-shift) drew them on run 10's
layout, and they were reduced to 1,000 pixels wide. The traffic drop of the corrected check is 0.773%
(VDD) at 1.25 times the load, the same as sign-off's 0.62% at the load.

The clean run
-------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
8e10dcd, with an empty build folder, took 66 minutes. Both levels passed
sign-off (SIGNOFF PASS; top setup +0.086 ns, hold +0.028 ns); the partition
rebuilt to the same DEF as before, and the top's final layout equals the one
of the trial above. Of the own steps, the hold-buffer area (1.75%), flat
timing (every mode and corner, setup +0.086 ns, hold +0.028 ns), TopMetal2
spacing, the scan shift simulation and the floorplan check passed; the
shift IR check failed (2.257%, with the double count) and the lead check
failed as above. runs/signoff.csv holds this run's figures.

Run 11 repeated ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 1a1ed1a, with the corrected shift IR check and the stage report
that reads its constraints after the parasitics. It took 65 minutes and
built the same partition DEF and the same top layout; both levels passed
sign-off with the same figures, and runs/signoff.csv did not change. Every
own step passed but the lead check: hold buffers 1.75% at the top and
0.004% in the partition, shift IR 0.335% and 0.298% at the top and 0.072%
in the partition, flat timing in all four modes at both corners, TopMetal2
spacing (closest pair 6.00 um), the scan shift simulation (24 chains,
every group captures) and the floorplan check. Derived again on run 11's
final layout (make top-lead-window), the window is 0.84 to 5.88 ns at the
slow corner and unchanged at the others; the lead check keeps the window of
run 09's layout.

Not checked
-----------

The lead window's slack of the bank registers in the BIST and scan modes was
not derived; the typical corner's lead misses were not traced to single
registers.
