.. ===========================================================================
.. 16_release_1_4.rst
.. Power and area recovery of release 1.4: account, attempts, release run
.. ===========================================================================

Release 1.4
===========

Release 1.4 rebuilds both levels from release 1.3's sources with less
standard-cell area and power (plan, section Release 1.4: power and area
recovery). This record gives the account of release 1.3 that every change
cites, the attempts in the order they ran, and the release run against run
29.

Account of release 1.3
----------------------

Release 1.3's layouts were rebuilt from commit e3df8c6 (run 29's flow; the
commits after 8dadaa2 change no DEF) with an empty build folder, through
the hold ECO, and sign-off's power and parasitics checks were run on them
(``--only power,size`` and ``--only parasitics``). The cell account
(``flow/common/cell_account.py``, ``make cell-account``) reads the final
DEFs, the DEF of each stage and sign-off's power of each instance. It
reproduces sign-off's figures of run 29: 686,482 um2 and 97.61 mW at the
top (155.24 mW with the partitions' 4 x 14.405 mW), 196,728 um2 and 14.41
mW in the partition. The spare check on that top fails the new upper bound:
"spare cells 61065.4 um2, 9.88% of 618117.1 um2 of logic (2.0% to 5.0%)".

Top, by class (area in um2, power in mW, sign-off's payload window):

====================================  ======  ========  =====
Class                                 Cells   Area      Power
====================================  ======  ========  =====
Registers                             5,129   326,935   31.43
Clock gates                           22      599       0.12
Other logic of synthesis, ties        14,970  132,658   2.71
Setup-repair buffers (rebuffer)       12,152  113,309   17.15
Slew, capacitance, fanout, ports      2,259   21,976    1.85
Clock tree and delay chains           1,018   13,726    11.13
Hold cells, port delay cells          717     8,914     0.46
Spares                                4,106   61,065    0
Antenna diodes                        1,341   7,299     0
SRAMs (16)                                              32.60
====================================  ======  ========  =====

Sign-off's own groups for the top: clock 11.26, sequential 31.43,
combinational 22.32 and macro 32.60 mW. The partition: registers 1,993
cells, 126,709 um2, 9.65 mW; clock gates 6,632 um2, 0.81 mW; logic 43,049
um2, 1.41 mW; setup-repair buffers 1,161, 8,617 um2, 0.29 mW; slew repair
481, 3,703 um2, 0.19 mW; tree 191, 2,584 um2, 2.06 mW; spares 360 cells,
5,356 um2 (2.80%). The partition's buffers draw 0.5 mW in all, so its
power is left as it is (its sequential power is 9.65 mW of 14.41), and its
flow, die and views are unchanged.

Where the top's setup-repair buffers came from, from the stage DEFs and
logs: the timing-driven global placement put in 12,986 (its trial repairs
at 30% and 18% overflow, kept); the placement's setup repair took out 2,069
and put in 1,153; 11,817 stood in the placement; the repair after the tree
put in 335. Timed on sign-off's parasitics in the functional mode
(``flow/common/buffer_paths.tcl``), the worst setup path through each of
them:

=====================  =======  ========  =======  ======  =====
Path class             Buffers  Area      0.5-1    1-2     > 2
                                          ns       ns      ns
=====================  =======  ========  =======  ======  =====
SRAM read              3,040    32,260    0        28      3,012
Partition ports        1,946    19,875    0        0       1,946
Pixel input            1,887    16,765    0        0       1,887
Crossbar               1,433    10,870    0        81      1,352
On no timed path       1,163    10,144    -        -       -
SRAM write, BIST       893      8,127     0        22      871
Ring, registers        793      6,561     0        68      725
BIST                   625      4,703     8        172     445
Scan ports             186      2,341     0        0       186
Line read, timing      182      1,604     15       74      93
Resets, scan phase     4        60        0        0       4
=====================  =======  ========  =======  ======  =====

Not one lies on a path with less than 0.5 ns of slack, and the 1,163
untimed ones serve scan_en, which every sign-off mode holds. What the final
slack needs of them is nothing; what the data limit needs is the slew
repair's share of them, which the attempts below measure: buffering the
placed nets anew to the 0.8 ns limit with a 10% margin takes 6,817 buffers
in 3,200 nets.

A buffer's power in the account is mostly the switching of the wire that
it drives. Release 1.3's data buffers (buffers and inverters outside the
trees and spares, 16,610 cells) draw 2.22 mW of internal power and 16.97 mW
of switching; the top's wire capacitance is 1,042 pF at the typical
corner. The registers and SRAMs draw 64.0 mW that no layout step changes.

Screens
-------

From the account, the tree adds about 13,700 um2, the hold cells about
9,000 and the routed repairs about 1,000. A placement passes its screen if
its standard-cell area after the spare groups, plus 24,000 um2, is at most
620,000 um2 (600,000 at the spare stage, diodes excluded, which come at the
global route). A global route passes if no gcell edge exceeds its adjusted
capacity (the top's route check) and its area plus 16,000 um2 (hold cells,
routed repairs, the ECO) is at most 620,000. A route that passes both is
routed to the end, taken through the hold ECO on sign-off's parasitics, and
signed off in part (``--only slack,electrical,clocks,power,size,parasitics``,
each with its own ``--out``). Attempts 30 to 40 ran before the screens'
area figures were set and were judged on the global route alone.

Attempts
--------

Every attempt ran from the sources on four threads in a worktree of its
own, and the partition came out the same in each. Setup and hold are
sign-off's at the slow and fast corners where the attempt was signed off in
part; power is the top's own (the partitions add 57.62 mW).

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Change
     - Result
   * - 30
     - Placement keeps none of its own buffers (GPL_KEEP_OVERFLOW 0), top
       spare groups of one flop and a smaller gate set
     - Slew repair at placement put in 10,370 buffers (margin 30%); setup
       repair found 1,265 failing ends (worst -3.134 ns, scan_en) and put
       in 5,360; global route 39 edges over: screen failed
   * - 31
     - 30 with the slew margin at 10%
     - 9,510 slew buffers; 960 of 981 failing ends came from scan_en; 57
       edges over: failed
   * - 32
     - 31 with scan_en bounded at 20 ns in the flow's mode
     - No failing end at placement (+0.224 ns), yet setup repair put in
       8,426 and took out 5,246; 93 edges over: failed
   * - 33
     - 32 with a setup margin of -0.005 ns
     - The repair still put in 8,117 and took out 4,618 with no failing
       end; 551,800 um2 after the slew repair; 55 edges over: failed
   * - 34
     - 33 with the placer keeping its second repair (overflow 0.2)
     - 12,243 placement buffers kept, 590,000 um2 placed; 2 edges over:
       failed
   * - 35
     - 34 with the flow's own power recovery at the global route
     - Stopped there: the recovery's reports name no scene (STA-0103)
   * - 36
     - 33 with setup repair only at failing ends, a few cells at a time
       (``setup_repair`` in tools/)
     - Nothing repaired at placement; 93 edges over: failed
   * - 37
     - 36 with the flow's own power recovery
     - As 35
   * - 38
     - 36 with a second global placement after the slew repair
     - 1 edge over, and the placement's worst setup -3.861 ns with 118
       ends left; failed
   * - 39
     - 36 with release 1.3's placement (the placer keeps its buffers)
     - No edge over; 643,500 um2 after the tree, without the antenna
       diodes: placement screen failed (routed: 649,400 um2 without them)
   * - 40
     - 36 without timing-driven placement
     - 25 edges over: failed
   * - 41
     - 39 with the resizer's buffer removal ahead of the slew repair
     - 4,711 buffers out, 8,224 inverters left; 4,569 slew buffers; no
       edge over; 604,800 um2 at the spare stage: placement screen failed.
       Routed: 626,500 um2 without the antenna diodes, setup -0.003 ns,
       hold +0.017 ns, one pin at 0.8015 ns, 95.51 mW
   * - 42
     - 41 with the core delay chain of buf_16 then buf_2
     - The same layout as 41 (one delay buffer was needed)
   * - 43
     - 41 with the inverter trees joined back (place_unbuffer.tcl)
     - 9,836 cells of 3,754 trees out (189 trees kept); 6,817 slew
       buffers; 552,100 um2 at placement, no edge over, 603,400 um2 at
       the global route: both screens passed. Routed and signed off in
       part: 616,589 um2, setup +0.093 ns, hold +0.037 ns, 95.13 mW; two
       pins over the data limit (0.8365 and 0.828 ns) in bank channel B
   * - 44
     - 43 with the layout tool's power recovery at the global route
     - The recovery took its changes back ("saved no area"); as 43
   * - 45
     - 44 with power weighed in every step (area_per_power 1, slack
       spent for power)
     - 1 edge over: failed
   * - 46
     - 45 with area_per_power 3
     - No edge over; routed and signed off in part: 607,187 um2 before
       the ECO, setup +0.158 ns, hold -0.019 ns (a scan input in bank 0),
       three pins over the data limit, 95.06 mW
   * - 47
     - 43 with the ECO's slew margin at 20%
     - The ECO touched 3,169 nets (2,006 in 43) and left 18 pins over the
       limit, the worst 1.668 ns; 95.30 mW
   * - 48
     - 43 with the routed repairs' slew margin at 20%
     - The layout tool held the margin to 8% (RCX-0939); two pins over
       (0.889 and 0.823 ns); 95.13 mW
   * - 49
     - 43 with neighbouring ties shared
     - 3,106 of 4,266 single ties merged, then the slew repair put 2,815
       buffers behind the shared ties (RSZ-9912): no area saved; stopped
   * - 50
     - 43 with the repair on the global route at a 20% slew margin and,
       in the hold ECO, the next driver size for every touched net over
       400 um whose slew passes 0.6 ns
     - 352 buffers on the global route (299 in 43); 27 drivers sized in
       the ECO; one pin over (0.890 ns, a buf_8 driving 1,125 um in bank
       channel B); setup +0.104 ns, hold +0.051 ns, 95.13 mW
   * - 51
     - 50 with the global route's margin at 10%
     - One pin over (0.823 ns, a buf_4 driving 810 um); 95.13 mW
   * - 52
     - 50 with a buffer halfway on each such net with one load and over
       700 um of wire
     - 7 drivers sized, 20 wires split; four pins over by at most 0.010
       ns, on other nets that the ECO had routed again
   * - 53
     - 52 with a second ECO pass on sign-off's parasitics of the ECO's
       layout (``eco_slew.tcl``)
     - 4 nets over 0.776 ns: 2 drivers sized, 2 wires split, 9 cells and
       22 nets touched. Sign-off in part: every check passes (electrical
       37 of 37, slack 90 of 90, clocks 26 of 26); setup +0.105 ns, hold
       +0.051 ns, 95.14 mW

Three probes on run 43's layout went before runs 50 to 53. Hold repair in
the ECO without smaller sizes changed nothing (its 485 resizes were not
downsizing). One round of routed slew repair on the flow's own extraction
after the ECO found no pin over its limit, where sign-off found two. The
next driver size for the long touched wires (29 drivers) left one pin over
(0.823 ns) whose slew the wire itself set.

Runs 43, 44 and 46 are the three attempts at the power goal: buffers out
of the placement (95.13 mW), the layout tool's power recovery (taken back,
95.13 mW) and power weighed in every step (95.06 mW). Each ends about
2.7 mW over the 92.38 mW that the goal leaves the top's own cells, which
the account explains: the data buffers' own power is 2.2 mW in all, and
the rest of the top's own power is wire switching, the clock tree, the
registers and the SRAMs. The goal stays pending in signoff/pending with
its best figure.

The release run
---------------

Run 54 is the release run: ``make signoff SIGNOFF_ARGS=--record``, then
``make handoff``, from a clean checkout of commit ce3b21a with an empty
build folder and four threads (118, and make handoff 36 views minutes). The partition gives
SIGNOFF PASS (30 passed), with the same layout and figures as run 29. The
top gives SIGNOFF OPEN: 30 checks pass and the goals check fails only on
its pending power goal, 152.76 mW against 150.0; its cell area is 617,339
um2 against the goal of 620,000. The top's final layout is byte-identical
to that of trial run 53. The hold ECO sized 7 drivers and split 20 long
wires before its route; its second pass found 4 nets over 0.776 ns, sized
2 drivers and split 2 wires, and touched 22 nets.

One own step failed in the run: the hold-buffer check on the top
("22 added buffers carry no name of the flow", the ECO's new
``eco_wire_split`` and ``eco_slew_split`` buffers). Commit 7702bae names
them in the check's list of the flow's insertions, and the check, run again
on run 54's build with that commit, passes: "606 hold buffers, 8201.1 um2, 1.386% of the standard-cell area", every added buffer named by the flow. Every other own
step of the run passes. ``signoff run --release`` on run 54's build passes at the partition
(SIGNOFF PASS, 31 passed). At the top it was not run: a release run takes
every check (sign-off refuses ``--release --only``), takes about 90
minutes, and cannot pass while the power goal is open, since nothing may be
open at a release. The excerpts are
excerpts/signoff_release_54.txt, excerpts/handoff_release_54.txt and
excerpts/signoff_release_bars_54.txt.

Release 1.4 against release 1.3
-------------------------------

Run 29's figures are those of its layouts rebuilt this session (section
Account of release 1.3), timed by sign-off in part; run 54's are its own
run's. Class figures come from the cell account on sign-off's power of each
instance.

============================================  ===============================  ===============================
Figure                                        Run 29 (release 1.3)             Run 54 (release 1.4)
============================================  ===============================  ===============================
Top cell area (um2), sign-off                 686,482                          617,339
Registers: cells, um2, mW                     5,129; 326,935; 31.43            5,129; 326,501; 31.91
Other logic: um2, mW                          132,658; 2.71                    133,130; 2.90
Setup-repair buffers: cells, um2, mW          12,152; 113,309; 17.15           3,099; 22,343; 1.67
Slew repair and ports: cells, um2, mW         2,259; 21,976; 1.85              7,904; 75,759; 14.32
Clock tree and delays: cells, um2, mW         1,018; 13,726; 11.13             994; 12,715; 10.85
Hold and port delay cells: cells, um2         717; 8,914                       943; 13,307
Spares: cells, um2, share                     4,106; 61,065; 9.88%             1,951; 25,665; 4.39%
Antenna diodes: cells, um2                    1,341; 7,299                     1,345; 7,321
Top power, own / with partitions (mW)         97.61 / 155.24                   95.14 / 152.76
Sign-off clock / sequential / comb. / macro   11.26 / 31.43 / 22.32 / 32.60    10.97 / 31.91 / 19.68 / 32.58
Wire capacitance, typical corner (pF)         1,041.9                          985.7
Partition area (um2) / power (mW)             196,728 / 14.405                 196,728 / 14.405
Setup, func and bist, slow/typ/fast (ns)      +0.679 / +3.287 / +3.533         +0.105 / +2.995 / +3.457
Setup, capture and shift, slow/typ/fast       +3.847 / +3.907 / +3.940         +3.846 / +3.907 / +3.940
Hold, func and bist, slow/typ/fast (ns)       +0.184 / +0.085 / +0.023         +0.162 / +0.130 / +0.054
Hold, capture, slow/typ/fast (ns)             +0.124 / +0.121 / +0.051         +0.162 / +0.130 / +0.051
Hold, shift, slow/typ/fast (ns)               +0.124 / +0.121 / +0.046         +0.234 / +0.147 / +0.051
Flat timing, setup / hold (ns)                +0.679 / +0.014                  +0.105 / +0.051
Worst data slew, slow/typ (ns)                0.714 / 0.571                    0.750 / 0.588
Worst clock slew, top, slow/typ/fast (ns)     0.274 / 0.183 / 0.147            0.274 / 0.191 / 0.145
SRAM lead margins, slow/typ/fast (ns)         0.458 / 0.269 / 0.186            0.369 / 0.271 / 0.178
Clock latency / skew, top (ns)                4.035 / 1.284                    3.908 / 1.314
IR drop: traffic / shift / BIST, top (VDD)    0.646% / 0.358% / 0.703%         0.624% / 0.361% / 0.677%
Hold-buffer share, top                        0.850% (489 cells)               1.386% (606 cells)
Cells, top (standard, no fill)                41,714                           36,393
============================================  ===============================  ===============================

The top's area fell by 69,143 um2: the setup-repair buffers by 90,967 um2
(12,152 to 3,099, the inverter trees that stay), the spares by 35,401 um2
and the trees by 1,011 um2, while the slew repair's buffers rose by 53,783
um2 (2,259 to 7,904), now that the placed nets are buffered once for the
data limit, and the hold and port delay cells by 4,393 um2. Power fell by
2.47 mW at the top: sign-off's combinational power by 2.65 mW (the wire
capacitance fell from 1,041.9 to 985.7 pF at the typical corner) and its
clock power by 0.29 mW, while its sequential power rose by 0.48 mW, since
the registers now drive the wires that the placer's buffers drove. The
setup slack fell from +0.679 to +0.105 ns, since no repair now buys slack
that sign-off does not need, and the hold slack rose from +0.023 to +0.051
ns.
