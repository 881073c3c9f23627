..
   ===========================================================================
   port_group_signoff.rst
   Whole sign-off runs of the partition at FIFO_DEPTH 11
   ===========================================================================

===============================
port_group Sign-off at Depth 11
===============================

1 Run
=====

The partition was synthesized at FIFO_DEPTH 11, placed, given its clock
trees, routed on M2 to M5, filled and streamed to GDS by the flow as
committed, and the whole sign-off was run on it in both modes at the slow,
typical and fast corners. The run ended in SIGNOFF OPEN: every check passed
but mutants, which stands as an open item with its survivors. Its main
figures were recorded in the sign-off record table.

2 Report excerpt
================

The verdict lines of the report read::

   PASS  slack        33 of 33 items passed, 186 s
   PASS  routing      6 of 6 items passed, 812 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  lvs          7 of 7 items passed, 150 s
   PASS  gatesim      22 of 22 items passed, 904 s
   OPEN  mutants      1 of 2 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1118 s
   SIGNOFF OPEN port_group (not signed off): 25 passed; open: mutants; not applicable:
     frozen, macros, antenna, rebuilt, levels, goals, faults, record

3 Figures
=========

The main figures of the run are listed in the following table.

================================  ==========================================
Figure                            Value
================================  ==========================================
Synthesized cells                 22,046 (7,571 registers)
Placed cells                      28,173, 64.1% utilization
Die                               91.8 x 91.8 um
Setup slack, func, SS / TT / FF   +128.0 / +211.0 / +256.5 ps
Hold slack, func, SS / TT / FF    +34.7 / +26.6 / +17.2 ps
core_clk mean arrival, SS         216.5 ps
pg_clk mean arrival, SS           136.9 ps
Clock skew, worst                 19.9 ps
Clock-pin slew at TT              46.2 ps (limit 60)
Router violations, DRC            0, 0
Power, workload                   10.08 mW
Static IR drop                    0.169% (limit 0.5%)
Coverage, lines and branches      100%, 100%
Mutants caught                    73.3% of 30 (85% needed), 95% of 20 control
================================  ==========================================

4 Run with the new tests
========================

The whole sign-off was run again on a layout rebuilt from an empty build
folder by the flow as committed, after the testbench gained the mixed-copy
fills of buffer_full and the gate monitor (Bulwark-FE Specification, section
10.1). The layout, its figures and the record table were unchanged, and the
run ended in SIGNOFF PASS. The lines that changed read::

   PASS  coverage     3 of 3 items passed, 551 s
         note: lines: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  bench        15 of 15 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 870 s
         note: all: 73.3% by the design's own bench alone, which is what binds at a release
         note: survivor 0 (all): ... 'tie ? ~last_link_q : fewer_on_link1' ...
         note: survivor 8 (all): ... u_core_reset_sync.reset_n stuck at 1 in 'if (reset) begin' ...
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS port_group: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults

The mutant figures of both runs are listed in the following table.

=========================  ===============  ===============
Figure                     First run        Second run
=========================  ===============  ===============
Mutants caught, all        22 of 30         28 of 30
Mutants caught, control    19 of 20         20 of 20
By the design's own bench  22 of 30         22 of 30
=========================  ===============  ===============

Six of the new catches (12, 13, 21, 27, 29 and control 90) hold the
partition's clock gate open, and mutant 7 (bit 0 of link 0's Gray read
pointer stuck in its first synchronizer stage) leaves link 0's fill one beat
high at rest, which keeps the scheduler busy. All seven are caught only by
the gate monitor, an extra testbench that counts for coverage and mutants but
not at a release, because it reaches inside the design through a bind. By
the design's own testbench alone the partition stays at 73.3%, below the
release bar of 85%. Mutants 0 (a tie-break that cannot occur while
descriptors arrive at most one every two cycles) and 8 (a link register
without reset that is read only with its valid) survive.

Not judged here: flat timing with the top, the partition's views against its
layout, and whether the top's budgets match the partition's.
