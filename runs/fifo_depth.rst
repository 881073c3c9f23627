..
   ===========================================================================
   fifo_depth.rst
   Crossing FIFO depth set from the workload run
   ===========================================================================

==========================
Crossing FIFO Depth Runs
==========================

1 Design
========

The specification sets ``FIFO_DEPTH`` of the partition's crossing FIFOs to the
smallest value from 6 to 12 with which the testbench's workload run sustains
100 Gb/s on every link. The budget of the specification gives 11 (4 beats plus
a 17.1 ns refill loop at 2.56 ns a beat). The RTL was built at depths 10, 11
and 12 in the simulator, with every other file unchanged.

2 Results
=========

The lowest link rate of each run is listed in the following table. Rates are
counted in whole cells over a window of whole cells, each link on its own
clock.

=====  =========================  ===========================  ============
Depth  workload, lowest link      two_links, links 0 and 1     Other runs
=====  =========================  ===========================  ============
10     95.99 Gb/s, BENCH FAIL     96.00 / 95.97, BENCH FAIL    not run
11     100.00 Gb/s, BENCH PASS    100.00 / 100.00, BENCH PASS  all 9 pass
12     100.00 Gb/s, BENCH PASS    100.00 / 100.00, BENCH PASS  all 9 pass
=====  =========================  ===========================  ============

At depth 10 the loop of the read pointer synchronizer, the scheduler's
request and the window wait leaves the FIFO empty for part of every cell, and
both links of every partition fall to about 96 Gb/s. Depth 11 keeps every link
busy, so the RTL was set to 11, which saves 514 flops a partition against 12.
The workload at depth 11 prints ``FIGURE intake_gbps 256.00`` and
``FIGURE link_gbps 100.00``.

Not run: the depths from 6 to 9, which lie below a depth that already fails.
