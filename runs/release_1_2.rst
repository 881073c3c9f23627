..
   ===========================================================================
   release_1_2.rst
   Register clock gates of release 1.2
   ===========================================================================

=======================================
Release 1.2 Register Clock Gates
=======================================

1 Runs
======

Release 1.2 lets synthesis gate every group of four or more flops on one load
enable at its clock (Bulwark-FE Specification, section 7.4). The RTL, the
testbench and the outlines are those of release 1.1.

Run R is one ``make signoff`` from a fresh clone of commit 89618d2 into an
empty build folder, with ``--record`` at both levels. The partition's
release run ran on its build beside the top's whole run, started by hand
with the command that ``make release`` gives. The top's release run was
started the same way once the top's whole run had ended, because in run Q
the two together ran the machine out of memory.

Four trial builds and three starts of the release run came before run R,
each stopped at a fault that the next one mends.

====  ==================================================  ==========================================
Run   Fault                                               Fix
====  ==================================================  ==========================================
N1    The lookup region's other sinks hung on the tree    Each region with inferred gates splits at
      over its 29 gates, which the tree builder           its root into one buffer for the gates and
      balanced to the farthest gate: 629 ps at SS.        one for the other sinks, each with a tree.
N2    The regional gate pads and the second design-rule   The route stage repairs hold once more
      repair came after the route stage's hold repair,    after the pads.
      and an SRAM write-data pin missed hold at FF by
      1.3 ps, which stopped the ECO stage.
N3    The floorplan sized the partition's core from the   The partition's core stays at 89.64 um,
      netlist, which shrank it to 82.8 um and the top to  and the stage stops if a netlist needs
      539.1 x 432.0 um, and the top's bump points then    more.
      missed their shortened M9 straps.
N     Every own check passed. Only some sign-off items    Run P.
      were run.
P     The partition's whole sign-off failed its rtl       The polarity step keeps these registers
      item alone (25 passed). The polarity step had       as they are (commit 0b1f02e).
      stored a FIFO write index bit, a scheduler
      in-flight bit and an entry link bit inverted,
      and the check then found no partner for both
      FIFOs' write pointers and the scheduler's counts.
Q1    ``make checks`` failed the view check of the top:   The route stage puts a buffer at each
      repair had replaced the port buffers of three       data input whose nearest load lies over
      register-port inputs by cells up to 90 um inside,   20 um from its pin (commit 8c57a3a). The
      and the top's timing view, which lumps that wire    largest difference fell to 1.3 ps.
      into the pin's load, differed from the netlist by
      up to 13.1 ps (mgmt_wdata[25]).
Q     The partition passed its whole sign-off (26         The top's polarity step keeps these
      checks). The top's whole run was killed by the      registers as they are (commit 89618d2),
      kernel for memory beside the two release runs,      and the release runs start only after the
      and the top's release run failed its rtl item:      top's whole run.
      the polarity step had stored allocator,
      copy-count, split-control and lookup registers
      inverted, and the check paired neither them nor
      the queue counts and split sub-bitmaps that they
      feed (1,669 registers and 296 SRAM inputs
      unproved).
====  ==================================================  ==========================================

The partition's sign-off report of run P lists the pairing fault as
follows.

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 829 s
           fail registers: 5690 of 7551 registers' next states differ from the RTL: g_link[0].u_fifo.g_write_sync[0].u_sync.stage1_q, ...
           note: 25 registers of the RTL have no partner: g_link[0].u_fifo.write_index_q[3], ...

Trial builds in a second checkout tested each fix before the next start:
with the partition's fix the partition passed its rtl item (6 of 6); with the
pin buffers as well ``make checks`` passed and the top's slack item passed
(setup +29.2 ps, hold +6.9 ps); with the top's fix as well the top passed
its rtl item (7 of 7) and ``make checks``. Run R repeats the last trial's
layouts, and its cell counts by class equal the trial's.

Run R took 2 hours: the flow, the own checks and the partition's whole
sign-off 22 minutes, and the top's whole sign-off 1 hour 38 minutes, of
which the routing item took most. The partition's release run took 33
minutes beside it.

2 Inferred gates and balance
============================

Synthesis infers 33 gates in a partition (6,294 flops) and 30 at the top
(1,034 flops). The clock-tree stage gives each gate a feed buffer and pads
each branch to the region's latest. Its log of run R reads:

.. code-block:: text

   port_group  Region core_clk_region   34 branches,  65 delay cells in 1 rounds, target 282.7 ps, branch means 278.7 to 282.7 ps
   port_group  Ungated branch           13 delay buffers, 282.4 ps against 282.7 ps gated
   bulwark_fe  Region (lookup)          29 branches, 148 delay cells in 1 rounds, target 544.4 ps, branch means 540.5 to 544.4 ps
   bulwark_fe  Region mgmt_clk_direct    3 branches,  15 delay cells in 1 rounds, target 319.9 ps, branch means 318.8 to 319.9 ps

No gated net of ten flops or fewer was left without a buffer by the tree
builder, so the stage added none. The trunk report of run R gives the
following clock figures, against release 1.1's run M.

============================================  ==============  ==============
Figure                                        Run M           Run R
============================================  ==============  ==============
Nine gates, arrival at SS                     234.4 to 254.0  229.0 to 239.4
Spread of the nine gates, SS / FF             19.6 / 8.6      10.4 / 6.0
core_clk insertion, SS / FF                   471.1 / 296.6   547.7 / 332.3
core_clk slice skew, SS / FF                  71.0 / 56.8     60.0 / 42.7
pg_clk insertion per copy, SS                 157.7 to 175.4  125.4 to 147.3
pg_clk skew per copy, SS / FF                 6.7 / 6.6       4.5 / 4.8
============================================  ==============  ==============

The inferred gates add the gate and a second tree to every gated flop, so
the partition's core_clk sinks moved from about 240 to 283 ps at SS, and
the top's regional trees follow them. The gates' spread of 10.4 ps is near
run J's 9 ps, but the route stage still pads only by whole buffers of about
18 ps, and run Q's layout, which differed from run R's only at the top's
polarity step, spread 21.2 ps.

3 Cells by class
================

The cell count by class (``make checks``) after routing is given in the
following table, taps and fill left out. The partition columns are one copy,
and the slice counts four.

==============================  =========  =========  =========  =========  =========  =========
Class                           part. 1.1  part. 1.2  top 1.1    top 1.2    slice 1.1  slice 1.2
==============================  =========  =========  =========  =========  =========  =========
flops                               7,571      7,571      8,296      8,296     38,580     38,580
inverters on a flop's output        1,051        677      5,539      5,028      9,743      7,736
other synthesized logic            13,058      6,758     21,868     20,702     74,100     47,734
hold buffers                          553        759      2,518      3,588      4,730      6,624
repair cells                        1,447        893     10,489     10,042     16,277     13,614
port and scan-out buffers             640        641      1,504      1,574      4,064      4,138
clock gates and tree                  163        605        400        746      1,052      3,166
inferred clock gates                    0         33          0         30          0        162
tie cells                               3          3        231        231        243        243
cells                              24,486     17,940     50,845     50,237    148,789    121,997
==============================  =========  =========  =========  =========  =========  =========

The slice holds 121,997 cells, under the 130,000 aim, because the
load-enable multiplexers of the 26,210 gated flops are gone (a partition's
synthesized netlist falls from 22,046 to 15,447 cells). The
top's port buffers include the 82 pin buffers of section 1.

4 Hold buffers
==============

Hold buffers rise from 4,730 to 6,624, over the cap of 4,730. Each hold
buffer was traced to the register or SRAM pin that it delays. In a
partition, 377 of the 759 delay the beat register's inputs from its ports,
whose minimum input delay is zero from the port registers' mean clock
arrival, and 173 delay the prefetch and fetch-port bitmaps, also fed from
ports. At the top, 545 of the 3,588 delay the intake's port register, 1,063
its pipeline registers, which cross between clock trees, and 740 the SRAMs'
write-data pins, whose typical-only views ask for about 50 ps of hold.

The count moves by hundreds between layouts that differ in little else:
6,161 in run Q, whose top differed from run R's only at the polarity step.
Run P's layouts, before the polarity fix and the pin buffers, held 625 a
partition and 2,607 at the top (5,107 over the slice), of which 100 a
partition on the prefetch registers. Their gates took away the load-enable
multiplexer, which had been delay on those port paths. A trial on run P's
flow that kept those registers' multiplexers (gating left off by name in
synthesis) held 545 a partition, which with run P's top still gives 4,787,
over the cap. It was not adopted, and no further attempt
was made in this release (section 9).

5 Power
=======

Power at idle is measured by ``make check-idle-power`` in the testbench's
first idle window of its idle_wake run (631.5 to 1181.5 ns, every regional
gate closed, links idle). Power at the workload is the sign-off's
per-instance power, split by class by ``make check-power-classes``. The
following table gives both before (release 1.1's layouts, run M rebuilt) and
after (run R).

==============================  ==========  ==========  ==========  ==========
Figure (mW)                     part. 1.1   part. 1.2   top 1.1     top 1.2
==============================  ==========  ==========  ==========  ==========
flops                                5.721       2.501       9.080       8.435
inverters on flop QN                 0.084       0.119       0.885       0.846
other synthesized logic              1.115       1.043       1.606       1.597
hold buffers                         0.043       0.054       0.145       0.214
repair cells                         0.944       0.493       6.745       6.575
port and scan-out buffers            0.138       0.123       0.324       0.335
clock gates and tree                 1.863       0.817       3.983       3.915
inferred clock gates                     0       0.016           0       0.019
cells                                9.908       5.166      22.767      21.936
SRAMs by their views                    \-          \-      42.336      42.338
SRAMs by fixed figures                  \-          \-      56.000      56.000
four partitions                         \-          \-      39.632      20.663
total at the workload                9.908       5.166     160.737     140.937
total at idle                        1.297       1.332      10.988      11.094
==============================  ==========  ==========  ==========  ==========

Power at the workload falls from 9.908 to 5.166 mW per partition, under the
8.0 mW target, mostly in the flops (5.721 to 2.501 mW) and the clock tree
(1.863 to 0.817 mW), because a gated flop's clock pin toggles only in the
cycles in which it loads. The top's own cells fall from 22.767 to 21.936 mW,
and the top's total from 160.737 to 140.937 mW, under 160.7 mW, with the
SRAMs' figures unchanged. The idle figures of release 1.1 come from the
idle check run on release 1.1's layouts rebuilt from commit 83ceb28, and
only their totals were kept.

At idle every gated flop is already stopped by its regional gate, and the
inferred gates sit behind those gates, so they save nothing there. What
stays clocked at idle is the pg_clk side of each partition (the link
transmit words, the read pointers and the CRC, 0.886 mW of flop power) and
the trees above the regional gates (0.443 mW). The partition's tree grew by
the inferred gates' feed buffers and balance pads, which are always clocked
up to the regional gate's level, so power at idle rose from 1.297 to 1.332
mW per partition and from 10.988 to 11.094 mW at the top. The target of a
lower power at idle is missed (section 9).

6 Timing
========

The sign-off's worst slack of run R by mode and corner is given in the
following table, in ps. The clock-gating checks are the setup and hold
checks at the inferred gates' enable pins (ENA), read from the sign-off's
timing tables.

==========  =====  ======  ========  ======  ===========  ===========
Level       Mode   Corner  Setup     Hold    Gate setup   Gate hold
==========  =====  ======  ========  ======  ===========  ===========
port_group  func   SS      +130.3    +26.8   +170.2       +132.6
port_group  func   TT      +213.2    +15.2   +289.8       +95.0
port_group  func   FF      +255.2    +7.9    +350.7       +77.2
port_group  shift  SS      +5530.3   +26.8   +5570.2      +132.6
port_group  shift  TT      +5655.0   +15.2   +5689.8      +95.0
port_group  shift  FF      +5725.8   +7.9    +5750.7      +77.2
bulwark_fe  func   SS      +38.5     +27.4   +383.5       +130.0
bulwark_fe  func   TT      +146.5    +18.6   +568.8       +91.9
bulwark_fe  func   FF      +201.1    +8.7    +668.1       +70.5
bulwark_fe  shift  SS      +5196.4   +27.4   +9372.7      +130.0
bulwark_fe  shift  TT      +5372.9   +18.6   +9489.1      +91.9
bulwark_fe  shift  FF      +5470.9   +8.7    +9556.1      +70.5
==========  =====  ======  ========  ======  ===========  ===========

The gate columns cover the 33 inferred gates of the partition and the 30 of
the top, and leave out the regional gates. The top's setup slack at SS fell
from +91.6 ps in run M to +38.5 ps. Its worst paths run from the crossbar's
data inputs (xbar_data) to the intake's port register, whose inputs carry
545 hold buffers and, where the pin lies far from its load, a pin buffer. Hold at FF is +7.9 ps in the partition and +8.7 ps at the top (+9.2
and +6.7 in run M).

7 Static IR drop
================

The sign-off's static drop of run R is 0.151% on VSS and 0.134% on VDD in
the partition (limit 0.5%; 0.166% and 0.160% in run M) and 1.906% (13.3 mV)
on VSS and 1.641% on VDD at the top (limit 2.5%; 1.906% and 1.768% in run
M). The top's worst points lie at the lookup SRAMs in the north-west
corner.

8 Sign-off and release runs
===========================

The verdict lines of run R and of the partition's release run are the
following.

.. code-block:: text

   SIGNOFF PASS port_group: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bulwark_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL port_group (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The partition's release run fails the mutant item alone: the design's own
testbench catches 22 of 30 (survivors 0, 7, 8, 12, 13, 21, 27 and 29, and
control survivor 90), the same survivors as in release 1.1, each with its
row in signoff/pending. The top's release run had not ended when this
record was written, and no verdict of it is recorded. Up to then it had
passed every item that it finished (size, structure, design, equiv, bench,
coverage, gatesim, rtl, grid, lvs, drc, crossings, power, electrical,
parasitics, slack, corners and placement) except the mutant
item, where the own testbench caught 23 of 30 with release 1.1's survivors
(1, 4, 12, 16, 18, 24 and 31), and the proofs of the gate-open survivors 1,
12 and 16 again ended at their 20 s CPU limit with empty logs, which the
``tool:`` row ``bulwark_fe:mutants:all`` records. Its routing item was still
running.

The lock check found no lock folder beside the clone and was not applied.
In the project's own checkout ``signoff run --only lock`` passed at both
levels. ``--record`` wrote the figures of both levels to runs/signoff.csv.

The project's equivalence job proves the placed netlist of each level of
run R against the RTL, with the inferred gates taken as enables (``make
equivalence-LEVEL NETLIST=build/LEVEL/3_place.v``, exit 0 at both levels).
On run Q's top, before the top's polarity fix, the same job ended without a
verdict (exit 2, 323 registers without a partner).

9 Not met or not checked
========================

- Hold buffers, 6,624 over the slice, exceed the cap of 4,730 (section 4).
- Power at idle is higher than release 1.1's at both levels (section 5).
- The top's release run of release 1.2 has no verdict: it was started
  after the top's whole run and had not ended when this record was written.
- The design's own testbench misses the mutant release bar at both levels
  (22 and 23 of 30 against 26), as in releases 1.0 and 1.1.
- The top's descriptor queue read registers (296 flops) keep their
  multiplexers, and synthesis gives no reason that was traced. The link
  side's transmit words (512 flops a partition) keep theirs because their
  input lies on the crossing's max-delay path.
- The route stage pads the trunk's gates only by whole delay buffers, so the
  gates' spread moves with the layout (10.4 ps in run R, 21.2 ps in run Q).
- The sign-off runs ran in a clean clone, where the lock check does not
  apply.
