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
assertion or flow check that covers the fault, as listed in the Bulwark-FE
Specification, section 10.

The findings of the first review are listed in the following table.

===  ======================================  ========  ======================================  =====================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  =====================
R1   Two links without partner credits get   serious   A crossbar credit stands for a          buffer_full,
     alternate cells until the buffer is               reserved free cell and a pending-       single_column
     full while neither link queue is, and             queue entry. The part of the fix that
     cell 257 finds no free cell.                      cancelled a reader's window is
                                                       replaced by S5.
R2   Beats written from E2 to E7 share bank  serious   Every bank writes beat k at E(4+k),     all_read, assertion
     0 with one partition and bank 3 with              and the pointer is chosen at E3         no macro read and
     another, so one macro is read and                 against the window that starts at E4.   written in one cycle
     written in one cycle.
R3   An idle slice writes a new cell into    serious   Each enable is the domain's reset,      idle_wake, reset
     closed bank gates, and a closed lookup            held until post-reset work is done,     simulation, assertion
     gate strands queued descriptors, a                ORed with every event that can change   no transfer into a
     group-table write and the reset of its            the region in the next cycle.           closed region
     own flops.                                        Unannounced transfers land in ungated
                                                       edge registers.
R4   ``core_rst_n`` alone resets the FIFO    serious   Each FIFO and its link are reset as     reset_core, reset_pg
     write pointer from 13 to 0 while the              one unit, a cut copy is discarded by
     link side reads, three Gray bits                  the partner, and the link credit
     change at once and stale entries go               count is cleared only by the
     out as cells.                                     port group's reset.
R5   After ``core_rst_n`` alone the          serious   ``xbar_ready`` and ``reach_ready``      reset_core
     crossbar keeps 3 stale credits and                are low while the logic behind them
     receives 8 new ones, overflowing the              is in reset. The crossbar holds no
     pending queue, and updates sent during            credits then, and the receivers
     the reset are lost.                               resend every row when it rises.
R6   Destinations reachable only through     serious   Each destination went to the next       two_links
     links 0 and 1, with a start link                  reachable link after the one that
     rotating over eight, put 7 of 8 copies            served it last. This is replaced by
     on link 0 and left link 1 at about                S4.
     14 Gb/s.
R7   The FIFO loop left out the window       serious   The window goes to the link whose       workload, and one
     wait, the request to the hub and the              FIFO holds fewer beats. The loop is     workload run at one
     window lost to the other link, which              budgeted at 17.1 ns, for a depth of     depth below the
     gives a loop of 19 to 24 ns and a                 11 or 12, and the partition is          chosen one
     depth beyond 12.                                  planned at 24,000 cells.
R8   With the die drawn as the full          serious   The pin sits inside the box at the      floorplan check,
     rectangle, the core_clk pin is 210 um             notch's inner corner, and the top's     check of the
     from the nearest edge and the abstract            abstract leaves the notch free.         abstract outline
     hides the notch, so the PLL cannot be
     placed or connected.
R9   The top's structures hold about 6,300   minor     Estimates corrected in the              synthesis cell
     flops, and the rotator and bank                   specification, section 9.3.             counts
     multiplexers take about 5,000 cells,
     so the top is above 18,000 cells.
R10  The core bus of ``u_port_group1``,      minor     The bus rises to M6 and M7 over         first placement
     about 400 wires, must leave through               ``u_port_group0``.                      congestion map
     the 12 um channel under
     ``u_port_group0``, which has about 440
     tracks on M4 and M6.
===  ======================================  ========  ======================================  =====================

2 Second review
===============

The plan as fixed was reviewed again, and six further faults were shown.
They are listed in the following table, and the Bulwark-FE Specification and
Bulwark-FE Interface carry their fixes.

===  ======================================  ========  ======================================  =====================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  =====================
S1   After a core reset alone, the partner   serious   The partner returns initial credits     reset_core, with a
     returns its initial credits again at              only at the first rise of               partner whose buffer
     the rise of ``linkN_ready`` while the             ``linkN_ready`` after its port          is full
     link's count still holds them, and the            group's reset, and after a core reset
     link overruns the partner's buffer.               alone only the credits still owed.
S2   A port-group reset of an idle           serious   The partition's gate enable includes    reset_pg, on an idle
     partition, whose core clock is gated,             each link's path reset synchronized     partition with its
     leaves the FIFO write pointer                     to core_clk and held until the core     gate closed
     uncleared, and the pointers restart               side has been clocked in reset.
     out of step.
S3   The other domain's reset, asserted      serious   Assertion is synchronized as well       reset_pg
     asynchronously into running logic,                where running logic uses the other
     reaches discard selection and credit              domain's reset, and both consumers
     accounting in different cycles, so a              take one registered signal. A credit
     credit is spent on a copy that never              is spent only when word 0 is output.
     starts.
S4   Per-destination pointers send           serious   Each destination goes to the least      two_links, also after
     destinations with the same reachable              occupied reachable link, with a         mixed traffic
     links to different links and split a              rotating start link as tie-break, so
     cell into up to eight copies.                     such destinations share a copy.
S5   Writes can cancel one partition's read  serious   A crossbar credit is returned only      single_column,
     windows without limit while free cells            when the free cells outside every       buffer_full, assertion
     lie only in its column, which starves             single column cover all outstanding     allocator always finds
     its links.                                        reservations. No window is ever         a legal cell
                                                       cancelled.
S6   A 64-bit group entry written as two     serious   A low-word write is only staged, and    registers
     32-bit words under traffic can be                 the high-word write commits all 64
     looked up between them, half old and              bits in one SRAM write.
     half new.
===  ======================================  ========  ======================================  =====================
