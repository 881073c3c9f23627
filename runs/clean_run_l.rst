..
   ===========================================================================
   clean_run_l.rst
   One sign-off run of both levels from a clean checkout, with the ECO stage
   ===========================================================================

=====================================
Clean Sign-off Run L of Both Levels
=====================================

1 Run
=====

Run L is one ``make signoff`` from a fresh clone of commit cf56346, with
``build/`` a link to an empty folder. It synthesized both levels, built both
layouts with the top's ECO stage after finish, wrote the views, ran the
project's own checks and then the whole sign-off of the partition and of the
top, each with ``--record``::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12

The flow and the own checks took about 9 minutes, the partition's sign-off
21 minutes and the top's 2 hours 9 minutes. The verdict lines of the run
are the following.

.. code-block:: text

   SIGNOFF PASS port_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bulwark_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that ``--record`` wrote to runs/signoff.csv at both levels are
the same as run K's, so that file is unchanged. The top's ``levels`` check
read the partition's whole-run report of the same build::

   PASS  levels  port_group: build/signoff/port_group_full/report.json says PASS

2 ECO stage
===========

The ECO stage found the same two slew violators as on run K's layout and
swapped them to the SLVT cell of the same footprint. Its report
(``build/bulwark_fe/reports/6_eco.txt``) reads as follows.

.. code-block:: text

   Slew violators before the swap: 2
   swapped  hold25257                HB1xp67_ASAP7_75t_R      -> HB1xp67_ASAP7_75t_SL
   swapped  hold25269                HB1xp67_ASAP7_75t_R      -> HB1xp67_ASAP7_75t_SL
   Slew violators after the swap:  0
   Worst hold slack at SS: 39.2 ps
   Worst hold slack at FF: 12.4 ps

The sign-off's electrical check then passed in every mode and corner::

   PASS  electrical   13 of 13 items passed
         slew/func/SS pass 0 pins over; worst hold21814/A 0.299 ns (at most 0.32)
         capacitance/func/SS pass 0 pins over; worst hold25269/Y 15.97 fF (at most 23.04)

3 Main figures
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
Worst slew, SS (limit 320 ps)       \-               299 ps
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
(1.4 ps at worst at every corner of both levels) and the trunk report at SS
and FF (Clock Trunk Report). Flat timing of both levels gave core_clk +62.4
ps setup and +37.5 ps hold at SS, and +231.5 ps and +12.4 ps at FF.

Every figure of the partition, and every figure of the top but the two
swapped cells' slew, equals run K's. By checksum (the inputs listed in the
reports), the partition's final DEF and the top's synthesized netlist are
those of run K, and the top's final DEF is that of run K1, the ECO'd copy of
run K's build. The GDS files differ in their bytes from run K's, as every
merge writes its date into the file.

4 Release runs
==============

The release runs (``--release``) ran on run L's build after the whole runs.
The first release run of the partition ran at commit cf56346 with 3 jobs
beside the top's whole run. The rows of signoff/pending were then changed
(commit 0762617, Mutant Survivors of the Testbench, section 5), and both
levels' release runs were made at that commit, the top's with 12 jobs and the
partition's with 3 beside it. The stage files were not rebuilt between
them. The top's release run took 2 hours 4 minutes and the partition's 52
minutes. The verdict lines are the following.

.. code-block:: text

   SIGNOFF FAIL port_group (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (cf56346)
   SIGNOFF FAIL port_group (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (0762617)
   SIGNOFF FAIL bulwark_fe (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults   (0762617)

At a release only the design's own testbench counts for the mutant check,
and its release bar is 26 of 30. The items read as follows::

   port_group  FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   bulwark_fe  FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The control draws passed (19 of 20 and 20 of 20, bar 14). Every other check
of both levels passed at the release bars. The first partition run's item
ended with ``[open: tool: ...]``, since the 'tool:' row of that commit
matched it; at 0762617 no row matches it, and each survivor stands as a
project row of its own. The survivors and the command's verdict on each are
given in Mutant Survivors of the Testbench.

5 Not checked
=============

DRC is sampled at both levels (above). The trunk report has no shift mode
and no TT corner. Flat timing covers SS and FF. The SRAMs have typical views
only, so every slack into or out of an SRAM at SS and FF is an estimate.
