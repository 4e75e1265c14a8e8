.. ===========================================================================
.. 13_release_1_1.rst
.. Spares, decaps, notch pins and the release 1.1 runs
.. ===========================================================================

Release 1.1
===========

Release 1.1 re-spins every layer of both levels with the RTL unchanged. Run 15
is its release run: ``make signoff SIGNOFF_ARGS=--record``, then ``make
handoff``, from a clean checkout of commit 9f0cd36 with an empty build folder
and four threads. Both levels give SIGNOFF PASS and every own step passes.
Run 13 (commit 29ce7bb) failed the top's setup by 7 ps, and run 14 (commit
4b19cf9) passed sign-off at both levels but failed its scan shift simulation
on the spare flops. This record gives the changes of the re-spin, why runs 13
and 14 failed, and the figures of run 15.

Spare cells
-----------

A new stage after placement places fixed groups of spare cells (plan, section
Spare cells). The first version covered the placed logic only. On the first
full top it left sixteen clock buffers of the core clock's trunk up to 688 um
from the nearest group, in rows of the lower band that held no logic at
placement::

    FAIL  reach        16 logic cells farther than 200 um from a group; farthest 688.2 um at
                       (3521.5 1132.1), first clkbuf_5_1_0__01174_, clkbuf_6_1_0_core_clk, ...

The stage now covers every row as well, and the top's groups rose from 134 to
209. With the logic locked, the groups of the dense partition spread over
120 um and their tie nets left one Metal3 edge a track over capacity, so the
partition lets the legalizer move the spares' neighbours, which moved them
0.7 um on average. At the top, where the bank fences hold during placement,
that moved cells 8 um on average and up to 350 um, so the top keeps its logic
locked and picks the emptiest bin of each candidate square. The global route
then gave up 0.05 more of Metal3 at both levels and of Metal2 at the top, where
the groups took the last track at two gcell edges.

Decap cells
-----------

The trial on the partition (record Decap cells in the partition) found no rule
broken. Both levels now place decaps ahead of the detailed route in every free
gap of four sites or more, and plain fill closes the rest. The top's ECO lays
decaps and fill again after legalization and before its own route.

Pixel pins at the notch
-----------------------

The layout tool covers the notch with obstructions that start exactly on its
inner edge, where the 245 pixel pins (Metal3, 0.2 by 2.0 um) end. The router
counted each pin as a short with that obstruction. The floorplan replaces the
obstructions on Metal1 to Metal5 by the ones 0.5 um off the edge, in which no
wire fits, and the router reports no marker. The route check of the top now
accepts none, as the partition's does, and the floorplan check holds every pin
shape of the DEF and the LEF abstract inside the L.

Write clock tree and branches
-----------------------------

On one respin the tree builder built the pixel clock tree with inverters. The
write clock gate could then not move up the tree, its A_CLK lead stayed at
0.71 ns against the 1.05 ns target at the slow corner, and the branch stage
stopped on a leaf that was not a buffer. The tree is now held to buffers
(sg13g2_buf_1 to sg13g2_buf_16). On the same respin the branches had to take
five pins, and the branch for the upper pins stood in bank channel B, 1.8 mm
of wire from its leaves in channel A: it gained 0.02 ns against the lower
branch's 0.09 ns and left two pins 0.024 ns short at the fast corner. Each
branch now stands at the height of its leaves, and every pin then cleared the
window by 0.032 ns.

The branches are built in the route stage, before the routed hold repair. On
that respin the flow's pads on the branched banks' A_DIN pins fell from 106 to
19. The ECO, on sign-off's parasitics, then padded 67 SRAM pins more, and the
hold cells' share went from 1.374% to 1.431%. The order keeps repair from
sizing pads for a clock that the branches later move, but it did not lower the
share there. In runs 13 and 14 every A_CLK pin cleared the margin after
routing, and no branch was built.

Run 13: setup at the slow corner
--------------------------------

Run 13 failed the top's slack check on two endpoints::

    fail setup/func/slow_1p08V_125C: -0.006936 ns (at least 0), u_line_read.step_q[1]$_DFFE_PP0P_/Q
         to u_line_read.read_address[110]$_SDFFE_PP0P_/D; 2 of 12647 endpoints miss

The path runs through an sg13g2_inv_1 that drives 224 fF with a 1.40 ns slew
and an sg13g2_buf_1 that drives 200 fF with 1.26 ns. The flow's own timing,
without the 5% OCV, read +0.533 ns there. The ECO's general setup repair took
every move back, because the ends that already missed hold at the fast corner
got no better. The ECO now sizes up, in place and before hold is padded, each
driver on a path under 0.05 ns of setup slack whose output slew passes 0.6 ns.
Seven drivers were sized, and the slack rose to +0.180 ns on the ECO's own
timing. Run 13's top sign-off process was then stopped by the machine's memory
limit while three DRC runs of other builds shared it, so its DRC, routing and
faults checks did not finish.

Run 14: spare flops in the scan simulation
------------------------------------------

Run 14 passed sign-off at both levels and every other own step, but the scan
shift simulation of the final netlists stopped before it ran::

    scan_chains: 36 scan flip-flops on no chain, first spare_g000_sdfrbpq_1_0

Its coverage rule counted the partition's spare flops as scan flops missing
from a chain. The floorplan check already kept them apart by their prefix. The
simulation now requires flops named spare_ to stay off every chain, and fails
on one that a chain holds (a partition netlist with one chain flop renamed
spare_probe fails it). On run 14's final netlists it then passed on both
levels. Run 15 repeats run 14 with that change alone.

Run 15
------

Run 15 took 94 minutes, and ``make handoff`` then wrote 36 views, the two
spare inventories among them (excerpt excerpts/handoff_release_15.txt). Both
levels give SIGNOFF PASS, with the faults
check passing 14 of 14 faults in the partition and 18 of 18 in the top, and
every own step passes. ``signoff run --release`` then passed at both levels on
the same layouts, the top's two release faults included (excerpt
excerpts/signoff_release_bars_15.txt). Runs 14 and 15 built the same final
layouts of both levels: their DEFs and netlists are byte-identical, and
their GDS differ only in their time stamps. Run 12 (release 1.0) and run 15 compare as
listed below.

=============================================  ===================  ===================
Figure                                         Run 12               Run 15
=============================================  ===================  ===================
Top setup slack, slow corner (sign-off)        +0.081 ns            +0.214 ns
Top hold slack, worst (sign-off)               +0.035 ns            +0.043 ns
Partition setup, hold (sign-off)               +2.647, +0.112 ns    +2.601, +0.124 ns
Top hold cells                                 889, 1.975%          335, 0.671%
Partition hold cells                           1, 0.004%            32, 0.121%
Spare groups, share (partition, top)           none                 18, 2.78%; 209, 11.49%
Decaps (partition, top)                        none                 4,954; 210,697
Router markers at the top                      245                  0
Top power, traffic window (sign-off)           156.23 mW            156.56 mW
Top IR drop, traffic (sign-off)                0.643%               0.657%
Top IR drop, shift (1.25 times the load)       0.336% phase 0       0.401% frame mean
Top IR drop, BIST estimate (1.25 times)        0.704%               0.827%
SRAM clock lead, least margin (fast)           0.039 ns             0.020 ns
Sign-off routing check, DRC (top)              388 s, 2,598 s       1,610 s, 2,708 s
=============================================  ===================  ===================

The top's hold cells are listed by class below. The SRAM inputs, release
1.0's main class with 428 cells, now take 5.

=============================  =====  =========
Class                          Cells  Area
=============================  =====  =========
Register D pins                142    1,335 um2
Register SCD pins (scan)       108    1,595 um2
Output ports                   26     189 um2
Partition reg_write_data       16     160 um2
Partition xbar_data            15     181 um2
Logic inputs                   12     87 um2
Partition reg_address          8      102 um2
SRAM A_DIN                     5      65 um2
Other partition pins           3      29 um2
=============================  =====  =========

Of the register D pads, 134 sit in u_pixel_input behind the pixel input
ports, and 103 of the SCD pads in u_line_write's scan shift. The ECO sized
seven drivers for setup and padded three SRAM pins, and no A_CLK pin needed a
branch. The partition's 32 hold
cells pad its link outputs, on which the top's port budgets ask for hold.

Not checked
-----------

- The phase windows of the shift load and the BIST load are static
  estimates; no dynamic drop is judged.
- The decaps' capacitance rests on a small-signal run of the kit's cell
  netlist at the typical corner, not on a measurement.
- The IR and flat timing faults run on the flow's own netlists and
  extraction, because sign-off's copy of the project keeps none of its own
  run's files.
- On the respin of this record's clock tree section, the branch order
  raised the hold cells' share from 1.374% to 1.431%; that build was not
  signed off.
