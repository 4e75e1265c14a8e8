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

The picture is the final routed top of run 12 (commit 16ad0ff, after the
write clock branches and the hold ECO), drawn by `make readme-picture`: the
sixteen SRAMs in the arm with their two bank channels, the notch left empty
for the receiver's PHY, the crossbar in the vertical channels, and the four
partitions along the bottom edge with the link pins below them.

**Status: release 1.0, both levels signed off.** One `make signoff` from a
clean checkout of commit 16ad0ff with an empty build folder (run 12) gives
SIGNOFF PASS at both levels, and every own step of it passes, the SRAM
clock lead check included. `make handoff` then builds every hand-off view.
Nothing is pending, and sign-off with `--release` passes at both levels on
the same layouts. doc/release_1.0.rst is the release note, and
doc/integration.rst holds the integration notes.

Commits after 16ad0ff change documents, add the testbench's read-back
checks (whose sign-off checks were run again on run 12's layouts), and
share code between the clock branch stage and the hold ECO and between the
two timing scripts. Rebuilt from run 12's routed top with the shared code,
the ECO's layout is byte-identical to run 12's.

## Targets and results

The table gives each target of the requirements against the measured result.
All figures come from run 12: `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean checkout of commit 16ad0ff with an empty build
folder (record runs/11_release.rst, excerpts
runs/excerpts/panel_tx_signoff_release_12.txt,
runs/excerpts/handoff_release_12.txt and, for the release bars,
runs/excerpts/signoff_release_bars_12.txt).

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.647 ns | setup slack +0.081 ns; flat +0.081 ns | met |
| Hold at all corners, every mode, stagger included | no negative slack | +0.112 ns | +0.035 ns; flat +0.035 ns (all four modes pass) | met |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization | 68% | 68% of the core on the synthesized cells (floorplan check, within 2 points); 73.2% final | - | met as the floorplan figure |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.053% | 0.643% (sign-off) | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the shift load | 0.072% | 0.336% (VDD) and 0.298% (VSS) at 1.25 times the load in phase 0 (top and partition 0) | met |
| Hold buffers | under 2% of standard-cell area | 0.004% | 1.975% (11,180 um2 in 889 cells) | met |
| SRAM clock lead | every register within the window derived from the Liberty (doc/plan.rst): slow 0.83 to 5.87 ns, typical 0.53 to 3.66, fast 0.36 to 2.22 | - | all 64 pins in the window at every corner, 0.213, 0.104 and 0.039 ns from the nearest bound | met |
| Scan | full scan, chains of at most 1,000 flops, balanced | 4 chains of 497 or 498 flops | 8 chains of 640 or 641 flops | met; the shift simulation passes on both final netlists with the stagger |
| Memory BIST | march over four backgrounds, every bank, status and signatures over the ring | - | passes on the final netlists in 49,573 cycles (limit 65,536); a stuck cell in bank 5 is reported | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | - | closest pair 6.00 um | met |
| DRC, LVS | no violation, no waiver | pass | pass (main and extra rules) | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each level | built, LEF and Liberty committed | built | met; the top on the partition's models is within 4 ps of flat timing on hold |
| Size | about 25,000 cells a partition, 22,000 in the top | 6,942 cells at synthesis | 18,547 cells at synthesis; 42,999 over all levels | below the estimates (runs/01_first_synthesis.rst) |

## Status

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst), including the second review's four cases, the
  review of the change to four links per partition, and the closure
  review's five findings (C1 to C5).
- The RTL, frozen at commit 73c8f61 with four links per partition; the
  outline it sets is in doc/plan.rst: 6,241.92 by 2,600.64 um, a bounding
  box of 16.23 mm2 and an L outline of 13.31 mm2, within the locked die-area
  goals of both levels.
- The testbench: twelve runs pass on the RTL and on both netlists, with line
  coverage over 90%. With the read-back checks added after run 12 (commit
  c0dfc1c, rerun on run 12's layouts), sign-off's mutant draw is caught 30 of
  30 over all modules and 18 of 20 in control logic in the partition, and 29
  of 30 and 19 of 20 in the top.
- Both levels' sign-off runs: every check passes (SIGNOFF PASS), DRC with
  the extra rules and LVS included.
- Hold closure of the top on extracted wires, flat timing across both levels
  in every mode at both corners, a global route without overflow, and the
  shift-load IR drop.
- The SRAM clock lead: branch buffers on the routed top give the A_CLK pins
  farthest from the write clock tree's root their own wire, and every
  register of every SRAM clock pin lies in the window at all three corners
  (runs/11_release.rst).
- Hand-off views of both levels (`make handoff`), the partition's models
  timed on sign-off's extraction, the BIST and scan shift runs on the final
  netlists, the IR maps of both levels and of the estimated BIST load, and
  the integration notes.

Open: no target and no sign-off item. Weaknesses that stay:

- The top's hold cells take 1.975% of its cell area, close to the 2% limit.
- The router reports 245 markers at the pixel pins on the notch's inner edge,
  which sign-off's routing check does not find; the route check sets them
  aside (run record Hold closure of the top).
- The 512 bank output registers capture unknown values in scan capture, and
  pattern generation must mask them.
- The BIST load's IR drop is an estimate, and the BIST and scan runs on the
  netlists are zero-delay.
- Four surviving mutants change nothing that a port or a ring read shows,
  by reasoning and a probe, not by proof: in the partition a repeated
  register access and a gearbox slot written without a valid word, in the
  top an extra gearbox shift at the last payload cycle and an unreset
  read-issue flop (runs/11_release.rst).
- The interface specification does not say what register bits outside the
  listed fields read; the testbench masks them.

## Building and checking

The build needs the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts, OpenROAD,
Verilator, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's
sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS
signs a level off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): model checks, the bench, coverage and mutants of each level, the four-state and scan shift simulations, both levels through routing with their checks, equivalence and early sign-off |
| `make signoff` | Both levels from the sources to GDS, the top's write clock branches and hold ECO, the sign-off command on each, the own scripts, the SRAM clock lead check, the scan shift and BIST simulations on the final netlists and the floorplan check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level into build/handoff, after `make signoff` |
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
| `tests/` | Own checks: model self-test, BIST fault injection, polynomial, scan shift simulation, floorplan check, four-state bench, and the sign-off scripts; `tests/cases/` holds generated vectors |
| `constraints/` | SDC of each level, every mode |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts of each level |
| `tools/` | The tools' make include, synthesis and equivalence scripts, and their README |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `views/` | The partition's abstract LEF and Liberty models, generated by `make partition-handoff-views` |
| `doc/` | The specification (plan, interface), the integration notes, the design review and the release note |
| `runs/` | The table of runs, their records and report excerpts |
