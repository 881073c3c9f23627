..
   ===========================================================================
   integration.rst
   Notes for placing the slice in the fabric element
   ===========================================================================

===============================
Bulwark-FE Integration Notes
===============================

1 Hand-off
==========

The slice is delivered as a hard block ``bulwark_fe`` that contains four
placed copies of the hard partition ``port_group``. Both levels are built
from a checkout by make, and ``make handoff`` collects the views of each level
from the final databases into ``build/handoff/LEVEL/``, with a manifest that
names every file, its SHA-256 checksum and the make stage that wrote it. The
views are listed in the following table.

==============  ===========================  ==========================================
View            Levels                       Contents
==============  ===========================  ==========================================
GDS             ``bulwark_fe``,              final layout, the top merged with its
                ``port_group``               four partitions
LEF             ``bulwark_fe``,              abstract with pins, supply pins and
                ``port_group``               obstructions (section 4)
Liberty         ``bulwark_fe``,              timing model at SS, TT and FF
                ``port_group``               (section 8)
Netlist         ``bulwark_fe``,              final Verilog netlist with the scan
                ``port_group``               chains stitched
SPEF            ``bulwark_fe``,              extracted parasitics, one file that
                ``port_group``               serves every corner
SDC             ``bulwark_fe``,              constraints of the func and shift
                ``port_group``               modes
Trunk report    ``bulwark_fe``               Bulwark-FE Clock Trunk Report
==============  ===========================  ==========================================

The kit has one set of extraction rules, so the SPEF of each level serves the
slow, typical and fast corners alike. The figures in these notes are those of
the release run (run R in the project's run table) unless a section names
another run.

2 Pins
======

Signal pins stand on the edges of the L as the following table gives them.
Distances are from the lower left corner of the bounding box. The order of
the pins inside each group follows the Bulwark-FE Interface, section 1.

===========  =====  ===================  =================================================
Edge         Layer  Span                 Pins
===========  =====  ===================  =================================================
West         M4     y 26.2 to 264.9 um   link0 to link3 (data, valid, sop, ready, credit),
                                         pg_clk0, pg_clk1, pg_rst_n0, pg_rst_n1, scan
South        M5     x 98.2 to 281.3 um   link4 to link7, pg_clk2, pg_clk3, pg_rst_n2,
                                         pg_rst_n3, scan
North        M5     x 96.7 to 274.5 um   crossbar port (xbar_*), core_rst_n, scan_en,
                                         scan
East         M4     y 10.1 to 210.3 um   register port (mgmt_*), reachability port
                                         (reach_*), scan
Inside       M7     274.192, 219.320 um  core_clk, at the notch's inner corner
===========  =====  ===================  =================================================

The north pins lie west of the notch and the east pins south of it. The scan
ports of each chain stand on the edge nearest to the chain's ends, so scan
pins appear on every edge. The abstract and the GDS agree on every pin's
name, layer and shape (the abstract check of the release run).

2.1 Port budgets
----------------

The chip must meet the external share of every interface at the block's
pins. Budgets are counted from the mean clock arrival at the port registers
inside the slice, which the Liberty views carry as their clock latency. The
shares are listed in the following table.

==================  =========  =======  ===============  ===============
Interface           Clock      Period   External in/out  Inside in/out
==================  =========  =======  ===============  ===============
Crossbar            core_clk   1.00 ns  550 / 500 ps     420 / 470 ps
Reachability        core_clk   1.00 ns  450 / 400 ps     520 / 570 ps
Links               pg_clkN    1.28 ns  510 / 580 ps     740 / 670 ps
Register port       mgmt_clk   10.0 ns  4.5 / 4.5 ns     5.25 / 5.25 ns
Scan, shift mode    each       10.0 ns  4.0 / 4.0 ns     5.97 / 5.97 ns
==================  =========  =======  ===============  ===============

The Liberty views of the top give the inside share as measured, and the chip
times the pins against those views. A driver at a pin must keep the pin's
transition within the view's limit (320 ps at SS).

3 Clocks
========

3.1 core_clk
------------

``core_clk`` enters on M7 at the notch's inner corner, about 1 um from the
PLL's side of the notch. Inside, a placed trunk carries it to nine regional
clock gates, and each gate drives its own tree. The chip's clock tree must
balance its own core_clk sinks that exchange data with the slice against the
insertion delay in the following table, which is also in the Liberty views.

===============================  ==========  ==========
Figure                           SS          FF
===============================  ==========  ==========
Arrival at the nine gates        229 to 239  138 to 144
Mean arrival at the sinks        497 ps      298 ps
Largest arrival at any sink      548 ps      332 ps
Skew across the slice            60 ps       43 ps
===============================  ==========  ==========

Every figure is counted from the core_clk pin. The limits of the
specification are 600 ps for the largest arrival and 100 ps for the skew.
The gate arrivals, the enable slack of each gate and the figures of each
region are listed in the Bulwark-FE Clock Trunk Report.

3.2 pg_clk and mgmt_clk
-----------------------

Each ``pg_clkN`` enters on the west edge (N = 0, 1) or the south edge
(N = 2, 3), beside its partition, and clocks only that partition. It must be
the clock on which the PCS of port group N samples the data of links 2N and
2N+1 and drives their credit inputs, or a phase of it with the same timing at
the pins. ``mgmt_clk`` enters on the east edge and clocks only the register
port. The insertion delays are listed in the following table.

==========================  ==================  ==================
Clock                       SS                  FF
==========================  ==================  ==================
pg_clk0, pg_clk1            125 ps, skew 5 ps   81 ps, skew 5 ps
pg_clk2                     147 ps, skew 5 ps   91 ps, skew 5 ps
pg_clk3                     147 ps, skew 5 ps   92 ps, skew 5 ps
mgmt_clk, mean at sinks     277 ps              183 ps
==========================  ==================  ==================

The pg_clk figures are the largest arrival inside each copy, measured from
the top's pin with both levels' netlists and parasitics read flat, against
limits of 350 ps and 80 ps. The mgmt_clk figure is the sign-off command's
mean arrival of run R.

4 Abstract and outline
======================

The outline is an L whose bounding box is 550.800 x 440.640 um (1.25:1). The
northeast quarter is left free for the fabric PLL and the clock hub. The
slice places no cell, wire or strap at x > 275.3 um and y > 220.5 um, and its
abstract has no obstruction or pin there on any layer. The routing
obstruction of the floorplan stops 0.1 um short of the quarter's lines, so
the notch is 0.1 to 0.2 um smaller than the quarter.

The top's LEF gives the bounding box as its size, because the kit's
technology LEF defines no overlap layer for a rectilinear outline. The L is
given by obstructions over the L alone on M1 to M9, V0 to V8 and the
threshold-voltage implant layers. Supply pins are on M9 (section 6), cut out
of the M9 obstruction.

The partition's LEF is a rectangle of 91.8 x 91.8 um with obstructions on M1
to M5 and the implant layers. Its core and scan pins are on the north edge
(M5) and its link and pg_clk pins on the west edge (M4). It has no
obstruction on the via layers V0 to V4, which no router can use without the
obstructed metal around them. Every instance is placed in R0 or MX, because
the kit's cells cannot be turned by 90 degrees.

Each abstract was read back into a scratch floorplan and compared with its
GDS (``make check-abstract``). The top passes every item, and the partition
fails only the via-layer obstructions.

5 Resets
========

Every reset pin is active low and asynchronous, and each is synchronized
inside the slice. The reset pins carry no arc in the Liberty views, so the
chip must bound each by a maximum delay from its driver of one period of its
clock (1.00 ns for ``core_rst_n``, 1.28 ns for ``pg_rst_nN``, 10 ns for
``mgmt_rst_n``), and hold at the pins is not checked.

A reset pin must stay low for at least four cycles of its own clock with
every clock of the slice running, because every flop except the
synchronizers takes its reset on a clock edge. At power-up all reset pins are
held low until every clock runs. Each reset may be asserted alone at any
time. The following table gives what each one does and the first access
after its release.

==============  =========================================  ==========================================
Reset           Effect                                     First access after release
==============  =========================================  ==========================================
core_rst_n      every cell, queue, counter and credit is   ``xbar_ready`` and ``reach_ready`` rise
                lost, the group table keeps its contents   at the third core_clk edge, followed by 8
                                                           crossbar credit pulses
pg_rst_nN       links 2N and 2N+1 stop, their copies are   ``linkM_ready`` rises within 10 pg_clk
                discarded and their cells freed            cycles, and the partner then returns
                                                           its initial credits
mgmt_rst_n      the register port alone, a request in      a request high in the first cycle is
                progress may or may not take effect        served as a new one
==============  =========================================  ==========================================

``pg_rst_nN`` must be asserted by the PCS of port group N together with the
reset of its link partners, because the partners return their initial
credits only after that reset. The exact edge counts are given in the
Bulwark-FE Interface, section 10.

6 Supply
========

The slice has one supply, VDD (0.7 V), and one ground, VSS. At the top both
enter on M9 at bump sites on a 50 um pitch per rail, 79 for VDD at
(10.36 + 50i, 10.36 + 50j) um and 69 for VSS at (32.16 + 50i, 32.16 + 50j)
um over the L, each centred on a crossing of its rail's M8 and M9 straps. No
bump lies over the notch. Each abstract pin is 1.6 um wide (the strap) and
14.4 um long, centred on its bump site. The package's bump map must keep
these sites. The top's grid carries the supply through an M8 and M9 mesh, M5
and M6 straps and M1 and M2 rails. Each partition has its supply pins on its
M5 straps, which the top's grid reaches from above.

The static drop limit of 3% per rail is shared as 2.5% for the top,
counted from the bump sites, and 0.5% for each partition, counted from its
supply pins. The drop of the bumps and the package is outside this budget.
The figures of the release run are listed in the following table.

========================  ================  ================
Figure                    Run R             Limit
========================  ================  ================
Power at the workload     140.9 mW          none
Static drop, top          1.906% (VSS)      2.5%
Static drop, partition    0.151% (VSS)      0.5%
========================  ================  ================

The VDD drop is 1.641% at the top and 0.134% in the partition. The power is
that of the testbench's workload run at TT, with each partition
counted with its own run and each SRAM at the power that the Bulwark-FE
Specification, section 9.7 gives it.

7 Scan
======

Each level has ten scan chains, so the slice has 50. The scan ports are
listed in the following table, with p from 0 to 3 for ``u_port_group0`` to
``u_port_group3``.

=======================  ======  ==============================================
Port                     Width   Use
=======================  ======  ==============================================
scan_en                  1       shift enable, holds every clock gate open
scan_in[8:0]             9       top chains 0 to 8, on core_clk
scan_in[9]               1       top chain 9, on mgmt_clk
scan_in[10p+18:10p+10]   9       chains 0 to 8 of partition p, on core_clk
scan_in[10p+19]          1       chain 9 of partition p, on its pg_clk
scan_out[49:0]           50      chain outputs, numbered as ``scan_in``
=======================  ======  ==============================================

The chain lengths are listed in the following table.

==========================  ============  ===========
Chains                      Clock         Flops
==========================  ============  ===========
Top, 0 to 8                 core_clk      911 or 912
Top, 9                      mgmt_clk      88
Partition, 0 to 8           core_clk      738 or 739
Partition, 9                pg_clk        922
==========================  ============  ===========

Shift runs at up to 100 MHz on every clock, so a load of the longest chain
takes 9.2 us. ``scan_en`` is held high through shift and low through capture,
and both modes take it as a constant, so the chip must change it only while
the clocks are stopped and hold it for one shift period before the next edge.
It drives a buffer tree inside the slice. Capture uses the functional clocks,
and its timing is that of the func mode. Every chain was shifted through in
simulation on the placed netlists of both levels (the project's scan check).

8 Timing views
==============

Timing views are written for the corners in the following table, each in a
session with that corner alone, from the func constraints without driving
cells.

=========  =========  ===========  ========  ======================================
Corner     Voltage    Temperature  Role      Use
=========  =========  ===========  ========  ======================================
SS         0.63 V     100 C        slow      setup, port budgets, sign-off timing
TT         0.70 V     25 C         typical   power
FF         0.77 V     0 C          fast      hold, sign-off timing
=========  =========  ===========  ========  ======================================

The top's Liberty holds the paths of the whole slice at its pins, with the
partitions read as their own views. Each view was timed in a wrapper against
the routed netlist with its parasitics under the same port constraints, at
every corner (``make check-views``). Every modelled port of both levels lies
within 1.5 ps of its netlist (1.0 ps at the partition) in run R, and the
bound that the project holds them to is 10 ps. The top buffers each data
input at its pin, because a view lumps a long port wire into the pin's load
and then differs from the netlist (13 ps on a register-port input before
the buffers). The reset pins are cut from the views (section 5).

9 Estimates and partial figures
===============================

The following figures rest on inputs that are not final sign-off data, and
are to be read as estimates or as partial.

===============================================  ==========================================
Figure                                           Limitation
===============================================  ==========================================
Slack of every path into or out of an SRAM at    the kit's SRAM views are typical only,
SS and FF, in the views and in sign-off          so those figures are estimates
SRAM power and its share of the drop             the power per macro is an assumption
                                                 (Bulwark-FE Specification, section 9.7)
DRC of the top                                   the deck ran on a sample of the die's
                                                 windows (504 of 2,520 per run), so part
                                                 of the die has had no DRC run
LVS                                              the kit has no LVS deck; metal and vias
                                                 were traced to the cells' pins, and the
                                                 SRAMs are black boxes
===============================================  ==========================================
