.. ===========================================================================
.. 05_bench_pixel_reset.rst
.. Frame flag lost in a pixel reset
.. ===========================================================================

Frame flag lost in a pixel reset
================================

The bench run reset_all_random with seed 5 and a random start state
(commit 4da406c) failed::

    scoreboard: frame_start 0, expected 1

The run places a pixel reset in each core cycle after a frame-start marker is
sampled. With the reset three to five core cycles after the marker, the
marker's toggle had already crossed and gave its strobe, but the pixel reset
cleared the held frame flag before the core sampled it. The next line then
carried frame_start 0 and a running line number, against the interface
specification (line header).

The held frame flag now has no reset (commit cb506d3). The core reads it only
after a toggle change, and a toggle change writes it. All twelve runs pass; the
same run on the commit before the fix still fails with the message above.
