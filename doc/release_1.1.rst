============================================
Panel-link transmitter: release 1.1
============================================

.. sectnum::
   :suffix: .

Design
======

``panel_tx`` is the panel-link transmitter of a UHD TV timing controller in IHP SG13G2 at 127.5 MHz. A top with a
line buffer of sixteen two-port 512x32 SRAMs, the crossbar, the timing generator, the register-ring node and the
memory BIST drives sixteen serial links through four instances of the hardened ``link_partition``. Release 1.1 is a
re-spin of every layer of both levels with the RTL of release 1.0 unchanged. Its results come from run 15, a
``make signoff`` and ``make handoff`` from a clean checkout of commit 9f0cd36. Release 1.0 stays buildable from
commit d3e8323.

Changes from release 1.0
========================

The changes are listed below with the review item (design review, P1 to P6) that each one closes.

====  ==============================================================================================================
Item  Change
====  ==============================================================================================================
P1    The shift IR check judges the mean of a 50 ns frame in which every root pulses once, partitions 1 to 3 with
      their own shift power. Each phase and its 12.5 ns window are given as unjudged estimates
P2    Both levels hold fixed groups of spare cells, placed after placement and before the clock tree, within 200 um
      of every row and logic cell. ``make handoff`` lists them
P3    Both levels fill their free rows with decap cells before the detailed route. A trial found no rule that they
      break
P4    The notch's obstructions stand 0.5 um off its inner edge, the router reports no marker at the pixel pins, and
      the route check accepts none. The floorplan check holds every pin shape inside the L
P5    The write clock branches are built before the routed hold repair, and the tree keeps to buffers. The hold
      check lists its cells by class and place and leaves unused spares out
P6    Every fault of the own checks is planted by sign-off's faults check, and the project's own harnesses are gone
====  ==============================================================================================================

The top's ECO also sizes up slow drivers on setup-critical paths, after run 13 missed setup by 7 ps at the slow
corner (run record Release 1.1). Each partition stage removes only its own results, and the tree stages take the
spare stage's database, so that a stage rerun with an unchanged output leaves no later stage on stale results.

Results
=======

The main results of run 15 are listed below beside those of run 12 (release 1.0). The README gives every target of
the requirements against its result.

============================================  ===================================  ===================================
Figure                                        Run 12 (release 1.0)                 Run 15 (release 1.1)
============================================  ===================================  ===================================
Sign-off, partition and top                   SIGNOFF PASS, also with --release    SIGNOFF PASS, also with --release
Setup slack at the slow corner                +2.647 ns partition, +0.081 ns top   +2.601 ns partition, +0.214 ns top
Hold slack, worst over modes and corners      +0.112 ns partition, +0.035 ns top   +0.124 ns partition, +0.043 ns top
Flat timing across both levels                Every mode passes at both corners    Every mode passes at both corners
SRAM clock lead                               In the window, 0.039 ns spare        In the window, 0.020 ns spare
Hold cells                                    0.004% partition, 1.975% top         0.121% partition, 0.671% top
Spare groups                                  None                                 18 partition (2.78%), 209 top
                                                                                   (11.49%)
Decap cells                                   None                                 4,954 partition (157 pF), 210,697
                                                                                   top (7.36 nF)
Router markers at the top                     245 at the notch edge, set aside     None
Static IR drop, traffic (top)                 0.643% at the load (sign-off)        0.657% at the load (sign-off)
Static IR drop, staggered shift (top)         0.336%, phase 0 alone                0.401%, frame mean of all roots
                                                                                   (limit 1.25% at 1.25 times)
Faults of the own checks                      Own harness, sign-off's check N/A    Sign-off's faults check, 14 and 18
                                                                                   faults, and 2 in the release run
Memory BIST on the final netlists             49,573 cycles, bank 5 reported       49,573 cycles, bank 5 reported
Scan shift on the final netlists              24 chains with the stagger           24 chains with the stagger, spare
                                                                                   flops off them
============================================  ===================================  ===================================

Open items
==========

No target of the specification is open, and no sign-off item is pending. The integrator should note the following.

- The 512 bank output registers capture unknown values in scan capture and must be masked by pattern generation.
- The top's spares take 11.5% of its standard-cell area, several times the 2% asked, because every row of its long
  channels and strips must lie within 200 um of a group.
- The SRAM clock lead keeps 0.020 ns from the window's lower bound at the fast corner.
- The BIST load's IR drop is an estimate, and the 12.5 ns windows of the staggered shift are unjudged static estimates
  of a dynamic peak (1.43% at 1.25 times in phase 0).
- Sign-off's routing check takes 27 minutes at the top with the decaps, against 6.5 in release 1.0.
- Four mutants of sign-off's draw survive, two in each level. Each changes nothing that a port or a ring read shows,
  by reasoning and a probe rather than by proof.
- The interface specification does not say what register bits outside the listed fields read.
