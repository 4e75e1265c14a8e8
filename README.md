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

The picture is the final routed top of run 29 (release 1.3, commit
8dadaa2, after the hold ECO), drawn by `make readme-picture`: the sixteen
SRAMs in the arm with their two bank channels, the notch left empty for
the receiver's PHY, the crossbar in the vertical channels, and the four
partitions along the bottom edge with the link pins below them. The second
picture is the same view with the 202 spare groups highlighted
([doc/images/panel_tx_spares.png](doc/images/panel_tx_spares.png)).

**Status: release 1.3, both levels signed off.** Release 1.3 is an
all-layer revision of both levels from the sources: LOCK_LOST stands in
the partition's RTL, both SDCs limit transition to 0.8 ns on data and
0.3 ns on every clock path, and a clock gate keeps the 512 bank output
registers out of scan capture. One `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 8dadaa2 with an empty build folder (run
29) gives SIGNOFF PASS at both levels, and every own step passes, the new
clock-slew check and four-state capture run among them. `make handoff`
then builds every hand-off view. `signoff run --release` passes at both
levels on run 29's build. Nothing is pending. The release note is "Panel-
link transmitter: release 1.3" (doc/release_1.3.rst), and the integration
notes (doc/integration.rst) say what the top delivers at the partition's
pins. The commits after 8dadaa2 change documents, runs/ and pictures,
except e9f874c, which folds repeated code of the tree stage and the hold
ECO into shared procedures; with it the top's tree and ECO DEFs of run
29's layout come out byte-identical. CI (`.ci/run`) passes from a clean
clone of e9f874c with an empty HOME in 15 minutes
("ci: 31 passed, 0 failed").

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

## Targets and results

The table gives each target of the requirements against the measured result.
All figures come from run 29: `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean checkout of commit 8dadaa2 with an empty build
folder (record runs/15_release_1_3.rst, excerpts
runs/excerpts/signoff_release_29.txt and
runs/excerpts/handoff_release_29.txt; the release bars in
runs/excerpts/signoff_release_bars_29.txt). Release 1.2's figures (run 16)
are in doc/release_1.2.rst, and the run record compares the two.

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.498 ns | setup slack +0.679 ns; flat +0.679 ns | met |
| Hold at all corners, every mode, stagger included | no negative slack | +0.108 ns | +0.023 ns; flat +0.014 ns (all four modes pass) | met |
| Data transition (release 1.3) | at most 0.8 ns on every pin, every mode and corner (SDC, `max_slew_ns`) | sign-off electrical passes; worst 0.518 ns at the slow corner | sign-off electrical passes; worst 0.714 ns at the slow corner | met |
| Clock-path transition (release 1.3) | at most 0.3 ns at every pin of every clock tree, every mode and corner (own check) | worst 0.213 / 0.140 / 0.092 ns (slow / typical / fast) | worst 0.274 / 0.183 / 0.147 ns, alone and flat | met |
| Scan capture (release 1.3) | no unknown value captured | 1,993 bits unloaded, none unknown | 13,099 bits unloaded, none unknown | met |
| LOCK_LOST | set on a lock loss in DATA, cleared by a write of 1, set wins, each lane its own (interface specification) | port bench passes on the RTL and the routed netlist; 7 of 7 mutants of the change caught; main bench runs the lock-loss case | top bench's lock_loss and reset_core runs pass | met |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization and die area | 68%; die at most 288,900 um2 | 68.1% of the core on the synthesized cells (48 rows); die 288,896 um2 | - | met |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.071% (sign-off) | 0.646% (sign-off) | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the frame mean of the shift load | 0.092% (VDD), 0.069% (VSS) at 9.9 mW | 0.358% (VDD), 0.356% (VSS) at 75.6 mW, every root pulsing once a frame | met |
| Static IR drop, BIST (estimate) | within the top's 1.25% at 1.25 times the estimated load | - | 0.703% (VDD), 0.701% (VSS), group 0 | met |
| Hold buffers | under 2% of standard-cell area | 0.008% (2 cells) | 0.850% (5,318 um2 in 489 cells) | met |
| Spare cells | at least 2% of the standard-cell area, every logic cell within 200 um of a group | 18 groups, 2.80%, farthest cell 175.7 um | 202 groups, 9.88%, farthest cell 185.4 um | met |
| SRAM clock lead | every register within the window derived from the Liberty (doc/plan.rst): slow 0.83 to 5.87 ns, typical 0.53 to 3.66, fast 0.36 to 2.22 | - | all 64 pins in the window at every corner, 0.458, 0.269 and 0.186 ns from the nearest bound | met |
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
  (doc/design_review.rst), including release 1.3's section: the revision
  plan's R1 to R4 and the project's own review T1 to T12.
- LOCK_LOST in the RTL (STATUS bit 3, present from release 1.2 on): the top
  bench's twelve runs, the partition's main bench with the lock-loss run
  and the partition-port bench pass on the RTL, the port bench also on the
  routed partition, and the seven mutants of the change are all caught
  (`make lock-lost-mutants`). Sign-off's mutant draw is caught 30 of 30 and 19 of 20 (control)
  in the partition and 28 of 30 and 19 of 20 (control) in the top.
- Transition limits: 0.8 ns on data and 0.3 ns on every clock path in both
  SDCs, every mode. Sign-off's electrical check passes at every corner and
  mode of both levels with `max_slew_ns = 0.8`; the own clock-slew check
  passes at the slow, typical and fast corners in every mode, on each level
  and flat.
- Scan capture: the bank output registers' clock gate; the four-state
  capture run unloads 13,099 bits with none unknown on the final netlists
  (release 1.2's top: 512 unknown). Equivalence of both levels with
  test_mode free passes.
- Both levels rebuilt from the sources and signed off in run 29; every own
  check passes (hold buffers, spares, IR for traffic, shift and BIST,
  TopMetal2, flat timing, clock slew, SRAM clock lead, scan shift and
  capture runs, BIST runs, floorplan, four-state run, port bench,
  equivalence of both levels).
- Releases 1.0 to 1.2 stay buildable from their commits (table above);
  they were not rebuilt in this revision.

Open: no target and no sign-off item. Weaknesses that stay:

- The top's global route check accepts up to two gcell edges a track over
  the adjusted capacity where the router reports free tracks: the data
  limit's repair buffers crowd bank 14's corners beside vertical channel 1,
  and each step of the layer adjustments only moved the edge to the next
  corner. Run 29's route needed none; run 27's used one.
- The SRAM clock leads are won by moving the rest of each tree later behind
  buffers (seven in front of the pixel tree's root, five
  sg13g2_buf_16 in front of the top's core tree and each partition's clock
  pin), which adds latency; the lead margins are 0.458, 0.269 and 0.186 ns at the
  slow, typical and fast corners.
- The top's worst hold slack is +0.023 ns at sign-off and +0.014 ns in flat
  timing (func, fast corner), and its clock skew reads 1.284 ns against
  0.801 ns in release 1.2, from the tree delays, within sign-off's bounds.
- The repair session with test_mode free also times paths that exist in no
  mode (its setup reads about -35 ns); its rounds end without setup repair,
  which the layout tool judges too far from its target to pay.
- The flow's extraction reads some long wires faster than sign-off's, so
  the routed repairs keep a 10% slew margin and the hold ECO repairs slew,
  sizes clock cells and sizes slow drivers on failing setup paths once more
  on sign-off's parasitics.
- The clock-slew check reads the clock path only; gate enables and mux
  selects are held to the 0.8 ns data limit by sign-off.
- The partition's timing models carry the data limit on its clock pin; the
  integration notes give 0.3 ns there.
- The top's spares take 9.9% of its standard-cell area, several
  times the 2% asked, because every row of its long channels must lie
  within 200 um of a group.
- Sign-off's routing check at the top takes about 27 minutes and
  DRC 44, with the decaps.
- The BIST load's IR drop is an estimate, the phase windows of the shift
  load are unjudged static estimates of a dynamic peak, and the BIST and
  scan runs on the netlists are zero-delay.
- The port bench takes the set cycle as K + 2, since the simulator never
  resolves the lock synchronizer late, and sends blank lines only; the top
  bench cannot place an access in a chosen core cycle.
- The top's own registers are held to the rule that unnamed bits read 0 by
  reading the RTL only; the bench checks it on the partition's registers.
- Sign-off's mutant draw leaves three survivors at the top (an arbiter's
  position compare stuck at 1, the bank output gate's enable stuck at 1,
  and a line read register without reset, a control mutant) and one in the
  partition (the gearbox's write valid stuck at 1, a control mutant). The
  output gate's survivor is caught by the capture run on the netlist and
  its planted fault, not by the RTL bench, which never captures a loaded
  pattern; the others are unexamined in this release.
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
| `make signoff` | Both levels from the sources to the top's hold ECO, the sign-off command on both, the own scripts (hold buffers, spares, IR, TopMetal2, flat timing, clock slew), the SRAM clock lead check, the scan shift, capture and BIST runs on the final netlists, the floorplan check, both equivalences, the four-state run, the port bench on the routed partition and the LOCK_LOST mutants; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level into build/handoff, after `make signoff` |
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
| `tools/` | The tools' make include, synthesis and equivalence scripts, the routed repair hook, and their README |
| `signoff/` | Sign-off configurations and the specification's limits |
| `views/` | The partition's abstract LEF and Liberty models (`link_partition/`), generated by `make partition-handoff-views` |
| `doc/` | The specification (plan, interface), the integration notes, the design review and the release notes |
| `runs/` | The table of runs, their records and report excerpts |
