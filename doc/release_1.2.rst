============================================
Panel-link transmitter: release 1.2
============================================

.. sectnum::
   :suffix: .

This note describes release 1.2 as its commit 19f3c7f holds it. Release 1.3 folded LOCK_LOST into the RTL and took
release 1.2's ECO, its patches, configurations and views out of the tree; ``git checkout 19f3c7f``, ``make signoff``
and ``make handoff`` rebuild release 1.2 and its views.

Design
======

``panel_tx`` is the panel-link transmitter of a UHD TV timing controller in IHP SG13G2 at 127.5 MHz. A top with a
line buffer of sixteen two-port 512x32 SRAMs, the crossbar, the timing generator, the register-ring node and the
memory BIST drives sixteen serial links through four instances of the hardened ``link_partition``. Release 1.2 adds
LOCK_LOST to release 1.1 as a change of the partition's metal layers alone: no cell is added, removed, moved or
resized, and the top's own layout is release 1.1's. Its results come from run 16, a ``make signoff`` and ``make
handoff`` from a clean checkout of commit da46d19, and sign-off with ``--release`` passes at both levels on its build
(the top's two release-only faults as of commit 4f58868). Release 1.1 stays buildable (``make signoff-1.1`` and ``make
handoff-1.1``), and its figures stay those of run 15.

LOCK_LOST
=========

Bit 3 of each lane's STATUS register is set in the cycle in which the lane, in DATA, sees its synchronized lock low,
and stays set until a write of 1 to that bit clears it. A set in the cycle of a clear wins. The interface
specification gives the flag in its sections Registers and Where requests meet, and the cycles of an access and of a
set at the partition's register port in its section Ports of link_partition. It now also says that in every register a
bit that no field names reads 0.

How the change was made
=======================

The RTL change is a patch on release 1.1's register block (``eco/rtl/``), and the bench's changes are patches and a
partition-port bench (``eco/tb/``). Make applies them to copies under ``build/eco/``, which the equivalence check, the
bench, coverage, mutants and the four-state run read. The layout change is a scripted stage on release 1.1's routed
partition (plan, section Release 1.2 ECO). It wires 36 spare cells of five groups to each other and to nets of release
1.1, routes the 89 changed nets and 13 nets released from spare pins with every other net held as special wiring, and
splices their wiring into release 1.1's layout. The changes are listed below with the review items that each closes
(design review, section Release 1.2).

======  ============================================================================================================
Item    Change
======  ============================================================================================================
M1      Each flag is clocked from a register leaf of the core clock that no clock gate drives, two of them behind a
        spare buf_4. The edit traces each leaf to the clock port and stops on a clock gate
M2      The top's ECO configuration starts from release 1.1's routed top written out again, and its final DEF is
        release 1.1's file
M3      The router sees every untouched net as held wiring, nets with a non-default rule at that rule's spacing, and
        the rerouted nets are a committed list of 102, which sign-off's frozen check holds them to
M4      One procedure decides when a spare is used, for the hold-buffer, spare-cell, floorplan and scan checks
M5      The specification gives the cycles at the partition's register port, and a partition-port bench checks set
        against clear and a read in the set cycle, on the patched RTL and the ECO's netlist
E1      Every register's unnamed bits read 0, now in the specification
======  ============================================================================================================

Results
=======

The main results of run 16 are listed below beside those of run 15 (release 1.1). The README gives every target of
the requirements against its result.

============================================  ===================================  ===================================
Figure                                        Run 15 (release 1.1)                 Run 16 (release 1.2)
============================================  ===================================  ===================================
Sign-off, partition and top                   SIGNOFF PASS, also with --release    SIGNOFF PASS, also with --release
Setup slack at the slow corner                +2.601 ns partition, +0.214 ns top   +2.066 ns partition, +0.214 ns top
Hold slack, worst over modes and corners      +0.124 ns partition, +0.043 ns top   +0.084 ns partition, +0.040 ns top
Cells added, removed, moved or resized        -                                    None at either level
Rerouted nets                                 -                                    101 in the partition (bound 102),
                                                                                   none in the top
Spare groups, unused share                    18 partition (2.78%), 209 top        18 partition (2.49%, 36 cells
                                              (11.49%)                             used), 209 top (11.49%)
Hold cells                                    0.121% partition, 0.671% top         0.133% partition, 0.671% top
Scan chains of the partition                  498, 497, 497, 497 flops             499, 498, 498, 498 flops
Partition power (workload)                    14.88 mW                                14.93 mW
Bench                                         450 cycles, line start 6             450 cycles, line start 6
============================================  ===================================  ===================================

Open items
==========

No target of the specification is open, and no sign-off item is pending. The integrator should note the following.

- The partition's worst hold slack is now the lane 3 flag's scan input, +0.084 ns at the fast corner, and its worst
  setup slack the new read path of STATUS bit 3, +2.066 ns.
- The ECO taps nets of release 1.1 by the names that synthesis gave them. It starts only from run 15's routed
  partition, whose hash it checks, and equivalence proves every tap, but a rebuild that renamed them would need a new
  edit.
- The partition-port bench takes the set cycle as K + 2, since the simulator never resolves the lock synchronizer
  late, and it sends blank lines only. The top bench cannot place an access in a chosen core cycle.
- The rule that unnamed bits read 0 is checked by the bench on the partition's registers, and by reading the RTL alone
  on the top's.
- The chain checks count a spare flop as used only through its clock, reset, data or functional loads, a narrower form
  of the shared rule, so that an unused spare on a chain still fails.
- The hold-buffer check counts the used spare buf_4 that clocks two flags and two used spare inverters as pads.
- Release 1.1's weaknesses stand: the top's spares take 11.5% of its standard-cell area, the SRAM clock lead keeps
  0.020 ns at the fast corner, the BIST load's IR drop and the shift windows are estimates, sign-off's routing check
  and DRC take 27 and 45 minutes at the top, four mutants of sign-off's draw survive, and the 512 bank output
  registers capture unknown values in scan capture.
