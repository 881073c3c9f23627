..
   ===========================================================================
   index.rst
   Contents of the slice documentation
   ===========================================================================

=========================
Bulwark-FE Documentation
=========================

Bulwark-FE is the multicast replication slice of the fabric element. Its
documents are listed in the following table.

==================================  ==========================================
Document                            Contents
==================================  ==========================================
Bulwark-FE Specification            design, clocks and resets, units and
                                    pipeline, buffer schedule, memories,
                                    clocking, floorplan, budgets,
                                    verification and sign-off plan
Bulwark-FE Interface                ports of both levels, cell format,
                                    protocols, register map, resets of one
                                    domain, requests that meet
Bulwark-FE Integration Notes        hand-off views, clocks and resets at the
                                    boundary, PLL notch, abstract, power,
                                    scan, timing views
Bulwark-FE Design Review            review findings, their fixes and the
                                    tests that cover them
Bulwark-FE Project Checks           the project's own checks beside the
                                    sign-off command, their inputs, limits
                                    and bad inputs
==================================  ==========================================
