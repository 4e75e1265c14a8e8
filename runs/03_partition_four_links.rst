.. ===========================================================================
.. 03_partition_four_links.rst
.. Link partition at four links, placement to sign-off
.. ===========================================================================

Link partition at four links
============================

With four links per partition the partition was built again from synthesis
(commit 9d7f450 for the sign-off run; flow settings as in run 02). The outline follows from the
synthesized area at 68% utilization: 1469.76 by 196.56 um.

=========================  =============  ===========  ==========  ===========
Stage                      Setup (slow)   Hold (fast)  Overflow    Violations
=========================  =============  ===========  ==========  ===========
Placement (ideal clock)    +2.621 ns      +0.363 ns    -           -
Final, flow's extraction   +2.421 ns      +0.059 ns    0           0
Sign-off, every mode       +2.647 ns      +0.112 ns    -           0
=========================  =============  ===========  ==========  ===========

Detailed routing went from 92 violations to 5 and then 0. Placement holds
8,005 cells and the final layout 8,471 (192,671 um2, 73.2% of the core); the
synthesized cells alone fill 68% of the core. No hold buffer was needed.

The full sign-off run with --record ended SIGNOFF PASS: 27 checks passed, and
frozen, macros, rebuilt, levels, goals and faults had nothing to judge. Its
figures are in runs/signoff.csv and an excerpt in
runs/excerpts/link_partition_signoff.txt. Among them: IR drop 0.044% of the
supply at the workload's load (0.6% allowed), power 10.4 mW, clock-pin slew
62.7 ps at the typical corner, line coverage 98.6%, branch coverage 95.5%,
mutants caught 96.7% over all modules and 80% in control logic.
