..
   ===========================================================================
   release_1_1.rst
   Cell, area and power recovery of release 1.1
   ===========================================================================

=======================================
Release 1.1 Area and Power Recovery
=======================================

1 Runs
======

Release 1.0 (run L, commit cf56346) carried about 51,000 cells that the
logic itself does not need: inverters that restore a register's value behind
the kit's inverted-output flops, hold buffers and placement and timing
repair cells. Release 1.1 removes them at their causes. The RTL and the
testbench are unchanged.

Three trial layouts, each built by make from the working tree into a build
folder of its own, decided the changes. Trial M1 stored registers inverted,
stitched the chains by clock tree, lowered the hold margins and left the
netlist alone during placement. Trial M2 kept the inverter on links from
flop to flop at the top and removed the top's buffers on ports that meet
only partition pins. Trial M3 kept the polarity of the top's registers for
which the RTL check finds no partner; its top failed the sign-off's
electrical check on the missing port buffers, which run M restores.

Run M is one ``make signoff`` from a fresh clone of commit e436844 into an
empty build folder, with ``--record`` at both levels, followed by the two
release runs of ``make release`` on its build, each started by hand.

Run M was started twice before. The first start, at commit 1359f97, was
stopped during the partition's whole run, once trial M3, whose layout it
repeated, had failed the top's electrical check on the missing port
buffers. The second, at commit 023adc1, stopped in the top's ECO stage: a
hold buffer that the route stage put in after its design-rule repair drove
a net over its slew limit once extracted, and its threshold swap did not
mend it. The route stage now repairs the design rules once more after hold
repair, with 20% margins on slew and capacitance, and run M ran at commit
e436844.

Run M took 3 hours 35 minutes: the flow and the own checks about 18
minutes, the partition's whole sign-off 26 minutes and the top's 2 hours
50 minutes, beside the partition's release run and, for 16 minutes, a
start of the top's release run that was stopped when the machine ran short
of memory. Its verdict lines are the following.

.. code-block:: text

   SIGNOFF PASS port_group: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bulwark_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check found no lock folder beside the clone and was not applied;
in the project's own checkout ``signoff run --only lock`` passed at both
levels with the testbench in the lock. ``--record`` wrote the figures of
both levels to runs/signoff.csv.

The partition's release run, started beside the top's whole run, failed the
mutant item alone and took 72 minutes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4340 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL port_group (not signed off): 26 passed; failed: mutants

The top's release run was started again on the same build after the whole
run and stopped after 6 minutes, because its two hours did not fit the time
left before run M was recorded, and run M's build was not kept.

Run MR: run M rebuilt
---------------------------

Both release runs were then made on a rebuild of run M: ``make all`` and
``make checks`` in the project's checkout at commit 83ceb28, whose files
other than documents and records equal those of e436844, into a build
folder that held an older, partial build. The flow redid every stage from
the floorplan on (10 minutes 38 seconds). The rebuild gave run M's layouts:
the cell count by class is equal at every stage of both levels (148,789
over the slice after routing, 4,730 hold buffers), and the 18 recorded
figures of each level in the runs below equal those of run M in
runs/signoff.csv (setup +81.4 / +91.6 ps, hold +9.2 / +6.7 ps, power 9.91 /
160.74 mW, cell area 4,939.9 / 7,084.3 um2).

On that build the partition's whole sign-off ran first (its report is the
partition's entry in the top's configuration), then the top's release run
at ``-j 12`` and, beside it, the partition's release run at ``-j 3``. In the
checkout the lock check applies and passes. The verdict lines are the
following.

.. code-block:: text

   SIGNOFF PASS port_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL port_group (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bulwark_fe (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The first line is the partition's whole run (24 minutes), the second its
release run (65 minutes) and the third the top's release run (2 hours 58
minutes). Both release runs fail the mutant item alone, as in release 1.0:

.. code-block:: text

   port_group  FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   bulwark_fe  FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors are those of signoff/pending (partition 0, 7, 8, 12, 13, 21,
27 and 29, and 90 of the control draw, whose bar of 14 of 20 is met; top 1,
4, 12, 16, 18, 24 and 31, with every control mutant caught), and the top's proofs of the
gate-open survivors 1, 12 and 16 again ran under ``prlimit --cpu=20``
(section 8). Every other check of the release bars passed at both levels,
DRC on its sample of windows.

2 Cells by class
================

``make checks`` counts the cells of each level by class at every stage
(``scripts/cell_classes.py``). The following table gives the final counts of
release 1.0 (run L's layout, rebuilt at commit 93a4984) and of run M, taps
and fill left out.

==============================  =========  =========  =========  =========  =========  =========
Class                           part. 1.0  part. 1.1  top 1.0    top 1.1    slice 1.0  slice 1.1
==============================  =========  =========  =========  =========  =========  =========
flops                               7,571      7,571      8,296      8,296     38,580     38,580
inverters on a flop's output        1,147      1,051      4,997      5,539      9,585      9,743
other synthesized logic            13,070     13,058     22,272     21,868     74,552     74,100
hold buffers                        3,070        553      5,506      2,518     17,786      4,730
repair cells                        2,472      1,447     13,066     10,489     22,954     16,277
port and scan-out buffers             637        640      1,567      1,504      4,115      4,064
clock gates, trees and trunk          203        163        389        400      1,201      1,052
tie cells                               3          3        232        231        244        243
cells                              28,173     24,486     56,325     50,845    169,017    148,789
==============================  =========  =========  =========  =========  =========  =========

The partition columns are one copy, and the slice counts four. An inverter
counts as on a flop's output where its input is the flop's own output net.
In release 1.0 the placer had buffered some of those nets, which hid their
inverters from the count, so the final counts understate what the polarity
step removed. Its own log gives 360 inverters removed and 8 added per
partition and 127 removed and 10 added at the top, 1,525 over the slice, 13%
of the 11,403 of release 1.0's synthesis.

3 Inverters after flops
=======================

Synthesis keeps every register's polarity, and it does not choose one to
save inverters: without ``-same_polarity`` but with the register policy that
pairs registers by name, it wrote the same partition netlist byte for byte,
and the free policy made the partition 5,621 cells larger, with 6,734
inverters on a flop's output instead of 1,334 (Tools notes, section 4.1).

The floorplan stage therefore stores a register inverted where that removes
more cells than it adds. Its data input takes the complement from an
inverter already there, from the complement twin of the gate that drives it
alone, or from a new inverter, and the inverters behind its output go. The
netlist after that step is the one that the sign-off command takes as
synthesized, and the equivalence job proves it against the RTL.

The sign-off command's ``rtl`` check limits the step. In trial M1 the
partition stored 610 registers inverted. With their old names the check
reported 269 of 275 outputs and 7,414 registers as different; renamed with
``_inverted`` it paired 289 of them and found no partner for the prefetch
and fetch-port bitmaps and pointers (321 registers), so 227 registers that
read them still differed. At the top it paired about 130 of 2,178 and found
no partner for 3,080 registers of the read hub, the intake pipeline, the
descriptor queues, the split and the register port, so 285 registers and
5,767 partition and SRAM inputs differed. Those registers keep their
polarity, and with them the check passes at both levels. At the top the
intake and read-hub pipelines also cross between clock trees, and a flop to
flop link whose inverter went took two or three hold buffers (786 on
``u_intake.delay1_data_q`` alone in trial M1), so such links keep their
inverter.

Most of the inverters that stay feed the register's own enable multiplexer
(an ``AO32`` with the register's value on two inputs) and other logic as
well, so they are needed in either polarity. The target of removing 90% of
the 11,403 is not met (section 9).

4 Hold buffers
==============

4.1 Paths before repair
-----------------------

The hold paths were read at FF on run L's clock-tree databases with the
hold buffers removed, in both modes at once (scan enable free), as the
repair sees them. The following table gives the endpoints under the 25 ps
margin of release 1.0.

==========================  ====================  ======================
Endpoints                   port_group            bulwark_fe
==========================  ====================  ======================
scan links, flop to SI      2,431 (none below 0)  2,898 (101 below 0)
flop to data pin            5                     312 (164 below 0)
flop to SRAM input          \-                    about 350
input port to data pin      543 (325 below 0)     284 (272 below 0)
==========================  ====================  ======================

A partition's scan link had 1 to 25 ps of slack, with a median of 21.5 ps:
clock to output of about 15 ps at FF, the 10 ps hold uncertainty and the
flop's hold time, on one tree with leaves within a few ps of each other. Of
the top's 101 failing links, most ran from one regional tree to another,
because the chains were cut into horizontal bands across the whole die. The
ports' failures come from the budgets, whose minimum input delay of 0 is
taken at the port registers' mean clock arrival, while the capturing flop's
clock arrives up to about 25 ps later.

4.2 Chain order
---------------

The chains now walk the flops of one clock net (a regional gate, or the
clock itself) at a time, each group in columns of 10 um, and the groups
follow one another from south to north, so that a chain crosses between
trees only at a group's end. On trial M1's placement, read as in section
4.1, the top's scan links under 25 ps fell from 2,898 to 2,065, those under
10 ps from 191 to 45, and those below 0 from 101 to 4.

Taking a neighbour's scan input from a point that already has delay was not
done. The only such points are the inverters behind the flops, which this
release removes where it can, and the scan shift check traces chains through
buffers only.

4.3 Margins
-----------

The clock-tree stage repairs hold on placement estimates and the route
stage on global-route estimates. Each margin covers the largest difference
between that estimate and the sign-off command's extraction at FF, taken on
the final database in a session that reads the sign-off run's SPEF
(``make hold-margin``). That session gave the sign-off's worst hold slack
within 0.1 ps (17.21 against 17.24 ps on run L's partition, 9.30 against
9.18 ps on trial M1's).

============================================  ===========  ========  ========
Comparison                                    Endpoints    Largest   99.9%
============================================  ===========  ========  ========
placement, run L partition, estimate < 30 ps  4,483        7.1 ps    4.7 ps
global route, M1 partition, estimate < 20 ps  733          6.6 ps    4.3 ps
global route, M1 top, estimate < 20 ps        358          6.3 ps    6.3 ps
============================================  ===========  ========  ========

Both margins are set to 8 ps, against 25 ps in release 1.0. The estimates
and the extraction differ by under 1 ps at the median. The route stage now
reads the constraints again on its routes, so that the port budgets take
their reference register from routed clock arrivals, and it writes each
endpoint's hold slack after its repair.

In run M the clock-tree stage inserted 347 hold buffers per partition and
1,203 at the top, and the route stage 206 and 1,315 more. Of the 4,730 over
the slice, 2,557 lie on paths from input ports (426 per partition and 853 at
the top), whose budgets start at the port registers' mean clock arrival.
``make hold-margin`` on run M's build gave the following differences, on
endpoints whose estimate is under 20 ps.

============================================  ===========  ========  ========
Comparison on run M                           Endpoints    Largest   99.9%
============================================  ===========  ========  ========
placement estimate, partition                 687          7.7 ps    7.6 ps
global-route estimate, partition              733          6.6 ps    4.3 ps
placement estimate, top                       549          8.7 ps    8.6 ps
global-route estimate, top                    549          8.8 ps    8.4 ps
============================================  ===========  ========  ========

At the top the largest difference on global routes, 8.8 ps, exceeds the
8 ps margin by 0.8 ps. No endpoint fails there: the sign-off command's
worst hold slack is +6.7 ps at the top and +9.2 ps at the partition.
The margin of the top's route stage should be 9 ps when the flow next
changes.

5 Repair cells
==============

In release 1.0 the timing-driven placement buffered and resized the netlist
with ideal clocks and estimated wires: 2,430 ``rebuffer`` cells per
partition, with over 100 ps of setup slack at every pass, and 11,266 at the
top. Placement now keeps the netlist (``-keep_resize_below_overflow 0``)
and only weights nets by slack; the repair after the clock tree times the
real paths.

The design-rule repair after placement then buffers what the kit's limits
need. The placement stage lists the nets over the slew, capacitance and
fanout limits before it (``reports/3_place_design_rules.txt``). The
following table gives the repair in trial M3.

====================================  ============  ============
Repair after placement                port_group    bulwark_fe
====================================  ============  ============
nets over the slew limit              422           2,651
nets over the capacitance limit       86            884
nets over 200 um                      0             1,300
buffers inserted                      1,401         7,150
nets buffered                         448           3,372
====================================  ============  ============

At the partition 178 of the buffers form scan_en's tree (7,568 pins) and
most others serve select and enable nets of 20 to 260 pins. At the top 2,397
of the buffered nets are driven by a flop and span 211 um at the median:
the 256-bit buses between the intake, the buffer banks, the read hub and
the partitions, which wrap around the notch. Without the 200 um bound
(``max_wire``) the same repair inserted 7,838 buffers, so the bound stays.
Upsizing the scan flops instead, with their sizes freed for the repair,
changed nothing.

The setup repair after the clock tree keeps its 20 ps margin. It met 700
failing endpoints at the top in trial M3, mostly paths into the lookup
tables and the buffer banks, removed 2,888 buffers and inserted 6,069.

Trials M2 and M3 also left out the top's port buffers on the 672 ports that
meet only partition pins, since the partition buffers each of its own pins.
The sign-off's electrical check failed trial M3 on that (566 ports meet
logic with no buffer or pad between), so every top port keeps its buffer in
run M.

6 Partition abstract
====================

The partition's LEF now obstructs V0 to V4 over the whole outline, beside
M1 to M5. ``make check-abstract`` passed every item at the partition on
trial M1 and on run M at both levels (0 misses each).

7 Stage rules
=============

Every rule that reads a committed file takes it through a checksum stamp in
``build/sources``, which is rewritten only when the content changes, and the
synthesis rules do the same. A fresh clone of commit 1359f97, whose flow
was that of the first start of run M, was made beside a copy of that start's
build: ``make all`` ran no stage and returned in 12.5 s.

8 Mutant proof at the top
=========================

The proofs of the top's own-testbench survivors left empty logs in release
1.0. With ``patience = 10`` and then 60 in the top's configuration, the
mutant check ran in 16 minutes and gave the same verdicts: 23 of 30 caught
by the design's own testbench, 26 of 30 with every bench, 2 others proved
equivalent, and the same survivors. Every proof command carried the same
CPU limit, ``prlimit --cpu=20``, at patience 10 and 60, and the partition's
proofs, with no patience set, carried it too. Patience does not reach that
limit, so it is not set. The item stays open in signoff/pending as a
``tool:`` row, and the gate monitor stands in for the three gate-open
survivors.

The row was tried again with sign-off command 1.6d on run M's rebuilt
build (section 1): a copy of the top's configuration with ``patience = 10``
added ran the mutant check alone, and each of its 15 proof commands again
carried ``prlimit --cpu=20``. That run was stopped once its proof commands
were written, so it gave no verdicts; the row stays as it was.

9 Figures before and after
==========================

The main figures of release 1.0 (run L) and release 1.1 (run M) are listed
in the following table. Slack is the worst of both modes, setup at SS and
hold at FF, from the sign-off command.

====================================  ==============  ==============  ==============  ==============
Figure                                port_group 1.0  port_group 1.1  bulwark_fe 1.0  bulwark_fe 1.1
====================================  ==============  ==============  ==============  ==============
Cells after routing                   28,173          24,486          56,325          50,845
Synthesized netlist, cells            22,046          21,694          35,980          35,884
Standard-cell area                    5,120.6 um2     4,939.9 um2     7,419.8 um2     7,084.3 um2
Setup slack, SS                       +128.0 ps       +81.4 ps        +56.9 ps        +91.6 ps
Hold slack, FF                        +17.2 ps        +9.2 ps         +10.0 ps        +6.7 ps
Worst slew, SS (limit 320 ps)         \-              268 ps          299 ps          251 ps
Power at the workload                 10.08 mW        9.91 mW         161.2 mW        160.7 mW
Static drop, VSS / VDD                0.169 / 0.144%  0.166 / 0.160%  1.905 / 1.897%  1.906 / 1.768%
Trunk gates, SS                       \-              \-              234.3-253.9 ps  234.4-254.0 ps
Gate spread, SS / FF                  \-              \-              19.6 / 8.2 ps   19.6 / 8.6 ps
Slice skew, SS                        \-              \-              61.7 ps         71.0 ps
Flat core_clk hold, FF                \-              \-              +12.4 ps        +7.4 ps
Whole sign-off run time               21 min          26 min          2 h 9 min       2 h 50 min
Release run, verdict                  FAIL, mutants   FAIL, mutants   FAIL, mutants   FAIL, mutants
Release run, time                     \-              65 min          \-              2 h 58 min
====================================  ==============  ==============  ==============  ==============

The synthesized netlist is the one that the sign-off command reads, after
the polarity step in release 1.1. The run times of run M were taken with
other runs beside them, and the release runs of release 1.1 are those on
run M's rebuild (section 1); the times of release 1.0's release runs were
not recorded. Power at the partition fell by 0.17 mW. The
sign-off's per-instance power at the workload, run again on release 1.0's
partition layout, gives the share of each class in the following table.

=========================  ==============  ==============
Cells                      port_group 1.0  port_group 1.1
=========================  ==============  ==============
flops                      5.652 mW        5.721 mW
clock gate and tree        1.916 mW        1.863 mW
synthesized logic          1.144 mW        1.199 mW
repair cells               1.099 mW        0.944 mW
port buffers               0.196 mW        0.138 mW
hold buffers               0.073 mW        0.043 mW
=========================  ==============  ==============

The removed repair and hold cells carried about 0.19 mW of release 1.0's
10.08 mW, and the complement gates and inverted registers add about
0.12 mW in the logic and flops. At the top the total fell by 0.5 mW; its
per-instance power was not run on release 1.0's layout.

10 Not met or not checked
=========================

The following targets of this release are not met, and the following
checks were not made.

- **Inverters after flops.** 1,525 of the 11,403 go (13%), against a target
  of 90%. The sign-off command's ``rtl`` check finds no partner for most
  registers once they are inverted, and most of the inverters that stay
  feed the register's own enable multiplexer and other logic as well
  (section 3). Synthesis was not made to choose the polarity itself, because
  with its register policy that pairs registers by name it keeps every one.
- **Slice cell count.** 148,789 cells after routing, against 140,000. Three trial
  layouts and run M tried the causes in sections 3 to 5. What limits the
  count is the design's own cells (38,580 flops and 83,843 other
  synthesized cells), the buffers that the kit's slew and capacitance
  limits need on the top's long buses (7,150 after placement), the setup
  repair after the clock tree at the top (about 3,200) and the port buffers
  that the sign-off's electrical check asks for (4,064).
- **Hold buffers.** 4,730 hold buffers, against a quarter of release 1.0's
  17,786 (4,446). More than half of them (2,557) lie on paths from input
  ports, whose minimum input delay is taken at the port registers' mean
  clock arrival (section 4.3).
- **Trunk balance.** The nine gates lie within 19.6 ps of each other at SS
  (8.6 ps at FF), inside 25 ps as in release 1.0, but not near run J's 9 ps.
  The route stage pads an early gate only by whole delay buffers of about
  18 ps, so a spread under that step is left as it is.
- **Mutant proof at the top.** The proofs of the own testbench's survivors
  end at a 20 s CPU limit that patience does not raise (section 8), so the
  release bar of the mutant check stays missed at both levels, with the
  rows of signoff/pending.
- **Taking scan inputs from delayed points** was not done (section 4.2).
- **The lock check** found no lock folder beside the clone of run M and was
  not applicable there. ``signoff run --only lock`` in the project's own
  checkout passed at both levels, with the testbench in the lock.
- **DRC** is sampled by the sign-off command, as in release 1.0.
- **Release runs.** They were made on a rebuild of run M (run MR, section 1),
  whose layouts and recorded figures equal run M's, since run M's own
  build was not kept. Both fail the mutant item alone.
- **Power of the removed cells in release 1.0** was read from the sign-off's
  per-instance power at the partition only (section 9); the top's was not
  run again on release 1.0's layout.
