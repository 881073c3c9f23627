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

The partition's GDS, LEF and Liberty have been written from routed run D,
which was built with ``FIFO_DEPTH`` 12, and will be written again from the
partition at depth 11. The top's views have not been written yet.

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

The outline is an L whose bounding box is 550.800 x 440.640 um (1.25:1).
The notch takes the northeast quarter, at x > 275.2 um and y > 220.3 um from
the box's lower left corner, and is
left free for the fabric PLL and the clock hub. The slice places no cell,
wire or supply strap in the notch, and its abstract has no obstruction there
on any layer. ``core_clk`` is a pin about 1 um south and west of the notch's
inner corner, so that the PLL output reaches it over a short wire.

These figures replace the first estimate of 440 x 352 um and are fixed from
RTL freeze on. The partition's abstract is 91.8 x 91.8 um.

4 Abstract
==========

The top's LEF gives the bounding box as its size, because the kit's
technology LEF defines no overlap layer for a rectilinear outline. The L is
given by obstructions on M1 to M9 over the L alone, and the notch is left
free. The GDS holds nothing in the notch. Signal pins stand on the edges
listed in the Bulwark-FE Interface, section 1, with ``core_clk`` inside the
box at the notch's inner corner.

The partition's LEF is a plain rectangle with obstructions on M1 to M5. It
measures about 94.4 x 94.5 um at ``FIFO_DEPTH`` 12 (run D) and is planned to
shrink slightly at depth 11. Its core pins are on the north edge and its link
and pg_clk pins on the lower half of the west edge. Every instance is placed
in R0 or MX, because the kit's cells cannot be turned by 90 degrees.

5 Power
=======

The slice has one supply, VDD, and one ground, VSS. At the top both enter on
M9 at bump sites on a 50 um pitch per rail, 79 for VDD and 69 for VSS over
the L, each centred on a crossing of its rail's M8 and M9 straps. The
package's bump map must keep these sites. The top's grid carries the supply
through an M8 and M9 mesh, M5 and M6 straps and M1 and M2 rails. Each
partition has its supply pins on its M5 straps, which the top's grid reaches
from above.

The static drop limit and its share between the levels are counted from the
bump sites, as given with the power figures in the Bulwark-FE Specification,
section 9.7. The drop of the bumps and the package is outside this budget.

6 Scan
======

Each level has ten scan chains. The scan ports of the slice are listed in the
following table, with p from 0 to 3 for ``u_port_group0`` to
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

Chains are stitched by location after global placement. The partition's
scan pins are on its north edge with its other core pins. The top's own
chain ports are placed after stitching, on whichever edge lies nearest their
chain ends, so they may stand on any edge of the L.

The shift mode is given in the Bulwark-FE Specification, section 2.2. The
top's chains hold at most 912 flops (placement run F) and the partition's at
most 922 (run D, the pg_clk chain), so a load takes about 9.2 us at 100 MHz.
Capture uses the functional clocks, and its timing is that of the func mode.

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
