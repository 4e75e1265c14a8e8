.. ===========================================================================
.. 14_release_1_2.rst
.. The LOCK_LOST metal-only ECO and the release 1.2 run
.. ===========================================================================

Release 1.2
===========

Release 1.2 adds LOCK_LOST (STATUS bit 3 of each lane) to release 1.1's
routed partition by a change of the metal layers alone (plan, section
Release 1.2 ECO). Run 16 is its release run: ``make signoff
SIGNOFF_ARGS=--record``, then ``make handoff``, from a clean checkout of
commit da46d19 with an empty build folder and four threads (96 minutes). It
rebuilds release 1.1 (its final DEFs and netlists byte-identical to run
15's), applies the ECO and signs off both ECO configurations: SIGNOFF PASS
at both levels, and every own step passes. ``make handoff`` then writes all
36 views of release 1.2. This record gives the ECO's cells, nets and slack,
and what failed on the way.

Spares and nets
---------------

The edit used 36 spare cells of five groups and added no cell: in each
lane's group two nand2, a nor2, an and2, an or2, a mux2 and a flop (28),
in group 8 two inverters, two nor2, two nand2 and an or2 (7), and the buf_4
of group 10 that clocks the flags of lanes 2 and 3. No spare delay cell was
needed. The unused spares still take 2.49% of the partition's logic area
(2.78% in release 1.1), every logic cell within 180.4 um of a group.

The edit moved pins on 89 nets, 36 of them new. The router then held every
other net as special wiring. Release 1.1's router had run wires of 13 nets
over spare pins that were open then, and with those wires held the router
stopped::

    [ERROR DRT-0073] No access point for spare_g001_or2_1_0/X (sg13g2_or2_1).
    2 pins have none (sg13g2_or2_1/X N: 1, sg13g2_sdfrbpq_1/Q N: 1).

The stage now releases every net with Metal1 or Metal2 over a newly used
spare pin, and lists it with the rest: 102 nets, committed as
``flow/partition/eco_nets.txt``. Sign-off's frozen check counts 101
rerouted nets (one released net came back on the same track), no cell
added, removed, resized or moved, and the base layers unchanged. The routed
nets hold 10,461 um of wire, and the partition's wire grew from 428,622 to
432,790 um.

Clock of the flags
------------------

The first edit clocked each flag from the nearest clock leaf with room. Those
leaves, at four levels of the tree, feed the clock gates and arrive 0.3 ns
before the registers, and sign-off's clocks check failed::

    fail port_skew/func/slow_1p08V_125C/clk: 0.32709 ns (at most 0.3),
         spare_g016_sdfrbpq_1_0/CLK at 0.6899, mean 1.017

The flags now take leaves at six levels that clock registers already: leaf
73 for lanes 0 and 1 (5 loads before, 7 after) and, behind the spare buf_4,
leaf 88 for lanes 2 and 3 (7 before, 8 after). The edit traces each leaf up
to the clock port and stops on a clock gate; pointed at a gated leaf it
stopped with ``lies behind the clock gate clockgate$_1``.

The router's special wiring keeps only each layer's own spacing, so new wires
first ran beside the clock root at the default spacing instead of the tree's
non-default rule. The root net gained 22 fF, every leaf came 14 ps later,
and the top's hold slack on a partition input fell from +0.043 to +0.026 ns.
The held wires of nets with a non-default rule are now widened by the rule's
extra spacing. The root's capacitance is back to release 1.1's (0.1020 pF)
and the tree's latency within 2 ps of it.

Slack at the new endpoints
--------------------------

The worst slack of each new endpoint over the func, capture and shift modes,
on sign-off's extraction of the ECO's layout, is listed below in ns.

==========================================  ===========  ===========  ===========
Endpoint                                    Setup, slow  Hold, slow   Hold, fast
==========================================  ===========  ===========  ===========
Flag D, lanes 0 to 3                        +2.408       +0.648       +0.234
Flag scan input, lanes 0 to 3               +6.716       +0.265       +0.084
Flag reset, lanes 0 to 3                    +3.283       +0.632       +0.343
Read data bit 3                             +2.066       +1.049       +0.368
Scan input of the flop after each flag      +6.529       +0.673       +0.226
==========================================  ===========  ===========  ===========

The partition's worst setup slack is now read data bit 3 (+2.066 ns, against
+2.601 ns on other paths in release 1.1), and its worst hold slack the
lane 3 flag's scan input (+0.084 ns at the fast corner, +0.124 ns in
release 1.1).

The top
-------

The top's own layout is release 1.1's, its GDS merged again with the ECO's
partition. Its sign-off on the ECO partition's timing models gives setup
+0.214 ns at the slow corner (as in release 1.1) and hold +0.040 ns at the
fast corner (+0.043 ns in release 1.1), on a partition input
(``u_part1/xbar_data[117]``). Flat timing across both levels passes every
mode, with setup +0.214 ns and hold +0.043 ns. Its frozen check finds no
cell added, removed, resized or moved and no net rerouted, and its power is
156.76 mW (156.56 mW in release 1.1).

Other failures on the way
-------------------------

- The scratch session wrote no DEF while the held nets kept their special
  wires (``ODB-0465 A special wire of net reg_read_data[7] is odd in both
  directions``). The held wiring is dropped before the DEF is written, since
  only the routed nets' entries are taken from it.
- The first release runs stopped on missing inputs: the top's hold ECO
  is extracted on release 1.1's partition models, and the partition's
  sign-off reads the patched bench. ``make signoff`` now builds both first.
- The top's two release-only IR faults read the partition's IR load from
  release 1.1's own-check folder, which release 1.2's run does not write,
  so their clean runs failed in the first ``--release`` run of the top.
  They now read release 1.2's folder (commit 4f58868), and the top's
  ``--release`` run on run 16's build then passed with all 22 faults
  caught, as the partition's had (excerpt
  excerpts/signoff_release_bars_16.txt).
- Copying run 15's build into a working folder rebuilt the whole top, since
  its stamps named another checkout; the rebuilt DEF and netlist were
  byte-identical to run 15's.

Not checked: the K + 3 case of the lock synchronizer (the simulator always
resolves it at K + 2), and the flags' behaviour with pixel traffic in the
partition-port bench, which sends blank lines only.
