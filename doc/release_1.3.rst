============================================
Panel-link transmitter: release 1.3
============================================

.. sectnum::
   :suffix: .

Design
======

``panel_tx`` is the panel-link transmitter of a UHD TV timing controller in IHP SG13G2 at 127.5 MHz. A top with a
line buffer of sixteen two-port 512x32 SRAMs, the crossbar, the timing generator, the register-ring node and the
memory BIST drives sixteen serial links through four instances of the hardened ``link_partition``. Release 1.3 is an
all-layer revision of both levels from the sources, with three changes to release 1.2 (plan, section Changes after RTL
freeze). Its results come from run 29, a ``make signoff`` and ``make handoff`` from a clean checkout of commit
8dadaa2, and sign-off with ``--release`` passes at both levels on its build. Releases 1.0 to 1.2 stay buildable from
their own commits, which the README lists.

Changes
=======

=======  ============================================================================================================
Item     Change
=======  ============================================================================================================
RTL      LOCK_LOST (STATUS bit 3 of each lane) stands in the partition's register block as release 1.2 proved it. The
         testbench holds the lock-loss runs and the partition-port bench, the partition's main bench runs the lock-loss
         case, and the seven mutants of the change stay as a project check. Release 1.2's metal-only ECO, its patches,
         configurations and views left the tree
Limits   Both SDCs set 0.8 ns on data and 0.3 ns on every clock path in every mode, and each level's configuration
         checks 0.8 ns. The layout repairs slew after the tree, on the global route and after routing, in the scan
         modes and with ``test_mode`` free for the nets that the functional mode holds still, and once more in the
         hold ECO on sign-off's parasitics. The SRAM roots' wires are repeated, the pixel and core trees move later
         behind buffers, and an own check reads the clock slew at every pin of every tree at three corners and every mode
Capture  ``line_bank`` clocks its output register through a clock gate (enable ``!test_mode``, test enable
         ``scan_en``), so the 512 bank output registers keep their loaded bit in capture. A four-state capture run on
         each level's final netlist fails on any unknown bit
Size     The partition's core has the row count nearest the 68% target, 48 rows as in release 1.2
=======  ============================================================================================================

The review items that each change closes are in the design review, section Release 1.3 (R1 to R4 and T1 to T12).

Results
=======

The main results of run 29 are listed below beside those of run 16 (release 1.2). The README gives every target of
the requirements against its result, and the run record of release 1.3 gives the full comparison.

============================================  ===================================  ===================================
Figure                                        Run 16 (release 1.2)                 Run 29 (release 1.3)
============================================  ===================================  ===================================
Sign-off, partition and top                   SIGNOFF PASS, also with --release    SIGNOFF PASS, also with --release
Setup slack at the slow corner                +2.066 ns partition, +0.214 ns top   +2.498 ns partition, +0.679 ns top
Hold slack, worst over modes and corners      +0.084 ns partition, +0.040 ns top   +0.108 ns partition, +0.023 ns top
Worst data slew, slow corner                  1.552 ns partition, 2.137 ns top     0.518 ns partition, 0.714 ns top
Worst clock-pin slew, slow corner             0.167 ns partition, 0.920 ns top     0.213 ns partition, 0.274 ns top
Scan capture, unknown bits unloaded           512 of 13,099 at the top             none of 13,099
SRAM clock lead, nearest bound (slow, typ,    0.072, 0.047, 0.020 ns               0.458, 0.269, 0.186 ns
fast)
Spare groups, share                           18 partition (2.49% unused), 209     18 partition (2.80%), 202 top
                                              top (11.49%)                         (9.88%)
Hold cells                                    0.133% partition, 0.671% top         0.008% partition, 0.850% top
Cell area                                     198,047 um2 partition, 620,948 um2   196,728 um2 partition, 686,482 um2
                                              top                                  top
Power (workload)                              14.93 mW partition, 156.76 mW top    14.41 mW partition, 155.24 mW top
Bench                                         450 cycles, line start 6             450 cycles, line start 6
============================================  ===================================  ===================================


Open items
==========

No target of the specification is open, and no sign-off item is pending. The integrator should note the following.

- The top's global route check accepts up to two gcell edges a track over the adjusted capacity where the router
  reports free tracks: the data limit's repair buffers crowd bank 14's corners beside vertical channel 1.
- The SRAM clock leads are won by moving the rest of each tree later behind buffers (seven in front of the pixel
  tree's root, five sg13g2_buf_16 in front of the top's core tree and each partition's clock pin), which adds
  latency; the top's clock skew reads 1.284 ns against 0.801 ns in release 1.2, within sign-off's port bounds.
- The top's worst hold slack is +0.023 ns, and +0.014 ns in flat timing (func mode, fast corner).
- The repair session with ``test_mode`` free also times paths that exist in no mode; its rounds end without setup
  repair.
- The partition's timing models carry the data limit on the clock pin; the top must deliver at most 0.3 ns there
  (integration notes, section Transition at the partition pins).
- Sign-off's mutant draw leaves three survivors at the top and one in the partition; the bank output gate's enable
  stuck at 1 is caught only by the capture run on the netlist and its planted fault.
- Release 1.2's other weaknesses stand where they concern the design: the top's spares take 9.9% of its area, the BIST
  load's IR drop and the shift windows are estimates, sign-off's routing check and DRC take 27 and 44 minutes at the
  top, the port bench takes the set cycle as K + 2 and sends blank lines only, and the top's unnamed register bits are
  held to 0 by reading the RTL only.

