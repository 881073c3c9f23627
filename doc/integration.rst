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
from the project's own checkout by make. The views handed to chip
integration are listed in the following table.

==============  ===========================  ====================================
View            Levels                       Contents
==============  ===========================  ====================================
GDS             ``bulwark_fe``,              final layout, the top merged with
                ``port_group``               its four partitions
LEF             ``bulwark_fe``,              abstract with pins, supply pins and
                ``port_group``               obstructions
Liberty         ``bulwark_fe``,              timing model per corner (section 7)
                ``port_group``
Netlist         ``bulwark_fe``,              final Verilog netlist with the scan
                ``port_group``               chains stitched
SPEF            ``bulwark_fe``,              extracted parasitics per corner
                ``port_group``
SDC             ``bulwark_fe``,              constraints of the func and shift
                ``port_group``               modes
Trunk report    ``bulwark_fe``               arrival of each regional gate and
                                             its enable slack
==============  ===========================  ====================================

The kit's SRAM macros come with one timing model for a typical corner only,
so every figure of these views on a path into or out of a macro is an
estimate at the slow and fast corners.

2 Clocks and resets at the boundary
===================================

Every port is timed on the clock that enters the slice with it. No port uses
a divided or generated clock. The clock pins and what drives them are listed
in the following table.

===========  ===========================  ==========================================
Pin          Driven by                    Placement
===========  ===========================  ==========================================
core_clk     fabric PLL in the notch      at the notch's inner corner, inside the
                                          bounding box
pg_clk0..3   PCS of port group N, its     beside ``u_port_groupN``, west edge for
             own transmit clock           0 and 1, south edge for 2 and 3
mgmt_clk     chip management clock        east edge, south of the notch
===========  ===========================  ==========================================

Each pg_clkN must be the clock on which the PCS of port group N samples the
data of links 2N and 2N+1 and drives their credit inputs, or a phase of it
with the same timing at the pins. The clock insertion delay inside the slice
is carried in the Liberty views.

Every reset pin is active low and asynchronous, and each is synchronized
inside the slice. A reset pin must stay low for at least four cycles of its
own clock with every clock of the slice running, because every flop except
the synchronizers takes its reset on a clock edge. At power-up all reset pins
are held low until every clock runs. ``pg_rst_nN`` must be asserted by the
PCS of port group N together with the reset of its link partners, because
the partners return their initial credits only after that reset. Each reset
may be asserted alone at any time, with the outcome given in the Bulwark-FE
Interface, section 10.

3 PLL in the notch
==================

The outline is an L whose bounding box is planned at 440 x 352 um. The
northeast quarter, planned at 220 x 176 um, is left free for the fabric PLL
and the clock hub. The slice places no cell, wire or supply strap in the
notch, and its abstract has no obstruction there on any layer. ``core_clk``
is a pin at the inner corner of the notch, planned at (220, 176) um from the
box's lower left corner, so that the PLL output reaches it over a short wire.
The box is fixed at RTL freeze, and the figures here are replaced then.

4 Abstract
==========

The top's LEF gives the bounding box as its size, because the kit's
technology LEF defines no overlap layer for a rectilinear outline. The L is
given by obstructions on M1 to M9 over the L alone, and the notch is left
free. The GDS holds nothing in the notch. Signal pins stand on the edges
listed in the Bulwark-FE Interface, section 1, with ``core_clk`` inside the
box at the notch's inner corner.

The partition's LEF is a plain rectangle, planned at 87 x 87 um, with
obstructions on M1 to M5. Its core pins are on the north edge and its link
and pg_clk pins on the lower half of the west edge. Every instance is placed
in R0 or MX, because the kit's cells cannot be turned by 90 degrees.

5 Power
=======

The slice has one supply, VDD, and one ground, VSS. At the top both enter on
M9 at bump sites on a 50 um pitch per rail, about 48 sites per rail over the
L (planned). The top's grid carries the supply through an M8 and M9 mesh, M5
and M6 straps and M1 and M2 rails. Each partition has its supply pins on its
M5 straps, which the top's grid reaches from above.

The static drop limit and its share between the levels are counted from the
bump sites, as given with the power figures in the Bulwark-FE Specification,
section 9.7. The drop of the bumps and the package is outside this budget.

6 Scan
======

The scan ports are listed in the following table. Chains are stitched by
location after the first global placement, and until then ``scan_out`` is
tied low.

=====================  ======  =================================================
Port                   Width   Use
=====================  ======  =================================================
scan_en                1       shift enable, holds every clock gate open
scan_in[7:0]           8       top chains, separated by clock domain
scan_in[8p+15:8p+8]    8       chains of partition p, chains 0 to 6 on core_clk
                               and chain 7 on pg_clk
scan_out[39:0]         40      chain outputs, numbered as ``scan_in``
=====================  ======  =================================================

The shift mode is given in the Bulwark-FE Specification, section 2.2. About
36,600 flops are planned over the 40 chains, about 920 in each, which takes
about 9.2 us per load. Capture uses the functional clocks, and its timing is
that of the func mode.

7 Timing views
==============

Timing views are written for the corners in the following table, each in a
session with that corner alone.

=========  =========  ===========  ========  ======================================
Corner     Voltage    Temperature  Role      Use
=========  =========  ===========  ========  ======================================
SS         0.63 V     100 C        slow      setup, port budgets, sign-off timing
TT         0.70 V     25 C         typical   power
FF         0.77 V     0 C          fast      hold, sign-off timing
=========  =========  ===========  ========  ======================================

Sign-off timing uses the slow and fast corners with extracted parasitics
and on-chip variation, in both modes. The port budgets that the views
assume at the pins are given in the Bulwark-FE Specification, section 9.6.
The top's Liberty contains the paths of the whole slice, partitions
included, and is written from constraints without a driving cell, so that
the chip's own drivers set the input transitions.
