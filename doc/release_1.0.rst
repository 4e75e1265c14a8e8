============================================
Panel-link transmitter: release 1.0
============================================

.. sectnum::
   :suffix: .

Design
======

``panel_tx`` is the panel-link transmitter of a UHD TV timing controller in IHP SG13G2 at 127.5 MHz. A top with a
line buffer of sixteen two-port 512x32 SRAMs, the crossbar, the timing generator, the register-ring node and the
memory BIST drives sixteen serial links through four instances of the hardened ``link_partition``. Release 1.0 holds
both levels signed off, their hand-off views and the documents that go with them. Its results come from run 12, a
``make signoff`` and ``make handoff`` from a clean checkout of commit 16ad0ff.

Contents
========

The release contains the folders listed below.

================  ==========================================================================================
Folder            Contents
================  ==========================================================================================
``rtl/``          The RTL of both levels, one module per file
``tb/``           The self-checking testbench of the top and its SRAM checking model
``tests/``        Own checks: scan shift and BIST runs on the netlists, flat timing, IR drop, hold-buffer
                  area, TopMetal2 spacing, floorplan and scan checks, and their faults
``constraints/``  The SDC of each level, every mode
``flow/``         Floorplan, grid, placement, clock tree, routing, clock branch and hold ECO scripts
``signoff/``      Sign-off configurations with the specification's limits
``views/``        The partition's abstract LEF and its Liberty models at slow, typical and fast
``doc/``          The plan, the interface specification, the integration notes, the design review and this
                  note
``runs/``         The run table, the run records, report excerpts and sign-off's figures
================  ==========================================================================================

Hand-off views
==============

``make handoff`` builds the views of both levels from the layouts that sign-off judged: the merged GDS, a LEF
abstract, Liberty models (the partition's one per corner, the top's one per mode and corner), the netlist with supply
pins, sign-off's SPEF per corner and each mode's resolved SDC. The integration notes, section Hand-off views, list
them with their file names and corners. Only the partition's LEF and Liberty models are committed.

Results
=======

The main results of run 12 are listed below. The README gives every target of the requirements against its result.

============================================  ===================================================
Figure                                        Run 12
============================================  ===================================================
Sign-off, partition and top                   SIGNOFF PASS, SIGNOFF PASS, also with ``--release``
Setup slack at the slow corner                +2.647 ns partition, +0.081 ns top
Hold slack, worst over modes and corners      +0.112 ns partition, +0.035 ns top
Flat timing across both levels                Every mode passes at both corners
SRAM clock lead                               Every register within the window at all three corners
Hold cells                                    0.004% partition, 1.975% top (limit 2%)
Static IR drop, traffic (top)                 0.643% at the load (sign-off)
Static IR drop, staggered shift (top)         0.336% at 1.25 times the load (limit 1.25%)
Memory BIST on the final netlists             Passes in 49,573 cycles; a stuck cell in bank 5 is reported
Scan shift on the final netlists              Passes through all 24 chains with the stagger
============================================  ===================================================

Open items
==========

No target of the specification is open, and no sign-off item is pending. The integrator should note the following.

- The 512 bank output registers capture unknown values in scan capture and must be masked by pattern generation.
- The top's hold cells take 1.975% of its standard-cell area, close to the 2% limit.
- The BIST load's IR drop is an estimate, since no simulated workload covers the BIST.
- The router reports 245 markers at the pixel pins on the notch's inner edge, which sign-off's routing check does not
  find.
- Four mutants of sign-off's draw survive, two in each level. Each changes nothing that a port or a ring read shows,
  by reasoning and a probe rather than by proof.
- The interface specification does not say what register bits outside the listed fields read.
