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

The picture is the final routed top of run 15 (commit 9f0cd36, after the
hold ECO), drawn by `make readme-picture`: the sixteen SRAMs in the arm with
their two bank channels, the notch left empty for the receiver's PHY, the
crossbar in the vertical channels, and the four partitions along the bottom
edge with the link pins below them. Release 1.2 leaves the top's own layout
as it is. The second picture is the same view with the 209 spare groups
highlighted ([doc/images/panel_tx_spares.png](doc/images/panel_tx_spares.png)),
and the third is release 1.2's routed partition with the 36 spares that its
change used ([doc/images/link_partition_eco_spares.png](doc/images/link_partition_eco_spares.png)).

**Status: release 1.2 is signed off; release 1.3 is in progress on this
branch.** Release 1.3 is an all-layer revision of both levels: LOCK_LOST
folded into the RTL, transition limits of 0.8 ns on data and 0.3 ns on
clock paths with an own clock-slew check, and a clock gate that keeps the
512 bank output registers out of scan capture, with a four-state capture
run. Until its release run lands, the signed-off release is 1.2 (commit
19f3c7f, run 16), whose figures the table below gives; `git checkout
19f3c7f && make signoff && make handoff` rebuilds it. The tree no longer
holds release 1.2's metal-only ECO, its configurations or its views, and
nothing in it has been signed off as a whole yet.

## Targets and results

The table gives each target of the requirements against the measured result.
All figures come from run 16: `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean checkout of commit da46d19 with an empty build
folder (record runs/14_release_1_2.rst, excerpts
runs/excerpts/signoff_release_16.txt, runs/excerpts/handoff_release_16.txt
and, for the release bars, runs/excerpts/signoff_release_bars_16.txt).
Release 1.1's figures (run 15) are in doc/release_1.1.rst.

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.066 ns | setup slack +0.214 ns; flat +0.214 ns | met |
| Hold at all corners, every mode, stagger included | no negative slack | +0.084 ns | +0.040 ns; flat +0.043 ns (all four modes pass) | met |
| LOCK_LOST (release 1.2) | set on a lock loss in DATA, cleared by a write of 1, set wins, each lane its own (interface specification) | port bench passes on the patched RTL and the ECO's netlist; netlist equal to the patched RTL | top bench's lock_loss and reset_core runs pass | met |
| Metal-only change | no cell added, removed, moved or resized, rerouted nets within the ECO's own list | 0 cells changed, 101 nets rerouted (bound 102), base layers unchanged | 0 cells changed, no net rerouted | met (sign-off's frozen check) |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization | 68% | 68% of the core on the synthesized cells (floorplan check, within 2 points) | - | met as the floorplan figure |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.061% | 0.657% (sign-off) | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the frame mean of the shift load | 0.082% (VDD), 0.083% (VSS) at 10.1 mW | 0.401% (VDD), 0.368% (VSS) at 74.2 mW, every root pulsing once a frame | met |
| Hold buffers | under 2% of standard-cell area, unused spares left out | 0.133% (35 cells, three of them used spares) | 0.671% (3,743 um2 in 335 cells) | met |
| Spare cells | at least 2% of the standard-cell area, every logic cell within 200 um of a group | 18 groups, 2.49% unused (36 cells used), farthest cell 180.4 um | 209 groups, 11.49%, farthest cell 180.7 um | met |
| SRAM clock lead | every register within the window derived from the Liberty (doc/plan.rst): slow 0.83 to 5.87 ns, typical 0.53 to 3.66, fast 0.36 to 2.22 | - | all 64 pins in the window at every corner, 0.072, 0.047 and 0.020 ns from the nearest bound | met |
| Scan | full scan, chains of at most 1,000 flops, balanced, unused spare flops off the chains | 4 chains of 499, 498, 498 and 498 flops, the four flags among them | 8 chains of 640 or 641 flops | met; the shift simulation passes on both final netlists with the stagger |
| Memory BIST | march over four backgrounds, every bank, status and signatures over the ring | - | passes on the final netlists in 49,573 cycles (limit 65,536); a stuck cell in bank 5 is reported | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | - | closest pair 6.00 um | met |
| DRC, LVS | no violation, no waiver | pass | pass (main and extra rules), with the ECO's partition merged | met |
| Router markers | none | 0 on the whole ECO layout, antenna 0 | 0 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level | built, LEF and Liberty committed | built | met |
| Size | about 25,000 cells a partition, 22,000 in the top | 6,935 cells at synthesis of the patched RTL | 18,547 cells at synthesis | below the estimates (runs/01_first_synthesis.rst) |

## Status

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst), including release 1.2's review (M1 to M5, E1, E2
  and V1 to V9), the closure review's five findings (C1 to C5) and the six
  items P1 to P6 that release 1.1 closed.
- LOCK_LOST in the specification (marked new in release 1.2), the
  reference model, the RTL patch (eco/rtl/) and the bench's patches and
  partition-port bench (eco/tb/): the top bench's twelve runs and the port
  bench pass on the patched RTL, and the port bench also on the ECO's
  netlist, while it fails on release 1.1's. Seven mutants of the change are
  all caught (`make eco-mutants`). Sign-off's mutant draw is caught 30 of 30
  and 18 of 20 in the partition and 29 of 30 and 19 of 20 in the top.
- The metal-only ECO of the partition (flow/partition/eco_*.tcl): 36 spare
  cells of five groups, no cell added, removed, moved or resized, 102 listed
  nets routed with every other net held, the ECO's netlist proved equal to
  the patched RTL by sign-off's equiv and by the project's own equivalence
  run, and the partition's views rebuilt and committed under
  views/link_partition_eco/.
- Both levels' ECO sign-off runs: every check passes, DRC with the extra
  rules, LVS, the frozen check and the faults check included; the own
  checks (spare cells, hold buffers, IR, flat timing, SRAM clock lead, scan
  and BIST netlist runs, floorplan) pass on the ECO layouts.
- Release 1.1's results (run 15), which stay buildable.

Open: no target and no sign-off item. Weaknesses that stay:

- The partition's worst hold slack is now the lane 3 flag's scan input,
  +0.084 ns at the fast corner (+0.124 ns before), and its worst setup slack
  the new read path of STATUS bit 3, +2.066 ns.
- The ECO taps nets of release 1.1 by the names synthesis gave them; it
  starts only from run 15's routed partition (hash checked) and equivalence
  proves every tap, but a rebuild of release 1.1 that renamed them would
  need a new edit.
- The port bench takes the set cycle as K + 2, since the simulator never
  resolves the lock synchronizer late, and sends blank lines only; the top
  bench cannot place an access in a chosen core cycle.
- The top's own registers are held to the rule that unnamed bits read 0 by
  reading the RTL only; the bench checks it on the partition's registers.
- In the chain checks a spare flop counts as used only through its clock,
  reset, data or functional loads (its scan pins left out), a narrower form
  of the shared rule.
- The hold-buffer check counts the used spare buf_4 that clocks two flags
  and the two used spare inverters as pads (0.133% in the partition).
- The top's spares take 11.5% of its standard-cell area, several times the
  2% asked, because every row of its long channels must lie within 200 um
  of a group.
- The routing check of sign-off takes about 27 minutes at the top and DRC
  45, with the decaps.
- The SRAM clock lead keeps 0.020 ns from the window's lower bound at the
  fast corner.
- The 512 bank output registers capture unknown values in scan capture, and
  pattern generation must mask them.
- The BIST load's IR drop is an estimate, the phase windows of the shift
  load are unjudged static estimates of a dynamic peak, and the BIST and
  scan runs on the netlists are zero-delay.
- Four surviving mutants of sign-off's draw change nothing that a port or a
  ring read shows, by reasoning and a probe, not by proof
  (runs/11_release.rst).
- The IR and flat timing faults run on the flow's own extraction and
  netlists, since sign-off's copy of the project keeps none of its own
  run's files; the checks themselves run on sign-off's.

## Building and checking

The build needs the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts, OpenROAD,
Verilator, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's
sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS
signs a level off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): model checks, the bench, coverage and mutants of each level, the four-state and scan shift simulations, both levels through routing with their checks, equivalence, early sign-off, the spare-cell check and sign-off's faults check, and for release 1.2 the lock, design and bench checks of both ECO configurations, the partition's ECO with its route check, its equivalence with the patched RTL, the four-state run and the port bench |
| `make signoff` | Release 1.2: release 1.1 from the sources to the top's hold ECO, the partition's metal-only ECO, its route check and equivalence, the top's GDS merged with it, the sign-off command on both ECO configurations, the own scripts, the SRAM clock lead check, the scan shift and BIST simulations on the final netlists, the floorplan check, the four-state run and the port bench on the ECO's netlist; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level of release 1.2 into build/handoff_1_2, after `make signoff` |
| `make signoff-1.1`, `make handoff-1.1` | The same for release 1.1 (run 15), into build/handoff |
| `make signoff-faults` | Sign-off's faults check alone at both levels, on the layouts that the build holds |
| `make handoff-timing` | The top timed on the partition's committed models beside flat timing, every mode at both corners |
| `make bist-sim-faults` | The BIST runs on the final netlists and their two faults |
| `make function-top` | Sign-off's lock, design, bench, coverage and mutants checks of the top |
| `make model-checks` | Reference-model self-test, polynomial check, model vectors, BIST fault injection |

Build results go to `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `panel_tx_pkg.sv` holds the sizes |
| `tb/` | The self-checking top-level testbench and its SRAM checking model |
| `model/` | The reference model (Python) |
| `eco/` | Release 1.2's patches of the RTL and the bench, the partition-port bench and the mutants of the change |
| `tests/` | Own checks: model self-test, BIST fault injection, polynomial, scan shift simulation, floorplan check, four-state bench, spare cells, and the sign-off scripts; `tests/faults/` holds a planted fault, `tests/cases/` generated vectors |
| `constraints/` | SDC of each level, every mode |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts of each level |
| `tools/` | The tools' make include, synthesis and equivalence scripts, and their README |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `views/` | The partition's abstract LEF and Liberty models of release 1.1 (`link_partition/`) and 1.2 (`link_partition_eco/`), generated by `make partition-handoff-views` and `make partition-eco-handoff-views` |
| `doc/` | The specification (plan, interface), the integration notes, the design review and the release notes |
| `runs/` | The table of runs, their records and report excerpts |
