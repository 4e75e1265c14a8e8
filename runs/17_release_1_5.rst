.. ===========================================================================
.. 17_release_1_5.rst
.. Reset and crossing faults of release 1.5: tests, placement, release run
.. ===========================================================================

Release 1.5
===========

Release 1.5 mends five reset and crossing faults of the top that were found
at its ports against the interface specification, and lays out and signs
off the top again (design review, section Release 1.5). The partition's RTL
is unchanged, and its layout is rebuilt identically. This record gives each
fault with its test, the placements that the new netlist needed, the
release runs against run 54, and the clock gates that the top's power
goal needed, with the final release run 81.

Faults and tests
----------------

Each fault has a test in the sign-off bench that fails on release 1.4's RTL
(commit ad66993) and passes on release 1.5's. The bench keeps its twelve
runs, so every test is a sequence inside an existing run. The failing lines
below are those of sign-off's bench check on release 1.4's RTL (times in
ps).

===  ==============================  ============================================================================
No.  Run and task                    First failing line on release 1.4's RTL
===  ==============================  ============================================================================
1    reset_core,                     [193048000] read of 0002 with a core reset 9.00 ring cycles after byte 0
     core_reset_read_sweep           answered status 0 with 00000000, expected 2 with 0 or 0 with 000008ca
2    bist_traffic,                   [1988808000] BIST still busy after 70,000 cycles
     bist_pixel_reset
3    frames, short_line              [274769000] scoreboard: link 0 line marker 37 has valid 0, expected 1
4    reset_pixel,                    [85383000] link 0: pixel 0 of line serial 11 is 1aa56000, expected 01b7d000
     pixel_reset_first_line
5    reset_ring,                     none at the ports (30 of 41 writes performed, each as sent); the assertion
     ring_reset_request_sweep        access_buses_stable in control_registers fires at [178907000] with release
                                     1.4's ring_node
===  ==============================  ============================================================================

On release 1.5's RTL every run passes: 24 of the 32 reads of test 1 answer
status 0 with the register's value and 8 answer status 2; the BIST of test
2 ends 49,647 to 50,368 core cycles after its start write with every bank
passing; the lines before the 2-cycle blanking lines of test 3 go out
valid; all seven lines of test 4 go out valid with every pixel; 38 of the
41 writes of test 5 are performed, each as sent, and neither assertion
fires. The second assertion, read_data_stable in ring_node, fires 16 times
on release 1.4's control_registers in test 1's sweep.

A zero-delay simulation clears every bit of a bus in the same instant, so
a ring reset cannot tear the write of test 5 at the ports; the assertion
judges it. Test 3 keeps the line after the short one blank: with a
complete line there, its writes reach SRAM addresses in the cycle in which
they are read, and the bench's SRAM model reports it on both RTLs (design
review F7). Test 4 accepts the line blank as well as valid with every
pixel, since either mend was acceptable; release 1.5 sends all seven
valid.

Placement of the new netlist
----------------------------

Release 1.4's sources, rebuilt with an empty build folder (run 55), place
and route as in run 54: the global route ends with no gcell edge over the
adjusted capacity. Release 1.5's netlist differs from it in about a hundred
registers (18,600 cells against 18,561 at synthesis), but with the same
flow (run 56) the placer spread the BIST controller's 512 signature
registers along bank channel B, next to the banks whose signatures they
take, and their outputs came down the middle vertical channel beside row 4
to the compare and the register read multiplexer under the arm. The global
route ended with 192 gcell edges over the adjusted capacity there:

.. code-block:: text

   [INFO GRT-9010] 192 gcell edges exceed the adjusted capacity by 207 tracks; all have free tracks.
   violation type: Vertical congestion
       srcs: net:net24573 ... net:u_mbist.reference_q\[106\] net:u_mbist.reference_q\[108\]
       comment: capacity:14 usage:16 congestion:2
       bbox = (1828.8000, 1432.8000) - (1836.0000, 1440.0000) on Layer -

The runs below fence the registers (flow/top/bank_fences.tcl) and were
judged at the global route. The placer's estimate is the top 1% of its
routing estimate against its target after the last placement; the edges
are those over the adjusted capacity after the global route's last update.

===  =================================================  ========  =========  ============================================
Run  BIST fence                                         Estimate  HPWL (m)   Global route
===  =================================================  ========  =========  ============================================
55   none, release 1.4's sources                        0.988     5.73       no edge over
56   none                                               0.987     6.00       192 edges, in the middle channel beside row 4
57   middle channel, full width, from the arm           1.717     6.16       12 edges along the fence's upper side
58   the same, 100 um below the arm                     1.383     5.97       1 edge, in bank channel B at bank 10, where
                                                                             crossbar cells that the fence displaced went
59   under SRAM column 2, beside the channel            -         -          stopped: no rows there (GPL-0303)
60   left vertical channel, 100 um below the arm        1.387     5.98       2 edges at the fence's lower side
61   middle channel, full width, 150 um below           1.417     5.96       1 edge at the fence's lower corner
62   the same, 100 um below, at 70% density             1.410     5.89       1 edge at the fence's lower side
63   run 61 with the gates that read the registers      2.528     6.70       not routed
64   run 60 with those gates                            2.548     6.79       not routed
65   middle channel, full width, strip to 100 um below  1.556     6.58       4 edges, at its upper side and in the strip
66   run 65 with the gates that read the signatures     2.354     6.56       not routed
67   run 61 sized with those gates                      2.300     6.12       not routed
68   run 61 on the rows' width, Metal5 booked in full   1.421     6.00       1 edge at the fence's lower side
69   run 62 with Metal2 at an adjustment of 0.15        1.437     5.86       2 edges at the fence's lower side
70   left half of the middle channel, 150 um below      1.095     5.91       no edge over
71   run 70 at 70% density                              1.125     5.86       no edge over
===  =================================================  ========  =========  ============================================

Every fence across the channel's full width left one or two edges, each a
track over, at its lower side: the 512 wires from the registers to their
readers cross it there, and the channel's 205 um of rows give about 28
gcell columns of vertical tracks for them. With the readers in the fence
as well, their select lines came from outside and the placer's estimate
rose to over twice its target. The fence now takes the left half of the
channel's rows, from 150 um below the arm and at half density, and the
readers take the right half beside it, so the wires cross the fence's long
side on the horizontal layers (plan, section Lower band). Runs 70 and 71
route with no edge over. Run 70's settings are the release's; run 71 was
stopped after its global route.

Trials after the global route
-----------------------------

Run 70's layout went on through the hold ECO and its second pass on the
main build, and a partial sign-off (``--only
slack,electrical,crossings,clocks,size,power,goals``) failed twice:

.. code-block:: text

   FAIL  crossings    13 of 14 items passed
           fail static/*: scan_out: matches no crossing that an earlier entry has not taken
   FAIL  clocks       22 of 26 items passed
           fail slew/func/typ_1p20V_25C: 152.73 ps (at most 150), u_mbist.test_q[118]$_DFFE_PP0P_/CLK; 8 of 5127 pins over

No scan chain ends on a pixel or ring register in the new placement (in
run 55 chain 7 ended on the ring reset synchronizer's last stage), so the
static waiver for scan_out matched nothing, and it is gone (commit
9547ef3). Eight fenced signature registers hang on one sg13g2_buf_1 leaf,
which read 152.73 ps at the typical corner against sign-off's 150 ps at
the registers, while the hold ECO sized clock cells only from 0.28 ns at
any scene. It now also sizes a clock cell whose net passes 0.14 ns at the
functional mode's typical scene (commit 33165c2); on the same layout it
sized eight leaf buffers (run 73), and the partial sign-off passes: setup
+0.097 ns, hold +0.038 ns, clock-pin slew 139.1 ps at the typical corner.
Run 72, a release run of commit d23f489 started beside run 70's trial, was
stopped once the trial failed.

The release run
---------------

Run 74 is the release run: ``make signoff SIGNOFF_ARGS=--record``, then
``make handoff``, from a clean clone of commit 9547ef3 with an empty build
folder and four threads (138 minutes, the first 30 beside CI; make handoff
36 views, none missing). Its final layouts are those of runs 70 and 73,
byte for byte. The partition gives SIGNOFF PASS (29 passed), with release
1.4's layout and figures. The top gives SIGNOFF OPEN: 29 checks pass,
crossings among them (13 of 13), and the goals check fails only on its
pending power goal, 153.70 mW against 150.0; its cell area is 618,957 um2
against the goal of 620,000. The clone lay outside the project's folder,
so the lock check had no lock to compare (N/A at both levels); run from
the project's own checkout at the same sources, ``--only lock`` passes at
both levels, and ``signoff lock`` gives LOCK PASS.

One own step failed: the clock-slew check read 0.315 ns at the input of
clkbuf_3_4__f_sram_clock_root30134 (sg13g2_buf_16) at the slow corner, in
every mode, alone and flat, against the 0.3 ns clock-path limit; every other
own step passed. The hold ECO had left that SRAM root branch alone (under
0.28 ns on sign-off's parasitics of the layout before it), but its route
took the net from 35 wire segments to 162, and the second pass mended data
wires only. Commit 68b95a8 makes the hold ECO's clock repair one procedure
(the hold ECO's DEF on run 74's layout is byte-identical) and lets the
second pass call it too. The excerpts are excerpts/signoff_release_74.txt
and excerpts/handoff_release_74.txt.

Release 1.5 against release 1.4
-------------------------------

Both columns are sign-off's and the own checks' figures of the release
runs. The partition is the same layout in both.

============================================  ===============================  ===============================
Figure                                        Run 54 (release 1.4)             Run 74 (release 1.5)
============================================  ===============================  ===============================
Top cell area (um2), sign-off                 617,339                          618,957
Top cells placed, sign-off                    36,393                           36,812
Top power, own / with partitions (mW)         95.14 / 152.76                   96.08 / 153.70
Sign-off clock / sequential / comb. / SRAMs   10.97 / 31.91 / 19.68 / 32.58    11.04 / 32.31 / 20.12 / 32.61
Wire capacitance, typical corner (pF)         985.7                            1,064.1
Setup, func and bist, slow/typ/fast (ns)      +0.105 / +2.995 / +3.457         +0.097 / +2.929 / +3.529
Setup, capture and shift, slow/typ/fast       +3.846 / +3.907 / +3.940         +3.848 / +3.908 / +3.940
Hold, func and bist, slow/typ/fast (ns)       +0.162 / +0.130 / +0.054         +0.188 / +0.100 / +0.038
Hold, capture, slow/typ/fast (ns)             +0.162 / +0.130 / +0.051         +0.197 / +0.148 / +0.056
Hold, shift, slow/typ/fast (ns)               +0.234 / +0.147 / +0.051         +0.197 / +0.143 / +0.056
Flat timing, setup / hold (ns)                +0.105 / +0.051                  +0.097 / +0.030
Worst data slew, slow/typ (ns)                0.750 / 0.588                    0.798 / 0.618
Worst clock-pin slew at registers, typ (ps)   -                                139.1
Worst clock slew, top, slow/typ/fast (ns)     0.274 / 0.191 / 0.145            0.315 / 0.274 / 0.243 (check fails)
SRAM lead margins, slow/typ/fast (ns)         0.369 / 0.271 / 0.178            0.417 / 0.225 / 0.107
Clock latency / skew, top (ns)                3.908 / 1.314                    3.973 / 0.924
IR drop: traffic / shift / BIST, top (VDD)    0.624% / 0.361% / 0.677%         0.630% / 0.337% / 0.686%
Hold-buffer share, top                        1.386% (606 cells)               0.694% (407 cells)
Spares, top: groups, share                    209, 4.39%                       209, 4.38%
Global route, edges over adjusted capacity    none                             none
Scan capture, bits unloaded, unknown          13,099, none                     13,097, none
BIST on the netlist (cycles)                  49,573                           49,573
Mutants caught, top: all / control            28 of 30 / 19 of 20              27 of 30 / 19 of 20
============================================  ===============================  ===============================

The top's power rose by 0.94 mW, nearly all of it sign-off's sequential
and combinational power: the new placement has 8% more wire capacitance,
since the fenced signature registers and their readers sit in the middle
channel's rows and the placer's wire length rose from 5.73 to 5.91 m at
placement (runs 55 and 70). The area rose by 1,618 um2, within the goal.
The clock skew fell from 1.314 to 0.924 ns and the hold ECO put in 407
hold cells against 606; this record has no account of either. The worst data
slew after the second pass, 0.798 ns, is 2 ps under the limit. The
mutant draw moved with the RTL: its survivors at the top are a packet
arbiter condition, the bank output gate's enable stuck at 1, the pixel
clock mux's select stuck at 0, and the line read's issue flag without
reset; none is in the logic that release 1.5 changed.

Run 75
------

Run 75 takes run 74's layouts on the main build at commit 68b95a8: the
hold ECO again (its DEF is byte-identical to run 74's), then the second
pass with its clock repair, which put a repeater on the SRAM root branch,
sized one clock cell and put two repeaters on a core clock net. The top's
full sign-off (``--record``) gives SIGNOFF OPEN, 30 checks passing, the lock
check among them, and the goals check open on power only (153.77 mW). Its
first attempt pointed at run 74's partition sign-off, whose GDS differs
from the main build's in its time stamps alone, so the LVS check could not
see the partition as signed off; it was stopped, and the partition's
``--release`` run on the main build (SIGNOFF PASS, 31 passed) became the
partition's sign-off that the top reads. Every own step passes (``make -f
tests/checks.mk own-checks`` on sign-off's netlist and parasitics of the
same layout from a partial sign-off run): the clock-slew check reads 0.278
ns worst at the slow corner, alone and flat. The lead check, the scan shift
and capture runs, the BIST runs, the floorplan check and the top's
equivalence pass on the final netlist. The excerpt is
excerpts/signoff_75.txt.

=============================================  ===============================
Figure                                         Run 75
=============================================  ===============================
Top cell area (um2) / power (mW)               619,050 / 153.77
Setup / hold, worst of modes and corners (ns)  +0.149 / +0.004
Flat timing, setup / hold (ns)                 +0.149 / +0.004
Worst data slew, slow/typ (ns)                 0.798 / 0.618
Worst clock slew, top, slow/typ/fast (ns)      0.278 / 0.227 / 0.193
SRAM lead margins, slow/typ/fast (ns)          0.416 / 0.213 / 0.081
IR drop: traffic / shift / BIST (VDD)          0.630% / 0.338% / 0.686%
Clock latency / skew, top (ns)                 3.972 / 0.931
=============================================  ===============================

The worst hold slack fell from +0.038 to +0.004 ns, in the functional and
BIST modes at the fast corner, on the partition's models and flat alike.
The path runs from bank 7's BIST address register to its SRAM's
A_BIST_CLK input, and the clock arrives later there behind the new
repeater on the SRAM root branch (eco_slew_clock_repeat_131628, 0.149 ns at the
fast corner). The second pass repairs hold only at ends that miss (its
0.05 ns margin applies to them alone), so it left the end at +0.004 ns.

Run 76
------

Run 76 is the release run of commit 78fd11a: ``make signoff
SIGNOFF_ARGS=--record``, then ``make handoff``, from a clean clone placed
beside the project's folder, with an empty build folder and four threads
(99 minutes, the last ten beside CI; make handoff 36 views, none missing).
Its final layouts, netlists and DEFs are run 75's byte for byte, so its
figures are run 75's. The partition gives SIGNOFF PASS (30 passed, the
lock check among them), and ``--release`` on the same clone SIGNOFF PASS
(31 passed). The top gives SIGNOFF OPEN: 30 checks pass, the lock and
crossings checks among them (13 of 13), and the goals check fails only
on its pending power goal, 153.77 mW against 150.0. Every own step
passes: hold buffers 0.686% (402 cells), spares 4.38% in 209 groups,
IR 0.630% for traffic, 0.338% for the staggered shift and 0.686% for
the BIST load, TopMetal2, flat timing (+0.149 / +0.004 ns), clock slew
0.278 ns worst, the SRAM clock lead (0.416, 0.213 and 0.081 ns from the
bounds), scan shift and capture (13,097 bits, none unknown), the BIST
runs (49,573 cycles), the floorplan check, both equivalences, the
four-state run, the port bench and the LOCK_LOST mutants (7 of 7).
runs/signoff.csv is unchanged by its record. The excerpts are
excerpts/signoff_release_76.txt and excerpts/handoff_release_76.txt.

Run 77
------

Run 77 runs the top's bench, coverage, mutants and gatesim checks
(``--only bench,coverage,mutants,gatesim``) with the bench of commit
7d5534c on the main build, whose layouts equal run 76's. The bench's
first_cycle run now sends a valid line in capture, with pixel_clk held
low, and checks every link's t0, header, idles and zero pixels. All four
checks pass; the mutants check catches 29 of 30 (all) and 19 of 20
(control), against 27 of 30 and 19 of 20 in run 76. The survivors left
are the packet arbiter's condition stuck at 1 and line_read's issue_q
without reset, which change no port (design review F13).

Run 78
------

Run 78 runs the same function checks at both levels with the bench of
commit 8a794dd on the main build (run 76's layouts). The reset_pixel
run's first line after a pixel reset must now be valid on all sixteen
links with every pixel checked (it accepted a blank line before), and
reset_all_random's transfer sweep takes byte 0's time from the ring
master and places frame and reset from one ring edge, so its windows no
longer run one ring cycle late and resets before byte 0 are tried too
(design review F9). Each stricter test was seen to fail on a scratch copy
of the RTL that the earlier bench passed: a pixel input that drops the
valid cycle sampled on the third edge after the reset (``link 0 sent the
first line after the pixel reset blank (flags 03)``), and a ring node
with a one-flop core-reset synchronizer (``reset over byte 6 (offset 2)
answered status 0, expected 2``). The bench, coverage, mutants and
gatesim checks pass at both levels: the top 29 of 30 and 19 of 20
mutants, the partition 30 of 30 and 19 of 20, line coverage 99.79%. The
twelve runs take 25.2 s in sign-off's simulation time.

Clock gates at the top (runs 79 to 83)
--------------------------------------

Release run 76 read 153.77 mW for the top, over release 1.4's 152.76 mW.
Its synthesis log put no clock gate on any register of the top (the
partition has 215 for 1,220 bits), and in its workload the BIST
controller's 575 registers and the control registers' 437 never switch,
yet drew 3.13 and 2.40 mW at their clock pins (design review F15). Every
register of the top is cleared through a reset synchronizer whose
test-mode bypass brings the reset port and test_mode to the clear. The
layout flow's constraints, which synthesis read, bound the reset ports by
a max-delay exception and give test_mode no delay, so synthesis took each
clear as untimed and kept the multiplexer of every enable behind it.

Trial syntheses of the top in a scratch folder, each from the same RTL:

================================================================  ====================
Constraints read by synthesis                                     Clock gates (bits)
================================================================  ====================
Layout flow's (release 1.5)                                       0 (0)
Reset ports timed to the core clock, test_mode untimed            0 (0)
test_mode timed to the core clock, reset ports under their bound  0 (0)
Both timed to the core clock, the reset ports' bound kept too     0 (0)
Both timed to the core clock, the bound dropped                   257 (1,439)
Each reset port timed to its own clock, test_mode to the core     257 (1,439)
The same, test_mode also timed to the pixel and ring clocks       0 (0)
================================================================  ====================

The two rows with gates gate the same bits; a reset port belongs to its
own domain, so the mode times each to its own clock. Commit aa9c76b gives
the top's constraints this mode, named synthesis, which the top's make
include sets for synthesis alone: the layout flow's constraints, with
each reset port timed to its own clock and test_mode to the core clock.
The layout flow and every sign-off mode read the constraints as before,
and the RTL is unchanged. The gated bits are the
BIST controller's 556, the banks' 432, the control registers' 257, the
line read's 157 and the timing generator's 37; the pixel and ring
registers stay ungated. The netlist falls from 18,580 to 16,189 cells at
synthesis as the enable multiplexers go.

The new placement's global route had no edge over, but the repair on its
wires (510 buffers on slews and fanout, 7 cells sized for setup) left
three gcell edges one track over the adjusted capacity after the
incremental update, in the crossbar channel and beside the line read: the
update reroutes the touched nets in three rounds here, and stopped there.
A higher round limit on the update changed nothing. Commit 2f83000 routes
the whole repaired netlist again after the update, with the first route's
30 rounds: no edge over, in under a second. Both route commands are
written into the log, and the overflow check judges the route after the
last one; on the same placement it failed with the update alone (the
router's note of three edges over the adjusted capacity after the last
route command) and passes with the full route.

Run 79 takes these commits on the main build (the partition unchanged)
through routing, the hold ECO and its second pass, with a partial
sign-off (``--only power,slack,electrical,clocks,goals``): 147.48 mW,
setup +0.032 ns and hold +0.051 ns. The top's equivalence check proves the
gated netlist equal to the RTL. Of the own steps, the hold-buffer and
spare checks, the lead check, the scan shift and capture runs, the BIST
runs, the floorplan check, the four-state run and the port bench pass; the
IR, flat-timing and clock-slew checks read sign-off's run folder, which on
the main build still held run 76's, so they do not count here. Commit
6de952d removes the power row from signoff/pending.

Run 80 is the release run of commit 6de952d (clean clone beside the
project's folder, empty build folder, four threads). The partition gives
SIGNOFF PASS (30 passed). The top gives SIGNOFF FAIL: 30 checks pass, and
the crossings check fails on scan_out. The stitching by location follows
the placement, and four of the eight chains now end on registers of the
pixel or ring clock (line write's write address, the ring node's pipe
data and access address, the ring reset synchronizer's last stage):
``fail unlisted/func: 3 crossings with no [[crossing]] entry``, and the
qualified entry of the ring node's access buses reached scan_out[6].
Commit 0bd2054 brings back release 1.4's static entry for scan_out (the
tester reads it only in shift mode), ahead of the qualified entries; the
crossings check then passes on run 80's layout, 14 of 14. Every own step
of run 80 passes.

Run 81 is the release run of commit 0bd2054: ``make signoff
SIGNOFF_ARGS=--record``, then ``make handoff``, from a clean clone placed
beside the project's folder, with an empty build folder and four threads
(148 minutes, beside run 80's last steps, run 82 and CI). Its final
DEFs and netlists equal run 80's byte for byte. Both levels give SIGNOFF
PASS: the partition 30 checks, the top 31, the lock, crossings (14 of 14)
and goals checks among them. Every own step passes, and make handoff
builds all 36 views. runs/signoff.csv is renewed by its record. The
excerpts are excerpts/signoff_release_81.txt and
excerpts/handoff_release_81.txt.

Run 82 is the top's release bars, ``signoff run signoff/panel_tx.toml
--release``, on run 80's clone brought to commit 0bd2054 (a change to the
sign-off configuration alone), whose layouts equal run 81's byte for
byte: SIGNOFF PASS, 32 checks, the faults check (21 of 21) and the
record check (19 of 19, against runs/signoff.csv as run 80's record
renewed it, which run 81's record repeats) among them. Run 83 is the
partition's release bars on run 81's clone: SIGNOFF PASS, 31 checks. The
excerpt is excerpts/signoff_release_bars_82.txt.

=============================================  ===============================  ===============================
Figure                                         Run 76                           Run 81
=============================================  ===============================  ===============================
Top power, with partitions (mW)                153.77                           147.48
Sign-off sequential / clock / comb. (mW)       32.31 / 11.11 / 20.12            25.51 / 11.31 / 20.42
Wire capacitance, typical corner (pF)          1,064.1                          1,041.4
Cells at synthesis / placed, sign-off          18,580 / 36,810                  16,189 / 34,531
Top cell area (um2), sign-off                  619,050                          610,152
Setup, worst of modes, slow corner (ns)        +0.149                           +0.032 (recovery)
Hold, worst of modes and corners (ns)          +0.004                           +0.051
Flat timing, setup / hold (ns)                 +0.149 / +0.004                  +0.032 / +0.051
Worst data slew, slow corner (ns)              0.798                            0.770
Worst clock slew, top, slow/typ/fast (ns)      0.278 / 0.227 / 0.193            0.274 / 0.215 / 0.175
SRAM lead margins, slow/typ/fast (ns)          0.416 / 0.213 / 0.081            0.421 / 0.287 / 0.173
Clock latency / skew, top (ns)                 3.972 / 0.931                    3.850 / 1.417
IR drop: traffic / shift / BIST (VDD)          0.630% / 0.338% / 0.686%         0.617% / 0.363% / 0.644%
Hold-buffer share, top                         0.686% (402 cells)               1.180% (476 cells)
Spares, top: groups, share                     209, 4.38%                       204, 4.33%
Scan capture, bits unloaded, unknown           13,097, none                     13,097, none
BIST on the netlist (cycles)                   49,573                           49,573
Mutants caught, top: all / control             29 of 30 / 19 of 20 (run 77)     29 of 30 / 19 of 20
=============================================  ===============================  ===============================

The top's own power fell by 6.29 mW: sign-off's sequential power by 6.80
mW, as the gated registers' clock pins stop, while the clock tree's power
rose by 0.21 mW with the 257 gates. The worst setup slack is now the recovery path from
the core reset synchronizer's last stage to a bank's read-data register,
+0.032 ns at the slow corner. The clock skew rose from 0.931 to 1.417 ns;
this record has no account of it. No script of an earlier
ECO became unused: the hold ECO and its second pass both changed the new
layout.

Not checked
-----------

- The netlists with supply pins were neither simulated nor compared by
  LVS; the BIST and scan runs on the netlists are zero-delay.
- The K + 3 synchronizer case and pixel traffic in the port bench.
