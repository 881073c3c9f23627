..
   ===========================================================================
   design_review.rst
   Review findings on the plan and their fixes
   ===========================================================================

=========================
Bulwark-FE Design Review
=========================

1 Review of the plan
====================

The plan was reviewed against the requirements before design work began.
The review worked concrete cases through the plan and recomputed its
budgets, and every fault below was shown with a failing case. The plan was
then fixed as each row says. The last column names the testbench run, RTL
assertion, project check or run record that covers the fault. The runs,
assertions and checks are listed in the Bulwark-FE Specification, section
10. Every testbench run named here passes on the RTL at ``FIFO_DEPTH`` 11,
and every run checks the RTL assertions.

The findings of the first review are listed in the following table.

===  ======================================  ========  ======================================  ==============================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ==============================
R1   Two links without partner credits get   serious   A crossbar credit stands for a          buffer_full, single_column,
     alternate cells until the buffer is               reserved free cell and a pending-queue  assertion that the allocator
     full while neither link queue is, and             entry. The part of the fix that         always finds a legal cell
     cell 257 finds no free cell.                      cancelled a reader's window is
                                                       replaced by S5.
R2   Beats written from E2 to E7 share bank  serious   Every bank writes beat k at E(4+k),     all_read, assertion that no
     0 with one partition and bank 3 with              and the pointer is chosen at E3         macro is read and written in
     another, so one macro is read and                 against the window that starts at E4.   one cycle
     written in one cycle.
R3   An idle slice writes a new cell into    serious   Each enable is the domain's reset,      idle_wake, reset simulation,
     closed bank gates, and a closed lookup            held until post-reset work is done,     assertion that no transfer
     gate strands queued descriptors, a                ORed with every event that can change   arrives in a closed region
     group-table write and the reset of its            the region in the next cycle.
     own flops.                                        Unannounced transfers land in ungated
                                                       edge registers.
R4   ``core_rst_n`` alone resets the FIFO    serious   Each FIFO and its link are reset as     reset_core, reset_pg
     write pointer from 13 to 0 while the              one unit, a cut copy is discarded by
     link side reads, three Gray bits                  the partner, and the link credit count
     change at once and stale entries go               is cleared only by the port group's
     out as cells.                                     reset.
R5   After ``core_rst_n`` alone the          serious   ``xbar_ready`` and ``reach_ready`` are  reset_core
     crossbar keeps 3 stale credits and                low while the logic behind them is in
     receives 8 new ones, overflowing the              reset. The crossbar holds no credits
     pending queue, and updates sent during            then, and the receivers resend every
     the reset are lost.                               row when it rises.
R6   Destinations reachable only through     serious   Each destination went to the next       two_links
     links 0 and 1, with a start link                  reachable link after the one that
     rotating over eight, put 7 of 8 copies            served it last. This is replaced by
     on link 0 and left link 1 at about 14             S4.
     Gb/s.
R7   The FIFO loop left out the window       serious   The window goes to the link with fewer  workload at depth 11, and the
     wait, the request to the hub and the              beats. The loop is budgeted at 17.1     workload at depth 10 in the
     window lost to the other link, which              ns, for a depth of 11 or 12, and the    run record Crossing FIFO Depth
     gives a loop of 19 to 24 ns and a                 partition is planned at 24,000 cells.   Runs
     depth beyond 12.
R8   With the die drawn as the full          serious   The pin sits inside the box at the      floorplan check (core_clk pin
     rectangle, the core_clk pin is 210 um             notch's inner corner, and the top's     position, notch blockage), in
     from the nearest edge and the abstract            abstract leaves the notch free.         make checks (run T); abstract
     hides the notch, so the PLL cannot be                                                     check (L shape, free notch)
     placed or connected.
R9   The top's structures hold about 6,300   minor     Estimates corrected in the Bulwark-FE   synthesis counts of placement
     flops, and the rotator and bank                   Specification, section 9.3.             run F and partition run D, in
     multiplexers take about 5,000 cells,                                                      the Bulwark-FE Specification,
     so the top is above 18,000 cells.                                                         section 9.3
R10  The core bus of ``u_port_group1``,      minor     The bus rises to M6 and M7 over         global route and congestion
     about 400 wires, must leave through               ``u_port_group0``.                      report of placement runs A to
     the 12 um channel under                                                                   F in the run record bulwark_fe
     ``u_port_group0``, which has about 440                                                    Placement Runs
     tracks on M4 and M6.
===  ======================================  ========  ======================================  ==============================

2 Second review
===============

The plan as fixed was reviewed again, and six further faults were shown.
They are listed in the following table, and the Bulwark-FE Specification and
Bulwark-FE Interface carry their fixes.

===  ======================================  ========  ======================================  ==============================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ==============================
S1   After a core reset alone, the partner   serious   The partner returns initial credits     reset_core, with a partner
     returns its initial credits again at              only at the first rise of               whose buffer is full
     the rise of ``linkN_ready`` while the             ``linkN_ready`` after its port group's
     link's count still holds them, and the            reset, and after a core reset alone
     link overruns the partner's buffer.               only the credits still owed.
S2   A port-group reset of an idle           serious   The partition's gate enable includes    reset_pg, on an idle partition
     partition, whose core clock is gated,             the path reset on the core side, which  with its gate closed
     leaves the FIFO write pointer                     each side holds until it has seen the
     uncleared, and the pointers restart               other side in path reset.
     out of step.
S3   The other domain's reset, asserted      serious   Assertion is synchronized as well       reset_pg
     asynchronously into running logic,                where running logic uses the other
     reaches discard selection and credit              domain's reset, and the consumers take
     accounting in different cycles, so a              one registered signal. A credit is
     credit is spent on a copy that never              spent only when word 0 is output.
     starts.
S4   Per-destination pointers send           serious   Each destination goes to the least      two_links, also after mixed
     destinations with the same reachable              occupied reachable link, with a         traffic
     links to different links and split a              rotating start link as tie-break, so
     cell into up to eight copies.                     such destinations share a copy.
S5   Writes can cancel one partition's read  serious   A crossbar credit is returned only      single_column, buffer_full,
     windows without limit while free cells            when the free cells outside every       assertion that the allocator
     lie only in its column, which starves             single column cover all outstanding     always finds a legal cell
     its links.                                        reservations. No window is ever
                                                       cancelled.
S6   A 64-bit group entry written as two     serious   A low-word write is only staged, and    registers
     32-bit words under traffic can be                 the high-word write commits all 64
     looked up between them, half old and              bits in one SRAM write.
     half new.
===  ======================================  ========  ======================================  ==============================

3 Review of the register clock gates
====================================

The plan for release 1.2, register clock gates below the regional gates
(Bulwark-FE Specification, section 7.4), was reviewed against the design as
released, between synthesis, the clock tree, scan, timing and the checks.
The findings are listed in the following table.

===  ======================================  ========  ======================================  ==============================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ==============================
C1   The partition's beat register stays on  serious   Balancing is a step of the clock-tree   run R: the region lines (branch
     the regional tree and writes all 22               stage at both levels: each inferred     means within 4.0 ps in the
     FIFO words, which behind their gates              gate has a feed buffer, the region's    partition and 3.9 ps at the
     see the clock 40 to 60 ps later, so               other sinks sit behind a buffer of      top), the partition's clock
     the write data fails hold, and the                their own, and each branch is padded    report through the gates, flat
     tree scripts neither balance listed               to the latest. The latency and          hold at FF (+2.9 ps); the hold
     nets nor trace through a gate.                    register-pin walks pass through ICGs.   buffers (6,624) miss their cap
C2   Every gated net needs a tree, but the   serious   Every inferred gate's output net is     run R: the sign-off's clocks
     tree stages list their nets, and a                given to the tree builder, and a        and electrical items at both
     clock of ten registers or fewer may be            gated net of ten flops or fewer gets    levels, and the stage's count
     left with no buffer, which the                    a buffer after the tree.                of small gated nets given a
     sign-off's clocks check fails.                                                            buffer (none was needed)
C3   The top's equivalence job cannot read   minor     Both equivalence jobs take library      the equivalence job of both
     the synthesis hints, so nothing lets a            clock gates as enables in their         levels on run R's placed
     gate stand for the multiplexer of the             settings, and the partition's job also  netlists, exit 0
     RTL.                                              reads the hints.
===  ======================================  ========  ======================================  ==============================
