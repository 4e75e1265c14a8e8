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

The picture is the final routed top of run 81 (release 1.5, commit
0bd2054, after the hold ECO and its second pass), drawn by
`make readme-picture`: the sixteen SRAMs in the arm with their two bank
channels, the notch left empty for the receiver's PHY, the crossbar and the
BIST controller in the vertical channels, and the four partitions along the
bottom edge with the link pins below them. The second picture is the same
view with the 204 spare groups highlighted
([doc/images/panel_tx_spares.png](doc/images/panel_tx_spares.png)). The IR
maps in doc/images are drawn by the shift IR check from run 81's layouts.

**Status: release 1.5; both levels are signed off (SIGNOFF PASS), and
every goal is met.** Release 1.5 mends five reset and crossing faults of
the top that were found at its ports, each with a test in the bench that
fails on release 1.4's RTL and passes now, gives the top's crossing
waivers reasons that are true of every bus they list, puts clock gates on
the top's own registers, and lays out and signs off the top again (run
record Release 1.5, design review section Release 1.5).

- Run 81, the release run: `make signoff SIGNOFF_ARGS=--record` and
  `make handoff` from a clean clone of commit 0bd2054 beside the project's
  folder, with an empty build folder (148 minutes). The partition gives
  SIGNOFF PASS (30 passed, the lock check among them); the top gives
  SIGNOFF PASS (31 passed, the lock, crossings and goals checks among
  them): 147.48 mW against the power goal of at most 150.0 mW (release
  1.4: 152.76) and 610,152 um2 against the area goal of at most 620,000.
  Every own step passes, and `make handoff` builds all 36 views.
- Run 82 runs the top's release bars (`--release`) on run 80's clone
  brought to commit 0bd2054, whose layouts equal run 81's byte for byte:
  SIGNOFF PASS (32 passed, the faults and record checks among them). Run
  83 runs the partition's release bars on run 81's clone: SIGNOFF PASS
  (31 passed).

The release note is "Panel-link transmitter: release 1.5"
(doc/release_1.5.rst). After 0bd2054 the commits change documents, run
records, pictures, the tools' README and runs/signoff.csv, and commit
88a75b4 puts the synthesis mode of the constraints into the top's
synthesis stamp (the netlist comes out the same). CI (`.ci/run`) passes
from clean clones with an empty HOME of 0bd2054 (21 minutes, beside the
release runs), 1296e2b and 88a75b4 (15 minutes each), "ci: 31 passed, 0
failed" each; the commit after 88a75b4 changes this README only.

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
| 1.5 | 0bd2054 | 81 | Five reset and crossing faults of the top mended, each with a bench test; crossing waivers with true reasons; BIST registers fenced; clock gates on the top's registers; every goal met | runs/17_release_1_5.rst |

## Targets and results

The table gives each target of the requirements against the measured result.
All figures come from run 81: `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean clone of commit 0bd2054 with an empty build
folder (record runs/17_release_1_5.rst, excerpts
runs/excerpts/signoff_release_81.txt and runs/excerpts/handoff_release_81.txt).
Release 1.4's figures (run 54) are in doc/release_1.4.rst, and the run
record compares the two.

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.498 ns | setup slack +0.032 ns (a recovery check); flat +0.032 ns | met |
| Hold at all corners, every mode, stagger included | no negative slack | +0.108 ns | +0.051 ns; flat +0.051 ns (all four modes pass) | met |
| Top standard-cell area (release 1.4) | at most 620,000 um2 (goal, sign-off `cell_area_um2`) | - | 610,152 um2 (release 1.4: 617,339) | met |
| Power, payload window (release 1.4) | top at most 150.0 mW with the partitions; partition at most 14.41 mW (goals) | 14.405 mW | 147.48 mW (release 1.4: 152.76) | met |
| Top spares (release 1.4) | 2% to 5% of the other standard-cell area, every logic cell within 200 um of a group | 18 groups, 2.80%, farthest cell 175.7 um | 204 groups, 4.33%, farthest cell 188.4 um | met |
| Top global route (release 1.4) | no gcell edge over the adjusted capacity | none | none | met |
| Reset and crossing cases (release 1.5) | the five cases of the interface specification's Resets, Memory BIST and Where requests meet sections that release 1.4 failed | - | each bench test passes; each fails on release 1.4's RTL (run record Release 1.5); crossings check passes with its waivers | met |
| Data transition | at most 0.8 ns on every pin, every mode and corner (SDC, `max_slew_ns`) | sign-off electrical passes; worst 0.519 ns at the slow corner | sign-off electrical passes; worst 0.770 ns at the slow corner | met |
| Clock-path transition | at most 0.3 ns at every pin of every clock tree, every mode and corner (own check) | worst 0.213 / 0.140 / 0.092 ns (slow / typical / fast) | worst 0.274 / 0.215 / 0.175 ns, alone and flat | met |
| Scan capture | no unknown value captured | 1,993 bits unloaded, none unknown | 13,097 bits unloaded, none unknown | met |
| LOCK_LOST | set on a lock loss in DATA, cleared by a write of 1, set wins, each lane its own (interface specification) | port bench passes on the RTL and the routed netlist; 7 of 7 mutants of the change caught; main bench runs the lock-loss case | top bench's lock_loss and reset_core runs pass | met |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization and die area | 68%; die at most 288,900 um2 | 68.1% of the core on the synthesized cells (48 rows); die 288,896 um2 | - | met |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.071% (sign-off) | 0.617% (sign-off) | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the frame mean of the shift load | 0.092% (VDD), 0.069% (VSS) at 9.9 mW | 0.363% (VDD), 0.368% (VSS) at 75.0 mW, every root pulsing once a frame | met |
| Static IR drop, BIST (estimate) | within the top's 1.25% at 1.25 times the estimated load | - | 0.644% (VDD, group 0), 0.650% (VSS, group 0) | met |
| Hold buffers | under 2% of standard-cell area | 0.008% (2 cells) | 1.180% (6,902 um2 in 476 cells) | met |
| SRAM clock lead | every register within the window derived from the Liberty (doc/plan.rst): slow 0.83 to 5.87 ns, typical 0.53 to 3.66, fast 0.36 to 2.22 | - | all 64 pins in the window at every corner, 0.421, 0.287 and 0.173 ns from the nearest bound | met |
| Scan | full scan, chains of at most 1,000 flops, balanced, unused spare flops off the chains | 4 chains of 499, 498, 498 and 498 flops | 8 chains of 640 or 641 flops | met; the shift simulation passes on both final netlists with the stagger |
| Memory BIST | march over four backgrounds, every bank, status and signatures over the ring | - | passes on the final netlists in 49,573 cycles (limit 65,536); a stuck cell in bank 5 is reported | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | - | closest pair 6.00 um | met |
| DRC, LVS | no violation, no waiver | pass (862 rules of the kit's deck) | pass (862 rules of the kit's deck) | met; density not checked by sign-off |
| Router markers | none | 0 | 0 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level | built, LEF and Liberty committed | built (36 views in all) | met |
| Size | about 25,000 cells a partition, 22,000 in the top | 6,935 cells at synthesis | 16,189 cells at synthesis | below the estimates (runs/01_first_synthesis.rst) |

## Status

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst), including release 1.5's section: the five faults
  F1 to F5, the layout's fence F6, the weaknesses F7 and F8, the bench's
  transfer sweep F9, its answer to the surviving mutants F13 and F14, and
  the top's clock gates F15. The interface
  specification gives the longest line, which markers a core reset hides,
  where the free-run count starts, the 12-cycle training bound at every
  EQ_CYCLES, when LINE_STATUS changes, that the bank pass flags mean
  something only once done is set, that a bad address is answered 1 in a
  core reset, and which lines a pixel reset blanks.
- The five reset and crossing faults of the top, each mended at its cause
  and wherever the design had the same cause: the ring node's access buses
  and the core's read data have no reset and are loaded only with the rise
  of their request or acknowledge; the pixel input writes each marker's
  flags into one of two slots chosen by the line toggle, without reset; the
  pixel side of the BIST handshake runs through a pixel reset; the SRAM
  write path opens at the third pixel edge after a pixel reset. Each has a
  test in the sign-off bench, inside an existing run, that fails on release
  1.4's RTL and passes on release 1.5's; the torn ring write is judged by
  an assertion in control_registers, since a zero-delay run cannot show it
  at the ports.
- The top's crossing waivers: the qualified entry is split in two, each
  with a reason that is true of every bus it lists, and the static entry
  for scan_out, whose chains may end on pixel or ring registers, comes
  ahead of them; sign-off's crossings check passes in run 81 (14 of 14).
- The top's clock gates: synthesis reads the top's constraints in their
  mode synthesis, which times each reset port to its own clock and
  test_mode to the core clock, and puts 257 clock gates on 1,439 bits of
  the top's registers (tools/README.rst); the top's power is 147.48 mW
  against the goal of at most 150.0 mW (release 1.4: 152.76), and the
  pending list is empty.
- The top laid out again: the BIST controller's signature registers are
  fenced beside their readers (plan, section Lower band), the global route
  is made again in full after the repair on its wires and has no gcell
  edge over the adjusted capacity, and the hold ECO sizes the clock cells
  that sign-off's typical-corner bound at the registers needs.
- Both levels rebuilt from the sources in run 81; both give SIGNOFF PASS,
  and every own step passes (hold buffers, spares, IR for traffic,
  shift and BIST, TopMetal2, flat timing, clock slew, SRAM clock lead, scan
  shift and capture runs, BIST runs, floorplan, four-state run, port
  bench, LOCK_LOST mutants, equivalence of both levels).
- The account of release 1.3 and the area recovery of release 1.4 (run
  record Release 1.4, `make cell-account`); releases 1.0 to 1.4 stay
  buildable from their commits (table above) and were not rebuilt in this
  release, except release 1.4's sources as run 55 for the placement's
  reference.

Open:

- Nothing that the requirements or the specification's limits ask for;
  signoff/pending is gone.

Weaknesses that stay:

- The top's worst setup slack is +0.032 ns in run 81, a recovery check
  at the slow corner from the core reset synchronizer's last stage to a
  bank's read-data register; its worst hold slack is +0.051 ns.
- Synthesis times the top's reset ports and test_mode in a mode of the
  constraints of its own, which the layout and sign-off modes do not: it
  lets synthesis gate enables behind the synchronized clears. The gated
  netlist is proved equal to the RTL and timed by sign-off in every mode.
  The pixel and ring registers stay ungated (their clears see test_mode
  timed to the core clock only).
- The hold ECO routes about 2,000 touched nets again, and long wires in
  bank channel B can come back slower than sign-off read them before; the
  ECO strengthens or splits the long touched wires near the limit, and a
  second pass on sign-off's parasitics of the ECO's layout mends what is
  left (three nets in run 81). A pass could in turn leave a wire over;
  the release run's electrical check is the judge, and in run 81 the
  worst data pin reads 0.770 ns.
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
  1.417 ns (0.931 ns before the clock gates), with no account of the
  rise.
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
- Sign-off's mutant draw leaves survivors: at the top 29 of 30 and 19 of
  20 are caught in run 81, in the partition 30 of 30 and 19 of 20. The two
  left at the top change no port, by reading of the RTL: a packet arbiter
  condition stuck at 1 shifts the gearbox once more after the last payload
  cycle has left, and a strobe clears the gearbox before it is read again;
  line_read's issue flag without reset sends one word after a core reset
  that every lane drops, since no line is being sent then (design review
  F13).
- The capture test that catches the pixel clock mux and the bank output
  gate rests on the plan rather than the interface specification: the
  bank output registers keep their reset value in capture, so the line's
  pixels read zero, and it sees the held-open gate only while the SRAM
  model keeps a nonzero word from before test mode. In capture a pixel
  cycle is a core cycle, so its line runs past 636 pixel cycles to clear
  the 800-cycle marker spacing (design review F14).
- With a complete line right after a line of 2 to 5 pixel cycles, the
  writes of the next line reach SRAM addresses in the cycle in which they
  are read, which the bench's SRAM model reports; such a read gives an
  undefined pixel (interface specification, section Where requests
  meet). The frames run keeps that line blank (design review F7).
- The bench's twelve runs take about 32 s on an idle machine and over 40 s
  on a loaded one, where sign-off notes that gatesim and mutants slow down.
- reset_all_random's transfer sweep places each frame and its core reset
  from one ring edge and takes byte 0's time from the ring master. The
  design answers status 2 from about 1.9 to 8.8 ring cycles after byte 0,
  a cycle wider on each side than required, so a one-cycle error in the
  sweep's own windows would go unseen; a check of byte 0's planned time
  guards the placement, and each offset is tried at one random fraction
  from one seed.
- The test of the first line after a pixel reset requires it valid on all
  sixteen links with every pixel, for markers on the 3rd to 7th edge after
  the rise and, on the 3rd edge only, valid cycles starting 0 to 2 cycles
  after the marker. The torn ring write is seen only by the
  design's assertion, and the line flags' slots rest on a timing argument
  (53.9 ns against at most 47.1 ns) that the crossing bound of the SDC
  carries and no simulation shows.
- The bench leaves the fate of a line to the design when a pixel reset
  falls within 12 core cycles of a marker, so it does not check which
  line a pixel reset asserted just after a marker lets through. That line
  is sent or never sent, and when the first marker after the reset comes
  less than 270 pixel cycles after that marker, its payload, and that of
  a line being sent at the assertion, can carry pixels of the line after
  the reset (interface specification, section Resets).
- Which registers end the scan chains follows the placement; four chains
  end on pixel or ring registers in run 81, which the static crossing
  entry for scan_out covers. On a layout where no chain ends on one, that
  entry matches nothing and sign-off's crossings check fails on it.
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
| `eco/release_1.2/` | Release 1.2's metal-only ECO (scripts, patches, bench, sign-off configurations); outside the build and CI, they run at commit 19f3c7f |
