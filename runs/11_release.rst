.. ===========================================================================
.. 11_release.rst
.. Write clock branches, hand-off views and the release run
.. ===========================================================================

Release 1.0
===========

Run 12 is the release run: ``make signoff SIGNOFF_ARGS=--record``, then
``make handoff`` and ``make handoff-timing``, from a clean checkout of commit
16ad0ff with an empty build folder and four threads. It took 69 minutes, and
every step passed. This record gives the changes that it was the first to
build in full and its results.

Write clock branches
--------------------

On the layouts of runs 10 and 11 the lead check failed at the typical and
fast corners for the A_CLK pins of banks 3, 7, 11 and 15, by up to 0.073 ns
at the fast corner. These pins lie in the SRAM column farthest from the root
of the write clock tree. The tree builder had balanced the tree on estimated
wires (0.09 ns of spread over the 16 A_CLK pins on the placement's estimate),
but once routed the far column's pins came 0.18 ns after the nearest at the
fast corner. Their write registers arrive within 0.07 ns of each other, so
the late pins' earliest registers led by less than the window allows.

Four probes on the routed database of run 11, each judged with the lead
report at all three corners, led to the fix. None of them was kept.

- The write clock gate was placed at the middle of the A_CLK pins before the
  tree. The tree builder placed it back beside its own root buffer, 1.7 mm
  from the far column, so the layout did not change.
- Each late leaf was moved one level up its tree. The far column then came
  later still (1.105 against 1.039 ns at the fast corner), because the long
  wire hung unbuffered on the upper net.
- A branch buffer fed straight from the gate's output made every A_CLK pin
  about 0.3 ns later. The gate is an sg13g2_lgcp_1 and cannot drive a
  second load.
- Branch buffers fed from the root's net but placed near the far column
  loaded the root's net with two long wires, and the other banks came up to
  0.1 ns later.

The fix is a stage between the routed top and the hold ECO (top-clock). It
measures each A_CLK pin's lead at the fast corner on the extracted routes and
gives each pin that leads its earliest register by less than the least lead
and 0.02 ns a branch of its own. The pin's leaf is moved onto a
sg13g2_buf_16 fed from the root's net and sized up to sg13g2_buf_8. There is
one branch buffer above the back-to-back gap and one below, both in bank
channel B just right of vertical channel 1. The stage's log names the pins
and the leaves it moved:

.. code-block:: text

   Clock branches: g_bank[3].u_bank.u_sram.u_macro/A_CLK leads its earliest register by 0.287 ns, leaf clkbuf_leaf_12__01179_.
   Clock branches: g_bank[7].u_bank.u_sram.u_macro/A_CLK leads its earliest register by 0.287 ns, leaf clkbuf_leaf_12__01179_.
   Clock branches: g_bank[11].u_bank.u_sram.u_macro/A_CLK leads its earliest register by 0.315 ns, leaf clkbuf_leaf_11__01179_.
   Clock branches: g_bank[15].u_bank.u_sram.u_macro/A_CLK leads its earliest register by 0.330 ns, leaf clkbuf_leaf_10__01179_.
   Clock branches: clkbuf_branch_upper at (1901.6 1778.6) drives clkbuf_leaf_12__01179_.
   Clock branches: clkbuf_branch_lower at (1926.6 1778.6) drives clkbuf_leaf_11__01179_, clkbuf_leaf_10__01179_.

The final layouts of runs 11 and 12 are compared below. Lead figures are
the lead report's on the ECO's database, and the other figures are
sign-off's.

===========================================  ===================  ===================
Figure                                       Run 11 (1a1ed1a)     Run 12 (16ad0ff)
===========================================  ===================  ===================
A_CLK arrival at the fast corner (ns)        0.860 to 1.039       0.869 to 0.945
Lead, slow: pins outside, nearest bound      0, 0.035 ns          0, 0.213 ns
Lead, typical                                3 pins, 0.048 short  0, 0.104 ns
Lead, fast                                   4 pins, 0.073 short  0, 0.039 ns
SRAM inputs padded by the ECO                297                  383
Hold cells, share of the cell area           800, 1.746%          889, 1.975%
Setup slack, slow (ns)                       +0.086               +0.081
Hold slack, worst (ns)                       +0.028               +0.035
Clock slew, worst (ps)                       59                   59
===========================================  ===================  ===================

The far column's pins moved about 0.1 ns earlier at the fast corner. The
root's net gained two short stubs, so the other banks' pins came up to
0.022 ns later, and the ECO padded 86 more SRAM inputs to its 0.05 ns margin.
The hold-buffer area rose to 1.975%, 0.025 points under the 2% limit.

Partition timing models
-----------------------

The top read the partition through timing models that the flow writes on
its own extraction. Timing the top on those models beside flat timing on
the partitions' netlists and sign-off's parasitics showed a hold path into
partition 2 (from ``u_port2.partition_xbar_valid``) 46 ps better on the
models at the slow corner (0.137 against 0.091 ns). The models are now
written on sign-off's extraction of the partition, one corner to a session,
and the top's sign-off reads them. The flow keeps its own views, so the
layouts did not change. make handoff-timing on run 12's layouts gives the
difference below (models less flat, ns).

==============  ================  ===============
Mode, corner    Setup WNS         Hold WNS
==============  ================  ===============
func, slow      0.000             -0.004
func, fast      0.000             0.000
capture, slow   +0.450            -0.004
capture, fast   +0.178            -0.003
shift, slow     +0.450            0.000
shift, fast     +0.178            0.000
==============  ================  ===============

The bist mode gives the func figures. Hold on the models is now within 4 ps
of flat timing, and never better. Setup in capture and shift ends at the
``link_lock`` synchronizers. On the models the path stops at the diode beside
the partition's pin (3.843 ns), while flat timing follows it to the first
synchronizer stage (3.393 ns), which has over 3 ns to spare.

Hand-off views
--------------

``make handoff`` wrote 34 views in under a minute (excerpt
excerpts/handoff_release_12.txt). Before writing them it checks that each
level's DEF is the one that the level's sign-off report names. The
partition's LEF and three models equal the copies committed under
views/link_partition: sign-off's rebuilt check passed in the partition's run.

Simulations on the final netlists
---------------------------------

The runs below used the final netlists of run 12 (build/top/final/panel_tx.v
and build/partition/final/link_partition.v).

=================================  =========================================================
Run                                Result
=================================  =========================================================
Memory BIST over the ring, clean   Done, pass and all 16 bank flags set, every signature
                                   0xD0EDD0ED; busy fell 49,573 cycles after the start write
                                   (between 49,195 and 49,675 by the polling)
Memory BIST, one stuck cell        Done, pass clear, only bank 5's flag clear, its signature
(bank 5, bit 7, word 341)          pair unequal
Scan shift, partition              4 chains of up to 498 flops, 626 shift frames
Scan shift, top with the stagger   24 chains of up to 641 flops, 769 shift frames, 5,640
                                   root samples, 512 flops capture unknowns
=================================  =========================================================

The BIST runs are zero-delay and take about 26 s each. Two wrong
expectations (a clean expectation with the stuck cell, and the stuck cell
looked for in bank 6) are run as faults by ``make bist-sim-faults`` and fail
as they must.

Release run
-----------

Both levels pass sign-off (SIGNOFF PASS), and every own step of make
signoff passes (excerpt excerpts/panel_tx_signoff_release_12.txt). The main
figures are listed below.

===============================================  ==============================
Figure                                           Run 12
===============================================  ==============================
Partition setup and hold slack (ns)              +2.647, +0.112
Top setup and hold slack (ns)                    +0.081, +0.035
Flat timing, worst setup and hold (ns)           +0.081, +0.035 (every mode passes)
Top power, traffic window (mW)                   156.23
Top static IR drop, traffic (sign-off)           0.643% (7.71 mV)
Top shift IR drop, phase 0, at 1.25 times        0.336% VDD, 0.298% VSS
Top BIST IR drop, estimate, at 1.25 times        0.685% VDD (group 0), 0.704% VSS (group 1)
Partition shift IR drop at 1.25 times            0.072% VDD, 0.065% VSS
Hold cells, partition and top                    0.004%, 1.975%
TopMetal2, closest wide pair                     6.00 um
Top cell area (um2)                              565,982
===============================================  ==============================

The maps of the traffic load, each shift phase and each BIST group are
drawn from this run's layouts (doc/images). runs/signoff.csv holds the
run's figures.

Release bars
------------

With the pending list empty (commit eeb5476), sign-off was run with
``--release`` on each level of run 12's layouts. Both levels pass:
``SIGNOFF PASS link_partition: 30 passed`` and ``SIGNOFF PASS panel_tx: 31
passed``, with the record check holding every figure to runs/signoff.csv
(excerpt excerpts/signoff_release_bars_12.txt).

Surviving mutants
-----------------

Run 12 left five mutants alive in the partition's draw and two in the top's.
The workload run of the testbench now also reads back every lane's CONFIG,
CONTROL and STATUS in traffic and sends a line one valid cycle short, which
must go out blank. That catches three of the partition's survivors: an
inverted bit in the STATUS read multiplexer, a lane select that a read also
triggers, and blank lines that carried data. The partition's draw is now
caught 30 of 30 over all modules and 18 of 20 in control logic; the top's
stays at 29 of 30 and 19 of 20. The four left change nothing that a port
or a ring read shows, as far as reasoning and a probe of the gearbox's fill
level on six bench runs go; the equivalence proofs of them were bounded and
undecided.

- Partition, the register request's previous level stuck at 0: the partition
  repeats an access and holds ``reg_ready`` for three cycles, but the top's
  ring node has dropped its request after the first ready.
- Partition, the gearbox memory written in every cycle: the slot written
  without a valid word is always free and takes its word before any read.
- Top, an extra gearbox shift at the last payload cycle: the arbiter no
  longer reads the gearbox then, and every strobe clears it.
- Top, the read-issue flop without reset: its stale value after a core reset
  gives one word pulse while every lane sends its clock pattern.

The bench change came after run 12. Sign-off's bench, gatesim, coverage,
mutants, power and ir checks were run again with it on run 12's layouts, and
all pass at both levels with the same figures (payload 450 cycles, power
14.843 and 156.23 mW).

The interface specification does not say what register bits outside the
listed fields read, so the bench masks them.

Not checked
-----------

- The BIST and scan runs are zero-delay, and the BIST runs hold every input
  but the ring idle.
- The BIST IR load is an estimate (every SRAM of the group writing each
  cycle, the group's registers toggling in half of their cycles).
- The netlists with supply pins were not simulated or compared by LVS.
- The router still reports 245 markers at the pixel pins on the notch's inner
  edge, which the route check sets aside and sign-off's routing check does
  not find (run record Hold closure of the top).
