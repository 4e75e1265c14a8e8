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

The picture is the final routed top (commit 1881fa0, after the hold ECO), drawn by
`make readme-picture`: the sixteen SRAMs in the arm with their two bank
channels, the notch left empty for the receiver's PHY, the crossbar in the
vertical channels, and the four partitions along the bottom edge with the
link pins below them.

**Status: not signed off.** The link partition passes sign-off (SIGNOFF PASS).
The top reaches a routed, merged GDS. On its final layout (commit 1881fa0,
narrowed bottom taps and the scripted hold ECO) sign-off's slack, IR, grid,
routing, antenna, electrical, LVS and DRC checks pass; the last full run, on
the layout just before the taps were narrowed, passed every other check too.
The project's own scripts still miss the hold-buffer budget, the SRAM clock
lead's spread at the slow corner, flat timing in capture and shift, and the
shift-load IR drop. signoff/pending lists every miss with its figure and
cause.

## Targets and results

The table gives each target of the requirements against the measured result.
Partition figures come from its full sign-off run at commit 9d7f450
(runs/03_partition_four_links.rst). Top figures come from sign-off and the own
scripts on the final layout (runs/09_top_taps.rst, excerpt
runs/excerpts/panel_tx_signoff_final.txt), and for the checks that this run
left out from the full run on the layout after the hold ECO with the wider
taps (runs/08_top_hold_eco.rst, excerpt runs/excerpts/panel_tx_signoff_eco.txt).
Bench figures come from `make function-top` at commit 51fd8ca.

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.647 ns | setup slack +0.222 ns; flat +0.030 ns | met |
| Hold at both corners, every mode, stagger included | no negative slack | +0.112 ns | +0.035 ns; flat: func and bist +0.018 ns, capture and shift -0.029 ns | **open in flat timing** |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization | 68% | 68% of the core on the synthesized cells (floorplan check, within 2 points); 73.2% final | - | met as the floorplan figure |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.053% | VDD 0.61%, VSS 0.60% | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the shift load | 0.073% | 2.22% in phase 0 (top and partition 0) | **open at the top** |
| Hold buffers | under 2% of standard-cell area | 0.004% | 5.18% | **open at the top** |
| SRAM clock lead | about 1.0 ns slow, 0.5 ns fast, within 0.15 ns | - | slow means 1.03 to 1.14 ns, 15 of 64 pins outside the band; fast: all 64 within | **open at the slow corner** |
| Scan | full scan, chains of at most 1,000 flops, balanced | 4 chains of 497 or 498 flops | 8 chains of up to 641 flops | met; the shift simulation passes on both final netlists with the stagger |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | - | closest pair 6.00 um (layout with the rebuilt grid) | met |
| DRC, LVS | no violation, no waiver | pass | pass (main and extra rules) | met |
| Size | about 25,000 cells a partition, 22,000 in the top | 6,942 cells at synthesis | 18,567 cells at synthesis; 42,999 over all levels | below the estimates (runs/01_first_synthesis.rst) |

## Status

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst), including the second review's four cases and the
  review of the change to four links per partition.
- The RTL, frozen at commit 73c8f61 with four links per partition; the
  outline it sets is in doc/plan.rst: 6,241.92 by 2,600.64 um, a bounding
  box of 16.23 mm2 and an L outline of 13.31 mm2.
- The testbench: twelve runs pass on the RTL and on both netlists, with line
  coverage over 90% and 29 of 30 mutants caught over all modules.
- The link partition: full sign-off passes in every mode at both corners.
- At the top: timing in every mode at every corner, static IR drop under
  traffic after the grid's rebuild, hold after the ECO, DRC and LVS.

Open (signoff/pending holds each with its figure):

- The top's hold-buffer area of 5.18%, mostly the ECO's 0.12 ns margin at the
  SRAM inputs, which covers the gap between the flow's extraction and
  sign-off's.
- The SRAM clock lead's spread at the slow corner (15 of 64 pins).
- Flat timing in capture and shift: a scan path inside partition 0 reads
  0.029 ns short of hold flat, against +0.112 ns in the partition's own run.
- The top's shift-load IR drop in phase 0, whose 177 mW estimate has not been
  examined part by part.
- A full sign-off run on the final layout itself, and `make signoff` from a
  clean checkout, were not made in this session; their steps were run one by
  one.

## Building and checking

The build needs the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts, OpenROAD,
Verilator, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's
sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS
signs a level off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): model checks, the bench, coverage and mutants of each level, the four-state and scan shift simulations, both levels through routing with their checks, equivalence and early sign-off |
| `make signoff` | Both levels from the sources to GDS, the sign-off command on each, the own scripts, the scan shift simulation on the final netlists and the floorplan check |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level, after `make signoff` |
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
| `doc/` | The specification: plan, interface, design review |
| `runs/` | The table of runs, their records and report excerpts |
