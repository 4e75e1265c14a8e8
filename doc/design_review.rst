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
still hold at four links. The padding of F3 is still about three times the top's hold-buffer budget (about 25,600
against 8,900 um2), and the traffic load of F7 is unchanged, because every line still reads 3,840 words from the
banks, now over 450 cycles on sixteen links. The change to four links has not had a review of its own.

The findings are listed below with the test or run that covers each. A test marked planned does not exist yet. Of the
tests named, only the BIST fault-injection simulation has been run, and it runs on a bit-level model of the march,
not on the RTL.

===  ========================================  ========  ========================================  ====================================
ID   Failing case                              Severity  Fix or reason for none                    Test or run
===  ========================================  ========  ========================================  ====================================
F1   Raising A_BIST_EN while the pixel port    High      An entry handshake with the pixel domain  Testbench runs bist_traffic and
     writes switches the macro's clock and               holds A_MEN low and gates A_CLK before    bist_core_reset with the checking
     pins mid-access and can write a mix of              the BIST enables change, with every       SRAM model (planned)
     pixel and BIST data. Static timing sees             enable low for one cycle of each clock
     no arc on the enable.                               around the change. Exit runs in reverse,
                                                         and the links send blank lines around
                                                         the BIST.
F2   In shift the phase counter loads scan     High      Phase counter outside the chains,         Scan shift simulation on the final
     data, so the roots pulse in the wrong               cleared while test_mode is low. In test   netlist with the root pulse pattern
     phases, and a 0 shifted into a reset                mode every reset comes from its port      checked (planned)
     synchronizer clears the design                      through a mux.
     mid-shift.
F3   SRAM input hold (up to 1.03 ns slow)      High      SRAM clock pins lead their registers by   Hold-buffer area script on each
     exceeds a scan flop's clock-to-output,              about 1.0 ns slow and 0.5 ns fast,        level's final layout, SRAM clock
     and padding 1,568 pins takes about three            falling-edge launch as the fallback,      lead read from the sign-off timing
     times the top's hold-buffer budget.                 budget taken on standard-cell area.       run at both corners (planned)
F4   The frame flag and parity of line N go    Medium    Metadata latched at one strobe and sent   Testbench runs frames and input_stop
     out with line N - 1, so each frame                  with the next, markers on every line,     (planned)
     starts one line early. Markers only on              free run only after 1,100 cycles without
     active lines and a short free-run                   a marker.
     timeout would double strobes.
F5   With solid backgrounds neighbouring       Medium    Two of the four backgrounds are           BIST fault-injection simulation on a
     words always hold equal bits, so half of            checkerboards that invert on alternate    bit-level model of the march (4,784
     the coupling faults between adjacent                words.                                    of 4,784 neighbour coupling faults
     words are never sensitized.                                                                   found, 50% with the solid
                                                                                                   backgrounds alone, fault-free run
                                                                                                   passes)
F6   Metal5 straps parallel to the Metal1      Medium    Metal5 straps run vertically across the   Partition grid check in sign-off
     rails leave every rail of the partition             rails with a via stack to each rail of    (planned)
     an island until the top's grid lands on             their net.
     it.
F7   All 16 banks on both ports draw about     Medium    Banks tested four at a time.              SRAM access count per cycle in
     150 mW in BIST against about 39 mW in                                                         testbench run bist_traffic (planned)
     traffic, which neither IR load covers.
L1   A marker soon after a free-run strobe     Low       Minimum strobe spacing of 800 cycles,     Testbench run input_stop (planned)
     cuts the line on the links or lets a                later markers dropped, outcome of short
     write overrun the read.                             lines specified.
L2   The bank channels would need about 400    Low       Pixel words routed on Metal5 over the     Global and detailed routing of the
     horizontal tracks at the notch end for              SRAM rows.                                top in the CI flow (planned)
     the pixel words.
L3   Partition 3's last shift pulse comes      Low       The tester leaves one frame without       Scan shift simulation on the final
     only 12.5 ns before the capture pulse.              pulses before the capture.                netlist, hold in capture and shift
                                                                                                   at both corners in sign-off
                                                                                                   (planned)
L4   In capture the pixel and ring roots hang  Low       None in the logic. The paths are timed    Capture-mode timing at both corners
     behind muxes from the phase-0 root, so              in capture mode and their hold cells      in sign-off, hold-buffer area script
     their crossings become timed paths with             count against the budget.                 (planned)
     the muxes' skew.
L5   A pixel reset alone returns the line      Low       Settled with case S3.                     Testbench run reset_pixel (planned)
     toggle to 0, which the core takes as a
     marker mid-line.
L6   A ring write during a configuration       Low       CONFIG and CONTROL are copied at the      Testbench run ring_access, CRC
     packet can mix old and new bytes under a            line start.                               checked on every line (planned)
     valid CRC.
L7   The ring has no ready, so an access       Low       Status 2 (no answer) while the core is    Testbench runs reset_core and
     while the core is in reset needs a                  in reset.                                 first_cycle (planned)
     defined refusal.
L8   An asynchronous reset edge on an SRAM     Low       SRAM-facing enables clear synchronously   Setup and hold at the SRAM pins in
     enable can fall in the macro's setup                from a reset synchronized to their own    sign-off, since the clear is a timed
     window and cause a stray write.                     clock.                                    path (planned)
L9   Two figures of the plan were wrong, the   Low       Corrected to 2.35 ns and 0.40 ns.         Fast-corner timing in sign-off
     fast-corner minimum access and the                                                            (planned)
     fast-corner data hold.
S1   Blanking lines write nothing, so the      High      A complete flag crosses with the toggle,  Testbench runs frames and reset_core
     links resend the last two active lines              and only a complete line is sent with     (planned)
     as valid pixels through the whole                   line_valid set. Other lines are sent
     vertical blanking, and the first line               blank.
     after a core reset reads a half that was
     never written.
S2   After the pulse-free frame the            High      Only the phase is registered. The root    Scan shift simulation on the final
     registered root enables still hold the              enables are decoded from phase and        netlist through load, capture and
     shift stagger, so only the top and                  scan_en ahead of the gate latches, and    unload (planned)
     partition 0 capture, and partitions 1 to            scan_en changes only with core_clk
     3 unload misaligned data.                           stopped low after a whole frame.
S3   A reset of the core or of the pixel       Medium    A core reset loads the synchronized       Testbench runs reset_core,
     domain alone makes the core see a toggle            toggle as the reference before edge       reset_pixel and reset_all_random
     change and issue a strobe mid-line, so              detection. The pixel reset is             (planned)
     the real marker is dropped.                         synchronized into the core and reloads
                                                         the reference while it is low, and the
                                                         toggle path is one flop longer so the
                                                         reset arrives first.
S4   A core reset shorter than a ring cycle    Medium    Four-phase handshake. The core reset is   Testbench runs reset_all_random and
     can hide an acknowledge, so a level                 synchronized into the ring domain and     first_cycle (planned)
     handshake repeats a write such as a BIST            ends a pending access with status 2, the
     start, and a toggle handshake can report            core waits for the request to fall once
     a write that was never performed.                   after its reset, and core_rst_n lasts at
                                                         least 4 ring cycles.
===  ========================================  ========  ========================================  ====================================
