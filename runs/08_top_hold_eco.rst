.. ===========================================================================
.. 08_top_hold_eco.rst
.. Hold ECO on the top's routed database
.. ===========================================================================

Hold ECO on the top
===================

After the grid's rebuild (run 07) sign-off's hold missed, while the flow's own
final report read +0.020 ns at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.09417 ns (at least 0),
         u_line_write.write_data[113]$_DFFE_PP_/Q to
         g_bank[3].u_bank.u_sram.u_macro/A_DIN[23]; 85 of 12252 endpoints miss

Cause
-----

The flow repairs hold on its own extraction, and sign-off extracts with the
kit's rules at minimum RC for the fast corner. At the SRAM write inputs, whose
hold rests on the SRAM clock lead, the two differ by about 0.11 ns. The flow
also times no typical corner, where 18 ends missed by up to 0.069 ns.

Fix
---

A scripted ECO stage (top-eco, commit 1afa303) reads the routed database with
sign-off's own parasitics at each corner and times func, capture and shift
together; before any edit its figures matched sign-off's within a few ps. It
puts delay cells ahead of every SRAM input under 0.12 ns of hold slack (the
gap between the two extractions, rounded up), repairs other ends to 0.05 ns
without moving cells or touching the clock tree, legalizes the new cells and
reroutes the 1,477 touched nets incrementally. It added 807 cells (738 delay
cells at SRAM pins) and resized 95; no cell was removed and no clock cell
changed. A second run gave a byte-identical DEF and netlist.

==========================  ===============  ===============  ===============  ===============
Mode, corner                Setup before     Setup after      Hold before      Hold after
==========================  ===============  ===============  ===============  ===============
func and bist, slow         +0.176           +0.172           +0.031           +0.253
func and bist, typical      +3.277           +3.275           -0.069           +0.135
func and bist, fast         +3.628           +3.628           -0.094           +0.059
capture and shift, slow     +3.846           +3.846           -0.065           +0.059
capture and shift, typical  +3.904           +3.904           -0.032           +0.050
capture and shift, fast     +3.936           +3.936           +0.001           +0.057
==========================  ===============  ===============  ===============  ===============

Figures in ns, from sign-off's slack check before (the full run on the layout
with the rebuilt grid) and after the ECO (--only slack,electrical,routing,
antenna,ir). Routing, antennas, electrical and IR (0.60% and 0.58%) still
pass. The cost is hold-cell area: 5.70% of the standard-cell area against 2%,
up from 3.85%. A smaller SRAM margin (0.05 ns), now that the ECO times on
sign-off's parasitics, was not tried. The ECO needs a sign-off run's
parasitics, so it is not part of CI's flow.
