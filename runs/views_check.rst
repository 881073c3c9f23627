..
   ===========================================================================
   views_check.rst
   Timing views of both levels against their netlists
   ===========================================================================

========================
Timing View Check Run
========================

1 Run
=====

The Liberty views of the partition (``port_group_slow``, ``_typical`` and
``_fast``) and the new views of the top (``bulwark_fe_slow``, ``_typical``
and ``_fast``, written by the top's new views stage from the routed top)
were each timed against the netlist that they model. Every corner was run in
a session of its own, in the functional mode, with the level's func
constraints and their driving cells on both sides.

The reference of the partition is its routed netlist with its extracted
parasitics. The reference of the top is its routed netlist with its extracted
parasitics, the four partitions as their views of the same corner and the
SRAMs as their Liberty, which is the design that the top's views stage
models. The view is timed in a wrapper netlist that holds one instance of it.
For every input the worst setup and hold slack of the paths from it is taken,
and for every output that of the paths to it. Clock ports are left out. A
port fails when the view's slack differs from the netlist's by more than
10 ps, or when a port or a check exists on one side only.

Two settings make the two sides comparable. The constraints give port delays
after the clock's arrival at a register near the mean of the tree, and a view
has no registers. That arrival is therefore measured in the netlist session
and added to the port delays of the view session, late for an input and early
for an output in setup, and the reverse in hold. Clock reconvergence pessimism removal is off in both sessions,
because the netlist would otherwise credit the clock path that the launching
registers share with that reference register, which a view cannot see.

2 Results
=========

The comparison at each level and corner is summarized in the following
table. The largest difference is view slack minus netlist slack, and the
column beside it gives the largest difference of all other ports.

==========  ======  =====  ============================  ==============================  ====  =========
Level       Corner  Ports  Largest difference            Largest, other ports            Over  Unmatched
==========  ======  =====  ============================  ==============================  ====  =========
port_group  SS      634    +203.17 core_rst_n setup      -0.68 link0_data[80] setup      2     0
port_group  TT      634    +146.86 core_rst_n setup      -0.53 link0_data[34] setup      2     0
port_group  FF      634    +114.00 core_rst_n setup      -0.50 scan_out[1] setup         2     0
bulwark_fe  SS      1575   +307.69 core_rst_n setup      +1.46 xbar_sop hold             6     0
bulwark_fe  TT      1575   +244.93 core_rst_n setup      -1.52 xbar_sop setup            6     0
bulwark_fe  FF      1575   +207.49 core_rst_n setup      +1.59 xbar_sop hold             6     0
==========  ======  =====  ============================  ==============================  ====  =========

Every data, valid, credit, link and scan port agrees within 1.6 ps at every
corner. The ports over the bound are the asynchronous reset inputs
(``core_rst_n`` and ``pg_rst_n`` of the partition, ``core_rst_n``,
``mgmt_rst_n`` and ``pg_rst_n0`` to ``pg_rst_n3`` of the top), and the check
fails at both levels. The slow corner of the top reads::

   core_rst_n               input      254.67     562.36  +307.69          -          -        -  over_bound
   mgmt_rst_n               input     9616.20    9744.98  +128.78          -          -        -  over_bound
   pg_rst_n0                input     1217.08    1263.71   +46.63          -          -        -  over_bound
   Ports compared     1575
   Largest difference +307.69 ps at core_rst_n setup
   Result             FAIL

3 Reset inputs
==============

The constraints bound each reset input by a maximum delay that ignores clock
latency, and waive hold. The view writer turns that bound into a setup arc
against the clock pin and subtracts the internal clock latency of the
synchronizer from it, so the view is optimistic by about that latency. At
the partition's slow corner the path from ``core_rst_n`` to
``u_core_reset_sync.u_stage2`` takes 59.36 ps with a recovery time of
-0.28 ps, while the view's arc gives -146.03 ps. At the top the bounds on the
partitions' reset pins are path exceptions to internal pins, which the view
writer leaves out, and the top's reset arcs run into the partitions' arcs of
the same kind.

The top itself is not misled by the partition's arcs, because its own
constraints end the reset paths at the partition pins. The path from
``core_rst_n`` to ``u_port_group1/core_rst_n`` ends there as a maximum delay
of 1000 ps with a slack of 254.67 ps at the slow corner, with no setup time
of the view. A chip that reads the top's view without such bounds would see
up to 308 ps of false slack on ``core_rst_n``.

The fix cuts the reset inputs from the model at both levels. Each views
stage sets a false path from its reset inputs before it writes the model,
so the views carry no arc on those pins, and the level above bounds them as
the top already does for its partitions. The check cuts the same ports in
both sessions, prints them in its report, and refuses a reference that cut
other ports. The integration notes ask the chip to bound the top's reset
pins with its own maximum delay.

The partition's views changed only on the two reset pins, but the top's
placement reads the slow view, and the top's layout came out different from
run J (the floorplan and grid were identical, placement was not). That
layout is the one that the clean sign-off run judges.

The check after the fix, on the layouts that a make from an empty build
folder gave with it, is summarized in the following table.

==========  ======  ============================  ====  =========  ======
Level       Corner  Largest difference            Over  Unmatched  Result
==========  ======  ============================  ====  =========  ======
port_group  SS      -0.68 link0_data[80] setup    0     0          PASS
port_group  TT      -0.53 link0_data[34] setup    0     0          PASS
port_group  FF      -0.50 scan_out[1] setup       0     0          PASS
bulwark_fe  SS      -1.23 link4_data[56] setup    0     0          PASS
bulwark_fe  TT      -1.39 link4_data[93] setup    0     0          PASS
bulwark_fe  FF      -1.23 link5_data[31] setup    0     0          PASS
==========  ======  ============================  ====  =========  ======

The views are therefore within 1.6 ps of their netlists on every port that
they model, against the bound of 10 ps.

4 Settings before and after
===========================

The two settings of section 1 were found on the partition's slow corner. The
following table gives the largest difference of the ports other than the
reset inputs.

=======================================  =====================================
Comparison                               Largest difference, SS
=======================================  =====================================
Pessimism removal on                     -31.97 ps, ``scan_out[3]`` setup
Pessimism removal off                    -0.68 ps, ``link0_data[80]`` setup
Constraints without driving cells        -0.58 ps, ``link0_data[63]`` setup
=======================================  =====================================

With the removal on, every output differed by the credit of its path at the
reference register (21.16 ps on ``fetch_valid``), on setup and hold alike.
The fast view timed against the slow netlist, the case
``view_compare_bad_wrong_corner``, fails on 633 of 634 ports, with
``fetch_valid`` at +232.58 ps and ``link0_data[111]`` at +245.73 ps.

5 Not compared
==============

The scan shift mode was not compared, because the views are of the
functional mode only. ``scan_en`` has no path in that mode on either side.
The top's reference holds the partitions as views, so the top's check does
not include the error of the partitions' views, which their own check
covers. The top was not compared against the flat netlists of both levels.
The SRAM figures rest on their typical model at every corner and are
estimates at SS and FF.

6 Commands
==========

Before the fix, the views of the top and the check of both levels were run
from the repository on the routed databases of run J. The layout
stages were held as they were with make's ``-o`` option::

   make -f Makefile -f flow/views.mk \
     -o build/bulwark_fe/final/6_final.odb -o build/port_group/final/6_final.odb \
     -o build/port_group/views/port_group.lef -o build/bulwark_fe/final/bulwark_fe.lef \
     views-bulwark_fe check-views

After the fix the check ran as ``make check-views`` on the build of the
working tree from an empty build folder, just before the clean run. The reports are ``build/port_group/reports/views_SS.txt`` and the like, one
per level and corner, with the netlist figures and both sessions' logs
beside them.
