..
   ===========================================================================
   bulwark_fe_route.rst
   Clock tree, routing and sign-off runs of the top
   ===========================================================================

==========================================
bulwark_fe Clock Tree and Routing Runs
==========================================

1 Design
========

The top was synthesized again with the partition's new views (FIFO_DEPTH 11,
35,980 cells) and taken through floorplan, placement, the planned core_clk
trunk, the regional trees, routing on M2 to M7, row fill and GDS. The partition
was rebuilt from its own new netlist in the same make run, and its views were
written again before the top's floorplan. Setup and hold are repaired at the
slow and fast corners together. Each stage saves its database and DEF under
``build/bulwark_fe``, and the final files are in ``build/bulwark_fe/final``.

The trunk carries core_clk from the pin at the notch corner to the nine
regional gates by chains of placed buffers, one chain per gate, padded with
delay buffers to a common arrival. The regional trees are built below the
gates and padded to the lookup region's mean latency, because that region has
the deepest tree. The SRAM clock pins, mgmt_clk and the ungated registers get
trees of their own kind, as section 3 explains.

2 Runs
======

The runs that decided something are listed in the following table. Setup is
the worst slack at the slow corner and hold at the fast corner, in ps. Runs A
to D stopped at the clock tree and give the stage's own estimates, runs E to G
the router's and the extracted figures, and run H the sign-off command's.
Area is the standard-cell area without fill and taps.

===  ===============================  ==========  =======  ===  ======  ========  ===  =======
Run  Change                           Stage       Setup    TNS  Hold    Overflow  DRC  Area
                                                  ps            ps                     um2
===  ===============================  ==========  =======  ===  ======  ========  ===  =======
A    stage as first written           clock tree  \-       \-   -71.8   \-        \-   \-
B    lookup gate at the centre of     clock tree  -0.8     \-   +25.0   \-        \-   \-
     its loads, mgmt_clk tree
C    SLVT regional trees, SRAMs hung  clock tree  +17.7    0    +24.8   \-        \-   \-
     on a strong buffer after the
     tree
D    SRAMs behind their own buffer    clock tree  +14.3    0    +24.5   \-        \-   \-
     before the tree
E    first route                      route       +77.1    0    +25.0   0         3    \-
F    core_clk pin on an M7 track,     route       +33.9    0    +24.9   0         0    \-
     gates padded on global routes
G    gates padded only below the      sign-off,   +77.5    0    +12.0   0         0    \-
     latest by a whole buffer         timing
H    a buffer at every port           sign-off    +93.0    0    +8.8    0         0    7,265
I    H rebuilt from an empty build    sign-off    +94.0    0    +8.7    0         0    7,394
     folder, bump sites on the mesh
J    a second make on run I's build   sign-off    +93.0    0    +8.8    0         0    7,265
     folder, the same files
===  ===============================  ==========  =======  ===  ======  ========  ===  =======

Runs A and B used the partition's views of FIFO_DEPTH 12, and the later runs
those of depth 11. Runs A to C ran the make target, run D was a trial of the
stage on the same placement as run C.

The clock figures of the same runs are listed in the following table, at the
slow corner, from the trunk report. Runs A to D rest on placement estimates,
and runs E to H on extracted wires.

===  ===========  ======  ==========  ==========  ===========
Run  Gates        Spread  Lookup      Slice skew  Latest sink
     ps           ps      mean ps     ps          ps
===  ===========  ======  ==========  ==========  ===========
A    \-           \-      542.7       \-          \-
B    241.8-256.9  15.1    530.5       165.7       609.0
C    239.7-255.7  16.0    463.2       139.5       579.8
D    239.7-255.7  16.0    466.0       46.4        486.8
E    217.1-242.7  25.6    451.7       45.9        471.6
F    240.5-258.1  17.6    453.1       48.0        476.6
G    233.7-253.6  19.9    435.7       58.7        472.3
H    232.4-241.4  8.9     434.9       47.0        460.1
I    235.9-242.5  6.7     431.1       58.6        468.1
J    232.4-241.4  8.9     434.9       47.0        460.1
===  ===========  ======  ==========  ==========  ===========

3 Cause and fix
===============

3.1 Lookup region late by a tree level (A, B)
---------------------------------------------

In run A the banks, the ungated registers and the partitions saw core_clk at
447 to 461 ps on average, and the lookup and split region at 543 ps. Its
6,663 sinks spread over about 280 by 340 um, from the hub to the intake
registers and group tables on the north edge, and the tree builder needed six
levels below the gate::

   ^ u_gate_lookup.u_icg/GCLK (ICGx1_ASAP7_75t_R)      28.88  252.90
   ^ clkbuf_0__13209_/Y (BUFx12f_ASAP7_75t_L)          24.46  277.36
   ...
   ^ clkbuf_leaf_71__13209_/Y (BUFx8_ASAP7_75t_L)      50.81  490.04

The gate was moved to the point that is nearest to the farthest of its loads
(run B), which gained 12 ps, and larger buffers gained another 6 ps in a trial.
The regional trees are now built of SLVT buffers and the lookup gate is an
SLVT cell, which took the region from 530 to 476 ps in a trial on run B's
placement. The few
hundred SLVT cells do not move the cell mix.

3.2 SRAM clock pins at the end of leaf wires (A, C)
---------------------------------------------------

The stage first hung each SRAM clock pin on the nearest leaf of its region
after the tree was built. The group tables on the north edge are about 100 um
from any leaf, and the leaf buffer then drove that wire as well::

   ^ clkbuf_4_15__f__13209_/Y (BUFx6f_ASAP7_75t_L)     52.56  118.23  67.76  516.88
   ^ clock_sram_3/Y (BUFx8_ASAP7_75t_L)                25.46   53.80 133.36  650.24

A strong buffer beside the leaf (run C) still left the group tables at 564 to
580 ps. Each SRAM clock pin is now moved behind a small buffer of its own,
beside the pin, before the trees are built. The tree builder then treats the
buffer like a register and clocks the SRAM at its registers' level, without a
macro tree of its own (run D: latest sink 487 ps, slice skew 46 ps).

3.3 mgmt_clk without a tree (A)
-------------------------------

The stage built trees only on core_clk nets, so mgmt_clk drove its 90
registers from the port, and their clock arrivals spread from 767 to 1,008 ps.
Hold repair then stopped at -427 ps on the register port's scan paths. Every
clock port with registers of the top's own is now given a tree, and mgmt_clk
reaches its registers at 190 to 192 ps.

3.4 Square core_clk pin on M7 (E)
---------------------------------

Detailed routing of run E left three violations, all on the core_clk pin::

   Violations left: 1 Min Area on M7, 1 RightWayOnGridOnly on M7, 1 Width Table on M7.
     3 at ( 273.98 219.12 ) - ( 274.38 219.52 ): more nets than tracks

M7 takes only rectangles of its table widths on its tracks, and the pin was a
0.4 um square. It is now 0.032 um wide on the M7 track nearest to the notch
corner, and 0.4 um long (run F).

3.5 Gate arrivals after routing (E, F, G)
-----------------------------------------

The trunk is padded by placement estimates. Once extracted, the gates of run
E lay 217 to 243 ps after the pin, 25.6 ps apart, against 241 to 257 ps by
the estimate. The route stage now measures the gates again on the global
routes and puts a delay buffer in front of each gate that is earlier than the
latest by more than one buffer. In run F the rule padded every gate more than
12 ps early, so padded gates overtook the latest and the loop went on for
three rounds, up to 258 ps. Run G pads only by whole buffers below the latest.
The global-route estimate still reads the gates 8 to 22 ps later than
extraction does, so the figures of runs G and H differ by the routes alone.

3.6 Ports without a buffer (G)
------------------------------

The timing checks of run G passed, but the electrical check failed::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 666 ports meet logic with no buffer or pad between:
              link0_data[0], link0_data[100], ... and 661 more

Most link ports met a partition pin directly. Every port now gets a BUFx2
before the repairs of the clock tree stage (run H). Without a cell named, the
command picked the hold buffer HB1xp67, which the stage frees for hold repair.

4 Clock figures
===============

The clock figures of run H are listed in the following table, at the slow
corner, from ``build/bulwark_fe/reports/trunk_SS.txt``. Times are counted
from the core_clk pin, midway between the early and late arrival, derates
included. A partition's gate and sinks are its own report's figures behind its
pin, added to the arrival at each copy's pin.

========================  =======  =======  ======  =====  =====  =====
Region                    Gate     Enable   Sinks   Min    Mean   Max
                          ps       slack
========================  =======  =======  ======  =====  =====  =====
Bank 0                    232.4    534.3    294     427.4  432.7  436.8
Bank 1                    238.7    546.8    294     439.8  442.5  444.2
Bank 2                    241.1    550.9    294     430.3  439.5  450.5
Bank 3                    236.0    523.2    294     426.7  431.7  441.5
Lookup and split          239.1    452.0    6,663   413.0  434.9  454.1
u_port_group0             241.4    199.5    6,647   439.5  442.7  460.1
u_port_group1             239.9    199.5    6,647   438.0  441.2  458.6
u_port_group2             236.8    199.5    6,647   434.9  438.1  455.5
u_port_group3             236.6    199.5    6,647   434.7  437.9  455.3
Ungated                   \-       \-       391     428.2  435.4  449.5
========================  =======  =======  ======  =====  =====  =====

The nine gates lie 232.4 to 241.4 ps after the pin (8.9 ps apart), every
core_clk sink sees the clock 413.0 to 460.1 ps after the pin, and the slice's
skew is 47.0 ps. mgmt_clk reaches its 90 registers at 190 to 192 ps by the
tree builder's estimate. Hold repair added 3,875 buffers at the clock tree and
1,411 at global route, most of them on scan paths between neighbouring flops.

5 Flat timing
=============

Both levels were timed together from their routed netlists and extracted
parasitics, each partition copy under its own instance, with the partition's
own bounds on its clock crossings. The worst figures of run H are listed in
the following table, in ps. No endpoint fails, and every loaded net is
annotated.

=====  ======  =========  ========  ===============  ==============
Mode   Corner  core_clk   core_clk  pg_clk0 to 3     mgmt_clk
               setup      hold      setup / hold     setup / hold
=====  ======  =========  ========  ===============  ==============
func   SS      +87.0      +6.0      +188.8 / +66.7   +778.2 / +76.4
func   FF      +252.7     +12.3     +482.9 / +24.1   +898.3 / +27.3
shift  SS      +5,549.8   +6.0      +5,537.0 / +66.7 +5,167.3 / +76.4
shift  FF      +5,748.3   +12.3     +5,770.3 / +24.1 +5,472.6 / +27.3
=====  ======  =========  ========  ===============  ==============

6 Sign-off of run H
===================

The whole sign-off of run H was started on the final DEF and GDS. When this
record was written, after 74 minutes, the checks of routing, IR drop, clocks,
electrical rules, constraints and levels had not reported yet, and the
verdict was still open. The lines that bear on the layout so far are these::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        8 of 8 items passed

The timing figures of run H, read from the finished timing sessions, are
listed in the following table, in ps. The shift mode at the slow corner has
the same hold figure and over 5 ns of setup slack.

==========================  =========  ==========================================
Figure                      Slack      Path
==========================  =========  ==========================================
Setup, func, SS             +93.0      xbar_data[178] to u_intake.port_data_q[178]
Output setup, func, SS      +96.9      u_port_group3 to link6_data[111]
Hold, func, SS              +17.5      xbar_data[174] to u_intake.port_data_q[174]
Hold, func, FF              +8.8       u_register_map.staged_low_q[22] to a group
                                       table's wd_in[22]
==========================  =========  ==========================================

Two checks failed for reasons outside the layout::

   FAIL  crossings    4 of 5 items passed
         fail reset/core_rst_n: core_rst_n reaches u_port_group0.core_rst_n, which is no flip-flop, ...
   FAIL  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

The reset crossing into the partitions needs its entry in the sign-off
configuration, and the mutants need testbench runs that catch them.

7 Run I
=======

Run I is the committed flow, the same as run H's, run by make from an empty
build folder. Its synthesis gave 35,994 cells against run H's 35,980 from the
same sources and settings, and every later stage moved with it. Section 9
gives the cause. The trunk report of run I at the slow corner
reads::

   gate  g_bank_gate[0].u_gate.u_icg              217.5   254.3   235.9     550.9    294    422.8    431.9    438.8
   gate  u_gate_lookup.u_icg                      223.1   261.0   242.0     437.2   6663    409.5    431.1    449.8
   gate  u_port_group0/u_core_clock_gate.u_icg    220.9   260.9   240.9     199.5   6647    439.0    442.2    459.6
   PASS  gate_spread              6.7   <= 25.0
   PASS  insertion_max          468.1   <= 600.0
   PASS  slice_skew              58.6   <= 100.0

Flat timing of run I gives the following worst figures, in ps.

=====  ======  =========  ========  ===============  ==============
Mode   Corner  core_clk   core_clk  pg_clk0 to 3     mgmt_clk
               setup      hold      setup / hold     setup / hold
=====  ======  =========  ========  ===============  ==============
func   SS      +87.9      +2.6      +188.8 / +66.7   +784.3 / +71.8
func   FF      +253.7     +9.7      +483.8 / +24.1   +900.4 / +25.1
shift  SS      +5,537.9   +2.6      +5,545.7 / +66.7 +5,106.9 / +71.8
shift  FF      +5,752.7   +9.7      +5,770.1 / +24.1 +5,438.8 / +25.1
=====  ======  =========  ========  ===============  ==============

The core_clk hold slack inside the flat run (+2.6 ps at SS) is 6 ps under the
top's own sign-off figure, because the partitions' Liberty views hide their
inside paths from the top.

8 Sign-off of run I
===================

The first whole sign-off of run I, with every check but the testbench
group, failed on the static drop of VSS::

   FAIL  ir           1 of 2 items passed, 4987 s
         fail drop/VSS: 5.2829 % (at most 2.5), 37 mV at g_bank[2].u_bank.g_column[1].u_macro.u_macro (392.897, 31.728)

VDD read 2.29%. The map of the drop showed about 25 mV on VSS over the whole
die, against about 10 mV on VDD, and 24 mV at cells 5 um from a VSS bump. The
sign-off command takes M9 at 0.4 ohm a square. Every VSS bump sat 5 um along
its 1.6 um M9 strap from the nearest crossing with an M8 VSS strap, and was a
single 1.6 um point, so the strap carried each bump's 3 to 4 mA over up to
20 um. The VDD bumps sat 1.8 um from their crossings. The bump sites are now
written by ``scripts/bump_sites.py``: each rail's bumps are centred on
crossings of their own M8 and M9 straps on a 50 um pitch, and each pad is
14.4 um of the strap in five points. The same static analysis on run I's
routed database, with the new sites, gave the following figures.

=====  =============  =============
Rail   Old sites      New sites
=====  =============  =============
VDD    2.29%          1.64%
VSS    5.28%          1.91%
=====  =============  =============

The testbench, coverage and mutant checks were then run together with the
rest in the whole sign-off of run I below.

The whole sign-off of run I then ran every check in both modes at every
corner, with its figures written to the record table. Every check passed but
the static drop, whose VSS half could not run::

   PASS  bench        19 of 19 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  gatesim      22 of 22 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 1156 s
         note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  lvs          7 of 7 items passed, 1459 s
   PASS  crossings    6 of 6 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 2619 s
   PASS  slack        39 of 39 items passed, 4589 s
   PASS  power        8 of 8 items passed, 5205 s
   PASS  routing      6 of 6 items passed, 6561 s
   ERROR ir           1 of 2 items passed, 7067 s
         error drop/VSS: power.sources: ['M9', 32.16, 438.56] lies on no wire of VSS
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL bulwark_fe (not signed off): 28 passed; failed: ir; not applicable:
     frozen, antenna, rebuilt, faults, record

The top row of VSS bumps (y = 432.16 um) put its pad's upper point past the
end of the M9 strap at 438.49 um. The own trial had taken that point's box,
which still overlaps the strap, while the sign-off command needs the point
itself on a wire. The generator now leaves out any pad point past its strap's
end, which takes one point from each of the five bumps of that row (340 VSS
points instead of 345).

The static drop was then run alone on the same layout with the corrected
points, and passed::

   PASS  ir           2 of 2 items passed, 2058 s
         note: static, with ideal supplies: VDD at the 395 points of power.sources; VSS at the 340 points of power.sources

The drop is 13.3 mV (1.91%) on VSS and 1.64% on VDD, against 2.5%. A whole
sign-off run of the top with these points has not been made.

The main figures of the whole run are listed in the following table.

================================  ==========================================
Figure                            Value
================================  ==========================================
Synthesized cells                 35,994 (124,118 with the four partitions)
Placed cells                      56,016, 31.5% of the core
Setup slack, func, SS / TT / FF   +94.0 / +206.5 / +246.4 ps
Hold slack, func, SS / TT / FF    +8.7 / +11.4 / +12.0 ps
Setup slack, shift, SS            +5,117.1 ps
core_clk latency, skew            432.8 ps, 61.5 ps (the top's own registers)
Clock-pin slew                    50.7 ps
Power, workload                   161.4 mW (138.7 mW of it in the SRAMs)
Mutants caught                    26 of 30, 20 of 20 control
Coverage, lines and branches      100%, 100%
================================  ==========================================

The mutants that the design's own testbench catches are 23 of 30 (76.7%),
because the gate monitor that catches survivors 1, 12 and 16 is an extra
testbench, which does not count at a release. Survivors 4, 18, 24 and 31
remain: a link choice between two links that both keep 100 Gb/s, a pointer
without reset that is read only with its valid, bit 63 of the first beat,
which the partition always overwrites with the sub-bitmap, and a copy count
whose reset is missed but which is always set before use.

9 Run J and its sign-off
========================

Run J is the build folder of run I after one more make with the same files.
That make synthesized the top again, because the partition's slow view was
now newer than the top's netlist, and took the top through every stage once
more. The top's synthesis named the partition's view by a wildcard, which
make expands when it starts. From an empty build folder the view did not
exist yet, so run I's top read the partition as a black box (35,994 cells);
the second make read the view (35,980 cells, as in run H). A repeat of each
synthesis gave the same counts, and the repeat against the view the same
netlist hash. The view is now a prerequisite by its fixed path. One make
from an empty build folder at commit bacc405 then gave run J's top netlist
and the final DEF of both levels byte for byte (equal SHA-256), and a second
make there rebuilt nothing. It also wrote the partition's picture afresh; the
committed one had been drawn from an older placement and was replaced. Run J's layout matches
run H's in every figure that both list: the trunk report and the flat timing
tables of sections 4 and 5 read the same.

The whole sign-off of run J, in both modes at every corner with its figures
written to the record table, passed every check::

   PASS  bench        19 of 19 items passed, 440 s
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  gatesim      22 of 22 items passed, 968 s
   PASS  crossings    6 of 6 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1193 s
         note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  lvs          7 of 7 items passed, 2617 s
   PASS  drc          3 of 3 items passed, 3286 s
         note: the deck ran on 504 of the die's 2520 windows; --seed draws others
   PASS  power        8 of 8 items passed, 3702 s
   PASS  slack        39 of 39 items passed, 4265 s
   PASS  clocks       16 of 16 items passed, 5299 s
   PASS  ir           2 of 2 items passed, 6350 s
   PASS  routing      6 of 6 items passed, 7126 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bulwark_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of the run are listed in the following table.

================================  ==========================================
Figure                            Value
================================  ==========================================
Synthesized cells                 35,980 (124,104 with the four partitions)
Placed cells                      55,468, 31.4% of the core
Setup slack, func, SS / TT / FF   +93.0 / +200.5 / +253.6 ps
Hold slack, func, SS / TT / FF    +17.5 / +20.1 / +8.8 ps
Setup slack, shift, SS            +5,186.1 ps
Port-register clock skew          19.5 ps at SS (50 ps allowed)
Clock-pin slew                    48.1 ps at TT (60 ps allowed)
Static drop, VDD / VSS            1.79% / 1.99% (13.9 mV), 2.5% allowed
Power, workload                   161.3 mW (138.7 mW of it in the SRAMs)
Mutants caught                    26 of 30, 20 of 20 control
Coverage, lines and branches      100%, 100%
================================  ==========================================

The worst setup path runs from xbar_data[178] into the intake register, and
the worst hold path at FF from u_register_map.staged_low_q[22] to a group
table's write data. The survivors are those of run I (4, 18, 24 and 31),
and the design's own testbench alone catches 23 of 30.

The DRC deck samples 504 of the die's 2,520 windows of 10 um. It was run
three more times alone on run J's GDS, each with another draw of windows,
and passed each time::

   --seed 2   PASS  drc          3 of 3 items passed, 4218 s
   --seed 3   PASS  drc          3 of 3 items passed, 4060 s
   --seed 4   PASS  drc          3 of 3 items passed, 4158 s

The four draws hold 2,016 windows together; how many of them repeat was not
counted.

10 Not checked
==============

The DRC deck ran on four draws of 504 of the die's 2,520 windows each
(section 9), so some windows were not checked. The
partition's figures in the trunk report are those of its own database, and
its enable slack is its own. The top's abstract was written but has not been
read by any other design.
