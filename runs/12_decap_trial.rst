.. ===========================================================================
.. 12_decap_trial.rst
.. Decap cells in the partition's free rows
.. ===========================================================================

Decap cells in the partition
============================

Both levels filled their free rows with sg13g2_fill cells only, because the
route settings held that the kit's decap cells (sg13g2_decap_4 and
sg13g2_decap_8) break its Metal1 rules. No run had shown this. The partition
was therefore built again with decaps in three ways, and each final GDS was
put through sign-off's drc, lvs and routing checks. Excerpts are in
runs/excerpts/decap_trial_partition.txt.

Trials
------

The trials are listed below. Counts and capacitance are those of the final
layout, and DRC counts the markers of the kit's deck, main and extra rules.

=====  ========================================  ======  ===========  ====  ====  =======
Trial  Decaps placed                             Cells   Capacitance  DRC   LVS   Routing
=====  ========================================  ======  ===========  ====  ====  =======
A      after routing, added to the fill list      1,346      29.1 pF  0     pass  pass
A2     after routing, wide fill cells left out    5,373     170.0 pF  0     pass  pass
B      before detailed routing, by decap.tcl      5,373     170.0 pF  0     pass  pass
=====  ========================================  ======  ===========  ====  ====  =======

The fill placer takes the widest cell first, so in trial A sg13g2_fill_8
(3.84 um) took most gaps ahead of sg13g2_decap_8 (3.36 um). Trial A2 leaves
sg13g2_fill_4 and sg13g2_fill_8 out, and every gap of four sites or more
then takes a decap. The router went from 92 violations to 5 and then 0 in
every trial, as in run 12, and the signal wires of all three layouts are
identical to run 12's.

No trial broke a rule. M1.b (Metal1 space 0.18 um) ran without a marker::

    back.log: Executing rule M1.b
    markers: back.lyrdb 0, front.lyrdb 0, extra0.lyrdb to extra5.lyrdb 0

The router draws Metal1 only as Via1 pads over the cells' pins, since
neither level routes signals on Metal1. In every trial these pads lie at
least 0.26 um from a decap's Metal1. The closest Metal1 to a decap is that
of an abutting sg13g2_and2_1 or sg13g2_a21o_1, at 0.185 um, which is the
cells' own abutment. The claim in the route settings does not hold on this
partition, with decaps placed after routing or before it. Whether it holds
where Metal1 carries signal wires was not tried.

Setting
-------

The partition now places its decaps before detailed routing, as in trial B,
so that the router sees them if a later change brings a wire close.
flow/common/decap.tcl runs as PRE_DETAIL_ROUTE_TCL. It computes the static
drop on VDD, inserts decaps in the order of that drop up to DECAP_TARGET_CAP,
closes the remaining gaps of one to three sites with sg13g2_fill_1 and
sg13g2_fill_2, and connects the supply pins. The target of 1 nF lies above
the 170 pF that the free rows hold, so the order decides nothing on the
partition. The fill stage after routing now places no cell.

The plain fill goes in with the decaps, not after routing, because of a
repair that adds cells to a routed design, as the top's hook after detailed
routing does. Such a repair removes fill where it needs room and lays it
again from the masters that are placed. In a scratch session on the routed
partition with decaps alone, it stopped on a gap that no decap fits::

    [ERROR DPL-0002] Could not fill gap of 6 sites (2.88x3.78 um) at (53.28, 7.56) um between DECAP_619 and hold3563

With sg13g2_fill_1 and sg13g2_fill_2 in the rows as well, the same round
kept its cells and laid decaps and fill again.

The top's route settings get the same hook, with a target of 10 nF above the
about 7.5 nF that the free rows of run 12's layout hold. Its ECOs remove
every filler, decaps included, and flow/top/eco_procs.tcl now lays decaps and
fill again after legalization and before the ECO's detailed route, in place
of the fill that followed the route. The hook and the new step were run on
the partition only.

Figures
-------

The partition before and after is compared below. Sign-off's figures come
from run 12's whole run and from a run of placement, grid, antenna, power,
ir, slack, electrical, lvs, drc and routing on the new layout.

==============================  =================  =====================
Figure                          Run 12             Decaps before routing
==============================  =================  =====================
Decap cells                     0                  5,373
Decap area                      0                  61,824 um2
Decap capacitance               0                  170.0 pF
Fill cells                      8,448              3,295
Router violations               0                  0
Setup, sign-off (slow)          +2.647 ns          +2.647 ns
Hold, sign-off (fast)           +0.112 ns          +0.112 ns
Setup and hold, flow's report   +2.421, +0.063 ns  +2.417, +0.064 ns
Power, traffic                  14.843 mW          14.846 mW
Leakage                         2.4 uW             6.2 uW
IR drop, VDD                    0.053%             0.055%
IR drop, VSS                    0.050%             0.050%
Wire length                     422,385 um         422,385 um
Detailed routing stage          1.07 s             1.57 s
Sign-off drc                    163 s              200 s
==============================  =================  =====================

The decaps' gate leakage accounts for the added 3.8 uW. The worst VDD node
moved from (1085.81, 26.95) to (1313.39, 26.79) um and its drop rose by
0.023 mV, well inside the partition's 0.6%. A clean build from synthesis
with the setting took 23 s and gave the same DEF. The committed Liberty
views differ from the rebuilt ones in the area figure by 0.001 um2, which
sign-off's rebuilt check passes.

Unchecked
---------

- The top was not run with the hook or with the ECO step. A scratch session
  ran the hook on run 12's global-route database of the top (215,732 decaps,
  7.54 nF, in 1 s), and the ECO step ran on the routed partition with ten
  inserted buffers (router 0 violations, placement clean). The top's
  detailed routing, its routed hold repair, both ECOs and its drc and lvs
  runtimes with about 430,000 more transistors are untested.
- An existing build does not redo routing when the route settings or
  decap.tcl change, because the partition's route stamp follows grt.def
  alone and no stamp of either level lists flow/common/decap.tcl. The trials
  removed build/partition/stamps/route by hand.
- The decaps are ordered by the drop at the flow's default activity, not by
  the traffic or shift loads, and with the target above the free rows the
  order does not change the result.
- Sign-off's density check, and the bench, mutant, equivalence and record
  checks, were not run on the new layout. Its final netlist is identical to
  run 12's, since the netlist carries no fill or decap cell.
