..
   ===========================================================================
   specification.rst
   Block specification of the multicast replication slice
   ===========================================================================

=========================
Bulwark-FE Specification
=========================

1 Design
========

Bulwark-FE is the multicast replication slice of the Clos fabric element. The
central crossbar hands it every multicast cell that has a destination
reachable through its eight fabric links. The slice looks up the cell's
64-bit destination bitmap by its group, splits the bitmap over the links by
reachability, stores the cell once in a shared buffer and sends one copy to
every link that has destinations to serve. Each copy carries only its own
link's destinations and a CRC-32 computed for that copy.

The slice is hardened in ASAP7 as two levels. The top level ``bulwark_fe``
contains the intake, group lookup, split, cell buffer, descriptor queues,
register port and the clock trunk. The partition ``port_group`` is one hard
macro placed four times (``u_port_group0`` to ``u_port_group3``), and each
instance serves two links. Names in this document are the names used in the
RTL, the constraints and the sign-off configuration.

The main figures of the slice are listed in the following table.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Core clock                      1.00 GHz
Intake                          one 128-byte cell per four core cycles
                                (256 Gb/s) on a 256-bit port
Links                           8, each 128 bits at 781.25 MHz (100 Gb/s)
Groups                          1,024, each a 64-bit destination bitmap
Cell buffer                     256 cells
Intake to first descriptor      5 core cycles measured, limit 9
Crossing FIFO depth             11 entries
Synthesized cells               35,989 in the top, 22,046 in each partition
                                (section 9.3)
Bounding box                    550.800 x 440.640 um, fixed at RTL freeze
                                (section 8.1)
SRAM macros                     24
==============================  ==============================================

The ports, the cell format, the protocols at every port and the register map
are specified in the Bulwark-FE Interface.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The slice has six clocks, listed in the following table. Every pair of clocks
is asynchronous.

==============  =========  ==========  ============  =========================
Clock           Level      Frequency   Uncertainty   Domain
                                       setup/hold
==============  =========  ==========  ============  =========================
core_clk        both       1000 MHz    30 / 10 ps    top logic, partition
                                                     core side
pg_clk0..3      top        781.25 MHz  30 / 10 ps    link side of partition N
pg_clk          partition  781.25 MHz  30 / 10 ps    link side
mgmt_clk        top        100 MHz     250 / 10 ps   register port
==============  =========  ==========  ============  =========================

core_clk comes from the fabric PLL, which sits in the notch of the outline.
Each pg_clkN comes from the PCS of port group N and is passed unchanged to
the pg_clk pin of ``u_port_groupN``.

2.2 Modes
---------

Two modes are timed at both levels, as the following table shows.

=======  ==========  =====================================================
Mode     scan_en     Clocks and controls
=======  ==========  =====================================================
func     0           clocks as in section 2.1
shift    1           every clock pin at 100 MHz, every clock gate held
                     open through its test enable, every reset inactive
=======  ==========  =====================================================

2.3 Resets
----------

Each clock domain has one active-low asynchronous reset pin: ``core_rst_n``,
``pg_rst_n0`` to ``pg_rst_n3`` (``pg_rst_n`` in the partition) and
``mgmt_rst_n``. Each level synchronizes every reset it receives in a
``reset_synchronizer``, which asserts asynchronously and releases on the
second clock edge after the pin rises. All other flops take a synchronous
reset from a synchronizer output, so that they map to scan flops. A domain's
reset ends at that release, and from then on every port behind it accepts
transfers as soon as its ready output or credits allow.

Any reset can be asserted while the other domains run. Ready signals and
credit counts at every interface reset to zero, so a difference of a cycle in
release between the levels loses or duplicates nothing. Where running logic
uses another domain's reset, that reset is synchronized on assertion as well
as on release (``sync_bit``), and every consumer in the domain takes the same
registered signal. The port behaviour during and after the reset of each
domain alone is specified in the Bulwark-FE Interface, section 10.

2.4 Clock-domain crossings
--------------------------

Every signal that crosses between domains does so through one of the
structures in the following table.

==============================  ===========  =================================
Signal                          Direction    Structure
==============================  ===========  =================================
Crossing FIFO data              core to pg   flop storage written on core_clk,
                                             read only after its write pointer
                                             is synchronized
FIFO write and read pointers    both         cyclic Gray code through
                                             ``sync_bit``, two flops per bit
Link path reset                 both         ``sync_bit`` on the other
                                             domain's reset and on its path
                                             reset, in a handshake
                                             (section 4.4)
Register request and done       mgmt and     ``sync_bit`` on a level, four-
                                core         phase handshake
Register address, write and     mgmt and     held stable by the handshake
read data                       core         while sampled
Reset pins                      into each    ``reset_synchronizer``
                                domain
==============================  ===========  =================================

The FIFO pointers count modulo twice ``FIFO_DEPTH`` in a cyclic Gray code,
which exists for every even modulus. Every crossing path is bounded in the
constraints by a maximum delay of one period of the faster clock, so that the
pointer bits arrive together.

3 Top-level units and pipeline
==============================

3.1 Units
---------

The top level contains the units in the following table. The cell format and
the field positions they use are given in the Bulwark-FE Interface, section
2.

=================  ===========================================================
Unit               Function
=================  ===========================================================
Intake             crossbar port register, beat counter, protocol check,
                   credit return and an 8-entry pending queue of group,
                   cell pointer and state
Lookup             four 256x64 group tables, bank = group[9:8], read once
                   per cell, register accesses in cycles without a lookup
Split              8x64 reachability matrix in flops, choice of one link per
                   destination, sub-bitmaps and copy count
Allocator          free bitmap of 256 cells in four columns, reservation
                   count, one pointer per cell
Copy counts        4 bits per cell, set after split, decremented as copies
                   are fetched or discarded, cell freed at zero
Buffer write       beat k of a cell into bank k
Descriptor queues  one 256x128 SRAM per partition holding two circular
                   queues of 128 entries (address bit 7 = local link)
Descriptor pumps   read the queue heads and push descriptors to the
                   partition, two credits per link
Read hub           four beat buses, one per bank, into a 4x4 rotator, and
                   four 256-bit read paths to the partitions
Register port      mgmt_clk handshake, crossing to core_clk, group table
                   access, readback, counters, control and status
=================  ===========================================================

3.2 Pipeline
------------

Cycle numbers count core_clk edges from the edge that captures beat 0 in the
crossbar port register (E0). Without contention a cell passes the stages in
the following table.

======  ======================================================================
Edge    Event
======  ======================================================================
E0      beat 0 captured in the port register, pending-queue entry taken
E1      group table read, bank group[9:8], address bits group[7:0]
E2      destination bitmap registered
E3      split registered, cell pointer allocated
E4      copy count set, beat 0 written to bank 0
E5      first descriptor written, beat 1 written to bank 1
E6      second descriptor of the same partition written, beat 2 to bank 2
E7      beat 3 written to bank 3
======  ======================================================================

The beats are delayed so that beat k is always written at E(4+k), whatever
the state of the split stage. When a descriptor queue that the split needs is
full, the split stalls and later cells wait in the pending queue with their
beats already in the buffer. They are looked up and split in arrival order
once the queue has room, and their copy count and descriptors follow the
split by the same number of cycles as above. Up to four descriptors of
different partitions are written at E5, because each partition has its own
descriptor SRAM. The two descriptors of one partition take E5 and E6.

3.3 Crossbar credits and allocation
-----------------------------------

A crossbar credit stands for a free pending-queue entry and a reserved free
buffer cell. The slice holds a count R of reservations, which are credits
given but not yet allocated. A credit is returned only when a pending-queue
entry is free and, for every buffer column c, the free cells outside c are at
least R + 1. The allocator then always finds a free cell outside the column
read in the window that starts at E4 (section 5), and no read window is ever
cancelled for a write.

The rule holds after every allocation, because a cell taken from column x
lowers R and the free cells outside every column other than x by one each.
This costs capacity only near a full buffer, where the slice may stop
returning credits with up to 64 free cells left, all in one column. A cell
whose bitmap has no reachable destination is freed at once and counted in
CELLS_DROPPED.

A cell takes its pointer at E3 only if beats 0 to 2 arrived without a break.
A cell that breaks earlier takes no pointer, and its beats are dropped from
the delay line before they reach the buffer. A cell that breaks at beat 3
already holds a pointer, which is freed at E4. Its beats 0 to 2 are still
written, into a cell that no descriptor names, and no later allocation can
take that cell before those writes end.

3.4 Split
---------

Each destination of a cell goes to exactly one link that reaches it. Of the
links whose reachability row has the destination's bit set and whose
descriptor queue is not full, the split takes the one with the least occupied
queue, measured in four levels by bits 6:5 of the queue count. A tie goes to
the first such link in the order starting at the start link. The start link
is link 0 after a core reset and advances by one for every cell that leaves
the split, whether or not it has a reachable destination. The choice depends
only on the set of reachable links, so destinations with the same reachable
links share one copy, and the load on each link follows its drain rate. When some destination has reachable
links but all their queues are full, the split stalls.

A reachability update is applied to cells split at least two cycles after it
is captured in the input register.

3.5 Copy counts and descriptor queues
-------------------------------------

The copy count of a cell is set to its number of copies (1 to 8) one cycle
after the split. It is decremented at the end of each read window that
fetches or discards one of its copies, and the cell's free bit is set when it
reaches zero. Window ends of different partitions fall in different slots, so
at most one decrement and one set happen in a cycle, and never on the same
cell.

The fields of a descriptor entry are listed in the following table. An RTL
assertion checks the parity on every read.

=========  ================================================================
Bits       Field
=========  ================================================================
7:0        cell pointer
71:8       sub-bitmap of the link
126:72     zero
127        even parity over bits 126:0
=========  ================================================================

The pump tries at most one read every other cycle. A descriptor write takes
the SRAM port, and a pump read that meets a write is tried again. A written
entry is visible to the pump from the cycle after its write. Each pump pushes
a descriptor to its partition only while it holds one of that link's two
descriptor credits.

4 Partition units
=================

4.1 Core side
-------------

Each ``port_group`` serves links 2p and 2p+1 as its local links 0 and 1. The
core side contains the descriptor prefetch (two entries per link), the link
scheduler, the fetch port to the top, the header rewrite and the write side
of two crossing FIFOs.

The scheduler requests a fetch for a link when the link's prefetch holds a
descriptor and its FIFO has room for four beats. Room is counted from the
beats in the FIFO, taken from the synchronized read pointer, plus the beats
in flight, which are those of the held request and of accepted fetches not
yet written. When both links can go, the window goes to the link with fewer
beats by this count, and a tie alternates. A fetch with the discard flag
reads nothing and only decrements the copy count. The core side discards a
link's descriptors in this way while that link's path is in reset. The header
rewrite replaces bytes 0 to 7 of beat 0 with the descriptor's sub-bitmap
before the beat is written into the FIFO.

4.2 Crossing FIFO
-----------------

Each crossing FIFO holds ``FIFO_DEPTH`` entries of a 256-bit beat and a start
flag. The depth is the sizing parameter of the partition, accepted from 6 to
12, and is set to the smallest value at which the workload run sustains 100
Gb/s on every link. That value is 11 (section 9.2).

4.3 Link side
-------------

The pg_clk side contains the FIFO read side, the gearbox that turns each beat
into two 128-bit words (low half first), the CRC-32 generator, the output
registers and the credit counter of each link. The CRC is computed over words
0 to 7 with bytes 124 to 127 excluded and is inserted into word 7. A cell
starts on a link only when its first beat is in the FIFO and the link holds a
credit. Later beats arrive one per core cycle, faster than the link drains
them, so a cell in progress cannot underrun. One credit is spent when word 0
is output.

4.4 Link path reset
-------------------

Each crossing FIFO and its link are reset as one unit, the link path, and
the two link paths of a partition share one path reset. A reset of either
domain puts both sides in path reset, and both pointers restart from zero.
Each side holds its path reset until it has seen the other side in path
reset, through a ``sync_bit`` in each direction. This handshake keeps a short
reset on one side from ending before the other side's pointer is cleared, so
the pointers cannot come out of step. ``linkN_ready`` stays low until both
sides are out of path reset.

The core side takes the discard selection, the room accounting and the drop
of fetches still due from one registered path reset signal, so they change in
the same cycle. The credit counter is outside the path and is cleared only by
``pg_rst_n``. A cell cut by a path reset leaves the link with fewer than
eight words, and no complete cell may leave a link with a word that was not
written for it.

5 Buffer and its schedule
=========================

5.1 Organization
----------------

The buffer holds 256 cells in four banks of four 64x256 macros. Bank k holds
beat k of every cell. Within a bank, pointer bits 7:6 select the macro,
called its column, and bits 5:0 the word.

5.2 Read schedule
-----------------

A 2-bit slot counter s runs in the top. In slot s, partition p may read bank
(s + p) mod 4. The following table gives the bank each partition reads in
each slot. The four partitions never meet in a bank.

======  =====  =====  =====  =====
Slot    pg0    pg1    pg2    pg3
======  =====  =====  =====  =====
0       **0**  1      2      3
1       1      2      3      **0**
2       2      3      **0**  1
3       3      **0**  1      2
======  =====  =====  =====  =====

A read window covers beats 0 to 3 of one cell in four consecutive cycles,
starting in the slot marked in bold. The hub commits a partition's window for
its held fetch request in the cycle before the window starts, or leaves the
window idle, and signals the commit with ``fetch_accept``. Each partition
therefore reads at most one cell per four cycles, which is 256 Gb/s for two
links that drain
200 Gb/s.

5.3 Writer
----------

The writer writes beat k into bank k at E(4+k), so it shares each bank with
exactly one partition for the whole cell, the one whose window starts at E4.
That window is committed at E3, and the allocator then takes the new cell
from a column other than the one being read. Of the allowed columns it takes
the one with the most free cells, and a tie goes to the lower column. This
keeps the columns level for the credit rule. A read and a write therefore
never meet in one macro.

The shortest path from a descriptor write to the read of the cell's beat 3 is
longer than the three cycles between the descriptor write and the write of
beat 3, so a descriptor can be written before the cell's last beat.

6 Memories
==========

The 24 macros are listed in the following table. All are single-port kit
SRAMs behind project wrappers with a registered read, whose data is valid in
the cycle after the read. The project provides the behavioural models that
the kit lacks.

=================  =====  ===========================  ================
Macro              Count  Use                          Wrapper
=================  =====  ===========================  ================
fakeram7_64x256    16     cell buffer, 4 banks of 4    sram_buffer
fakeram_256x128    4      descriptor queues            sram_descriptor
fakeram_256x64     4      group table banks            sram_group
=================  =====  ===========================  ================

The kit provides one timing model per macro, for a typical corner only. Every
timing figure on a path into or out of a macro is therefore an estimate at
the slow and fast corners. Clock gates use the kit's ICG cell behind
``clock_gate``, and synchronizers use ``sync_bit`` (two flops) and
``reset_synchronizer``.

7 Clocking
==========

7.1 Trunk and regional gates
----------------------------

core_clk enters at the inner corner of the notch and drives a trunk of placed
buffers to nine regional gates, listed in the following table.

========================  =====  ============================================
Region                    Gates  Contents
========================  =====  ============================================
Partition core side       4      everything on core_clk in ``u_port_groupN``,
                                 gate placed right after the core_clk pin
Buffer bank               4      the bank's four macros, address and data
                                 registers
Lookup and split          1      intake past the port register, lookup,
                                 split, allocator, copy counts, descriptor
                                 queues, pumps, read hub and register port
                                 core side
========================  =====  ============================================

Each gate must see core_clk 200 to 260 ps after the pin, and all nine
arrivals lie within 25 ps of each other. Every core_clk flop sits behind a
gate except the crossbar port register, the reachability input register, the
register-port crossing registers, the edge registers that receive unannounced
transfers from other regions, and the enable flops, together with the reset
synchronizers, busy flag and path reset flops of each partition. The
gated-flops check counts 36,423 of 36,850 core_clk flops behind a gate
(98.8%, limit 90%), with 391 ungated flops in the top and 9 in each
partition. It was run on the placed netlist of top placement run F with four
copies of the partition's placed netlist of run D (``FIFO_DEPTH`` 12). The SRAM
clock pins hang on their region's gated tree.

7.2 Gate enable rule
--------------------

A region's enable is its domain's synchronized reset, held until the region's
post-reset work is done, ORed with every event that can change a flop or SRAM
of the region in the next cycle. The events of each region are listed in the
following table.

=====================  =======================================================
Region                 Enable terms
=====================  =======================================================
Buffer bank k          core reset, a committed read window in bank k, a
                       writer slot in bank k
Lookup and split       core reset held until the initial crossbar credits are
                       returned, port and update input registers valid,
                       pipeline or pending queue occupied, a descriptor queue
                       not empty, a pump credit outstanding, a copy count
                       decrement due, a register request pending, a fetch
                       request or descriptor credit in an edge register
Partition core side    core reset, ``desc_wake``, busy, the core side's path
                       reset, which is held until the link side has been seen
                       in path reset (section 4.4)
=====================  =======================================================

A transfer whose sender cannot announce it a cycle ahead is captured by an
ungated register at the edge of the receiving region. The partition's busy
flag is high while it holds a descriptor, a fetch request or an accepted
fetch, or owes a descriptor credit. Each enable is decided by a flop clocked
late in the tree and must open its gate in the next cycle (section 9.5).

7.3 Insertion delay and skew
----------------------------

Every core_clk sink in the top and the partitions must see the clock at most
600 ps after the pin, with at most 100 ps of skew across the slice. The
partitions' trees are built first, and the top's regional trees are built to
the partitions' measured latency, planned at 450 to 500 ps at every sink.
Each pg_clkN enters beside its partition and must reach its sinks within
350 ps with at most 80 ps of skew. mgmt_clk serves only the register port.

The partition's regional gate takes core_clk straight from the pin, and the
ungated flops of the partition sit on a separate branch that is delayed to
match the gated sinks. The clock figures of the routed partition (run D,
``FIFO_DEPTH`` 12) at the slow corner are listed in the following table, counted
from the partition's own clock pins.

==============================  ==========
Figure                          SS
==============================  ==========
core_clk pin to regional gate   15 ps
core_clk sinks, mean            220 ps
core_clk skew                   17 ps
pg_clk sinks, mean              154 ps
pg_clk skew                     9 ps
==============================  ==========

The top places each partition's gate at the trunk's common arrival, so it
drives the partition's core_clk pin 15 ps earlier. The measured arrivals of
the nine gates, the slice's insertion delay and skew, and the pg_clk
insertion and skew of each partition copy are given in the Bulwark-FE Clock
Trunk Report, which is generated from the trunk reports of run R.

7.4 Register clock gates
------------------------

Below the regional gates, synthesis replaces the load-enable multiplexer of
every group of at least four flops that share one enable and one clock by a
clock gate of its own (the kit's ICG cell). The inferred gates and the flops
behind them are listed by unit in the following table.

=======================================  =========  =====  ======  ==========
Unit and registers                       Clock      Gates  Flops   Per level
=======================================  =========  =====  ======  ==========
Partition crossing FIFO words            core_clk   22     257     5,654
Partition FIFO write pointers            core_clk   2      14      28
Partition prefetch head and second       core_clk   4      72      288
Partition beat receive entries           core_clk   4      65      260
Partition fetch port bitmap              core_clk   1      64      64
Top split sub-bitmaps and links          core_clk   1      520     520
Top lookup bitmap                        core_clk   1      64      64
Top descriptor queue write side          core_clk   1      40      40
Top pending queue groups and pointers    core_clk   16     8, 10   144
Top read hub window pointers             core_clk   4      8       32
Top allocator pointer                    core_clk   1      8       8
Top register map read and table data     core_clk   2      32      64
Top register port core side              core_clk   2      32, 49  81
Top register port mgmt side              mgmt_clk   2      32, 49  81
=======================================  =========  =====  ======  ==========

A partition holds 33 inferred gates for 6,294 flops, and the top 30 for
1,034 flops. Each FIFO word has its own gate, enabled by the write-pointer
decode of the core side, so the words remain qualified crossing data.

The minimum width of four follows from area and power at the typical
corner. An ICGx1 takes 0.262 um^2 and a BUFx4 in LVT 0.102 um^2, which a
gated net of ten flops or fewer needs so that it has a clock tree, against
about 0.117 um^2 of multiplexer per flop. Four flops are the first group
whose multiplexers (0.468 um^2) outweigh gate and buffer (0.364 um^2). The
gate's clock pin (2.19 fF) and latch draw about 1.4 fJ in every cycle,
against about 0.85 fJ for the clock pin of one flop, so a gate of four flops
saves power wherever the enable is low in more than about two cycles of five.

The largest groups of registers with a load enable that keep their
multiplexer are listed in the following table. Synthesis gates no register whose outermost choice holds a
constant (a synchronous reset), since the reset would then have to open the
gate, and this release does not change the RTL.

=======================================  ======  ==============================
Registers                                Flops   Reason
=======================================  ======  ==============================
Top copy counts                          1,024   synchronous reset
Top reachability matrix rows             512     synchronous reset
Top allocator free bitmap                256     synchronous reset
Top descriptor queue counts and flags    76      synchronous reset
Top register map staged word             32      synchronous reset
Top descriptor queue read registers      296     left ungated by synthesis,
                                                 cause not traced
Partition link transmit words            512     input over the crossing's
                                                 max-delay exception
Partition CRC, FIFO read pointers        122     synchronous reset
=======================================  ======  ==============================

Every inferred gate's test pin takes scan_en, so scan shift holds it open
as it holds the regional gates, and the functional mode holds scan_en at 0.
The clock-tree stage splits each region that holds inferred gates at its
root into one buffer for the gates and one for the other sinks, each with a
tree of its own, because a single tree over both clocks the other sinks as
late as the farthest gate. Each inferred gate takes its clock through a
buffer of its own, so that a pad in front of one gate leaves the others as
they are. The stage builds the tree of every gated net, gives a gated net of
ten flops or fewer a buffer, and then pads each branch at its root until the
flops behind every gate see the clock when the region's other flops do. A branch is padded with whole delay
buffers of about 18 ps, and the last pad takes the buffer size and threshold
that bring the branch nearest to the region's latest. The inferred gates are
the SLVT ICGx2, because their delay adds to every gated flop's insertion
delay.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an L, a bounding box of about 1.25:1 with the northeast
quarter left free for the PLL and clock hub. The database die is the bounding
box, because the tools and the sign-off figures take a rectangle. The notch
carries placement and routing blockages on every layer, and the power grid
stops at its edge. ``core_clk`` is a pin at the notch's inner corner, inside
the box.

The box is 550.800 x 440.640 um (1.25:1), a die area of 0.2427 mm2, with
the notch at x > 275.2 um and y > 220.3 um. It replaces the first estimate of
440 x 352 um (section 9.4) and the 558.576 x 447.120 um of placement run F,
which was built around the partition at ``FIFO_DEPTH`` 12. It was derived
around the routed partition at ``FIFO_DEPTH`` 11 (91.8 x 91.8 um) and is
fixed from RTL freeze on.

8.2 Regions
-----------

The regions follow the data flow, as the following table shows.

======================  ===================================  ======================================
Region                  Place                                Contents
======================  ===================================  ======================================
Partitions              along the outer edges, pg0 above     ``u_port_group0`` to ``u_port_group3``
                        pg1 on the west edge, pg2 and pg3
                        east of pg1 on the south edge
Intake and lookup       north strip of the west leg          crossbar port registers, group SRAMs,
                                                             split, reachability matrix
Buffer banks 0 and 1    west leg, between pg0 and the        8 macros in facing pairs
                        north strip
Buffer banks 2 and 3    south leg, east of pg3               8 macros in facing pairs
Read hub                elbow at the notch's inner corner    rotator, read path registers,
                                                             allocator, copy counts, descriptor
                                                             SRAMs and pumps
Management              east edge of the south leg           register port, reachability input
                                                             registers
======================  ===================================  ======================================

Channels between partitions are at most 12 um wide.

8.3 Partition placement and pins
--------------------------------

Every partition is placed in R0 or MX, since ASAP7 cells cannot be turned by
90 degrees. Its link pins and pg_clk are on its west edge, lower half, and
its core pins on its north edge. pg0 and pg1 drive the west edge pins
directly. The link buses of pg2 and pg3 run down the channel on their west
side to the south edge pins. The core bus of pg1 rises to M6 and M7 over pg0
instead of filling the channel between them. Macro pins face the logic that
uses them, with the pins of each facing pair on their shared channel. The
four beat buses run from both bank groups around the notch corner into the
hub, and the four read paths run from the hub to the partitions' north edges.
Both are pipelined.

8.4 Routing layers and power grid
---------------------------------

Signals route on M1 to M5 inside a partition and on M1 to M7 at the top. The
top may cross the partitions and SRAMs on M5 to M7. A partition's supply
straps end on M5, where its supply pins are. The top's grid uses M1 and M2
rails, M5 and M6 straps and an M8 and M9 mesh. Supply enters on M9 at bump
sites on a 50 um pitch per rail, which are the sources of the drop analysis.

9 Budgets
=========

9.1 Latency
-----------

The first descriptor is written at E5 without contention, and the last
descriptor of a cell at E6. Against the limit of 9 cycles this leaves four
cycles, which are held for wire pipelining between the north strip and the
hub if placement needs it. The descriptor latency check measures 5 core
cycles on the RTL in the idle case, with the lookup gate closed at E0.

9.2 Throughput and FIFO depth
-----------------------------

A link drains one beat per two pg_clk cycles, one every 2.56 ns. A link stays
busy when its FIFO covers one fetch of four beats plus the beats drained
during the loop L from a FIFO read to a refill visible at the read side, so
``FIFO_DEPTH`` must be at least 4 + L / 2.56 ns. The following table gives L
stage by stage for the worst case.

===============================================  ========
Stage                                            ns
===============================================  ========
Read pointer synchronizer                        3.0
Scheduler register and request to the hub        2.0
Wait for the partition's window                  3.0
Buffer read, beat bus, read path, FIFO write     4.0
Write pointer synchronizer and first read        5.1
Total                                            17.1
===============================================  ========

L / 2.56 ns is 6.7, so a depth of 11 covers the loop and 12 leaves one stage
of margin. Depth 8 needs L below 10.24 ns. The workload run was made at three
depths, with the results in the following table (run record Crossing FIFO
Depth Runs).

=====  ==========================  ============
Depth  Lowest link, workload run   Testbench
=====  ==========================  ============
10     95.99 Gb/s                  fails
11     100.00 Gb/s                 passes
12     100.00 Gb/s                 passes
=====  ==========================  ============

``FIFO_DEPTH`` is therefore 11, which saves 514 flops in each partition
against 12. At depth 11 the workload run gives 256.00 Gb/s of intake and
100.00 Gb/s on the slowest link. Depths 6 to 9 were not run.

9.3 Size
--------

Before synthesis the flops of the top were estimated by unit, as the
following table shows.

==========================================================  ==========
Unit                                                        Flops
==========================================================  ==========
Intake (port register, three 256-bit beat delays, state)    1,050
Lookup and pending queue                                      250
Reachability matrix and input register                        580
Split (sub-bitmaps, copy count, start link)                   560
Allocator and free bitmap                                     280
Copy counts (256 x 4)                                       1,030
Read hub (beat bus and read path registers)                 2,060
Descriptor queues and pumps                                   420
Register port and counters                                    330
Gate enables and synchronizers                                 40
Total                                                       6,600
==========================================================  ==========

With the rotator and bank multiplexers (about 5,000 cells) and the split's
selection logic, the top was planned at about 21,000 cells against the
18,000 of the requirements, and the partition at about 7,500 flops and
24,000 cells at a depth of 12 against 21,000 (Bulwark-FE Design Review, R7
and R9). The FIFO storage takes 2 x ``FIFO_DEPTH`` x 257 flops.

Synthesis at the slow corner with the project's scripts replaces these
estimates. The counts are compared with the plan in the following table.

===============================  ===========  ===========  ========  ====================
Level and figure                 Requirement  Plan         Measured  Run
===============================  ===========  ===========  ========  ====================
``bulwark_fe`` cells             18,000       21,000       35,989    placement run F
``bulwark_fe`` flops                          6,600        8,296     placement run F
``port_group`` cells, depth 12   21,000       24,000       23,489    partition run D
``port_group`` flops, depth 12                7,500        8,085     partition run D
``port_group`` cells, depth 11                             22,046    synthesis at depth 11
``port_group`` flops, depth 11                             7,571     synthesis at depth 11
Unique logic, cells              39,000       45,000       58,035    top and depth 11
Slice at placement, cells        100,000      117,000      152,947   placement run F with
                                                                     run D
Slice at placement, cells        100,000      117,000      145,768   run L
Slice after routing, cells                                 169,017   run L
Slice at placement, cells        100,000      117,000      135,647   run M
Slice after routing, cells                                 148,789   run M
Slice at placement, cells        100,000      117,000      104,111   run R
Slice after routing, cells                                 121,997   run R
===============================  ===========  ===========  ========  ====================

Both levels are larger than planned mainly because of inverters after
flops. The kit's flops have only an inverted output, and synthesis keeps the
polarity of every register, so most flops drive an inverter. The top holds
8,147 inverters, of which 6,067 take a flop's output directly, and the
partition 2,072, of which 1,334 do, 11,403 over the slice with four
partitions. The top also holds about 1,700 more flops than the estimate. The
counts are those of the design as written, with no logic added or removed
to meet the estimates.

From release 1.1 the floorplan stage stores a register inverted where that
removes more cells than it adds. Most of the inverters that stay feed the
register's own enable multiplexer and other logic as well, so they are
needed in either polarity, and the registers for which the RTL check finds
no partner once inverted keep their polarity (Release 1.1 Area and Power
Recovery, section 3).

The cells of the slice after routing are counted by class by the project's
cell count (``make checks``), with four partitions, taps and fill left out.
The following table gives them for release 1.1 (run M) and release 1.2
(run R).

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

The partition columns are one copy. Release 1.0 (run L) held 169,017 cells
after routing, of which 17,786 hold buffers. Release 1.2 removes the
load-enable multiplexers of 26,210 gated flops, so other synthesized logic
falls by a third, while the inferred gates' trees and balance pads nearly
triple the clock cells. Hold buffers rise to 6,624, over release 1.2's cap
of 4,730. Most of them delay port inputs whose minimum delay is zero from
the port registers' mean clock arrival, the top's intake pipeline and the
SRAMs' write-data pins. The largest share of the repair cells buffers the
top's 256-bit buses between the intake, the buffer banks, the read hub and
the partitions, which span about 200 um.

9.4 Area and outline
--------------------

A scan flop (SDFHx1) takes 0.36 um^2 and other cells average about
0.10 um^2, which put a partition at about 4,400 um^2 of cells. At 58%
utilization the partition outline was planned as 87 x 87 um. The macros take
33,300 um^2, of which the 16 buffer macros (33.25 x 46.8 um each) take
24,900.

The partition's outline is sized by the floorplan so that the core is at 58%
of the synthesized area with scan flops. At depth 12 this gave 94.4 x 94.5 um,
and the routed partition holds 31,277 cells at 65.2% utilization after repair
and hold buffers (run D). At depth 11 the outline is planned to shrink
slightly.

From release 1.2 the partition's core is frozen at the 89.64 x 89.64 um
(die 91.8 x 91.8 um) that release 1.1's netlist gave, because the outline is
fixed at RTL freeze. The inferred clock gates take out the load-enable
multiplexers, so the partition is placed at 48.0%, which misses the target of
58% +/- 5. The floorplan check holds placement to that target and passes the
miss only while the open items list it with the measured figure.

The box follows from the stack of regions along each leg. The following table
gives the first estimate, made with the planned 87 um partition.

=========================================  ==============  ================
Item                                       West leg        South leg
                                           height (um)     width (um)
=========================================  ==============  ================
Partitions                                 2 x 87          3 x 87
Channels between partitions                12              2 x 12
Channel to the buffer banks                10              6
Buffer banks, two rows or two facing       102             149
pairs
North strip (group SRAMs 42 um tall)       54
Total                                      352             440
=========================================  ==============  ================

Each micron added to the side of a partition adds two microns to the west
leg and three to the south leg, and the box then grows at 1.25:1. The
floorplan derives the box from the same stacks, with the partition and macros
at their built sizes and its own margins around regions and at the edges.
With the depth-12 partition this gave 558.576 x 447.120 um, and with the
depth-11 partition of 91.8 x 91.8 um it gives the frozen 550.800 x
440.640 um (section 8.1). The top's own cells take only a
few percent of the area left after the partitions and macros, because the
outline is set by the macro and partition stacks and by the wide buses around
the notch, not by the top's logic.

9.5 Clock and gate enable timing
--------------------------------

The trunk delivers core_clk to the gates 200 to 260 ps after the pin, and the
trees below them reach the sinks at 450 to 500 ps. An enable flop launches at
up to 500 ps, and its gate samples the enable one period later, at 200 ps at
the earliest. The enable path therefore has 1000 + 200 - 500 ps, less 30 ps
of uncertainty and about 20 ps of ICG setup, which is about 650 ps for up to
250 um of wire and short logic. The trunk report lists each gate's arrival
and enable slack.

9.6 Port budgets
----------------

Port budgets are counted from the mean clock arrival at the port registers.
The following table gives the external delay of every interface and the share
left inside the slice, which is the period less the external delay and the
setup uncertainty.

==================  =========  =======  =============  =============
Interface           Clock      Period   External       Inside
                                        in / out       in / out
==================  =========  =======  =============  =============
Crossbar            core_clk   1.00 ns  550 / 500 ps   420 / 470 ps
Reachability        core_clk   1.00 ns  450 / 400 ps   520 / 570 ps
Links               pg_clkN    1.28 ns  510 / 580 ps   740 / 670 ps
Register port       mgmt_clk   10.0 ns  4.5 / 4.5 ns   5.25 / 5.25 ns
Scan (shift mode)   each       10.0 ns  4.0 / 4.0 ns   5.97 / 5.97 ns
==================  =========  =======  =============  =============

The only reachability output is ``reach_ready``. The port registers are
placed next to their pins, so that most of the inside share is left for the
wire. The asynchronous reset pins are bounded by a maximum delay to their
synchronizers.

9.7 Power and IR drop
---------------------

The macro power used for the drop analysis is given in the following table.

=================  =====  ===============  ==========
Macro              Count  Power at 1 GHz   Total
=================  =====  ===============  ==========
fakeram7_64x256    16     2.5 mW           40 mW
fakeram_256x128    4      2.5 mW           10 mW
fakeram_256x64     4      1.5 mW            6 mW
Total                                      56 mW
=================  =====  ===============  ==========

The workload run's activity gives 161 mW for the whole slice at 0.7 V, SRAMs
and partitions included, so the slice draws about 230 mA. The bumps of each
rail lie on a 50 um pitch in both directions, each centred on a crossing of
its own rail's M8 and M9 straps, where the via stack from M9 down to the rails
is shortest. The VSS array is offset diagonally by 21.8 um from the VDD
array, and no bump lies over the notch. The L holds 79 VDD and 69 VSS bumps,
about 3 mA each. The drop analysis takes each bump's pad as 14.4 um of the M9
strap under it, in five points, because M9 is thin and a single point at the
pad's centre would count the pad's own spreading resistance as drop.

The drop limit of 3% per rail is shared between the levels, because a
partition's drop adds to the top's drop at its supply pins. A partition is
about 94 um across and takes its supply on its own M5 straps directly below
the top's mesh, so it is given 0.5% (3.5 mV at 0.7 V). The top takes 2.5%
(17.5 mV at 0.7 V).

The partition's sign-off of run R reports 5.17 mW and a static drop of
0.151% on VSS and 0.134% on VDD, within its share. The top's sign-off of run R reports
140.9 mW and a static drop of 1.906% (13.3 mV) on VSS and 1.641% on VDD, within the top's share.
Release 1.1 (run M) reported 9.91 mW and 160.7 mW, and release 1.0 (run L)
10.08 mW and 161.2 mW.

9.8 Cell mix
------------

SLVT cells may make up at most 28% of the cells at each level, which holds
the die leakage budget. The SLVT check counts 1.9% of the slice's 104,111
cells at placement, 2.9% of the top's own cells and 1.3% of the partition's.
It was run on the placed netlists of run R (1.4% of 135,647 in run M). The
clock trees, the repair after them and the top's ECO stage add SLVT cells
later, and the share after routing is not counted by the check.

10 Verification and sign-off
============================

10.1 Testbench
--------------

The top-level testbench ``bulwark_fe_tb`` is self-checking and tests all four
partitions where they stand. It is written from this specification and the
Bulwark-FE Interface, with a reference model and models of the crossbar, link
partners, reachability receivers and register master that follow the rules
given there. The model does not predict which link carries a destination. It
checks that every destination of every accepted cell is delivered exactly
once over a link that reaches it, that the sub-bitmaps of a cell are disjoint
and cover its reachable destinations, that every CRC is right, and that each
link keeps split order.

The runs of the testbench are listed in the following table.

==============  ==============================================================
Run             Contents
==============  ==============================================================
workload        sustained traffic at full offered load with fan-out under
                the links' capacity, then with all links saturated. It
                prints ``FIGURE intake_gbps`` and ``FIGURE link_gbps``
                (the lowest of the eight links), each counted in whole
                cells over a window of whole cells, and gives the activity
                for power.
reset_core      ``core_rst_n`` alone in mid-traffic, with a link partner
                whose buffer is full. A credit pulse and a cell follow in
                the first cycle after the reset ends, and nothing may be
                accepted while a ready output is low.
reset_pg        each ``pg_rst_nN`` alone in mid-traffic, and once on an
                idle partition with its gate closed, with a credit pulse in
                the first cycle after the reset ends
reset_mgmt      ``mgmt_rst_n`` alone during a request, and a request in the
                first cycle after the reset ends
buffer_full     two links starved of partner credits until the buffer
                fills, then released, then three fills of the whole
                buffer with 1 to 8 copies a cell at random, each drained
                back to 256 free cells, with no cell lost or corrupted
single_column   traffic and reads that leave free cells in one column only
all_read        all four partitions reading at full rate while cells arrive
                back to back
idle_wake       bursts separated by idle gaps, a group-table write while
                the slice is idle
two_links       destinations reachable only through the two links of one
                partition, after mixed traffic, with both links at 100 Gb/s
registers       every register, 64-bit group writes under traffic, counter
                reads against increments, counter clear
protocol        broken cells and stray beats on the crossbar port, the error
                counter and the credits returned for them
==============  ==============================================================

The regional gates are checked by a gate monitor (``clock_gate_monitor``),
which is bound to the kit's ICG cell and so attaches to all nine gates in the
RTL and in a flattened netlist without hierarchical names. The idle_wake run
arms it 50 core cycles into each of its idle waits, and a clock edge through
any gate while it is armed fails the run. The RTL closes every gate within 2
core cycles of the last transfer at a port. A gate whose test enable is high
is not exempt, because the testbench holds ``scan_en`` low. A bind reaches
inside the design, which the design's own testbench must not do, so the
monitor runs in an extra testbench of the idle_wake run alone. It counts for
coverage and mutants at both levels, but not at a release.

The buffer probe bench (``buffer_probe_tb``), a second extra testbench of the
top, checks that buffer cells are freed once their copies are out. It holds
cells on links 0 and 2, whose partners return no credits, and after each new
held cell sends one probe cell through link 1. The allocator takes the first
free cell of a column, so the probes walk the cells in allocation order, and
STATUS must show one free cell fewer after each step. The sweep ends at 40
free cells, where the slice still returns crossbar credits, and the slice
must then drain back to 256 free cells.

10.2 RTL assertions
-------------------

The RTL carries the assertions in the following table, and every run checks
them.

=========================================  ==================================
Assertion                                  Place
=========================================  ==================================
No macro is read and written in one cycle  buffer banks
No beat is read before it is written       read hub
No transfer arrives in a closed region     each regional gate
The allocator always finds a legal cell    allocator
Descriptor parity is even on every read    descriptor queues
=========================================  ==================================

10.3 Sign-off
-------------

Sign-off runs at two levels, ``port_group`` and then ``bulwark_fe``, each
with the limits of this specification. It covers the testbench on the RTL and
the netlists, coverage, mutants, equivalence, clock-domain crossings, timing
in both modes at the slow and fast corners with extracted parasitics and 5%
OCV, port budgets, electrical rules, placement, routing, the power grid,
static IR drop, DRC and LVS. The project's own scripts cover the rest, as
listed in the following table.

=================================  ==========================================
Script                             Checks
=================================  ==========================================
Floorplan check                    utilization, keep-outs, pin sides, core_clk
                                   pin position, notch blockage, macro
                                   orientation, scan chains, routing layers
Descriptor latency                 cycles from beat 0 at the port to the
                                   first descriptor write
Clock report                       insertion delay and skew per clock
Trunk report                       arrival of each regional gate and its
                                   enable slack
Gated flops                        share of core_clk flops behind a gate
Cell mix                           share of SLVT cells
Flat timing                        both levels timed together with their
                                   parasitics
Scan shift                         a shift simulation through every chain
Reset simulation                   a short four-state simulation in which no
                                   control output is unknown after reset
=================================  ==========================================

10.4 Results
------------

Run R is one build and sign-off of both levels from a clean checkout of
release 1.2, and its figures against every target are listed in the
project's README with the run that gave each. The verdicts of its sign-off
runs are listed in the following table.

==========================  ===========================================
Run                         Verdict
==========================  ===========================================
Partition, whole run        SIGNOFF PASS, 26 checks passed
Top, whole run              SIGNOFF PASS, 28 checks passed
Partition, release run      SIGNOFF FAIL on the mutant check alone, whose
                            release bar the design's own testbench misses
                            (22 of 30 against 26); 26 checks passed
Top, release run            no verdict recorded (not ended)
==========================  ===========================================

The release runs ran on run R's build. The top's release run was started
after the top's whole run, because the two together had run the machine out
of memory in an earlier start, and it had not ended when this section was
written. The lock check does not apply in a clone; in the project's own
checkout it passed at both levels.

The run is described in the record Release 1.2 Register Clock Gates, release
1.1's run M in Release 1.1 Area and Power Recovery, release 1.0's run L in
Clean Sign-off Run L of Both Levels, and the mutant survivors in Mutant
Survivors of the Testbench.
