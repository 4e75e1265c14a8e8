.. ===========================================================================
.. 01_first_synthesis.rst
.. First synthesis and the links per partition
.. ===========================================================================

First synthesis and the sizing parameter
========================================

Both levels were synthesized at full size with three links per partition
(commit 08202de for the partition, 3e8f928 for the top), keeping every
register under its own name. The requirements estimate 25,000 cells for a
partition and 22,000 for the top. The synthesis reports gave:

=============  =========  =========  ===============
Level          Cells      Registers  Cell area (um2)
=============  =========  =========  ===============
Partition      5,278      1,515      114,090
Top            17,895     4,874      358,923
=============  =========  =========  ===============

The accepted range of the sizing parameter is 2 to 4 links per partition.
Four links come nearest the estimates, so LINKS_PER_PARTITION was set to 4
(commit 73c8f61). The partition then synthesized to 6,942 cells, 1,989
registers and 150,056 um2. Both levels remain well below the estimates,
because a lane needs about 1,750 cells for its function; no logic was added to
reach a size.
