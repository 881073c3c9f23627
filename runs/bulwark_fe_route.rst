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

7 Not checked
=============

The sign-off configuration names no bump sites as sources of the static
drop, so the drop is judged from the grid's M9 pins. The DRC deck ran on 504
of the die's 2,520 windows. The
partition's figures in the trunk report are those of its own database, and
its enable slack is its own. The top's abstract was written but has not been
read by any other design.
