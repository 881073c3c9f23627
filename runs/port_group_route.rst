..
   ===========================================================================
   port_group_route.rst
   Clock tree, routing and sign-off runs of the partition
   ===========================================================================

==========================================
port_group Clock Tree and Routing Runs
==========================================

1 Design
========

The partition was taken from the synthesized netlist (23,489 cells, 8,085
registers, ten scan chains) through placement, clock tree, routing on M2 to
M5, row fill and GDS, and the whole sign-off was run on the result. Setup and
hold are repaired at the slow and fast corners together, and shift paths get
hold repair in the same session as the functional paths. Each stage saves its
database and DEF under ``build/port_group``, and the final files are in
``build/port_group/final``.

2 Runs
======

Five runs decided something. Their figures are listed in the following
table. Slack and cell area are the sign-off command's, overflow is that of the
global route and DRC counts the router's violations.

===  ===========================  ============  =========  ========  ========  ===  ========
Run  Change                       Stage         Setup SS   Hold FF   Overflow  DRC  Area
                                  reached       ps         ps                       um2
===  ===========================  ============  =========  ========  ========  ===  ========
A    first route                  route         \-         \-        0         57   \-
B    pins placed after the grid   sign-off,     +153.6     +7.3      0         0    \-
                                  timing only
C    port buffers, hold margin    sign-off      +104.4     +15.2     0         0    5,514
     25 ps
D1   regional gate at the pin     sign-off,     \-         \-        0         0    5,521
                                  stopped
D    names of the delay buffers   sign-off      +118.6     +17.0     0         0    5,521
===  ===========================  ============  =========  ========  ========  ===  ========

3 Cause and fix
===============

3.1 Pins beside the supply straps (A)
-------------------------------------

Detailed routing of run A ended with 57 violations on M5, all at the north
edge, where the core pins stand on M5 next to the straps that reach the die
edge::

   Violations left: 24 Short on M5, 18 Metal Spacing on M5, 15 Lef58EolKeepOut on M5.
     8 at ( 34.87 94.41 ) - ( 35.23 94.50 ): pins or wires hemmed in by obstructions or supply wires

The pins were placed in the floorplan step, before the grid existed. The pin
placement was moved behind the grid in the power grid step, where the pin
placer leaves out the slots on or beside the straps (78 slots). Run B routed
with no violation.

3.2 Ports without a buffer (B)
------------------------------

The timing checks of run B passed, but the electrical check failed::

   fail port_buffers: 7 ports meet logic with no buffer or pad between:
        beat_valid, core_rst_n, desc_link, desc_valid, desc_wake and 2 more

Every data port now gets its own buffer before the clock tree is built. The
hold margin of the repairs was raised from 15 to 25 ps at the same time,
because the fast-corner hold of run B after extraction was 7.3 ps, which
leaves little for the top's flat timing. Hold repair then inserted about 4,000
buffers, mostly on the scan paths between neighbouring flops.

3.3 Regional gate behind two buffers (C)
----------------------------------------

Run C passed every layout and timing check, but the tree builder had put two
buffers between the core_clk pin and the regional gate, so the gate saw the
clock 63 ps after the pin at the slow corner. The top's trunk reaches the
farthest partition pin (about 325 um from the notch corner) no earlier than
about 220 ps, which put that gate near 285 ps, beyond the specification's 260
ps. The gate now takes core_clk straight from the pin. The nine ungated
registers (reset synchronizers, busy flag and path resets) moved to a buffer
of their own, and that branch gets delay buffers until its registers see the
clock with the gated ones.

3.4 Net and cell of one name (D1)
---------------------------------

In run D1 each delay buffer and its output net had the same name, which the
netlist reader of the sign-off command refused::

   ERROR: Cannot add cell `\core_clk_ungated_pad0' because a signal with the same name was ...
   fail SS: 9 of 31664 loaded nets have no or partial parasitics (unrouted or open?): core_clk_ungated_pad0, ...

The run was stopped. The nets and cells were given different names in run D.

4 Clock figures
===============

The clock figures of run D are listed in the following table. Latency is
midway between the early and late arrival, derates included, counted from the
partition's own clock pins, as the clock report in
``build/port_group/reports/clocks_CORNER.txt`` gives it.

===========================  =======  =======  =======
Figure                       SS       TT       FF
===========================  =======  =======  =======
core_clk pin to gate         15.4     10.3     7.4
core_clk sinks, mean         220.0    158.3    124.2
core_clk sinks, range        216-233  155-167  121-129
core_clk skew                16.9     12.0     8.5
pg_clk sinks, mean           154.3    113.6    90.6
pg_clk skew                  9.2      7.1      6.3
Clock-pin slew, largest      68.9     48.2     39.3
===========================  =======  =======  =======

The sign-off command reads 46.0 ps of clock-pin slew at the typical corner
(limit 60 ps), 17.2 ps of clock skew and 13.6 ps of skew at the port
registers. The top places the partition's gate at the trunk's common arrival
and therefore drives the partition pin 15 ps earlier at the slow corner.

5 Sign-off of run D
===================

The sign-off command passed 24 checks, among them placement, grid, routing,
DRC, LVS, parasitics, slack, clocks, electrical, constrained, sdc, power and
IR drop, and failed three::

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 12795 crossings with no [[crossing]] entry
   FAIL  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for port_group

None of the three comes from the layout. The crossings need their schemes
listed in the sign-off configuration, the mutants need testbench runs that
catch them, and the record needs its first row. The other figures of run D
are listed in the following table.

==========================  ===============
Figure                      Value
==========================  ===============
Setup slack, func, SS       +118.6 ps
Setup slack, shift, SS      +5,518.6 ps
Hold slack, both modes, FF  +17.0 ps
Router violations           0
DRC markers judged          0
IR drop                     0.147% (1.03 mV)
Power                       10.6 mW
Placed cells                31,277
Utilization                 65.2%
Wire length                 209,947 um
==========================  ===============

6 Not checked
=============

The DRC deck ran on 36 of the die's 100 windows. The partition has not been
timed flat with the top, whose clock tree is not built yet, and its views were
read only by the top's first clock tree trials. The GDS was written again
after the run D sign-off, with the merge script changed to take cell layouts
over empty placeholders. It has the same cells and shapes as the one judged,
and DRC and LVS passed on it again. The database itself was rebuilt from the
final scripts and its DEF is the one that the sign-off judged.
