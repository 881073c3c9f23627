..
   ===========================================================================
   bulwark_fe_place.rst
   Placement runs of the top level at the slow corner
   ===========================================================================

==============================
bulwark_fe Placement Runs
==============================

1 Design
========

The top level was synthesized from the RTL with fifty scan ports (chains 0 to
8 on core_clk, chain 9 on mgmt_clk, ten for each partition) and taken through
floorplan, power grid, global placement, scan stitching, timing-driven
placement, design repair and a global route. The partitions are read from the
abstract and slow timing view of the routed port_group. Slack is taken at the
slow corner with ideal clocks, estimated wires, 5% derate, the scan flops and
the five regional clock gates in place, and the setup uncertainty of the
constraints. The aim at this stage is a core_clk slack of -50 ps or better and
a pg_clk slack of -64 ps or better, which is 5% of each period.

2 Runs
======

Six runs decided something. Their figures are listed in the following
table. Slack is the worst of each clock group, TNS and failing endpoints are
those of core_clk, overflow is that of the global route after placement, and
cells are the synthesized standard cells.

===  ================================  ========  ========  =====  ========  ========  ========  ========
Run  Change                            core_clk  core_clk  Fail   pg_clk    mgmt_clk  Overflow  Cells
                                       WNS ps    TNS ps           WNS ps    WNS ps
===  ================================  ========  ========  =====  ========  ========  ========  ========
A    netlist with fifty scan ports     -66.2     -295.9    12     +204.1    +799.3    0         35,603
B    bank select, register read        -64.4     -155.7    8      +203.4    +803.7    0         36,060
     stage, reach fence, enable flops
     beside the bank gates
C    table data register, top scan     -106.6    -106.6    1      +184.8    +804.9    0         35,729
     ports placed after stitching
D    scan port regions cleared         -34.5     -73.3     3      +209.6    +805.8    0         35,729
E    descriptor count select,          +43.6     0.0       0      +155.1    +804.7    0         35,989
     allocator change flag
F    constraints on the partitions'    +53.7     0.0       0      +207.6    +805.1    0         35,989
     reset pins, same RTL and scripts
===  ================================  ========  ========  =====  ========  ========  ========  ========

Run F differs from run E only in the constraints, which gained a bound on
the partitions' reset pins, so the timing-driven placement saw slightly
different weights. Global wire length fell from 1,431,193 um in run A to
1,389,629 um in run F. The slack report of run F reads::

   clock            wns_ps       tns_ps    failing
   core_clk      53.665527          0.0          0
   mgmt_clk     805.106506          0.0          0
   pg_clk0      288.009765          0.0          0
   pg_clk1      288.100036          0.0          0
   pg_clk2      207.908935          0.0          0
   pg_clk3      207.601959          0.0          0

The worst core_clk paths of run F are the split's link register from the
looked-up bitmap (53.5 ps), the group table enable from the pending queue
(57.1 ps) and the lookup enable from reach_valid (58.8 ps).

3 Cause and fix
===============

3.1 Register read multiplexer (A, B, C)
---------------------------------------

The worst path of run A ran from the group table's bank select through the
table's bank multiplexer and the register map's read multiplexer to the read
data register in the register port, which stands near the east edge::

   Startpoint: u_lookup.table_bank_q[1]$_DFFE_PP_
   Endpoint: u_register_port.core_read_data_q[2]$_DFFE_PP_
      5   16.60  208.73  107.90  216.18 ^ rebuffer9109/Y (INVx1_ASAP7_75t_L)
      1    7.98  132.30  137.17  592.01 ^ _55683_/Y (AO332x1_ASAP7_75t_R)
      1   18.77  102.42   81.32  793.81 ^ load_slew17954/Y (BUFx3_ASAP7_75t_R)
                                 -66.25   slack (VIOLATED)

Twenty-seven endpoints of this path failed. The register map now registers
its read data and reports the access done one cycle later, so the wire to the
register port has a cycle of its own. In run B the same start still missed the
new register by 31.9 ps, because the table's bank multiplexer and the map's
multiplexer lie about 300 um apart. From run C the addressed half of the table
word is registered in the cycle after the grant, while the memory still holds
the word, and the table access finishes one cycle later. In run F the table
data register has 128.3 ps of slack at its input, the map's read data register
77.1 ps and the register port's read data register 414.0 ps. A register
access now takes one more core cycle, and a group table access two more, which
is small against the handshake over mgmt_clk.

3.2 Buffer bank column select (A)
---------------------------------

Each bank selected its beat from four columns with one two-bit register,
which drove all 1,024 multiplexer inputs through five buffer stages::

   Startpoint: g_bank[3].u_bank.read_column_q[1]$_DFF_P_
   Endpoint: g_bank[3].u_bank.beat_data_q[235]$_DFF_P_
     56   33.31  109.40   75.13  221.46 ^ rebuffer11018/Y (BUFx5_ASAP7_75t_R)
     47   28.66   96.88   98.52  608.64 ^ rebuffer11023/Y (BUFx5_ASAP7_75t_R)
                                 -61.65   slack (VIOLATED)

The select is now held one-hot in eight copies, one for each 32 bits of the
beat (120 flops more over the four banks). The worst path from a select copy
has 277.3 ps of slack in run F.

3.3 Scan ports of the top's chains (B, C, D)
--------------------------------------------

The floorplan put every port of the top's own chains on the north edge, but
the chains are cut into bands across the whole die. In run B the chain of the
lowest band ended on the enable flop of bank 3, 59 um above the south edge,
while its port stood on the north edge::

   Startpoint: bank_enable_q[3]$_SDFF_PP1_
   Endpoint: scan_out[0] (output port clocked by core_clk)
      1   13.00   63.54  151.37  333.55 v rebuffer12532/Y (BUFx2_ASAP7_75t_SL)
                                 -64.38   slack (VIOLATED)

The placement step now places those twenty ports again once the chains are
stitched, with every other pin held and the notch's share of the north and
east edges closed. Run C kept the floorplan's edge constraint on them, so they
stayed on the north edge and scan_out[3] missed by 106.6 ps. From run D the
constraint is cleared for those ports, and they sit on the west, south and
east edges near the ends of their chains. Only these twenty pins moved
between the floorplan and the placed DEF.

3.4 Descriptor count and allocator flag (D)
-------------------------------------------

With the other paths fixed, two paths of pure logic depth failed in run D.
The descriptor count added a commit and subtracted a read in one ripple adder
after the write priority decision (-34.7 ps from
``g_queue[2].u_queue.write_pending_q[0]``). The count now forms both of its
neighbours ahead and the late decisions only select one (151.8 ps in run F).
The allocator's change flag reduced all 256 release bits after the copy count
decrement (-8.8 ps from ``u_hub.decrement_pointer_q[2]``). The flag only
holds the lookup region's gate open for three cycles, so it is now raised by
every decrement, a superset of the releases (484.8 ps in run F).

3.5 Gate enables and the reachability input register (B)
---------------------------------------------------------

The enable flops of the bank gates were placed near the elbow, up to 371 um
from their gates, while the enable path is the one that loses the clock
skew between the end of the tree and the trunk. Each bank's enable flop is now
placed beside its gate in the floorplan, and its inputs, which are timed
between balanced flops, cross the die instead. The reachability input register
had been pulled about 210 um west of its pins. It is now placed in an
exclusive fence of 10 by 20 um on the east edge beside the pins. After
legalization 64 of its 69 flops lie inside the fence and five lie one or two
rows above its top edge, still about 10 um from the east edge. The following
table gives the enable paths and the reachability paths of run F, with ideal
clocks.

=============================  ========  ========  ===========
Path                           Arrival   Slack     Length
                               ps        ps        um
=============================  ========  ========  ===========
Bank enable flops to gates     103-112   797-805   1
Lookup enable flop to gate     161       730       97
Into the bank enable flops               155-370
reach_row to input register              458
Input register to the matrix             96.9
reach_valid to lookup enable             58.8
=============================  ========  ========  ===========

The path from reach_valid to the lookup enable flop carries the raw valid
from the east edge across the south leg, because the gate must open for the
edge after the input register captures an update. It is the one input path
of the top that depends on where the lookup enable flop lands. With the
enable flop beside its gate, each bank gate keeps about 550 ps of slack once
the 250 ps between the trunk and the sinks is taken off. The gate's setup
time in these figures is about 80 ps at the slow corner.

4 Checks
========

The floorplan check passed every item on the DEF of run F (ten chains of at
most 912 flops, 8,292 of 8,292 scan flops stitched, pin sides, notch, macro
and partition placement). The early sign-off run on the same DEF gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passed and no
failure. The top's testbench passed all eleven runs in Verilator after the
RTL changes, and again through the sign-off command's bench check (19 of 19
items), with 256 Gb/s intake and 100 Gb/s on the slowest link. The equivalence
checker proved the synthesized netlist of run F equal to the RTL. Shift mode
has at least 5,504 ps of slack at placement in run F.

5 Not checked
=============

Every run ends with an error in the placement step, after the DEF and netlist
are written but before the database, because the constraint check finds eight
unconstrained endpoints::

   Warning: There are 8 unconstrained endpoints.
     u_port_group0/core_rst_n
     u_port_group0/pg_rst_n

The partition's timing view gives its reset inputs a setup check against
the clock, and the constraint check counts such a check as unconstrained
while the only path into it starts at an unclocked port. The set_max_delay on
those pins in run F bounds them (440.9 ps of slack on the asserting edge of
u_port_group0/core_rst_n) without removing the warning. A clocked input delay
on the reset ports removed it when read in a separate timing session, but it
would also give those ports a budget. The floorplan
check was therefore run on the DEF by hand, since its make target needs the
database. Hold, the clock tree and routing were not run, so every figure here
rests on ideal clocks and estimated wires. The global route leaves no
overflow, but 1.6 to 1.8% of the die lies above the capacity that detailed
routing can fill in every run, at worst about 120% of it in single cells of
the global grid (bank 2's logic channel in runs A to E, the elbow below the
descriptor memories in run F).
