.. ===========================================================================
.. 02_partition_three_links.rst
.. Link partition at three links, placement to sign-off
.. ===========================================================================

Link partition at three links
=============================

The partition was taken from synthesis to GDS at three links per partition
(commit e9943d0) to try the flow before the sizing decision.

Cause and fix
-------------

The first global route left an overflow of one track on Metal3. Metal3 is
the partition's only horizontal signal layer (Metal5 carries the grid), and the
stock adjustment of 0.30 on every layer took too much of it. The adjustments
became 0.50 on Metal2, 0.15 on Metal3 and 0.20 on Metal4, and the overflow went
to zero. The flow now refuses detailed routing after a global route with any
overflow. Detailed routing then went from 63 violations to 0 in three passes,
with 23 antenna diodes.

Figures
-------

=========================  =============  ===========
Stage                      Setup (slow)   Hold (fast)
=========================  =============  ===========
Placement (ideal clock)    +2.742 ns      +0.364 ns
Clock tree                 +2.71 ns       +0.085 ns
Global route               +2.51 ns       +0.078 ns
Final, extracted           +2.65 ns       +0.066 ns
=========================  =============  ===========

Sign-off of that layout passed every check except structure (seven unread
inputs: test_mode and bits 31:30 of the pixel words, since listed with their
reason) and record (no recorded figures yet).
