======================================
Panel-link transmitter: design review
======================================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed twice, each time from the requirements and the plan alone, by working concrete cases through
it. Every finding below held for the plan, and the plan and the interface specification were corrected. F1 to F7 are
the serious findings of the first review and L1 to L9 its lesser ones. S1 to S4 come from the second review.

Both reviews worked the plan at three links per partition. After the first synthesis the plan moved to four links,
the top of the accepted range. The findings and their fixes do not depend on the link count, and their figures
still hold at four links. The padding of F3, for example, is still about three times the top's hold-buffer budget
(about 25,600 against 8,900 um2). The change to four links was then reviewed on its own, in the same way, and R1 to
R4 are its findings. That review found no high fault. R1 raises the traffic load that F7 is measured against to
about 62 mW in the payload window, so the BIST's 38 mW stays well below it.

The twelve testbench runs (workload, reset_core, reset_pixel, reset_ring, reset_all_random, lock_loss, bist_traffic,
bist_core_reset, frames, input_stop, ring_access and first_cycle) pass on the RTL in the bench check of sign-off.
Run bist_core_reset is repeated with a stuck bit in the SRAM model, and the BIST reports that bank as failing. Run
frames compares every link's words with the reference model's vectors. Run first_cycle ends with capture and shift
on the 80 MHz test clock and checks that the outputs of each root change only after its own phase. The checking SRAM
model flags any access and any macro clock edge within one cycle of a BIST enable change, and counts the banks
accessed on each edge.

The BIST fault-injection simulation runs on a bit-level model of the march, not on the RTL. The scan shift simulation
passes on the partition's placed and routed netlists and on the top's final netlist with the four partitions' final
netlists. The partition passes a full sign-off (timing in every mode at both corners, power grid, IR drop, DRC and
LVS).

The top is routed to a merged GDS. Its full sign-off run on the layout with the rebuilt grid (commit 218461f) failed
on slack and DRC only. Hold missed there by up to 0.094 ns in func and bist at the fast corner and by 0.065 ns in
capture and shift at the slow corner. DRC of that layout finished after the rest of the run and fails at four places
on the kit's rule that TopMetal2 wider than 30 um must have slits. A scripted hold ECO on the routed database (commit
1afa303, run record Hold ECO on the top) closed the hold misses. On the layout after the ECO the slack check of
sign-off passes in every mode and corner, with setup at +0.172 ns at the slow corner. Hold is at +0.253 ns, +0.135 ns
and +0.059 ns at the slow, typical and fast corners in func and bist, and at +0.059 ns, +0.050 ns and +0.057 ns in
capture and shift. Routing, antennas, the electrical checks and the IR drop of R1 still pass there. The ECO's cost is
hold-cell area, given under F3. The full run on the ECO's layout passed every other check but DRC, on the same four
taps. The taps were then narrowed to 28 um (commit 1881fa0), the layout built again and passed through the ECO, and on
that final layout sign-off's DRC (main and extra rules), LVS, slack (setup +0.222 ns, hold +0.035 ns), IR drop, grid,
routing, antenna and electrical checks pass (run record Bottom supply taps and the TopMetal2 slit rule). The earlier
layout of 13:06 (commit c6f307b) met hold (+0.004 ns) and passed DRC with the main and the extra rules, and its full
run failed only on IR drop.

On the final layout flat timing across both levels passes in func and bist (setup +0.030 ns, hold +0.018 ns) and
misses hold by 0.029 ns in capture and shift at the slow corner, on a scan path inside partition 0 that the partition's
own run passes with +0.112 ns; the shift-load IR drop of the top in phase 0 is 2.22% at 1.25 times its load against
1.25%. Both are listed as pending, like the top's hold-buffer area. On the layout with the rebuilt grid, before the
ECO, flat timing had missed in three places: recovery by 0.017 ns from the core reset synchronizer to partition 2,
removal by 0.123 ns from the pixel reset synchronizer into u_pixel_input at the fast corner, and hold by 0.119 ns in
capture and shift inside partition 0; the shift-load IR drop of the top in phase 0 was 2.21% at 1.25 times an
estimated load of 177 mW, and the partition's is 0.073% and passes. The TopMetal2 spacing script passes on the top's GDS, with a closest
pair 6.00 um apart.

A closure review of the top's remaining misses gave C1 to C5 (run record Hold closure of the top). Hold is now
repaired only on extracted wires and closed by the ECO at the ordinary margin, which took the top's hold cells from
5.18% to 1.75% of its standard-cell area. The SRAM clock lead is judged against a window derived from the Liberty,
flat timing reads the Liberty that sign-off reads, and the global route has no overflow. The shift-load IR drop
turned out to be an error of the check's load model. The last write registers whose lead fell short at the typical
and fast corners were those of the A_CLK pins farthest from the write clock tree's root, and branch buffers on the
routed top closed them in run 12, where the hold cells take 1.975% (run record Release 1.0).

A reading of release 1.0's documents, run records, settings and routed picture gave P1 to P6, which release 1.1
closes with a re-spin of every layer and the RTL unchanged (run record Release 1.1). P4 also ends the allowance of C5.

The findings are listed below with the test or run that covers each.

===  ========================================  ========  ========================================  ==========================================
ID   Failing case                              Severity  Fix or reason for none                    Test or run
===  ========================================  ========  ========================================  ==========================================
F1   Raising A_BIST_EN while the pixel port    High      An entry handshake with the pixel domain  Testbench runs bist_traffic and
     writes switches the macro's clock and               holds A_MEN low and gates A_CLK before    bist_core_reset with the checking SRAM
     pins mid-access and can write a mix of              the BIST enables change, with every       model (pass on the RTL)
     pixel and BIST data. Static timing sees             enable low for one cycle of each clock
     no arc on the enable.                               around the change. Exit runs in reverse,
                                                         and the links send blank lines around
                                                         the BIST.
F2   In shift the phase counter loads scan     High      Phase counter outside the chains,         Scan shift simulation with the root pulse
     data, so the roots pulse in the wrong               cleared while test_mode is low. In test   pattern checked, passes on the partition's
     phases, and a 0 shifted into a reset                mode every reset comes from its port      placed and routed netlists and on the
     synchronizer clears the design                      through a mux.                            top's final netlist with the four
     mid-shift.                                                                                    partitions' final netlists (24 chains, the
                                                                                                   top's of up to 641 flops, the five roots
                                                                                                   in phases 0, 0, 1, 2 and 3 in shift and
                                                                                                   together in capture)
F3   SRAM input hold (up to 1.03 ns slow)      High      SRAM clock pins lead their registers by   The partition's final layout holds no hold
     exceeds a scan flop's clock-to-output,              about 1.0 ns slow and 0.5 ns fast,        buffer. Hold-buffer area script on the top
     and padding 1,568 pins takes about three            falling-edge launch as the fallback,      (run after the hold ECO, misses at 5.70%
     times the top's hold-buffer budget.                 budget taken on standard-cell area.       against 2%, up from 3.85% before it,
                                                                                                   listed as pending). SRAM clock lead
                                                                                                   measured at both corners (run, misses with
                                                                                                   12 of 64 pins outside 1.0 +- 0.15 ns slow
                                                                                                   and 1 outside 0.5 +- 0.15 ns fast, listed
                                                                                                   as pending). The means are 1.03 to 1.13 ns
                                                                                                   slow and 0.44 to 0.47 ns fast
F4   The frame flag and parity of line N go    Medium    Metadata latched at one strobe and sent   Testbench runs frames and input_stop (pass
     out with line N - 1, so each frame                  with the next, markers on every line,     on the RTL)
     starts one line early. Markers only on              free run only after 1,100 cycles without
     active lines and a short free-run                   a marker.
     timeout would double strobes.
F5   With solid backgrounds neighbouring       Medium    Two of the four backgrounds are           BIST fault-injection simulation on a
     words always hold equal bits, so half of            checkerboards that invert on alternate    bit-level model of the march (4,784 of
     the coupling faults between adjacent                words.                                    4,784 neighbour coupling faults found, 50%
     words are never sensitized.                                                                   with the solid backgrounds alone,
                                                                                                   fault-free run passes)
F6   Metal5 straps parallel to the Metal1      Medium    Metal5 straps run vertically across the   Partition grid check in sign-off (passes).
     rails leave every rail of the partition             rails with a via stack to each rail of    Grid check of the top in sign-off (passes)
     an island until the top's grid lands on             their net.
     it.
F7   All 16 banks on both ports draw about     Medium    Banks tested four at a time.              Active banks counted on every edge by the
     150 mW in BIST against about 39 mW in                                                         checking SRAM model in testbench run
     traffic, which neither IR load covers.                                                        bist_traffic, at most four (passes on the
                                                                                                   RTL)
L1   A marker soon after a free-run strobe     Low       Minimum strobe spacing of 800 cycles,     Testbench run input_stop (passes on the
     cuts the line on the links or lets a                later markers dropped, outcome of short   RTL)
     write overrun the read.                             lines specified.
L2   The bank channels would need about 400    Low       Pixel words routed on Metal5 over the     Routing check of the top in sign-off (no
     horizontal tracks at the notch end for              SRAM rows.                                violation). The flow accepts up to 50
     the pixel words.                                                                              tracks of global-route excess where the
                                                                                                   router reports free tracks (run record Top
                                                                                                   at four links)
L3   Partition 3's last shift pulse comes      Low       The tester leaves one frame without       Scan shift simulation with a pulse-free
     only 12.5 ns before the capture pulse.              pulses before the capture.                frame before the capture, passes on the
                                                                                                   partition's placed and routed netlists and
                                                                                                   on the top's final netlist. Hold in
                                                                                                   capture and shift at both corners in the
                                                                                                   partition's sign-off (passes). Hold in
                                                                                                   capture and shift at every corner in the
                                                                                                   top's sign-off (passes after the hold ECO,
                                                                                                   at least +0.050 ns). Flat timing across
                                                                                                   both levels (run only before the hold ECO,
                                                                                                   misses hold by 0.119 ns in capture and
                                                                                                   shift inside partition 0, listed as
                                                                                                   pending)
L4   In capture the pixel and ring roots hang  Low       None in the logic. The paths are timed    Capture-mode timing at every corner in the
     behind muxes from the phase-0 root, so              in capture mode and their hold cells      top's sign-off (passes after the hold ECO,
     their crossings become timed paths with             count against the budget.                 hold at least +0.050 ns). Hold-buffer area
     the muxes' skew.                                                                              script on the top (run after the hold ECO,
                                                                                                   misses at 5.70% against 2%, listed as
                                                                                                   pending). Crossings check of the top
                                                                                                   (passes in every mode)
L5   A pixel reset alone returns the line      Low       Settled with case S3.                     Testbench run reset_pixel (passes on the
     toggle to 0, which the core takes as a                                                        RTL)
     marker mid-line.
L6   A ring write during a configuration       Low       CONFIG and CONTROL are copied at the      Testbench run ring_access, CRC checked on
     packet can mix old and new bytes under a            line start.                               every line (passes on the RTL)
     valid CRC.
L7   The ring has no ready, so an access       Low       Status 2 (no answer) while the core is    Testbench runs reset_core and first_cycle
     while the core is in reset needs a                  in reset.                                 (pass on the RTL)
     defined refusal.
L8   An asynchronous reset edge on an SRAM     Low       SRAM-facing enables clear synchronously   Setup and hold at the SRAM pins in the
     enable can fall in the macro's setup                from a reset synchronized to their own    top's sign-off, since the clear is a timed
     window and cause a stray write.                     clock.                                    path. Both pass after the hold ECO (setup
                                                                                                   +0.172 ns, hold at least +0.059 ns in func
                                                                                                   and bist)
L9   Two figures of the plan were wrong, the   Low       Corrected to 2.35 ns and 0.40 ns.         Fast-corner timing at the SRAM pins in the
     fast-corner minimum access and the                                                            top's sign-off (passes after the hold ECO,
     fast-corner data hold.                                                                        hold at least +0.057 ns in every mode)
S1   Blanking lines write nothing, so the      High      A complete flag crosses with the toggle,  Testbench runs frames and reset_core (pass
     links resend the last two active lines              and only a complete line is sent with     on the RTL)
     as valid pixels through the whole                   line_valid set. Other lines are sent
     vertical blanking, and the first line               blank.
     after a core reset reads a half that was
     never written.
S2   After the pulse-free frame the            High      Only the phase is registered. The root    Scan shift simulation through load, a
     registered root enables still hold the              enables are decoded from phase and        pulse-free frame, capture and unload,
     shift stagger, so only the top and                  scan_en ahead of the gate latches, and    passes on the partition's placed and
     partition 0 capture, and partitions 1 to            scan_en changes only with core_clk        routed netlists and on the top's final
     3 unload misaligned data.                           stopped low after a whole frame.          netlist with every group captured
S3   A reset of the core or of the pixel       Medium    A core reset loads the synchronized       Testbench runs reset_core, reset_pixel and
     domain alone makes the core see a toggle            toggle as the reference before edge       reset_all_random (pass on the RTL)
     change and issue a strobe mid-line, so              detection. The pixel reset is
     the real marker is dropped.                         synchronized into the core and reloads
                                                         the reference while it is low, and the
                                                         toggle path is one flop longer so the
                                                         reset arrives first.
S4   A core reset shorter than a ring cycle    Medium    Four-phase handshake. The core reset is   Testbench runs reset_all_random and
     can hide an acknowledge, so a level                 synchronized into the ring domain and     first_cycle (pass on the RTL)
     handshake repeats a write such as a BIST            ends a pending access with status 2, the
     start, and a toggle handshake can report            core waits for the request to fall once
     a write that was never performed.                   after its reset, and core_rst_n lasts at
                                                         least 4 ring cycles.
R1   The plan takes the traffic load as the    Medium    The traffic load is the mean over the     Power and IR checks of each level's
     line's average (about 39 mW of SRAM                 payload window of a line in steady        sign-off on the workload run's window. The
     power). Every bank is read in 8 of 15               traffic. The workload run prints the      partition passes. The top's static IR drop
     cycles only during the 450-cycle payload            window, and the power and IR checks of    is 0.60% on VDD and 0.58% on VSS (1.0%
     window, where the SRAMs draw about 62 mW            sign-off count only the activity inside   allowed) since its grid was rebuilt,
     (1.6 times the average). The window                 it. The partition draws 14.8 mW in the    against 1.67% and 3.87% before
     lasts about 3.5 us, far longer than the             window against 10.4 mW over the whole
     grid's time constant, so its drop is                run, and its IR drop is 0.053% (0.6%
     static.                                             allowed).
R2   In BIST a bank under test is accessed on  Low       None in the design. The requirements      The shift IR check's BIST load, an
     both ports every cycle, so one group's              bind the IR limit to the traffic and      estimate per group of four banks: the
     part of the arm draws about 38 mW                   staggered shift loads, and the BIST runs  worst group drops 0.704% (VSS) at 1.25
     against about 16 mW there in traffic.               with 1.2 ns of read slack. Kept as a      times its load, against the top's
     Neither IR load of the requirements                 known weakness.                           1.25%
     covers this.
R3   The partition outline is sized at         Low       The plan states that 68% is the           Utilization item of the floorplan check on
     exactly 68% for the synthesized cells,              floorplan figure on the synthesized       the placed partition in CI
     while the placed cells fill 70.8% of the            cells, which the floorplan check holds
     core and the final layout 73.2%.                    within 2 points. The placed and final
                                                         figures are reported beside it.
R4   The plan gives the crossbar's wire as up  Low       Figure corrected in the plan. The three   Setup in the top's sign-off (passes,
     to about 4 mm, but from a bank in column            register hops from the bank output        +0.176 ns)
     1 of the upper channel to link 15 at                register to the register beside the
     partition 3 it is about 7.5 mm                      partition each cover about 2.5 mm in a
     Manhattan.                                          cycle.
C1   Hold cells took 5.18% of the top's        High      Hold is repaired only on extracted        Own hold-buffer check of make signoff
     standard-cell area (limit 2%). 854 of               wires: the tree and global-route stages   (1.75% on the layout of commit 8e10dcd,
     them padded the link ports at the tree              repair setup alone, the routed stage      1.975% in run 12 with the clock branches)
     stage, whose estimate put the top's                 chooses the port budgets' reference
     register leaves 0.33 ns later than                  registers again on the extracted tree,
     extraction does at the fast corner, and             and the ECO on sign-off's parasitics
     the ECO kept 0.12 ns at the SRAM inputs.            closes every scene to 0.05 ns, the SRAM
                                                         inputs included. The layout tool's own
                                                         extractor reads the SRAM write inputs'
                                                         hold about 0.09 ns better than sign-
                                                         off's, which is why the ECO times on
                                                         sign-off's parasitics. The core SRAM
                                                         root moves to the top of its tree.
C2   The plan's band for the SRAM clock lead   Medium    The window of each corner is derived      Lead check of make signoff on the ECO's
     (1.0 +- 0.15 ns) was not derived, and 15            from the SRAM's and the cells' Liberty    database: every pin lies in the window at
     of 64 pins lay outside it at the slow               on the layout (plan, section on the SRAM  all three corners in run 12
     corner.                                             clock lead window), and the lead report
                                                         judges every register of every SRAM
                                                         clock pin against it at the slow,
                                                         typical and fast corners. The A_CLK
                                                         pins of the column farthest from the
                                                         write clock tree's root get branch
                                                         buffers of their own on the routed top.
C3   Flat timing read a top scan path 0.064    Medium    The flat check reads the cells' Liberty   Flat timing check of make signoff, every
     ns worse than sign-off and missed hold              that sign-off and the top's flow read.    mode at both corners
     by 0.029 ns.                                        The kit's newer revision gives input
                                                         pins a capacitance range that spreads
                                                         early and late clock arrivals. The clock
                                                         buffers ahead of each partition were
                                                         checked and move the path by about 1 ps.
C4   The top's shift-load IR drop was 2.22%    Medium    The load was itemized by class. Its       Own shift IR check of make signoff, whose
     against 1.25%, from a 177 mW load that              power model held test_mode and scan_en    planted-tap fault is rejected
     had never been itemized.                            low, so the SRAMs drew 44 mW, the solver
                                                         counted every cell given a figure twice,
                                                         and flops toggled at the tester clock's
                                                         rate. With each fixed, phase 0 draws
                                                         42.9 mW and drops 0.335% on the layout
                                                         of run 10. No design change was needed.
C5   The top's route checks accepted up to 50  Low       Metal2 and Metal4 are booked less in the  Route checks of each top flow run and
     tracks over capacity and set aside 245              global route, which then has no           sign-off's routing check
     router markers at the notch's inner                 overflow, and the check accepts none.
     edge.                                               The markers remain: the router counts a
                                                         port pin on the notch's edge as touching
                                                         the die's notch, which sign-off's
                                                         routing check does not. That allowance
                                                         is kept as narrow as before.
P1   The shift IR check formed phase k's load  Medium    The check judges the frame mean with all  Own check ir-shift-top and ir-shift-
     with every other root stopped, so the               five roots pulsing, partitions 1 to 3     partition, and sign-off's fault
     judged phase-0 load (43.0 mW on run 12)             drawing their own shift power, and fails  ir_partitions_stopped (release 1.0's
     left out partitions 1 to 3, although                when a root that shifts draws none.       formation): in run 15 the top's frame mean
     each root pulses once in every 50 ns                Phases and 12.5 ns windows are unjudged   of 74.1 mW drops 0.401% (VDD) at 1.25
     frame of a load that lasts about 641                estimates.                                times, the partition's 0.081%
     frames.
P2   Neither level held a spare cell, so no    Medium    A flow stage after placement places       Own check spare-cells (share, reach, ties)
     fix after tape-out could be made in the             fixed groups of small gates, two scan     and its fault spare_groups, the spare
     metal layers alone.                                 flops, a buffer and delay cells, tied to  inventory of make handoff: run 15 holds 18
                                                         their inactive levels, within 200 um of   groups (2.78%) in the partition and 209
                                                         every row and logic cell.                 (11.49%) in the top, every logic cell
                                                                                                   within 181 um
P3   Both levels filled their rows with plain  Low       A trial on the partition found no rule    Run record Decap cells in the partition
     fill cells on the untested claim that               broken with decaps placed before or       (DRC, LVS and routing clean), and sign-
     the kit's decap cells break its Metal1              after routing. Both levels now place      off's DRC and LVS of both levels: run 15
     rules.                                              decaps in every free gap of four sites    holds 4,954 decaps (157 pF) in the
                                                         or more ahead of the detailed route.      partition and 210,697 (7.36 nF) in the
                                                                                                   top, and both pass
P4   The router reported 245 markers at the    Low       The layout tool's own notch obstructions  Router check of every top route (0
     pixel pins on the notch's inner edge,               started on the inner edge, where the      markers), floorplan item pins.inside and
     and the top's route check set them aside            pins end. They are replaced on the        its fault pin_notch
     by a rule that matched exactly them.                signal layers by ones 0.5 um off the
                                                         edge, and the route check accepts no
                                                         marker.
P5   The top's hold cells took 1.975% against  Medium    The branches are built in the route       Own check hold-buffers-top, its fault
     the 2% limit, and the write clock                   stage before hold repair, so that repair  hold_spare_pads: 0.671% in run 15 (335
     branches came after hold repair, which              and the ECO see the final tree. The hold  cells), of which 5 pad SRAM inputs
     had padded the late pins for a clock                check lists the cells by class and place
     that the branches then moved.                       and leaves unused spares out.
P6   The project planted the faults of its     Low       Every fault of the own checks is a        Sign-off's faults check: 14 of 14 faults
     own checks in its own harness (make own-            [[fault]] of its level's configuration,   caught in the partition and 18 of 18 in
     checks-faults), leaving sign-off's                  and the harnesses are gone.               the top in run 15, and the top's two
     faults check N/A at both levels.                                                              release faults in the release run
===  ========================================  ========  ========================================  ==========================================

Release 1.2
===========

Release 1.2 adds LOCK_LOST to each lane's STATUS register as a change of the partition's metal layers alone (plan,
section Release 1.2 ECO). The change was reviewed apart from its design, from the requirements, the plan and the
change alone, and the failing cases of M1 to M5 were worked through its first form. E1 comes from the reading of
release 1.1's documents. The figures below are those of the release run of release 1.2 (run
record Release 1.2).

===  ========================================  ========  ========================================  ==========================================
ID   Failing case                              Severity  Fix or reason for none                    Test or run
===  ========================================  ========  ========================================  ==========================================
M1   Nearly every register of the register     High      Each flag takes a leaf that the edit      Equivalence of the ECO netlist with the
     block sits behind a clock gate, so a                traces up to the clock port through no    patched RTL; the port bench's loss with no
     flag clocked there misses a lock loss in            clock gate and that clocks registers      register access near it on the ECO netlist
     any cycle without an access, and the                already: lanes 0 and 1 leaf 73 (5 loads   (fails on release 1.1's); sign-off's
     shift simulation cannot see it. Leaves              before, 7 after), lanes 2 and 3 a spare   clocks and electrical checks; the edit
     also hold up to 8 sinks.                            buf_4 on leaf 88 (7 before, 8 after). A   stops on a gated leaf (seen once)
                                                         trial on the shallower leaves, which
                                                         feed the clock gates, broke the port
                                                         skew bound by 0.027 ns.
M2   The top's layout does not change, and     High      The start is release 1.1's routed top     Frozen check of the top's ECO
     sign-off refuses a start that is byte-              database written out again. The final     configuration: no cell added, removed,
     equal to the final layout it reads.                 DEF is release 1.1's file, and the GDS    resized or moved, no net rerouted
                                                         is merged again with the ECO's partition
                                                         (make top-1.2).
M3   The router moves neighbours and clock     Medium    The changed nets are routed in a scratch  Frozen check's nets_rerouted (101) against
     trunks on a routed database, so a bound             session with every other net held as      the bound of 102; the route check fails
     counted from the touched nets is                    special wiring, and only their wiring is  when the built list differs from the
     exceeded.                                           spliced in. 13 nets whose wires covered   committed one (seen once)
                                                         a newly used spare pin are released and
                                                         listed too: 89 and 13 make the committed
                                                         list of 102.
M4   The hold-buffer and spare checks judged   Medium    One procedure, in a database and a        Faults hold_spare_chain and
     a used spare by different rules, and the            netlist form, decides for both checks:    hold_spare_cross_tie at the top,
     ECO's spare-to-spare chains fell between            used when an output is connected or an    spare_cross_tie, floorplan_spare_chain and
     them.                                               input is off its own group's ties. The    scan_spare_chain on the ECO's partition;
                                                         floorplan and scan checks use it with a   both checks count the 36 used spares of
                                                         flop's scan pins left out.                the ECO
M5   The ring crosses to the core              Medium    The specification gives the cycles of an  Port bench on the patched RTL and the ECO
     asynchronously, so a top bench cannot               access (A + 1) and of a set (S) at the    netlist (fails on release 1.1's); mutant
     place a write in the cycle of a set, and            partition's register port. A partition-   clear_wins caught by make eco-mutants; the
     a clear-wins mutant would survive.                  port bench places clears in S - 1, S and  bench is an extra bench of the partition's
                                                         S + 1 and reads in S and S + 1 on each    configuration
                                                         lane.
E1   The interface specification did not say   Low       It now says that in every register such   The top bench reads the lane registers
     what register bits outside the listed               a bit reads 0 and ignores writes, which   with full masks; the top's own registers
     fields read.                                        the RTL does by reading.                  are checked by reading only
E2   The change alters the architecture,       Medium    A review from the requirements, the plan  This table
     which the requirements put under design             and the change alone gave M1 to M5 among
     review.                                             its findings and V1 to V9 below.
V1   A leaf that already has 7 loads ends at   Medium    The plan gives each leaf's loads before   Sign-off's electrical check of the ECO
     9 when two flags join it, over the                  and after, and the edit stops on any      (fanout, slew, capacitance)
     fanout limit that sign-off applies to               tapped net over 8 loads.
     clocks.
V2   New sinks on rerouted leaves and behind   High      The ECO's layout is timed by sign-off in  Sign-off's slack check of the ECO; flat
     a buffer can miss hold at the fast                  every mode at both corners. No spare      timing at the top
     corner, and a metal-only change cannot              delay cell was needed: the worst hold is
     add hold cells.                                     the lane 3 flag's scan input at +0.084
                                                         ns, the top's partition input at +0.040
                                                         ns.
V3   The used flags join scan chains whose     Medium    Each flag enters a chain of its own       Floorplan check (scan items), scan shift
     balance, length and lockups the plan had            ahead of that chain's nearest flop, with  simulation on the ECO netlist, shift hold
     not reworked.                                       that chain's scan enable. One clock, so   in sign-off
                                                         no lockup. Chains of 499, 498, 498 and
                                                         498.
V4   A STATUS read whose access is in the set  Medium    The specification says so, and the port   Port bench on the patched RTL and the ECO
     cycle must return the old flag, state               bench reads in S and in S + 1.            netlist; mutant read_after_set caught
     DATA and bit 2 low, and the top bench
     cannot aim at that cycle.
V5   Long new wires on small gate inputs can   High      The scratch router checks antennas, and   Antenna check of the ECO's route (0),
     break the antenna rule, and no diode may            the spliced layout is checked whole.      sign-off's antenna, DRC and LVS of the
     be added.                                                                                     ECO's partition and of the top
V6   Long new nets are driven by size-1        Medium    Resizing is not allowed. The limits are   Sign-off's electrical check of the ECO at
     spares, which can break the slew and                checked on the routed ECO.                both corners
     capacitance limits.
V7   The edit taps nets by names that          High      The edit starts only from release 1.1's   The hash check (fails on another hash),
     synthesis and the tree builder gave,                routed partition, whose DEF hash (run     equivalence of the ECO netlist
     which a rebuild could renumber.                     15's) it checks first, and equivalence
                                                         proves every tap.
V8   If read data bit 3 held its value         Medium    Read data sits behind a clock gate, so    Equivalence of the ECO netlist with the
     through a feedback mux, the flag terms              its D pin is the read select, and the     patched RTL
     would change it between accesses.                   flag terms join the select ahead of the
                                                         enable as in the RTL.
V9   The flags are spare cells in the netlist  Medium    The checker pairs registers by function,  Own equivalence run and sign-off's equiv
     but lock_lost in the RTL, and                       so no map is needed.                      pass; release 1.1's netlist against the
     equivalence may not pair them without a                                                       patched RTL fails
     map.
===  ========================================  ========  ========================================  ==========================================


Release 1.3
===========

Release 1.3 rebuilds both levels with LOCK_LOST in the RTL, transition limits on data and clock paths, and a clock
gate that keeps the bank output registers out of scan capture (plan, section Changes after RTL freeze). The plan of
the revision was reviewed by reading, from the requirements, the plan and release 1.2, and its four findings R1 to R4
went into the plan before the work began. These R1 to R4 are the revision's and not the four-link review's. The
project's own review of the revision, T1 to T12, worked the changes through the trial layouts and sign-off runs of
the revision: each row's failing case is what a trial showed or what a reading found, and its fix is in the release.

===  ========================================  ========  ========================================  ==========================================
ID   Failing case                              Severity  Fix or reason for none                    Test or run
===  ========================================  ========  ========================================  ==========================================
R1   Holding the bank registers' scan enable   High      A clock-gate wrapper in line_bank on the  Equivalence of both levels with test_mode
     high in capture exists only in the                  output register: enable !test_mode, test  free; the shift run and the four-state
     netlist, so with test_mode 1 and scan_en            enable scan_en. The gate is in the RTL.   capture run on the final netlists; the
     0 the RTL's register takes B_DOUT and                                                         SRAM clock lead at three corners;
     the netlist's its chain neighbour: 512                                                        fault scan_capture_output_gate
     unequal next states, and the scan run's
     capture rule fails.
R2   An extra bench does not count at a        Medium    The seven mutants stay as a project       make lock-lost-mutants, 7 of 7 caught, in
     release, the partition's main bench ran             check on the RTL, and the partition's     CI and make signoff; the partition's
     the workload alone, and the change's                main bench also runs the lock-loss case.  release mutants and coverage
     mutants left with the ECO's patches, so
     a clear-wins mutant of the folded RTL
     would pass a release.
R3   The route stage's write clock branches    Medium    The pixel tree moves later behind         Own clock-slew check at the slow corner on
     drive 1.9 to 2.5 mm of wire from one                buffers, so that no A_CLK pin needs a     the final top and flat; the SRAM clock
     buffer (0.7 to 1.3 ns of slew), and the             branch; a branch that is still built is   lead at three corners
     step fires because the fast-corner lead             buffered every 500 um.
     sat 0.020 ns from its bound.
R4   The root gates' enables are constant in   Medium    Slew and capacitance are repaired in a    Sign-off's electrical check in every mode
     the flow's own mode, and their one fixed            session for each of capture and shift,    at every corner
     buffer was sized for the Liberty's 2.5              after the tree and after routing; the
     ns; partition 3's came near 0.8 ns.                 fixed buffers are gone.
T1   test_mode is held by case analysis in     High      A repair session with test_mode left      Sign-off's electrical check: 13 pins over
     every mode, so no repair saw its tree,              free, after the tree and after routing.   0.8 ns before the fix, none after
     while sign-off read 1.475 ns on a
     1.8 mm branch of it at the slow corner.
T2   Repeating the write clock gate's 2 mm     High      The rest of the pixel tree moves later:   The SRAM clock lead at three corners on
     wire from the pixel clock mux made the              buffers in front of its root until the    the final layout
     A_CLK pins later; the far columns' pins             estimated lead reaches 1.55 ns at the
     led their registers by 0.45 ns at the               slow corner.
     slow corner, under the window's 0.83 ns.
T3   The flow's extraction read the longest    Medium    The repairs on the routed layout keep a   Sign-off's electrical check
     data wires faster than sign-off's (an               10% slew margin, and the hold ECO
     inv_16 driving 0.9 mm read 0.804 ns at              repairs slew once more on sign-off's
     sign-off).                                          parasitics.
T4   Clock cells sized on the tree's           Medium    The hold ECO sizes up clock cells whose   Own clock-slew check at every corner and
     estimated wires still passed 0.3 ns once            nets pass 0.28 ns on sign-off's           mode, alone and flat
     extracted (a buf_8 feeding two leaves 1             parasitics, and gives a net whose driver
     mm to each side read 0.32 ns), and the              has no larger size a repeater halfway to
     pixel clock mux has no larger size.                 its far loads; each root wire's first
                                                         repeater stands beside its driver.
T5   The repair buffers of the data limit      Medium    The global route gives Metal3 0.05 and    The top's global route check: no overflow
     took the last tracks at bank 14's                   Metal2 0.15 more of their tracks.
     corners beside vertical channel 1 (one
     to four gcell edges a track over, on
     Metal3 and then Metal2).
T6   The clock-slew check reads the clock      Low       Gate enables and mux selects are data     Sign-off's electrical check
     path only, not the enables of gates or              pins, held to 0.8 ns.
     the selects of muxes.
T7   The partition's timing models carry       Low       The integration notes give 0.3 ns for     Own clock-slew check, flat at the top
     the data limit on every input, its                  the clock pin and 0.8 ns for the others.
     clock pin included.
T8   The layout scripts called a repair        Low       The call stands in tools/ as a hook with  The layout runs; no file outside tools/
     command of the layout tool's own, which             settings by name.                         names the command
     ties them to that tool.
T9   The core SRAM root's repeated 1.9 mm      High      The top's core tree moves later behind    The SRAM clock lead at three corners
     wire put 25 of 64 core SRAM pins under              buf_16 cells until the estimated lead
     the lead window once extracted (by up               reaches 1.45 ns; each partition's clock
     to 0.160 ns at the slow corner).                    pin takes the same chain.
T10  LOCK_LOST's cells took the partition      High      The core has the row count nearest the    Sign-off's goals check (die area) and the
     to 49 rows, 294,452 um2 of die against              target: 48 rows, the synthesized cells    floorplan check's partition.utilization
     the specification's 288,900.                        at 68.1%.
T11  With new stitching a top chain starts on  Medium    The scan ports keep a bound of 20 ns,     Sign-off's constrained check in every
     a pixel and a ring register, and the                the tester's frame, in the functional     mode; the scan shift run
     scan ports' false paths left that                   and BIST modes, with hold cut; 7.843 ns
     crossing without a bound.                           failed the 5 mm path to partition 3's
                                                         scan pins, which carries no data there.
T12  Sign-off's parasitics read a line read    Medium    The hold ECO sizes up every driver over   Sign-off's slack check
     path 0.6 ns slower than the flow's                  0.2 ns of slew on a path under its
     (-0.48 ns), through inv_1 and inv_2                 setup margin (35 drivers).
     drivers at 0.3 to 0.46 ns of slew, under
     the ECO's 0.6 ns sizing threshold.
===  ========================================  ========  ========================================  ==========================================

The updated closing guide of the sign-off command warns that a partition's timing view written with several corners
loaded takes the slow corner's clock-to-output in its fast view. Both the flow's own views and the hand-off views were
read for this and are written one corner to a session, so nothing changed.

Release 1.4
===========

Release 1.4 rebuilds both levels from release 1.3's sources with less standard-cell area and power (plan, section
Release 1.4: power and area recovery). The plan of the release was reviewed by reading, from the requirements and the
plan, and its five findings A1 to A5 went into the plan and the job before the work began. The project's own review,
P1 to P10, worked the account of release 1.3 and the attempts of the release (run record Release 1.4): each row's
failing case is what the account, a trial or a reading showed, and its fix is in the release or its reason for none is
given.

===  ========================================  ========  ========================================  ==========================================
ID   Failing case                              Severity  Fix or reason for none                    Test or run
===  ========================================  ========  ========================================  ==========================================
A1   A placement gate cannot judge final       High      Placement and the global route are        The run record's table of attempts, each
     targets (no tree, no hold cells yet),               screens with stated allowances; every     passing attempt routed to the end and
     and a failed attempt leaves no routed               attempt that passed them was routed and   signed off in part; the release run's hold
     database.                                           signed off in part; the best routed       in every mode at both corners and flat
                                                         database was kept (run record).
A2   The area goal was not derived.            High      The plan derives the goals from the       The account in the run record; sign-off's
                                                         account of release 1.3's classes.         goals check at both levels
A3   The spare share was named on another      High      The target stands on the check's own      The own spare check, 2% to 5% with the 200
     base than the check's, and 202 groups of            base; the top's groups hold one flop and  um reach; it fails release 1.3's top at
     two flops fill the 5% cap.                          a smaller gate set (plan).                9.88%
A4   An RTL change under the locked bench      Medium    No RTL change in release 1.4.             Sign-off's lock check; equivalence of both
     could not be tested.                                                                          levels
A5   The SRAM clock lead had no stated         Low       Release 1.3's lead structure is the       The lead check at three corners on the
     fallback.                                           fallback; the falling-edge launch stays   final top
                                                         out.
P1   The timing-driven placement kept 12,986   High      The placement places with them and        The account; the global route check; the
     buffers and inverters of its trial                  place_unbuffer.tcl takes them out before  release run's area
     repairs at 30% overflow; none lay on a              the slew repair, joining inverter trees
     path under 0.5 ns of slack at sign-off.             back to their drivers.
P2   The flow's own constraints timed scan_en  High      scan_en keeps the scan ports' 20 ns       The placement's failing ends (981 before,
     into every scan enable at 7.843 ns from             bound in the flow's mode; the sign-off    none after); sign-off's sdc and
     a 3 ns input delay: 960 of 981 failing              modes are unchanged.                      constrained checks
     ends at placement, which no sign-off
     mode times.
P3   Every repair before routing took a 30%    Medium    10%, the routed repairs' margin.          Runs 30 and 31 (slew buffers at placement)
     slew margin set for the Liberty's 2.5
     ns, so it repaired every net over 0.56
     ns.
P4   The layout tool's setup repair before     High      A hook in tools/ repairs nothing without  The layout logs (no failing end, nothing
     routing re-buffers every cell, the                  a failing end, and otherwise the failing  repaired); sign-off's slack check
     meeting ends included (8,117 in, 4,618              paths a few cells at a time.
     out on a placement with no failing end).
P5   Placed without the placer's buffers, the  Medium    The placer keeps its buffers while it     The global route check, no edge over the
     slew repair's buffers landed beside                 places (P1).                              adjusted capacity
     their drivers, and the global route
     overflowed by up to 93 gcell edges where
     bank channel B meets vertical channel 1.
P6   The resizer's buffer removal leaves       Medium    place_unbuffer.tcl joins each tree whose  Equivalence of the top against the RTL
     inverter pairs (8,224 of 12,935).                   loads sit behind an even number of
                                                         inverters; 189 trees (about 3,100 cells)
                                                         with an odd count stay.
P7   The hold ECO routes every touched net     Medium    Before its route the ECO gives each       Runs 47 to 53; sign-off's electrical check
     again, and long wires in bank channel B             touched data net over 400 um whose slew   in run 54 (the second pass mended four
     came back up to 0.19 ns slower than                 passes 0.6 ns the next driver size, or a  nets)
     sign-off read them before; the flow's               buffer halfway with one load and over
     own extraction read them under the                  700 um; a second ECO pass on sign-off's
     limit, and an ECO that repaired slew to             parasitics of the ECO's layout mends
     20% touched 3,169 nets and left 1.668               what is left; the repair on the global
     ns.                                                 route keeps a 20% slew margin.
P8   A buffer's share of power is mostly the   High      None in the layout: release 1.4 left the  Sign-off's goals check; release 1.5
     switching of the wire it drives (2.22 mW            power goal pending with its best figure   meets the goal in run 81 (147.48 mW)
     internal against 16.97 mW switching on              (run record); release 1.5 meets it with
     release 1.3's top), so taking buffers               clock gates on the top's registers (F15)
     out cannot give the 5.2 mW asked.
P9   The flow's own power-recovery step stops  Low       Not used; the layout tool's recovery      Runs 35, 37 and 44
     on the timer's several corners, and the             took its changes back (no area saved).
     layout tool's recovery took its changes
     back.
P10  The hold ECO and the routed repairs       Low       The options stand in tools/               No file outside tools/ names an option of
     named options of the layout tool's own,             (hold_repair, routed_repair's             the layout tool's own
     and the router settings its antenna                 hold_missed_only, ROUTER_ANTENNA_ARGS).
     option, outside tools/.
===  ========================================  ========  ========================================  ==========================================

Release 1.5
===========

Release 1.5 mends five reset and crossing faults of the top found at its ports against the interface specification,
and lays the top out and signs it off again. The partition's RTL is unchanged. Each row below gives a fault, its fix
at the cause and the test that fails before the fix and passes after it (run record Release 1.5). F6 and F10 to F12
are the layout's answers to the new netlist, F7 and F8 are weaknesses found on the way and left open, and F9 is
mended in the bench. F13 and F14 concern the bench's answer to sign-off's surviving mutants, and F15 the clock gating
that the top's power goal lacked.

===  ========================================  ========  ========================================  ==========================================
ID   Failing case                              Severity  Fix or reason for none                    Test or run
===  ========================================  ========  ========================================  ==========================================
F1   A core reset that fell after the ring     High      The read data has no reset and is loaded  reset_core run, core_reset_read_sweep:
     node's acknowledge synchronizer took the            only with the acknowledge's rise. An      reads of FREERUN_LINES and EQ_CYCLES with
     acknowledge cleared the read data, and              assertion in ring_node checks that it     the reset 8 to 11.75 ring cycles after
     the read answered status 0 with 0.                  holds while the acknowledge is seen.      byte 0
F2   A pixel reset held across the BIST's      High      The pixel side's request synchronizer,    bist_traffic run, bist_pixel_reset: the
     start held the acknowledge at 0, and the            its copy of the request and the           start write 100 core cycles into a pixel
     BIST waited for the reset to end.                   acknowledge run through a pixel reset;    reset held up to 70,000 cycles
                                                         the reset still shuts the SRAM clock
                                                         gate and stops the writes.
F3   A marker two pixel cycles after a         High      Each marker writes its flags into one of  frames run, short_line: blanking lines of
     line's end marker rewrote the line's                two slots chosen by the toggle's new      2, 3, 4, 5 and 2 pixel cycles after a
     flags while the core sampled them, and              value, which the core reads with the      complete line
     the complete line went out blank.                   synchronized toggle; the slots have no
                                                         reset.
F4   The write path opened four pixel edges    High      With the request known in every cycle,    reset_pixel run, pixel_reset_first_line:
     after the pixel input took markers and              the gate and the writes open at the 3rd   markers on the 3rd to 7th edge after a
     valid cycles, so pixels of the 3rd to               edge, and the write-port clear ends in    minimum pixel reset
     6th edge after a pixel reset were lost              time for the pixel sampled there.
     from a line sent valid.
F5   A ring reset cleared the access buses     High      The access buses have no reset and are    reset_ring run, ring_reset_request_sweep,
     while the core could copy them, which               loaded only with the request's rise. An   with the assertion in control_registers
     could tear a write into one never sent.             assertion in control_registers checks     (the ports alone cannot see the tear in a
                                                         that they hold while the request is       zero-delay run)
                                                         seen.
F6   The new netlist's placement spread the    Medium    The registers are fenced in the left      The top's global route check: no gcell
     BIST's signature registers along bank               half of the middle channel's rows under   edge over the adjusted capacity
     channel B; 192 gcell edges of the middle            the arm, and their readers take the
     channel went over the adjusted capacity.            right half (plan, section Lower band).
F7   With a complete line right after a line   Medium    None in this release: the specification   The frames run keeps the line after the
     of 2 to 5 pixel cycles, the writes of               allows the payload to carry pixels of     short one blank; the overtaking case is
     the next line reach SRAM addresses in               the line after, but an SRAM read of an    not run
     the cycle in which they are read, which             address written in the same cycle is
     the bench's SRAM model reports.                     undefined.
F8   The bench's twelve runs take 32 s on an   Low       None: the new BIST case alone takes       Sign-off's bench check notes the time
     idle machine and over 40 s on a loaded              about 2 s and cannot be shorter.
     one.
F9   reset_all_random's transfer sweep took    Low       The sweep places the frame and the reset  reset_all_random run, reset_transfer_sweep
     byte 0's time from the ring edge after              from one ring edge and takes byte 0's     (run 78); a ring node with a one-flop
     the frame was sent, one edge late, and              time from the ring master, so resets      reset synchronizer fails it
     never put a reset before byte 0.                    before byte 0 are tried too.
F10  Eight fenced signature registers on one   Medium    The hold ECO also sizes a clock cell      Sign-off's clocks check, every mode (run
     sg13g2_buf_1 leaf read 152.7 ps at the              whose net passes 0.14 ns at the           73 and the release run)
     typical corner, over sign-off's 150 ps              functional mode's typical scene.
     at the registers.
F11  No scan chain ends on a pixel or ring     Low       The waiver is gone; a layout whose chain  Sign-off's crossings check, 13 of 13
     register any more, and sign-off's                   ends on such a register needs it back.
     crossings check failed on the static
     waiver for scan_out, which matched
     nothing.
F12  The hold ECO's route took an SRAM root    Medium    The second ECO pass repairs clock slews   The own clock-slew check, alone and flat
     branch from under 0.28 ns to 0.315 ns               as the hold ECO does, with one shared     (run 75)
     at the slow corner, over the 0.3 ns                 procedure.
     clock-path limit (release run 74).
F13  Four mutants of sign-off's draw at the    Low       The first_cycle run sends a valid line    first_cycle run, capture_line: 29 of 30
     top survived the bench: the pixel root's            in capture with pixel_clk held low and    caught (run 77); the two left are the
     clock mux held on pixel_clk, bank 11's              checks every link's t0, header, idles     arbiter condition and issue_q
     output gate held open, a packet arbiter             and zero pixels, which catches the first
     condition stuck at 1 and line_read's                two. The other two change no port: the
     issue_q without reset.                              arbiter's extra shift comes after the
                                                         last payload cycle has left and a strobe
                                                         clears the gearbox before it is read
                                                         again; the stale issue_q after a core
                                                         reset sends one word that every lane
                                                         drops, since no line is being sent then.
F14  The capture test rests on the plan, not   Low       None: the interface specification gives   No further test
     the interface specification: zero                   test mode only its SRAM enables. The
     pixels come from the bank output                    test catches the held-open gate only
     registers keeping their reset value in              while the SRAM model keeps a nonzero
     capture, and the line runs past 636                 word from before test mode.
     pixel cycles (in capture a pixel cycle
     is a core cycle) to clear the 800-cycle
     marker spacing.
F15  Synthesis put no clock gate on the       Medium    Every register of the top is cleared      Sign-off's power check, run 81:
     top's own registers (the partition has              through a reset synchronizer whose        147.48 mW against the 150.0 mW goal
     215), so only the RTL's gates stopped               test-mode bypass brings the reset port    (run 76: 153.77 mW); the top's
     clocks at the top, and its power rose               and test_mode to the clear, and           equivalence check proves the gated
     to 153.77 mW (release 1.4: 152.76). The             synthesis took those clears as untimed    netlist equal to the RTL
     BIST controller's 575 and the control               and kept every enable's multiplexer.
     registers' 437 registers never switch               The top is synthesized in its
     in the workload yet drew 5.5 mW at                  constraints' mode synthesis, which times
     their clock pins.                                   each reset port to its own clock and
                                                         test_mode to the core clock: 257 gates
                                                         on 1,439 bits. The layout and sign-off
                                                         modes are unchanged, and so is the RTL.
===  ========================================  ========  ========================================  ==========================================
