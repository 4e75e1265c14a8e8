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
edge with the link pins below them. The second picture is the same view with
the 209 spare groups highlighted
([doc/images/panel_tx_spares.png](doc/images/panel_tx_spares.png)).

**Status: release 1.1, both levels signed off.** One `make signoff` from a
clean checkout of commit 9f0cd36 with an empty build folder (run 15) gives
SIGNOFF PASS at both levels, and every own step of it passes, the SRAM
clock lead check included. `make handoff` then builds every hand-off view.
Nothing is pending, and sign-off with `--release` passes at both levels on
the same layouts (run on run 14's build, whose final DEFs and netlists
are byte-identical to run 15's and whose GDS differ only in their time
stamps). doc/release_1.1.rst is the release note and
doc/integration.rst holds the integration notes. Release 1.0 (commit
d3e8323, run 12) stays buildable from its commit.

Release 1.1 re-spins every layer with the RTL unchanged: spare-cell groups
and decap cells in both levels, the staggered shift's IR load judged as the
mean of a frame with every root pulsing, the pixel pins clear of the
notch's obstruction, the write clock branches ahead of hold repair, a setup
sizing step in the top's ECO, and every fault of the own checks planted by
sign-off's faults check. Commits after 9f0cd36 change documents, runs/
and the pictures, and two of them change targets that only CI and a
standalone faults check run (the partition's scan fault harness and
`make signoff-faults`), none of which `make signoff` runs.

## Targets and results

The table gives each target of the requirements against the measured result.
All figures come from run 15: `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean checkout of commit 9f0cd36 with an empty build
folder (record runs/13_release_1_1.rst, excerpts
runs/excerpts/panel_tx_signoff_release_15.txt,
runs/excerpts/handoff_release_15.txt and, for the release bars,
runs/excerpts/signoff_release_bars_15.txt).

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.601 ns | setup slack +0.214 ns; flat +0.214 ns | met |
| Hold at all corners, every mode, stagger included | no negative slack | +0.124 ns | +0.043 ns; flat +0.043 ns (all four modes pass) | met |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization | 68% | 68% of the core on the synthesized cells (floorplan check, within 2 points) | - | met as the floorplan figure |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.061% | 0.657% (sign-off) | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the frame mean of the shift load | 0.081% (VDD), 0.083% (VSS) at 10.1 mW | 0.401% (VDD), 0.367% (VSS) at 74.1 mW, every root pulsing once a frame | met |
| Hold buffers | under 2% of standard-cell area, unused spares left out | 0.121% (32 cells at the link outputs) | 0.671% (3,743 um2 in 335 cells), 1.33 points of room | met |
| Spare cells | at least 2% of the standard-cell area, every logic cell within 200 um of a group | 18 groups, 2.78%, farthest cell 180.4 um | 209 groups, 11.49%, farthest cell 180.7 um | met |
| SRAM clock lead | every register within the window derived from the Liberty (doc/plan.rst): slow 0.83 to 5.87 ns, typical 0.53 to 3.66, fast 0.36 to 2.22 | - | all 64 pins in the window at every corner, 0.072, 0.047 and 0.020 ns from the nearest bound | met |
| Scan | full scan, chains of at most 1,000 flops, balanced, spare flops off the chains | 4 chains of 497 or 498 flops | 8 chains of 640 or 641 flops | met; the shift simulation passes on both final netlists with the stagger |
| Memory BIST | march over four backgrounds, every bank, status and signatures over the ring | - | passes on the final netlists in 49,573 cycles (limit 65,536); a stuck cell in bank 5 is reported | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | - | closest pair 6.00 um | met |
| DRC, LVS | no violation, no waiver | pass, with 4,954 decaps | pass (main and extra rules), with 210,697 decaps | met |
| Router markers | none | 0 | 0 (the 245 at the notch edge are gone) | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level | built, LEF and Liberty committed | built | met |
| Size | about 25,000 cells a partition, 22,000 in the top | 6,942 cells at synthesis | 18,547 cells at synthesis; 42,999 over all levels | below the estimates (runs/01_first_synthesis.rst) |

## Status

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst), including the closure review's five findings (C1
  to C5) and the six items P1 to P6 that release 1.1 closes.
- The RTL, frozen at commit 73c8f61 with four links per partition; the
  outline it sets is in doc/plan.rst: 6,241.92 by 2,600.64 um, a bounding
  box of 16.23 mm2 and an L outline of 13.31 mm2, within the locked die-area
  goals of both levels.
- The testbench: twelve runs pass on the RTL and on both netlists, with line
  coverage over 90%. Sign-off's mutant draw is caught 30 of 30 over all
  modules and 18 of 20 in control logic in the partition, and 29 of 30 and
  19 of 20 in the top.
- Both levels' sign-off runs: every check passes (SIGNOFF PASS), DRC with
  the extra rules, LVS and the faults check included.
- Spare-cell groups in both levels (plan, section Spare cells), decap cells
  in every free gap of both levels (plan, section IR drop), the frame-mean
  shift IR load, a route without any router marker, and the faults of every
  own check registered with sign-off.
- Hold closure of the top on extracted wires, flat timing across both levels
  in every mode at both corners, a global route without overflow, and the
  SRAM clock lead window at every corner.
- Hand-off views of both levels (`make handoff`) with the spare inventory,
  the BIST and scan shift runs on the final netlists, the IR maps and the
  integration notes.

Open: no target and no sign-off item. Weaknesses that stay:

- The top's spares take 11.5% of its standard-cell area, several times the
  2% asked, because its rows run along long, narrow channels and strips and
  every row must lie within 200 um of a group.
- The routing check of sign-off now takes 27 minutes at the top and DRC 45,
  with the decaps, against 6.5 and 43 minutes in release 1.0.
- The SRAM clock lead keeps 0.020 ns from the window's lower bound at the
  fast corner (0.039 ns in release 1.0).
- The 512 bank output registers capture unknown values in scan capture, and
  pattern generation must mask them.
- The BIST load's IR drop is an estimate, the phase windows of the shift
  load are unjudged static estimates of a dynamic peak (phase 0's reads
  1.43% at 1.25 times), and the BIST and scan runs on the netlists are
  zero-delay.
- Four surviving mutants change nothing that a port or a ring read shows,
  by reasoning and a probe, not by proof: in the partition a repeated
  register access and a gearbox slot written without a valid word, in the
  top an extra gearbox shift at the last payload cycle and an unreset
  read-issue flop (runs/11_release.rst).
- The interface specification does not say what register bits outside the
  listed fields read; the testbench masks them.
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
| `make ci` | What CI runs (`.ci/run`): model checks, the bench, coverage and mutants of each level, the four-state and scan shift simulations, both levels through routing with their checks, equivalence, early sign-off, the spare-cell check and sign-off's faults check |
| `make signoff` | Both levels from the sources to GDS (spare groups, decaps, the top's write clock branches and ECO included), the sign-off command on each, the own scripts, the SRAM clock lead check, the scan shift and BIST simulations on the final netlists and the floorplan check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and spare inventory of each level into build/handoff, after `make signoff` |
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
| `tests/` | Own checks: model self-test, BIST fault injection, polynomial, scan shift simulation, floorplan check, four-state bench, spare cells, and the sign-off scripts; `tests/faults/` holds a planted fault, `tests/cases/` generated vectors |
| `constraints/` | SDC of each level, every mode |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts of each level |
| `tools/` | The tools' make include, synthesis and equivalence scripts, and their README |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `views/` | The partition's abstract LEF and Liberty models, generated by `make partition-handoff-views` |
| `doc/` | The specification (plan, interface), the integration notes, the design review and the release notes |
| `runs/` | The table of runs, their records and report excerpts |
