.. ===========================================================================
.. README.rst
.. Table of the layout and sign-off runs
.. ===========================================================================

Runs
====

Each run that decided something is listed below with its stage and figures,
and has a short record beside this file. Setup is the worst slack at the slow
corner and hold the worst at the fast corner, in ns. Overflow is the global
route's, DRC the router's violation count, and area the standard-cell area.
runs/signoff.csv holds the figures that sign-off's record check compares.

====  ==============================  ==========  =============  ========  ===========  ==============  =========  =====  ===========
Run   Level and change                Commit      Stage reached  Setup     TNS          Hold            Overflow   DRC    Area (um2)
====  ==============================  ==========  =============  ========  ===========  ==============  =========  =====  ===========
01    Both levels, first synthesis    08202de     synthesis      -         -            -               -          -      114,090 /
                                                                                                                          358,923
02    Partition, three links          e9943d0     sign-off       +2.65     0            +0.066          0          0      141,768
03    Partition, four links           9d7f450     sign-off PASS  +2.647    0            +0.112          0          0      192,671
04    Top, three links                3e8f928     placement      +0.116    0            not timed       3,527      -      514,898
06    Top, four links                 c6f307b     routed GDS     +0.499    0            +0.004          15         0      565,724
07    Top, grid rebuilt               218461f     routed GDS     +0.176    0            -0.094          -          0      577,300
08    Top, hold ECO                   1afa303     ECO, GDS       +0.172    0            +0.050          -          0      588,622
09    Top, taps narrowed, hold ECO    1881fa0     ECO, GDS       +0.222    0            +0.035          -          0      583,470
10    Top, hold on extracted wires    8e10dcd     sign-off PASS  +0.086    0            +0.028          0          0      564,298
11    Top, clean make signoff again   1a1ed1a     sign-off PASS  +0.086    0            +0.028          0          0      564,298
12    Release 1.0, clock branches     16ad0ff     sign-off PASS  +0.081    0            +0.035          0          0      565,982
13    Re-spin: spares, decaps, pins   29ce7bb     sign-off FAIL  -0.007    -0.014       pass            0          0      557,645
14    ECO setup sizing                4b19cf9     sign-off PASS  +0.214    0            +0.043          0          0      557,683
15    Release 1.1, scan check         9f0cd36     sign-off PASS  +0.214    0            +0.043          0          0      557,683
16    Release 1.2, LOCK_LOST ECO      da46d19     sign-off PASS  +0.214    0            +0.040          0          0      557,683
17    Top, transition limits alone    43c3bbe     global route   -         -            -               1 edge     -      -
18    Top, limits repaired            43c3bbe     lead FAIL      -         -            -               0          0      -
19    Top, SRAM roots repeated        43c3bbe     lead FAIL      -         -            -               0          0      -
20    Top, pixel lead target 1.55     43c3bbe     routed GDS     +0.850    0            +0.020          0          0      -
21    Top, hold ECO, trial sign-off   43c3bbe     electrical     +0.850    0            +0.020          0          0      -
                                                  FAIL
22    Top, test_mode free, ECO slew   882fab7     clock slew     +0.283    0            +0.020          0          0      -
                                                  FAIL
23    Top, shared ECO repeater        (trial)     clock slew     +0.776    0            +0.038          0          0      -
                                                  FAIL
24    Top, per-load ECO repeaters     7aefe4a     trial PASS     +0.869    0            +0.021          0          0      -
25    Release run, stopped            7aefe4a     partition      -         -            -               -          -      -
                                                  goals FAIL
26    Top, core tree later, ECO       e960e3a     trial FAIL     -0.117    -0.206       +0.052          0          0      -
      sizing
27    Both, stitching, root repeater  1e64453     trial PASS     +0.679    0            +0.023          0          0      -
28    Release run, disk full          1e64453     sign-off       -         -            -               -          -      -
                                                  ERROR
29    Release 1.3                     8dadaa2     sign-off PASS  +0.679    0            +0.023          0          0      686,482
30    Top, placer keeps no buffers    (trial)     global route   -         -            -               39 edges   -      -
31    Top, slew margin 10%            (trial)     global route   -         -            -               57 edges   -      -
32    Top, scan_en bound 20 ns        (trial)     global route   -         -            -               93 edges   -      -
33    Top, setup margin -0.005        (trial)     global route   -         -            -               55 edges   -      -
34    Top, placer keeps 2nd repair    (trial)     global route   -         -            -               2 edges    -      -
35    Top, flow's power recovery      (trial)     global route   -         -            -               ERROR      -      -
36    Top, setup repair at fails      (trial)     global route   -         -            -               93 edges   -      -
37    Top, 36 and power recovery      (trial)     global route   -         -            -               ERROR      -      -
38    Top, second global placement    (trial)     global route   -         -            -               1 edge     -      -
39    Top, release 1.3 placement      (trial)     routed GDS     -         -            -               0          0      -
40    Top, no timing-driven place     (trial)     global route   -         -            -               25 edges   -      -
41    Top, placer buffers removed     (trial)     trial FAIL     -0.003    -            +0.017          0          0      -
42    Top, delay chain buf_2          (trial)     as 41          -         -            -               0          0      -
43    Top, inverter trees joined      (trial)     trial FAIL     +0.093    0            +0.037          0          0      616,589
44    Top, tool's power recovery      (trial)     as 43          -         -            -               0          0      -
45    Top, power weighed (1)          (trial)     global route   -         -            -               1 edge     -      -
46    Top, power weighed (3)          (trial)     trial FAIL     +0.158    0            -0.019          0          0      -
47    Top, ECO slew margin 20%        (trial)     trial FAIL     +0.120    0            +0.042          0          0      -
48    Top, routed margin 20%          (trial)     trial FAIL     +0.112    0            +0.045          0          0      -
49    Top, shared ties                (trial)     tree, stopped  -         -            -               -          -      -
50    Top, ECO sizes long wires       (trial)     trial FAIL     +0.104    0            +0.051          0          0      -
51    Top, 50 at GRT margin 10%       (trial)     trial FAIL     +0.103    0            +0.039          0          0      -
52    Top, ECO splits long wires      (trial)     trial FAIL     +0.105    0            +0.047          0          0      -
53    Top, second ECO pass            (trial)     trial PASS     +0.105    0            +0.051          0          0      -
54    Release 1.4                     ce3b21a     sign-off OPEN  +0.105    0            +0.051          0          0      617,339
55    Top, release 1.4 rebuilt        ad66993     global route   -         -            -               none       -      -
56    Top, 1.5 RTL, no fence          (trial)     global route   -         -            -               192 edges  -      -
57    Top, BIST fence at the arm      (trial)     global route   -         -            -               12 edges   -      -
58    Top, fence 100 um below         (trial)     global route   -         -            -               1 edge     -      -
59    Top, fence under column 2       (trial)     placement      -         -            -               ERROR      -      -
60    Top, fence, left channel        (trial)     global route   -         -            -               2 edges    -      -
61    Top, fence 150 um below         (trial)     global route   -         -            -               1 edge     -      -
62    Top, fence at 70%               (trial)     global route   -         -            -               1 edge     -      -
63    Top, 61 with readers            (trial)     placement      -         -            -               -          -      -
64    Top, 60 with readers            (trial)     placement      -         -            -               -          -      -
65    Top, fence full height          (trial)     global route   -         -            -               4 edges    -      -
66    Top, 65 with readers            (trial)     placement      -         -            -               -          -      -
67    Top, 61 sized for readers       (trial)     placement      -         -            -               -          -      -
68    Top, 61, Metal5 in full         (trial)     global route   -         -            -               1 edge     -      -
69    Top, 62, Metal2 at 0.15         (trial)     global route   -         -            -               2 edges    -      -
70    Top, fence in left half         1b452bf     trial FAIL     +0.080    0            +0.038          none       0      -
71    Top, 70 at 70%                  (trial)     global route   -         -            -               none       -      -
72    Release run, stopped            d23f489     partition      -         -            -               -          -      -
73    Top, ECO typical clock slew     9547ef3     trial PASS     +0.097    0            +0.038          none       0      -
74    Release 1.5                     9547ef3     sign-off OPEN  +0.097    0            +0.038          none       0      618,957
                                                  own FAIL
75    Top, second pass clock repair   68b95a8     sign-off OPEN  +0.149    0            +0.004          none       0      619,050
76    Release 1.5, second pass        78fd11a     sign-off OPEN  +0.149    0            +0.004          none       0      619,050
77    Top bench, capture line         7d5534c     function       -         -            -               -          -      -
78    Bench, two tests tightened      8a794dd     function       -         -            -               -          -      -
79    Top, clock gates (main build)   2f83000     sign-off part  +0.032    0            +0.051          none       0      -
80    Release 1.5, clock gates        6de952d     sign-off FAIL  +0.032    0            +0.051          none       0      610,152
81    Release 1.5, scan_out waiver    0bd2054     sign-off PASS  +0.032    0            +0.051          none       0      610,152
82    Top release bars                0bd2054     release PASS   +0.032    0            +0.051          none       0      610,152
83    Partition release bars          0bd2054     release PASS   +2.498    0            +0.108          none       0      196,728
====  ==============================  ==========  =============  ========  ===========  ==============  =========  =====  ===========

Runs 17 to 28 are the trials and first release runs of release 1.3, on
the top unless the row says otherwise; the partition routed clean in each
with setup +2.417 to +2.498 ns and hold +0.079 ns or better. Their slacks
are sign-off's from a partial run (``--only slack,electrical,clocks``),
except runs 20 and 21, which give the flow's final report, and their area
was not recorded; runs 18 and 19 failed the final lead report, and run
26's figures are before the scan ports' bound was widened. Run 23 ran on a
working tree between two commits. Run 29 is release 1.3's release run, and
runs/signoff.csv holds its figures.

Runs 30 to 53 are the attempts of release 1.4 on the top, each in a
working tree of its own after commit e3df8c6 and before the commits that
took their changes; the partition came out the same in each. Their overflow
is the gcell edges over the adjusted capacity after the global route's last
update, and ERROR marks the flow's own power recovery stopping there.
Setup and hold are sign-off's from a partial run (``--only
slack,electrical,clocks,power,size,parasitics``) after the hold ECO; a
trial fails there on the electrical check (pins over the data limit) or on
hold. Areas are sign-off's standard-cell area, antenna diodes included,
where the record gives one. Run 54 is release 1.4's release run: the
partition gives SIGNOFF PASS, the top SIGNOFF OPEN on its pending power
goal (152.76 mW); runs/signoff.csv holds its figures. The record is
16_release_1_4.rst.

Runs 55 to 71 place release 1.5's top (release 1.4's sources in run 55)
and were judged at the global route; ERROR marks a fence with no rows, and
a dash a placement whose estimate ruled out routing it. Run 70 went on
through the hold ECO on the main build, and its partial sign-off
(``--only slack,electrical,crossings,clocks,size,power,goals``) failed on
the clock-pin slew at the typical corner and on an unused crossing
waiver; run 72, a release run started beside it, was stopped. Run 73 is
run 70's layout with the commits that mend both, whose partial sign-off
passes. Run 74 is release 1.5's release run: the partition gives SIGNOFF
PASS, the top SIGNOFF OPEN on its pending power goal (153.70 mW), and the
own clock-slew check failed at one SRAM root buffer (0.315 ns). Run 75 is
run 74's layout through the second ECO pass of commit 68b95a8 on the main
build, with the top's full sign-off and every own step of the top. Run 76
is the release run of commit 78fd11a from a clean clone, whose layouts
equal run 75's byte for byte: the partition gives SIGNOFF PASS, the top
SIGNOFF OPEN on its pending power goal (153.77 mW), and every own step
passes. Run 77 is the top's function checks with the bench of 7d5534c on
run 76's layouts (29 of 30 mutants caught), and run 78 those of both
levels with the bench of 8a794dd. Run 79 lays the top out again on the
main build with the clock gates of commit aa9c76b and the full global
route after the repair of 2f83000, with a partial sign-off (``--only
power,slack,electrical,clocks,goals``: 147.48 mW). Run 80 is the release
run of 6de952d: the partition gives SIGNOFF PASS, the top SIGNOFF FAIL
on its crossings check alone, where chains now end on pixel and ring
registers. Run 81 is the release run of 0bd2054, which lists that
crossing: both levels give SIGNOFF PASS, and every own step passes. Run
82 is the top's ``--release`` run on run 80's clone brought to 0bd2054
(a change to the sign-off configuration alone), whose layouts equal run
81's byte for byte: SIGNOFF PASS, 32 checks, the faults check (21 of 21)
and the record check (19 of 19, against runs/signoff.csv as run 80's
record renewed it, which run 81's record repeats) among them. Run 83 is
the partition's ``--release`` run on run 81's clone: SIGNOFF PASS, 31
checks. runs/signoff.csv holds run 81's figures. The record is
17_release_1_5.rst.

Runs 10 to 16 are clean ``make signoff`` runs; 10 and 11 built the same
layouts, so did 14 and 15, and runs/signoff.csv holds run 15's figures
for release 1.1's configurations and run 16's for release 1.2's. Run 16
rebuilt release 1.1 byte for byte and changed only the partition's metal
layers: its figures are the top's, and the ECO's partition has setup
+2.066 ns, hold +0.084 ns, no overflow (the stage routes only its listed
nets) and no router marker.
Run 14 passed sign-off at both levels, but its scan shift simulation
failed on the spare flops. Runs 13 and 14 built the same layouts up to the
ECO; run 13's top sign-off was stopped by the
machine's memory limit after its slack check, so it holds no hold figure
beyond that check's pass, and its area leaves out the spare cells, as every
later area does. Runs 06 to 08 give sign-off's slack (07 and 08 the worst over every mode and
corner); run 06's is on the final layout of 13:06; its overflow is the
tracks over the capacity that the global route is held to (run 06's record
says why the flow accepts it), and its DRC is sign-off's routing check.

The records:

- 01_first_synthesis.rst: cell counts against the estimates, and four links
  per partition.
- 02_partition_three_links.rst: Metal3 adjustment that cleared the global
  route overflow.
- 03_partition_four_links.rst: the partition's sign-off.
- 04_top_three_links.rst: the top's first placement, bank fences.
- 05_bench_pixel_reset.rst: the frame flag lost in a pixel reset.
- 06_top_four_links.rst: SRAM clock lead, bank channel B, scan-mode hold,
  and what stays open.
- 07_top_ir_grid.rst: the grid rebuilt for static IR drop.
- 08_top_hold_eco.rst: the hold ECO on the routed database.
- 09_top_taps.rst: bottom taps narrowed for the TopMetal2 slit rule; the
  final layout's figures. A full sign-off run of that layout, made later,
  passed every check (SIGNOFF PASS).
- 10_top_hold_closure.rst: hold cells by class and their cause, hold repaired
  on extracted wires only, the SRAM clock lead window, the flat check's
  Liberty, the global route's capacity; figures of the clean make signoff
  runs 10 and 11 (excerpts excerpts/panel_tx_signoff_release.txt and
  excerpts/panel_tx_signoff_release_11.txt).
- 11_release.rst: the write clock branches that close the SRAM clock lead,
  the partition's timing models on sign-off's extraction, the hand-off
  views, the BIST and scan runs on the final netlists, and the release run
  12 (excerpts excerpts/panel_tx_signoff_release_12.txt and
  excerpts/handoff_release_12.txt).
- 12_decap_trial.rst: the kit's decap cells in the partition, after routing
  and before it, through sign-off's DRC, LVS and routing checks (excerpt
  excerpts/decap_trial_partition.txt).
- 13_release_1_1.rst: the re-spin of release 1.1 (spare groups, decaps,
  pins at the notch, the write clock tree and branches), run 13's setup
  miss and the ECO's setup sizing, run 14's scan shift failure, and the
  release run 15 (excerpts excerpts/panel_tx_signoff_release_15.txt and
  excerpts/handoff_release_15.txt).
- 14_release_1_2.rst: the metal-only LOCK_LOST ECO of the partition (spares
  and nets used, the flags' clocks, the held wiring and its spacing, slack
  at the new endpoints) and the release run 16 (excerpts
  excerpts/signoff_release_16.txt, excerpts/handoff_release_16.txt and
  excerpts/signoff_release_bars_16.txt).
- 15_release_1_3.rst: the all-layer revision of release 1.3 (transition
  limits and their repairs, the SRAM roots' repeated wires and the trees
  moved behind them, the test_mode tree, the ECO's slew and clock sizing,
  the global route at bank 14's corners, the stitching rule, the
  partition's row count, the scan ports' bound), the stopped release runs
  25 and 28, and the release run 29 against run 16 (excerpts
  excerpts/signoff_release_29.txt, excerpts/handoff_release_29.txt and
  excerpts/signoff_release_bars_29.txt).
- 16_release_1_4.rst: the power and area recovery of release 1.4: the
  account of release 1.3 by class, stage and path, the screens, the
  attempts 30 to 53, and the release run 54 against run 29 (excerpts
  excerpts/signoff_release_54.txt, excerpts/handoff_release_54.txt and
  excerpts/signoff_release_bars_54.txt).
- 17_release_1_5.rst: the five reset and crossing faults of release 1.5
  and their tests, the placements of the new netlist (runs 55 to 71), the
  trials after the global route, the release runs 74 and 76, runs 75, 77
  and 78 against run 54 (excerpts excerpts/signoff_release_74.txt,
  excerpts/handoff_release_74.txt, excerpts/signoff_75.txt,
  excerpts/signoff_release_76.txt and excerpts/handoff_release_76.txt),
  the top's clock gates and runs 79 to 83 (excerpts
  excerpts/signoff_release_81.txt, excerpts/handoff_release_81.txt and
  excerpts/signoff_release_bars_82.txt).
