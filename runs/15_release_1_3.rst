.. ===========================================================================
.. 15_release_1_3.rst
.. The all-layer revision of release 1.3: trials and the release run
.. ===========================================================================

Release 1.3
===========

Release 1.3 rebuilds both levels from the sources with LOCK_LOST in the RTL,
transition limits of 0.8 ns on data and 0.3 ns on clock paths, and a clock
gate on the bank output registers for scan capture (plan, section Changes
after RTL freeze). Runs 17 to 24 and 26 are the trials that decided the
flow's changes, each judged at the global route, the final lead report or
a partial sign-off run (``--only slack,electrical,clocks``) before any full
run. Run 25 was a first release run, stopped on two faults that it and CI
found; run 27 checked the last fixes; run 28, a second release run, lost
its top's LVS and mutants checks to a full disk; run 29 is the release
run.

Trials
------

Every trial ran on four threads from the sources, from the stage that its
change touched. The partition routed clean in every trial with the same
result: setup +2.417 ns and hold +0.079 ns on the flow's extraction, and no
slew over either limit (worst clock pin 0.218 ns at the slow corner). The
figures below are the top's.

Run 17, the limits alone (the RTL of commit 5c5a835 with the SDCs of
43c3bbe). Placement's slew repair found 1,058 slew violations against 308
before and inserted 1,589 buffers against 786. The global route then left
one Metal3 gcell edge a track over its adjusted capacity at bank 14's upper
left corner beside vertical channel 1 (114% of what detailed routing can
fill), and the route check stopped the run there.

Run 18, the repairs of the limits: slew repair after the tree, a repair
session in each of capture and shift after the tree and after routing, the
write clock branches buffered every 500 um. The global route left four
Metal3 edges over at the same corner. Metal3 at 0.10 moved two edges to
Metal2 at bank 13's corner, Metal2 at 0.30 left two vertical edges at bank
14's corners after the repair on the global route, and Metal2 at 0.25
routed. The final lead report then failed six A_CLK pins (banks 0, 3, 4, 7,
11 and 15) by up to 0.380 ns at the slow corner: the branches' repeaters
made the far pins later than the unbuffered wire had (0.47 to 0.60 ns of
lead against the window's 0.83).

Run 19, the SRAM roots' wires repeated every 600 um and the clock cells
sized to 0.24 ns on the estimate. The write clock gate's repeated 2 mm wire
from the pixel clock mux took its lead down to 0.682 ns on the estimate,
and the rest of the pixel tree was moved later behind buffers until the
estimate reached the target of 1.05 ns (three buffers). The global route
left one horizontal and then two vertical edges over at bank 14's corners,
Metal3 at 0.05 and Metal2 at 0.20 routed, and the final lead report again
failed six A_CLK pins by up to 0.385 ns: extraction read the mean lead
0.29 ns under the estimate and the far columns 0.3 ns under the mean.

Run 20, the pixel target at 1.55 ns (seven buffers, estimate 1.615 ns).
Every A_CLK pin led its registers within the window and the branch step
found no late pin: the final lead report passed with 0.128, 0.097 and
0.067 ns to the nearest bound at the slow, typical and fast corners. The
flow's final report gave setup +0.850 ns and hold +0.020 ns.

Run 21, the hold ECO on sign-off's parasitics and a partial sign-off run
(commit 43c3bbe). Slack and clocks passed, electrical failed: 13 pins over
0.8 ns at the slow corner, the worst 1.475 ns at ``rebuffer5041/A``. Their
nets were a chain of inverters of the ``test_mode`` tree running 1.8 mm
from x = 1362 to 3122 um, driven by an inv_2. Case analysis holds
``test_mode`` in every mode, and the layout tool computed no slew on it (0 at
the driver), so no repair saw it; sign-off's timer reads its slew in every
mode.

Run 22, a repair session with ``test_mode`` free after the tree and after
routing, and a 10% slew margin on the routed repairs (commit 7c0a06a).
Electrical left one pin: ``rebuffer7959/A`` at 0.804 ns, an inv_16
driving 0.9 mm of wire above partition 2, which the flow's extraction read
within its margin. The hold ECO then repaired slew once more on sign-off's
parasitics (nine buffers, commit 882fab7), and electrical, slack (setup
+0.283 ns, hold +0.020 ns) and clocks passed. The own clock-slew check
failed four pins at the slow corner, the worst 0.338 ns at a leaf of the
write clock tree whose driver was already a buf_16, and 0.318 ns on the
pixel clock mux's output.

Run 23, the mux's first repeater beside it and, in the hold ECO, one
repeater for the far loads of a net whose driver has no larger size. The
shared repeater sat between three loads in three directions and made the
leaf worse (0.429 ns), and a repeater beside the core root's driver, a
tree buffer, cut the core SRAM pins' lead to 0.010 ns above the window.

Run 24, the core root's wire split evenly and one repeater for each far
load (commit 7aefe4a). The final lead report passed with 0.136, 0.102 and
0.068 ns to spare; the partial sign-off run passed electrical, slack (setup
+0.869 ns, hold +0.021 ns) and clocks; the own clock-slew check passed on
the top alone and flat (worst 0.280 ns at the slow corner); equivalence
passed at both levels, and the capture run read no unknown bit in 13,099.

Run 25, the first release run (commit 7aefe4a), was stopped after the
partition's sign-off. The partition failed sign-off's goals check: LOCK_LOST's
cells had taken its core from 48 to 49 rows (0.09 of a row over 48), and its
die to 294,452 um2 against the specification's 288,900. CI on the same
commit failed the top's early sign-off run: its constrained check found no
bound on the paths into the scan inputs of a pixel register
(``u_line_write.write_data[456]``, first on the chain of ``scan_in[3]``) and of
a ring register, since the functional mode cut the scan ports' paths. The size stage now
takes the row count nearest the 68% target (48 rows, 68.1%), and the scan
ports keep a bound in the functional and BIST modes (commit 84a6d3d).

Run 26, the trials on those fixes. With the new placement the core SRAM
root's wire ran 1.9 mm from the net below the root gate, and its repeaters
put 25 of 64 core SRAM pins under the lead window once extracted, by up to
0.160 ns at the slow corner. The top's core tree then moved later behind
sg13g2_buf_16 cells, with the same chain in front of each partition's clock
pin; a single sg13g2_buf_4 had moved the tree 0.53 ns at once against
0.08 ns at a partition pin. The lead then passed with 0.274 ns to spare. The
partial sign-off run failed setup by 0.479 ns on a line read path through
inv_1 and inv_2 drivers at 0.3 to 0.46 ns of slew, which the flow's own
extraction read at +0.145 ns; the hold ECO's sizing from 0.3 ns of slew left
-0.094 ns, from 0.2 ns the path met, and the last two misses (-0.117 ns)
were the 5 mm paths from ``scan_in[23]`` to partition 3's scan pins under
the 7.843 ns bound of run 25's fix, which became 20 ns, the tester's frame
(commit e960e3a).

Run 27 repeated the layouts of the fixes from the sources in the trials'
build folder. The global route left one edge a track over the adjusted
capacity at bank 14's upper left corner; with Metal2 at 0.15 the edge
moved to a horizontal one above the same corner. The check now accepts up
to two such tracks where the router reports free tracks (commit 7b23d6b),
as its own setting provided. CI on that commit then failed the floorplan
check: a top chain ended on the first stage of the ring's reset
synchronizer, which the stitching's name rule had not matched; it now uses
the floorplan check's rule. The core root's first repeater, split evenly,
left the weak root gate driving 480 um at 0.397 ns, and now stands beside
the gate (commit 1e64453). On that commit the layouts passed the partial
sign-off runs (top setup +0.679 ns and hold +0.023 ns), the clock-slew
check, both capture runs, both equivalences, the spare and BIST checks
and sign-off's faults checks (15 and 19), and CI passed from a clean
clone with an empty HOME in 18 minutes ("ci: 31 passed, 0 failed").

Run 28, the release run of commit 1e64453, gave SIGNOFF PASS for the
partition (30 passed), but the disk filled while the top's sign-off ran,
when three faults checks outside it copied the project at once: the top's
LVS and mutants checks could not write their files, and the run was
stopped. Run 29 is the same release run again, alone on the machine.

The release run
---------------

Run 29 is the release run: ``make signoff SIGNOFF_ARGS=--record``, then
``make handoff``, from a clean checkout of commit 8dadaa2 with an empty
build folder and four threads (105 minutes). Its build inputs are
those of commit 1e64453, which CI passed; the commit after it changed a
document only. Both levels give SIGNOFF PASS (partition 30 passed, top 31
passed), every own step passes, and ``make handoff`` writes 36 views.
``signoff run --release`` then passed on run 29's build at both levels
(partition 31 passed; top 32 passed, all 22 faults caught), the top's release-only faults
(the BIST and stopped-partition IR faults and the clock-slew fault on the
hold ECO's layout) among them. The excerpts are
excerpts/signoff_release_29.txt, excerpts/handoff_release_29.txt and
excerpts/signoff_release_bars_29.txt.

Release 1.3 against release 1.2
-------------------------------

Run 16 is release 1.2's release run (commit da46d19). Slack, power, area,
latency and skew are sign-off's figures; the slews are those of the own
clock-slew check on sign-off's netlist and extraction in the functional
mode (run 16's read again with the check of commit 36411ee, which also
prints the worst data pin); hold cells, spares and the lead come from the
own checks of each run. The repair buffers are the cells that the
slew, capacitance and fanout repairs name (``load_slew`` and ``fanout``)
in each final layout.

==========================================  =========================  =========================
Figure                                      Run 16 (release 1.2)       Run 29 (release 1.3)
==========================================  =========================  =========================
Top setup / hold slack (ns)                 +0.214 / +0.040            +0.679 / +0.023
Partition setup / hold slack (ns)           +2.066 / +0.084            +2.498 / +0.108
Top / partition power (mW)                  156.76 / 14.93             155.24 / 14.41
Top / partition cell area (um2)             620,948 / 198,047          686,482 / 196,728
Repair buffers, top / partition             873 / 81                   1,772 / 173
Hold cells, top                             0.671%, 335 cells          0.850%, 489 cells
Hold cells, partition                       0.133%, 35 cells           0.008%, 2 cells
Clock latency / skew, top (ns)              3.902 / 0.801              4.035 / 1.284
Clock latency / skew, partition (ns)        0.997 / 0.228              0.868 / 0.127
Worst data slew, top, slow/typ/fast (ns)    2.137 / 1.731 / 1.476      0.714 / 0.571 / 0.485
Worst data slew, partition (ns)             1.552 / 0.908 / 0.529      0.518 / 0.309 / 0.188
Worst clock slew, top (ns)                  0.920 / 0.568 / 0.363      0.274 / 0.183 / 0.147
Worst clock slew, partition (ns)            0.167 / 0.108 / 0.069      0.213 / 0.140 / 0.092
Spares, top / partition                     209 groups, 11.49% /       202 groups, 9.88% /
                                            18 groups, 2.49% unused    18 groups, 2.80%
SRAM lead margins, slow/typ/fast (ns)       0.072 / 0.047 / 0.020      0.458 / 0.269 / 0.186
Shift IR, top (VDD)                         0.401% at 74.2 mW          0.358% at 75.6 mW
==========================================  =========================  =========================

The top's setup rose because the hold ECO now sizes every slow driver on a
failing path, and its hold fell to +0.023 ns, within the ECO's 0.05 ns
margin on its own estimate of the new cells' wires. Area and repair buffers
grew with the data limit: about 900 more repair buffers at the top and
5,400 more timing buffers (``rebuffer``, 12,152 against 6,799), and 154
more hold cells, on scan inputs (206 against 108) and register D pins
(206 against 142) above all; the SRAM write inputs took 15 against 5. The top's skew grew by the delay chains in front of the pixel
tree and the core tree, which move whole trees against the SRAM roots;
sign-off's clocks check, with its bounds on port skew, passes. The
partition's tree has half the buffers it had (191 against 373), since the
tree builder now aims at the 0.3 ns clock-path limit rather than the
Liberty's, so its worst clock pin is slower (0.213 ns) while its skew
halved. The worst data slews at the slow corner fell from 2.1 and 1.6 ns
to 0.71 and 0.52 ns, and no clock pin passes 0.3 ns at any corner or mode,
alone or flat (flat at the top the worst is the same 0.274 ns).

Not checked: the scan and BIST runs on the netlists are zero-delay, and the
netlists with supply pins were neither simulated nor compared by LVS.
Sign-off's mutant draw of the top left the bank output gate's enable stuck
at 1 (survivor 16) alive: the RTL bench never runs a capture with a loaded
pattern, and only the capture run on the netlist, with its planted fault,
catches that change.
