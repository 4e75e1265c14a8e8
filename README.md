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

The picture is the final routed top of the clean `make signoff` runs (runs
10 and 11, commits 8e10dcd and 1a1ed1a, after the hold ECO), drawn by `make readme-picture`: the
sixteen SRAMs in the arm with their two bank channels, the notch left empty
for the receiver's PHY, the crossbar in the vertical channels, and the four
partitions along the bottom edge with the link pins below them.

**Status: not signed off.** Both levels pass their sign-off runs (SIGNOFF
PASS) in one `make signoff` from a clean checkout with an empty build folder
(run 11, commit 1a1ed1a). Every own script of that run passes but the SRAM
clock lead check, which fails for the write ports of four banks at the
typical and fast corners, so `make signoff` ends with that step failed.
signoff/pending lists the miss with its figure, its cause and the three
attempts made.

## Targets and results

The table gives each target of the requirements against the measured result.
All figures come from one `make signoff SIGNOFF_ARGS=--record` run from a
clean checkout of commit 1a1ed1a with an empty build folder (run 11, record
runs/10_top_hold_closure.rst, excerpt
runs/excerpts/panel_tx_signoff_release_11.txt). Run 10, at commit 8e10dcd,
built the same layouts and gave the same figures.

| Target | Specification | Partition | Top | Status |
|---|---|---|---|---|
| Core clock at the slow corner | 127.5 MHz (7.843 ns), 5% OCV, 235 ps setup and 50 ps hold uncertainty | setup slack +2.647 ns | setup slack +0.086 ns; flat +0.086 ns | met |
| Hold at all corners, every mode, stagger included | no negative slack | +0.112 ns | +0.028 ns; flat +0.028 ns (all four modes pass) | met |
| Throughput | 240 pixels a link in at most 600 of 944 cycles (goal bench_payload_cycles at most 600) | - | 450 cycles (run workload) | met |
| Line start | first symbol on every link in the same cycle, at most 7 cycles after the strobe | - | 6 cycles on all sixteen links | met |
| Port budgets | input 5.4 ns on pixels, output 3.1 ns on links, 40 ns on ring ports | sign-off sdc check passes | sign-off sdc check passes in all four modes | met |
| Partition utilization | 68% | 68% of the core on the synthesized cells (floorplan check, within 2 points); 73.2% final | - | met as the floorplan figure |
| Static IR drop, traffic | 2% at 1.25 times the heavier load: 0.6% in the partition and 1.0% in the top at the load itself | 0.053% | VDD 0.62%, VSS 0.64% | met |
| Static IR drop, staggered shift | as above, 0.75% and 1.25% at 1.25 times the shift load | 0.072% | 0.335% (VDD) and 0.298% (VSS) at 1.25 times the load in phase 0 (top and partition 0) | met |
| Hold buffers | under 2% of standard-cell area | 0.004% | 1.75% (9,850 um2 in 800 cells) | met |
| SRAM clock lead | every register within the window derived from the Liberty (doc/plan.rst): slow 0.83 to 5.87 ns, typical 0.53 to 3.66, fast 0.36 to 2.22 | - | slow: all 64 pins in the window; typical: 3 A_CLK pins short by up to 0.048 ns; fast: 4 A_CLK pins short by up to 0.073 ns | **open at the typical and fast corners** |
| Scan | full scan, chains of at most 1,000 flops, balanced | 4 chains of 497 or 498 flops | 8 chains of up to 641 flops | met; the shift simulation passes on both final netlists with the stagger |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | - | closest pair 6.00 um | met |
| DRC, LVS | no violation, no waiver | pass | pass (main and extra rules) | met |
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
  coverage over 90% and 29 of 30 mutants caught over all modules.
- The link partition: full sign-off passes in every mode at both corners.
- The top's sign-off run: every check passes (SIGNOFF PASS), DRC with the extra rules and LVS included.
- Hold closure of the top on extracted wires: hold cells at 1.75% of the
  standard-cell area (9,850 um2 in 800 cells); flat timing across both
  levels passes in every mode at both corners; the global route has no
  overflow, and its check accepts none.
- The top's shift-load IR drop: 0.335% (VDD) and 0.298% (VSS) in phase 0 at
  1.25 times its 42.9 mW load, against 1.25%, once the check counts each
  cell's power once and shifts at one pulse a frame.

Open (signoff/pending holds each with its figure):

- The SRAM clock lead: the A_CLK pins of the four banks farthest from the
  write clock gate miss the window's least lead at the typical and fast
  corners. The write clock gate can't move higher than the net below the
  pixel clock mux, and those registers meet hold with delay cells; the three
  attempts are listed in signoff/pending.
- The router's 245 markers at the pixel pins on the notch's inner edge, which
  sign-off's routing check does not share, are still set aside by the route
  check (run record 10).

Commits after 1a1ed1a change only documents, the pending list, comments
in the flow's settings, and the lead scripts' shared loading, whose reports
on run 11's layout are unchanged; the layouts of run 11 are theirs.

## Building and checking

The build needs the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts, OpenROAD,
Verilator, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's
sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS
signs a level off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): model checks, the bench, coverage and mutants of each level, the four-state and scan shift simulations, both levels through routing with their checks, equivalence and early sign-off |
| `make signoff` | Both levels from the sources to GDS, the top's hold ECO, the sign-off command on each, the own scripts, the SRAM clock lead check, the scan shift simulation on the final netlists and the floorplan check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
