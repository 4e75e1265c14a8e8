# Wintergreen-TCON panel-link transmitter

The panel-link transmitter of a UHD TV timing controller, implemented in IHP
SG13G2 at 127.5 MHz. It takes eight 30-bit pixels per 74.25 MHz cycle from the
input receiver, holds two lines in a line buffer of sixteen two-port 512x32
SRAMs, and sends every line to sixteen source drivers over sixteen serial
links, two 8b/10b symbols with clock-transition bits per link and core cycle.
The top holds the line buffer, a registered crossbar, the timing generator, a
register-ring node and the memory BIST; four instances of one hardened link
partition, four links each, do the gearbox, packets, scrambling, coding and
link training.

![Routed top: the SRAM arm at the upper left, the notch at the upper right, the four partitions along the bottom edge](doc/images/panel_tx_routed.png)

The picture is the final routed top of run 54 (release 1.4, commit
ce3b21a, after the hold ECO and its second pass), drawn by
`make readme-picture`: the sixteen SRAMs in the arm with their two bank
channels, the notch left empty for the receiver's PHY, the crossbar in the
vertical channels, and the four partitions along the bottom edge with the
link pins below them. The second picture is the same view with the 209
spare groups highlighted
([doc/images/panel_tx_spares.png](doc/images/panel_tx_spares.png)).

**Status: release 1.4; the partition is signed off, and the top passes
every sign-off check but its power goal, which is pending (SIGNOFF OPEN).** Release 1.4 rebuilds both
levels from release 1.3's sources with less area and power at the same
function, clocks, modes, outline and limits (plan, section Release 1.4:
power and area recovery). One `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit ce3b21a with an empty build folder (run 54) gives
SIGNOFF PASS (30 passed) for the partition and SIGNOFF OPEN (30 passed, goals open) for the top: every check
passes but the top's goal of at most 150.0 mW, which reads 152.76 mW
(release 1.3: 155.24) and stands in signoff/pending after three attempts
(run record Release 1.4). The top's standard-cell area fell from 686,482 to
617,339 um2 (goal at most 620,000), its spares from 9.88% to 4.39%,
and its global route needs no track over the adjusted capacity. Every own
step passes (the top's hold-buffer check once commit 7702bae named the
ECO's new wire-splitting buffers; run 54's own run of it failed on their
names alone), and `make handoff` builds every hand-off view. `signoff run --release` passes at the partition on run 54's build; at the top it was not run, since nothing may be open at a release.
The release note is "Panel-link transmitter: release 1.4"
(doc/release_1.4.rst). The commits after ce3b21a change documents, runs/
and pictures, except 7702bae, which adds the hold ECO's wire-splitting
buffers to the names that the hold-buffer check knows (run 54's check failed
on them and passes with it), and 8998df1, which lets both ECO passes share
two make definitions with the same expanded commands. CI (`.ci/run`) passes from a clean clone of 8998df1, the last commit that changes a build file, with an empty HOME in 17 minutes ("ci: 31 passed, 0 failed"), as it did from clean clones of 7702bae (17 minutes) and ce3b21a (18 minutes).

## Releases

Each release is rebuilt from its own commit with an empty build folder:
`git checkout COMMIT`, then `make signoff` and `make handoff`, as its
record describes.

| Release | Commit | Run | What it is | Record |
|---|---|---|---|---|
| 1.0 | d3e8323 | 12 | First release: both levels, hold closed on extracted wires, write clock branches | runs/11_release.rst |
| 1.1 | 9f0cd36 | 15 | All-layer re-spin: spare cells, decaps, notch pins, staggered-shift IR | runs/13_release_1_1.rst |
| 1.2 | 19f3c7f | 16 | LOCK_LOST as a metal-only ECO of release 1.1's partition on spare cells | runs/14_release_1_2.rst |
| 1.3 | 8dadaa2 | 29 | All-layer revision: LOCK_LOST in the RTL, transition limits, capture gate | runs/15_release_1_3.rst |
| 1.4 | ce3b21a | 54 | Power and area recovery: placement's own buffers out, setup repair at failing ends, smaller spare groups, a second ECO pass; power goal pending | runs/16_release_1_4.rst |

## Targets and results

The table gives each target of the requirements against the measured result.
All figures come from run 54: `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean checkout of commit ce3b21a with an empty build
folder (record runs/16_release_1_4.rst, excerpts
runs/excerpts/signoff_release_54.txt and runs/excerpts/handoff_release_54.txt;
the release bars in runs/excerpts/signoff_release_bars_54.txt). Release
1.3's figures (run 29) are in doc/release_1.3.rst, and the run record
compares the two class by class.

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.498 ns | setup slack +0.105 ns; flat +0.105 ns | met |
| Hold at all corners, every mode, stagger included | no negative slack | +0.108 ns | +0.051 ns; flat +0.051 ns (all four modes pass) | met |
| Top standard-cell area (release 1.4) | at most 620,000 um2 (goal, sign-off `cell_area_um2`) | - | 617,339 um2 (release 1.3: 686,482) | met |
| Power, payload window (release 1.4) | top at most 150.0 mW with the partitions; partition at most 14.41 mW (goals) | 14.405 mW | 152.76 mW (release 1.3: 155.24) | partition met; top not met, pending (signoff/pending) |
| Top spares (release 1.4) | 2% to 5% of the other standard-cell area, every logic cell within 200 um of a group | 18 groups, 2.80%, farthest cell 175.7 um | 209 groups, 4.39%, farthest cell 184.3 um | met |
| Top global route (release 1.4) | no gcell edge over the adjusted capacity | none | none | met |
| Data transition | at most 0.8 ns on every pin, every mode and corner (SDC, `max_slew_ns`) | sign-off electrical passes; worst 0.519 ns at the slow corner | sign-off electrical passes; worst 0.750 ns at the slow corner | met |
| Clock-path transition | at most 0.3 ns at every pin of every clock tree, every mode and corner (own check) | worst 0.213 / 0.140 / 0.092 ns (slow / typical / fast) | worst 0.274 / 0.191 / 0.145 ns, alone and flat | met |
| Scan capture | no unknown value captured | 1,993 bits unloaded, none unknown | 13,099 bits unloaded, none unknown | met |
| LOCK_LOST | set on a lock loss in DATA, cleared by a write of 1, set wins, each lane its own (interface specification) | port bench passes on the RTL and the routed netlist; 7 of 7 mutants of the change caught; main bench runs the lock-loss case | top bench's lock_loss and reset_core runs pass | met |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization and die area | 68%; die at most 288,900 um2 | 68.1% of the core on the synthesized cells (48 rows); die 288,896 um2 | - | met |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.071% (sign-off) | 0.624% (sign-off) | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the frame mean of the shift load | 0.092% (VDD), 0.069% (VSS) at 9.9 mW | 0.361% (VDD), 0.354% (VSS) at 73.7 mW, every root pulsing once a frame | met |
| Static IR drop, BIST (estimate) | within the top's 1.25% at 1.25 times the estimated load | - | 0.677% (VDD), 0.681% (VSS), group 0 | met |
| Hold buffers | under 2% of standard-cell area | 0.008% (2 cells) | 1.386% (8,201 um2 in 606 cells) | met |
| SRAM clock lead | every register within the window derived from the Liberty (doc/plan.rst): slow 0.83 to 5.87 ns, typical 0.53 to 3.66, fast 0.36 to 2.22 | - | all 64 pins in the window at every corner, 0.369, 0.271 and 0.178 ns from the nearest bound | met |
| Scan | full scan, chains of at most 1,000 flops, balanced, unused spare flops off the chains | 4 chains of 499, 498, 498 and 498 flops | 8 chains of 640 or 641 flops | met; the shift simulation passes on both final netlists with the stagger |
| Memory BIST | march over four backgrounds, every bank, status and signatures over the ring | - | passes on the final netlists in 49,573 cycles (limit 65,536); a stuck cell in bank 5 is reported | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | - | closest pair 6.00 um | met |
| DRC, LVS | no violation, no waiver | pass (862 rules of the kit's deck) | pass (862 rules of the kit's deck) | met; density not checked by sign-off |
| Router markers | none | 0 | 0 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level | built, LEF and Liberty committed | built (36 views in all) | met |
| Size | about 25,000 cells a partition, 22,000 in the top | 6,935 cells at synthesis | 18,541 cells at synthesis | below the estimates (runs/01_first_synthesis.rst) |

## Status

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst), including release 1.4's section: the release
  plan's A1 to A5 and the project's own review P1 to P10.
- The account of release 1.3 (run record Release 1.4, `make cell-account`):
  area and sign-off's power by class at both levels, the stage that put in
  each setup-repair buffer and the worst path through each; none lay on a
  path under 0.5 ns of slack.
- Area recovery at the top: the placer's own buffers leave before the slew
  repair, scan_en keeps the tester's 20 ns bound in the layout flow's own
  mode, repairs before routing take a 10% slew margin (20% on the global
  route), setup repair acts only at failing ends, the spare groups are
  smaller, and the hold ECO with a second pass mends the long wires that
  its own route leaves over the data limit. The top's cell area, spare
  share and global route meet release 1.4's targets.
- Both levels rebuilt from the sources in run 54; the partition gives
  SIGNOFF PASS, and every own check passes at both levels (hold buffers,
  spares with the new 5% bound at the top, IR for traffic, shift and BIST,
  TopMetal2, flat timing, clock slew, SRAM clock lead, scan shift and
  capture runs, BIST runs, floorplan, four-state run, port bench, LOCK_LOST
  mutants, equivalence of both levels).
- No layout script names an option of the layout tool's own: the setup
  repair, hold repair and router options stand in tools/.
- Releases 1.0 to 1.3 stay buildable from their commits (table above);
  they were not rebuilt in this release, except release 1.3's layouts for
  its account.

Open:

- The top's power goal: 152.76 mW against 150.0 mW, pending in
  signoff/pending. Buffers out of the placement, the layout tool's power
  recovery and power weighed in every step each ended near 152.7 mW. The
  account shows why: the data buffers' own power is 2.2 mW in all, and the
  rest of the top's own 95.14 mW is wire switching, the clock tree
  (10.97 mW), the registers (31.91 mW) and the SRAMs (32.58 mW).
  Power that only RTL clock gating can save is left to a later release.
  With the row pending, the top's verdict is SIGNOFF OPEN and its release
  bars do not pass.

Weaknesses that stay:

- The hold ECO routes about 2,000 touched nets again, and long wires in
  bank channel B can come back slower than sign-off read them before; the
  ECO strengthens or splits the long touched wires near the limit, and a
  second pass on sign-off's parasitics of the ECO's layout mends what is
  left (four nets in run 54). A pass could in turn leave a wire over; the
  release run's electrical check is the judge.
- The flow's own extraction reads some long wires faster than sign-off's,
  so the routed repairs cannot see them; the layout tool holds the routed
  repair's slew margin to about 8%.
- 189 trees of the placer's inverters (about 3,100 cells) stay, where a
  load sits behind an odd number of inverters.
- The hold-buffer check's count of used spares as pads is no longer
  exercised by a planted fault: the smaller spare groups all in use as pads
  leave the share at 1.99%, under the limit.
- The SRAM clock leads are won by moving the rest of each tree later
  behind buffers (eight in front of the pixel tree's root, three in front of the
  top's core tree and each partition's clock pin, the first a buf_16 and
  the rest buf_2), which adds latency; the top's clock skew reads
  1.314 ns.
- The repair session with test_mode free also times paths that exist in no
  mode; its rounds end without setup repair.
- The clock-slew check reads the clock path only; gate enables and mux
  selects are held to the 0.8 ns data limit by sign-off.
- The partition's timing models carry the data limit on its clock pin; the
  integration notes give 0.3 ns there.
- Sign-off's routing check at the top takes about half an hour and DRC
  about 45 minutes, with the decaps.
- The BIST load's IR drop is an estimate, the phase windows of the shift
  load are unjudged static estimates of a dynamic peak, and the BIST and
  scan runs on the netlists are zero-delay.
- The port bench takes the set cycle as K + 2, since the simulator never
  resolves the lock synchronizer late, and sends blank lines only; the top
  bench cannot place an access in a chosen core cycle.
- The top's own registers are held to the rule that unnamed bits read 0 by
  reading the RTL only; the bench checks it on the partition's registers.
- Sign-off's mutant draw leaves survivors at the top and in the partition
  (run 54's figures are in the excerpt); the bank output gate's enable
  stuck at 1 is caught by the capture run on the netlist and its planted
  fault, not by the RTL bench.
- The IR, flat timing and clock-slew faults run on the flow's own
  extraction and netlists, since sign-off's copy of the project keeps none
  of its own run's files; the checks themselves run on sign-off's.

## Building and checking

The build needs the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts, OpenROAD,
OpenSTA, Verilator, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the
machine's sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): model checks, the bench, coverage and mutants of each level, the four-state and scan shift runs, both levels through routing with their checks, equivalence of both levels, early sign-off, the LOCK_LOST port bench on the RTL and the routed partition and its seven mutants, the capture run on both routed netlists, the BIST runs, the spare-cell check and sign-off's faults check |
| `make signoff` | Both levels from the sources to the top's hold ECO and its second pass, the sign-off command on both, the own scripts (hold buffers, spares, IR, TopMetal2, flat timing, clock slew), the SRAM clock lead check, the scan shift, capture and BIST runs on the final netlists, the floorplan check, both equivalences, the four-state run, the port bench on the routed partition and the LOCK_LOST mutants; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level into build/handoff, after `make signoff` |
| `make cell-account` | Each level's standard cells by class, with sign-off's power, the stage that put each cell in and the worst path through each setup-repair buffer, after `make signoff` |
| `make signoff-faults` | Sign-off's faults check alone at both levels, on the layouts that the build holds |
| `make handoff-timing` | The top timed on the partition's committed models beside flat timing, every mode at both corners |
| `make lock-lost-mutants`, `make port-sim` | LOCK_LOST's mutants and its partition-port bench on the RTL |
| `make scan-capture` | The four-state capture run on both levels' final netlists |
| `make -f tests/checks.mk clock-slew` | The clock-slew check on each level and flat |
| `make function-top` | Sign-off's lock, design, bench, coverage and mutants checks of the top |
| `make model-checks` | Reference-model self-test, polynomial check, model vectors, BIST fault injection |

Build results go to `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `panel_tx_pkg.sv` holds the sizes |
| `tb/` | The self-checking top-level testbench, the partition-port bench and the SRAM checking model |
| `model/` | The reference models (Python) |
| `tests/` | Own checks: model self-test, BIST fault injection, polynomial, scan shift and capture runs, floorplan check, four-state bench, spare cells, clock slew, the LOCK_LOST mutants (`tests/mutants/`) and the sign-off scripts; `tests/faults/` holds a planted fault, `tests/cases/` generated vectors |
| `constraints/` | SDC of each level, every mode |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts of each level |
| `tools/` | The tools' make include, synthesis and equivalence scripts, the routed repair, setup repair and hold repair hooks, and their README |
| `signoff/` | Sign-off configurations and the specification's limits |
| `views/` | The partition's abstract LEF and Liberty models (`link_partition/`), generated by `make partition-handoff-views` |
| `doc/` | The specification (plan, interface), the integration notes, the design review and the release notes |
| `runs/` | The table of runs, their records and report excerpts |
