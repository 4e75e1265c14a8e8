.. ===========================================================================
.. README.rst
.. Release 1.2 metal-only ECO, kept for the record
.. ===========================================================================

Release 1.2 metal-only ECO
==========================

Release 1.2 added the sticky LOCK_LOST flag to the partition as a metal-only
ECO of release 1.1's routed partition, built from its spare cells. Release
1.3 laid both levels out again with LOCK_LOST in the RTL, so no later layout
needs the ECO. Its scripts, patches, bench and sign-off configurations are
kept here under the paths that they had in the tree. Neither the Makefile
nor CI reads them.

They run at commit 19f3c7f (release 1.2, run 16), where the Makefile
includes eco/sources.mk, flow/partition/eco.mk and tests/signoff_eco.mk.
The ECO's Liberty and LEF views, which those scripts generate, are not kept,
and neither is its partition-port bench eco/tb/link_partition_port_tb.sv,
which stands unchanged as tb/link_partition_port_tb.sv.
The run record "The LOCK_LOST metal-only ECO and the release 1.2 run"
describes the change and its sign-off.
