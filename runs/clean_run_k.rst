..
   ===========================================================================
   clean_run_k.rst
   One sign-off run of both levels from a clean checkout
   ===========================================================================

=====================================
Clean Sign-off Run K of Both Levels
=====================================

1 Run
=====

Run K is one ``make signoff`` from a fresh clone of commit 3bbff15, with
``build/`` a link to an empty folder. It synthesized both levels, built both
layouts and their views, ran the project's own checks and then the whole
sign-off of the partition and of the top, each with ``--record``::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12

The flow and the own checks took about 8 minutes, the partition's sign-off
19 minutes and the top's 2 hours 6 minutes. The partition's release run
(``--release``) ran on the same build beside the top's whole run. The verdict
lines of the run are the following.

.. code-block:: text

   SIGNOFF PASS port_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bulwark_fe (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL port_group (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)

A make from an empty build folder of the same flow files, run just before,
gave the same synthesized netlists, partition views and final DEF of both
levels byte for byte.

2 Main figures
==============

The main figures of both levels are listed in the following table. Slack is
the worst of both modes, setup at SS and hold at FF.

==================================  ===============  ===============
Figure                              port_group       bulwark_fe
==================================  ===============  ===============
Synthesized cells                   22,046           35,980
Placed cells                        28,173           56,325
Standard-cell area                  5,120.6 um2      7,419.8 um2
Setup slack, SS                     +128.0 ps        +56.9 ps
Hold slack, FF                      +17.2 ps         +10.0 ps
Static drop, VSS / VDD              0.169 / 0.144%   1.905 / 1.897%
Power at the workload               10.08 mW         161.2 mW
Router violations, DRC deck         0, 0             0, 0
Mutants, all / control              28 / 20          26 / 20
Mutants, own testbench alone        22 / 19          23 / 20
Lines and branches covered          100%             100%
==================================  ===============  ===============

The top's power counts each partition with its own run's 10.08 mW and each
SRAM at the power of the Bulwark-FE Specification, section 9.7. The DRC deck
ran on 36 of the partition's 100 windows and 504 of the top's 2,520.

The project's own checks on the same build all passed: four-state reset
simulation of the RTL and of the placed netlists, descriptor latency (5
cycles), scan shift of every chain at both levels, SLVT share (1.0% of the
slice at placement), gated flops (98.8%), the views against their netlists
(within 1.6 ps at every corner) and the trunk report at SS and FF. Flat
timing of both levels gave core_clk +62.4 ps setup and +37.5 ps hold at SS,
and +231.5 ps and +12.4 ps at FF.

3 The top's electrical failure
==============================

The top failed one item in each mode, the output slew at SS of two hold
buffers::

   FAIL  electrical   11 of 13 items passed, 3666 s
         fail slew/func/SS: 2 pins over; worst hold25269/Y 0.37 ns (at most 0.32), hold25257/Y 0.3649 ns (at most 0.32)

Both are ``HB1xp67`` buffers (RVT) that hold repair put in front of the data
pins ``wd_in[117]`` and ``wd_in[121]`` of the SRAM in column 3 of bank 1. The
SRAM's pins are all on its left edge, so each buffer drives about 16 fF of
wire. The router's estimate had put their slew at 0.28 ns, so repair left
them. The layout differs from run J's because the partition's slow view,
which the top's placement reads, lost its reset-pin arcs (Timing View Check
Run, section 3), and the two buffers are new in it.

The fix is an ECO stage on the routed top (commit 2b0f1a9). After the finish
stage, a session reads the final database with its extracted parasitics at
SS and FF, swaps every driver over its slew limit to the SLVT cell of the
same size and footprint, so that no wire or via moves, fails if a violator
remains or hold is negative at either corner, and writes the final files
again. On run K's layout it swapped exactly the two buffers, and the new DEF
differs from run K's in those two cell names only. The figures before and
after are listed in the following table, as read by the stage's own timing
session with the final SPEF.

================================  =============  =============
Figure                            Before (RVT)   After (SLVT)
================================  =============  =============
hold25269/Y slew, SS              383 ps         268 ps
hold25257/Y slew, SS              373 ps         261 ps
Hold slack through them, FF       +63.4, +69.1   +50.4, +56.0
================================  =============  =============

After the swap the stage's session read a worst hold slack of +39.2 ps at SS
and +12.4 ps at FF over the whole top.

The ECO'd top was judged again by a partial sign-off run (section 5).

4 The first attempt
===================

A first clean run at commit e83a177 passed the partition and stopped the top
at its crossings check::

   fail other/core_rst_n: core_rst_n, pg_rst_n*, u_port_group*: matches no crossing that an earlier entry has not taken

The top's configuration listed the raw reset pins passed into the partitions
as crossings. Once the partition's views stopped modelling those pins, no
crossing remained there, and the entry matched nothing. It was removed at
commit ead6aac, and that run was stopped. Its top release run, started beside
its whole run with 7 and 8 jobs, was killed when the machine's memory ran out
(46 GB in use at the peak), so two whole runs of the top cannot share this
machine.

5 Partial run of the ECO'd top
==============================

Run K1 is a partial sign-off of the top after the ECO stage, on a copy of
run K's build folder at commit 2b0f1a9, where make reran only the top's
finish and ECO sessions and the stages after them (GDS, abstract, views,
trunk report, flat timing), and the own checks passed again. It ran the
checks that the swap can move::

   signoff run signoff/bulwark_fe.toml -j 14 \
     --only electrical,slack,corners,parasitics,clocks,equiv,gatesim,size,structure

All nine passed (SIGNOFF PARTIAL, 9 passed, 50 minutes). The figures are
listed in the following table.

=============================  ==============  ==============
Figure                         Run K           Run K1
=============================  ==============  ==============
Pins over the slew limit, SS   2               0
Worst slew, SS                 0.370 ns        0.299 ns
Setup slack, SS                +56.9 ps        +56.9 ps
Hold slack, FF                 +10.0 ps        +10.0 ps
Clock skew                     54.8 ps         54.8 ps
=============================  ==============  ==============

The worst slew at SS is now that of another hold buffer's input, 0.299 ns
against 0.32 ns.

6 Release runs
==============

The partition's release run failed only the mutant check, whose item stands
in signoff/pending as a 'tool:' row. At a release only the design's own
testbench counts, and it catches 22 of 30 (Mutant Survivors of the
Testbench)::

   FAIL  mutants      1 of 2 items passed, 2711 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); ... [open: tool: ...]

The release run treats a pending row as a failure, so the verdict is FAIL
with that one listed item. The top's release run was not made. It takes as
long as the whole run (about 2 hours), cannot run beside another top run on
this machine (section 4), and would have ended after the time left for this
work. By the top's whole run, its own testbench alone catches 23 of 30
(76.7%, "which is what binds at a release"), so its release run would fail
the same item, which the top's 'tool:' row lists.

7 Not checked
=============

The top's whole sign-off was not run again on the ECO'd layout. DRC, LVS,
routing, IR drop, power and the function checks were judged on run K's
layout, which differs from the ECO'd one in the threshold of two buffers.
DRC is sampled at both levels. Shift mode and the TT corner are not in the
trunk report.
