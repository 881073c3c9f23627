..
   ===========================================================================
   interface.rst
   Ports, protocols and registers of the slice
   ===========================================================================

=====================
Bulwark-FE Interface
=====================

1 Ports of bulwark_fe
=====================

The slice takes cells from the crossbar on one 256-bit port, sends copies on
eight 128-bit links, receives reachability updates from the link receivers
and is configured through a 32-bit register port. Every port is listed in the
following table. N runs from 0 to 7 for links and from 0 to 3 for port
groups, and link N belongs to port group N/2 (rounded down).

===============  ===  =====  ============  ===========  =============================================
Port             Dir  Width  Clock         Edge         Function
===============  ===  =====  ============  ===========  =============================================
core_clk         in   1                    notch        core clock, pin at the notch's inner corner
core_rst_n       in   1                    notch        core domain reset, active low
pg_clk0..3       in   1                    west, south  link clock of port group N
pg_rst_n0..3     in   1                    west, south  link domain reset of port group N, active low
mgmt_clk         in   1                    east         register port clock
mgmt_rst_n       in   1                    east         register port reset, active low
xbar_data        in   256    core_clk      north        cell beat
xbar_valid       in   1      core_clk      north        beat present
xbar_sop         in   1      core_clk      north        beat 0 of a cell
xbar_credit      out  1      core_clk      north        one-cycle pulse, one credit
xbar_ready       out  1      core_clk      north        intake out of reset
linkN_data       out  128    pg_clk(N/2)   west, south  link word, links 0 to 3 west, 4 to 7 south
linkN_valid      out  1      pg_clk(N/2)   west, south  word present
linkN_sop        out  1      pg_clk(N/2)   west, south  word 0 of a copy
linkN_ready      out  1      pg_clk(N/2)   west, south  both sides of the link path out of reset
linkN_credit     in   1      pg_clk(N/2)   west, south  one-cycle pulse, one credit from the partner
reach_valid      in   1      core_clk      east         update present
reach_link       in   3      core_clk      east         link whose row is written
reach_row        in   64     core_clk      east         bit d set when destination d is reachable
reach_ready      out  1      core_clk      east         reachability matrix out of reset
mgmt_req         in   1      mgmt_clk      east         request
mgmt_write       in   1      mgmt_clk      east         1 for a write, 0 for a read
mgmt_addr        in   16     mgmt_clk      east         word address
mgmt_wdata       in   32     mgmt_clk      east         write data
mgmt_ack         out  1      mgmt_clk      east         acknowledge
mgmt_rdata       out  32     mgmt_clk      east         read data
scan_en          in   1                    any          scan shift enable
scan_in          in   50                   any          chain inputs, numbered as in the
                                                        following table
scan_out         out  50                   any          chain outputs, numbered as ``scan_in``
===============  ===  =====  ============  ===========  =============================================

The pg_clkN and pg_rst_nN pins of port groups 0 and 1 are on the west edge
and those of port groups 2 and 3 on the south edge, beside their partition.
Every output on core_clk, pg_clkN and mgmt_clk leaves a register. Port
budgets are given in the Bulwark-FE Specification, section 9.6.

Each level has ten scan chains, and the bits of ``scan_in`` and ``scan_out``
are assigned to them as the following table shows, with p from 0 to 3 for
``u_port_group0`` to ``u_port_group3``. The top's own chain ports are placed
after the chains are stitched, on whichever edge lies nearest their chain
ends.

==================  =====================  ==============================
Bits                Chains                 Clock
==================  =====================  ==============================
0 to 8              top, 0 to 8            core_clk
9                   top, 9                 mgmt_clk
10p+10 to 10p+18    partition p, 0 to 8    core_clk
10p+19              partition p, 9         pg_clk of partition p
==================  =====================  ==============================

2 Cell format
=============

A cell is 128 bytes. Byte i is bits 8(i mod 32) + 7 to 8(i mod 32) of beat
i/32 on the crossbar port, and bits 8(i mod 16) + 7 to 8(i mod 16) of word
i/16 on a link (divisions rounded down). Multi-byte fields are little-endian.
The fields are listed in the following table.

==========  ====================  ===============================================
Bytes       Field                 Handling
==========  ====================  ===============================================
0 to 7      destination bitmap    ignored on intake, replaced in each copy by
                                  that copy's sub-bitmap (bit d = destination d)
8 and 9     group                 bits 9:0 select the group, bits 15:10 ignored
10 to 123   payload               passed unchanged
124 to 127  CRC-32                ignored on intake, replaced in each copy
==========  ====================  ===============================================

The CRC of a copy is the IEEE 802.3 CRC-32 over bytes 0 to 123 of that copy
after the rewrite, computed as zlib's ``crc32()`` (reflected, initial value
and final XOR 0xFFFFFFFF). Byte 124 holds CRC bits 7:0, so word 7 bits 127:96
hold the whole CRC.

3 Crossbar port
===============

A cell arrives as four beats in consecutive core_clk cycles with
``xbar_valid`` high, beat 0 with ``xbar_sop`` high and beats 1 to 3 with it
low. ``xbar_sop`` is ignored while ``xbar_valid`` is low. Cells may follow
each other without a gap. The crossbar starts a cell only while it holds a
credit and spends one credit per cell. Each cycle with ``xbar_credit`` high
gives it one credit, and a cell may start in any cycle after the pulse that
gave its credit.

``xbar_ready`` is low while the intake is in reset. The crossbar holds no
credits while it is low and sends nothing, and the slice ignores every beat
then. After ``xbar_ready`` rises, the slice returns 8 initial credits, one
per cycle at most, and after that one credit for each pending-queue entry and
buffer cell it can cover again (Bulwark-FE Specification, section 3.3). The
crossbar never holds more than 8 credits.

A cell that breaks the beat rule is dropped whole and counted in
PROTOCOL_ERRORS, and the credit it spent is returned again. Each of the
following events adds one to PROTOCOL_ERRORS.

===========================================  =================================
Event                                        Outcome
===========================================  =================================
``xbar_sop`` on a beat while a cell is in    cell in progress dropped, one
progress                                     error, the new beat starts a cell
A cycle without ``xbar_valid`` while a cell  cell in progress dropped, one
is in progress                               error
``xbar_valid`` without ``xbar_sop`` while    beat ignored, one error, no
no cell is in progress                       credit spent or returned
===========================================  =================================

A break counts once, whether it comes from a gap or from an early
``xbar_sop``. After a gap, each remaining beat of the dropped cell is a stray
beat and counts once. A cell sent without a credit is outside this
specification.

4 Links
=======

Link N belongs to port group P = N/2 (rounded down) and runs on pg_clkP, with
reset ``pg_rst_nP``. A copy leaves link N as eight words in consecutive
pg_clk cycles with ``linkN_valid`` high, word 0 with ``linkN_sop`` high.
``linkN_data`` is defined only while ``linkN_valid`` is high. Copies may
follow each other without a gap. Each link sends its copies in the order in
which their cells were split.

The link partner returns credits as one-cycle pulses on ``linkN_credit``, one
per cycle at most, each worth one cell. The slice spends one credit when it
sends word 0, and starts a copy only on a credit received in an earlier
cycle. The partner may grant at most 255 credits that the slice has not
spent. The credit count is cleared only by ``pg_rst_nP`` and counts pulses
from the first cycle after that reset ends, whether ``linkN_ready`` is high
or not.

``linkN_ready`` is low while either side of the link path is in reset. While
it is low, ``linkN_valid`` and ``linkN_sop`` are low, and a copy in progress
is cut short. The partner must follow these rules, which the slice relies on:

* It discards a copy of fewer than eight words and returns its credit.
* It returns its initial credits only at the first rise of ``linkN_ready``
  after ``pg_rst_nP``, which the PCS of port group P asserts together with the
  partner's own reset.
* After a reset of core_clk alone, it returns only the credits still owed.

A copy carries exactly the destinations of its sub-bitmap. For each cell, the
sub-bitmaps of its copies are disjoint, and their union is the group bitmap
ANDed with the OR of all eight reachability rows at the split. Destinations
that no link reaches are not delivered.

5 Reachability updates
======================

A cycle with ``reach_valid`` high writes row ``reach_link`` of the
reachability matrix with ``reach_row``. Updates may come in every cycle, and
a later update of a row replaces an earlier one. ``reach_ready`` is low while
the matrix is in reset, and updates are ignored then. The matrix restarts
with every row zero, and the receivers send every row again when
``reach_ready`` rises.

A cell whose beat 0 arrives in the cycle of an update or later is split with
the updated row. A cell that arrived earlier is split with the old or the new
row.

6 Register port
===============

The register port uses a four-phase handshake on mgmt_clk. The master raises
``mgmt_req`` with ``mgmt_write``, ``mgmt_addr`` and ``mgmt_wdata``, and holds
all four until ``mgmt_ack`` rises. The slice raises ``mgmt_ack`` when the
access is done, with ``mgmt_rdata`` valid for a read while ``mgmt_ack`` is
high. The master then drops ``mgmt_req``, and the slice drops ``mgmt_ack``. A
new request may start once ``mgmt_ack`` is low.

With core_clk running and the core domain out of reset, every request is
acknowledged within 16 mgmt_clk cycles, and the slice drops ``mgmt_ack``
within 8 mgmt_clk cycles of the first edge at which ``mgmt_req`` is low.
Every register is in the core domain. A request waits, unacknowledged, while
the core domain is in reset, except as section 10.1 states. ``mgmt_rdata`` is
undefined after a write.

Inside the core domain the register map registers its read data, so an
access is done one core cycle after the register is read. A group-table
access is granted in a cycle without a lookup and is done three core cycles
after its grant. These cycles count against the 16 mgmt_clk cycles above,
which hold for every access.

7 Register map
==============

Addresses are 16-bit word addresses, and every register is 32 bits wide. The
registers are listed in the following table. Reset values are those after a
core reset.

===============  ===============  ======  ======  ===============================
Address          Name             Access  Reset   Contents
===============  ===============  ======  ======  ===============================
0x0000-0x07FF    GROUP            RW      none    group table, entry g half h at
                                                  address 2g + h
0x0800-0x080F    REACH            RO      0       reachability row l half h at
                                                  0x0800 + 2l + h
0x0900           CELLS_IN         RO      0       cells accepted whole
0x0901           CELLS_DROPPED    RO      0       accepted cells with no
                                                  reachable destination
0x0902           PROTOCOL_ERRORS  RO      0       crossbar events of section 3
0x0903           COPIES_OUT       RO      0       copies made by the split, added
                                                  when the cell is split
0x0910           CONTROL          RW      0       bit 0 clears the counters
0x0911           STATUS           RO      0x100   bits 8:0 free cells, bits 19:16
                                                  pending-queue occupancy
other            reserved         RO      0       reads 0, writes ignored
===============  ===============  ======  ======  ===============================

Half 0 holds bits 31:0 of a 64-bit entry or row and half 1 bits 63:32. A read
of GROUP returns that half of the stored entry. A write of half 0 only stages
the word in a holding register, and a write of half 1 writes the staged word
and its own data to entry g in one SRAM write. The holding register is shared
by all entries and is cleared by a core reset, so an entry is written by its
low half followed by its high half. The group table is not cleared by any
reset, and every group the crossbar sends must be written after power-up.

The free cells of STATUS are the buffer cells that hold no cell. Cells
reserved for crossbar credits not yet used are not subtracted, so an idle
slice reads 256 free cells. The pending-queue occupancy counts the cells
whose beat 0 has arrived and that have not yet been split.

The four counters wrap at 32 bits and are cleared by a core reset and by a
write of 1 to CONTROL bit 0, which reads back as 0. COPIES_OUT includes
copies that are later discarded because their link path was in reset. Writes
to read-only registers and reserved addresses are acknowledged and have no
effect, and every bit not named above reads 0.

8 Ports of port_group
=====================

Each partition serves links 2p and 2p+1 of the slice as its local links 0 and
1. Its ports are listed in the following table. Core pins are on the north
edge, link pins and pg_clk on the west edge.

===============  ===  =====  ========  =======================================
Port             Dir  Width  Clock     Function
===============  ===  =====  ========  =======================================
core_clk         in   1                core clock
core_rst_n       in   1                core reset pin, synchronized inside
pg_clk           in   1                link clock
pg_rst_n         in   1                link reset pin, synchronized inside
core_ready       in   1      core_clk  the top's core side is out of reset
desc_wake        in   1      core_clk  high the cycle before and every cycle
                                       of ``desc_valid``
desc_valid       in   1      core_clk  one descriptor
desc_link        in   1      core_clk  local link of the descriptor
desc_pointer     in   8      core_clk  buffer cell
desc_bitmap      in   64     core_clk  sub-bitmap of the copy
desc_credit      out  2      core_clk  one-cycle pulse per freed prefetch
                                       entry, bit = local link
fetch_valid      out  1      core_clk  fetch request, held until accepted
fetch_link       out  1      core_clk  local link of the request
fetch_pointer    out  8      core_clk  buffer cell
fetch_discard    out  1      core_clk  read nothing, only decrement the copy
                                       count
fetch_accept     in   1      core_clk  one-cycle pulse, window committed for
                                       the held request
beat_valid       in   1      core_clk  beats 0 to 3 of an accepted fetch
beat_data        in   256    core_clk  beat
link0_data       out  128    pg_clk    as ``linkN_data`` for link 2p
link0_valid      out  1      pg_clk    as ``linkN_valid``
link0_sop        out  1      pg_clk    as ``linkN_sop``
link0_ready      out  1      pg_clk    as ``linkN_ready``
link0_credit     in   1      pg_clk    as ``linkN_credit``
link1_data       out  128    pg_clk    as ``linkN_data`` for link 2p+1
link1_valid      out  1      pg_clk    as ``linkN_valid``
link1_sop        out  1      pg_clk    as ``linkN_sop``
link1_ready      out  1      pg_clk    as ``linkN_ready``
link1_credit     in   1      pg_clk    as ``linkN_credit``
scan_en          in   1                scan shift enable
scan_in          in   10               chains 0 to 8 core_clk, chain 9
                                       pg_clk
scan_out         out  10               chain outputs, numbered as
                                       ``scan_in``
===============  ===  =====  ========  =======================================

The partition has one parameter, ``FIFO_DEPTH``, which every instance takes
at its default of 11.

9 Top and partition protocol
============================

9.1 Descriptors
---------------

The top's pump for partition p starts with no descriptor credits. After its
own core reset ends, the partition returns two credits per link as pulses on
``desc_credit``, and then one pulse each time a prefetch entry of that link
is freed. An entry is freed when its descriptor is taken into the fetch
request, before ``fetch_accept``. It sends pulses only while ``core_ready`` is
high, and a pulse that falls due while ``core_ready`` is low is held until it
is high. The pump sends a descriptor with ``desc_valid`` only while it holds a
credit of that link. ``desc_wake`` comes from a flop and is high in the cycle before
``desc_valid`` and in every cycle of it, so that the partition's gate is open
when the descriptor arrives.

9.2 Fetches and beats
---------------------

The partition raises ``fetch_valid`` with ``fetch_link``, ``fetch_pointer``
and ``fetch_discard`` and holds them until ``fetch_accept``, a one-cycle
pulse that comes at most once per four cycles, in the partition's own slot.
For a fetch without the discard flag, beat k arrives with ``beat_valid``
exactly 4 + k cycles after ``fetch_accept``. After the macro read each beat
passes the bank's output register, the rotator register and one more
register on the read path. A discard fetch is accepted in the same way, and
no beats follow. Beat 0 arrives unmodified, and the partition replaces its bits 63:0
with the descriptor's sub-bitmap. The partition keeps its gate open while it
has an accepted fetch whose beats have not all arrived.

10 Resets of one domain
=======================

A reset ends at the second rising edge of its clock after its pin rises. The
first cycle after the reset is the cycle that follows that edge. At power-up
every reset pin is asserted, and after they all end the ports behave as in
the first cycle after each reset below.

10.1 Core reset alone
---------------------

The following table gives what every port does during a reset of the core
domain alone (``core_rst_n``) and in the first cycle after it.

===================  ====================================  ====================================
Port                 During the reset                      After the reset
===================  ====================================  ====================================
xbar_ready           low                                   high from the third core_clk edge
xbar_credit          low                                   8 initial pulses, none before
                                                           ``xbar_ready`` is high
xbar inputs          ignored, a cell in progress is lost   a cell may start in the cycle after
                                                           the first credit pulse
reach_ready          low                                   high from the third core_clk edge
reach inputs         ignored                               captured from the first cycle with
                                                           ``reach_ready`` high
linkN_ready          low within 5 pg_clk cycles of the     high within 10 pg_clk cycles, when
                     reset's assertion, every link         the link path's reset ends
linkN_valid, sop     low once ``linkN_ready`` is low, a    copies resume as descriptors arrive
                     copy in progress is cut short
linkN_credit         counted                               counted
mgmt_req             waits, not acknowledged               the waiting request is carried out
mgmt_ack             no request acknowledged except such   high once the request is done
                     an access
===================  ====================================  ====================================

The core_clk edges are counted from the release of ``core_rst_n``, the first
being the first rising edge after it. Each link path's reset ends at the later
of the sixth core_clk edge after the release and, when ``pg_rst_nN`` was also
asserted, the third core_clk edge after the second pg_clk edge that follows
its release. ``linkN_ready`` rises at the third edge of its pg_clk after the
path reset ends. The testbench checks these counts exactly. In silicon each synchronizer on the way may add one edge, within the
bounds of the table.

Every cell in the slice is lost, and the buffer, the queues, the matrix, the
counters and the crossbar credits restart from zero. The group table keeps
its contents. A request in progress when the reset is asserted is carried out
after the reset ends. A request is in progress until ``mgmt_ack`` rises. A
core reset asserted after that leaves the access done, and it is not carried
out again. An access done just before a core reset may be acknowledged within
three mgmt_clk cycles of the reset's assertion, and may also be carried out
again after it. Because the holding register is cleared, a half-1 write
caught in this way writes zero into the low half, and that entry must be
written again.

10.2 Port-group reset alone
---------------------------

The following table gives what the ports do during a reset of port group N
alone (``pg_rst_nN``) and in the first cycle after it. Only links M = 2N and
2N+1 are affected.

===================  ====================================  ====================================
Port                 During the reset                      After the reset
===================  ====================================  ====================================
linkM_ready          low                                   high within 10 pg_clk cycles, when
                                                           the link path's reset ends
linkM_valid, sop     low, a copy in progress is cut short  copies resume as descriptors arrive
linkM_credit         ignored, count cleared                counted from the first cycle
Other ports          unaffected                            unaffected
===================  ====================================  ====================================

For each link M, the copies taken for that link while its path is in reset
are discarded, and a copy split during the reset may be sent after it ends. The cells of
discarded copies are freed as usual, and the rest of the slice runs on. The
partner returns its initial credits at the first rise of ``linkM_ready``.

10.3 Management reset alone
---------------------------

The following table gives what the ports do during a reset of the register
port alone (``mgmt_rst_n``) and in the first cycle after it.

===================  ====================================  ====================================
Port                 During the reset                      After the reset
===================  ====================================  ====================================
mgmt_req, inputs     ignored                               a request high in the first cycle is
                                                           served as a new request
mgmt_ack             low                                   high once the new request is done
mgmt_rdata           undefined                             valid with ``mgmt_ack``
Other ports          unaffected                            unaffected
===================  ====================================  ====================================

A request in progress when the reset is asserted may or may not take effect,
and the master must treat it as not done. Every request acknowledged after
the reset has been carried out by itself.

11 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

=======================  ======================================================
Requests                 Outcome
=======================  ======================================================
Group-table access and   The lookup goes first, and the register access waits
lookup                   for a cycle in which no lookup is issued. A cell
                         whose beat 0 arrives after ``mgmt_ack`` rises for a
                         half-1 write uses the new entry. An earlier cell uses
                         the old or the new entry (order free), and always all
                         64 bits of one of them.
Half-0 write and         A half-0 write changes no entry, so lookups never see
traffic                  a staged word.
Reachability update      Given in section 5. Of two updates of one row, the
and split                later one stands.
REACH read and update    The read samples the row in one core cycle between
                         the request and the acknowledge, and an update
                         written in that cycle is not seen.
Counter read and         Each event is registered before it is added, so it
increment                reaches its counter two core cycles after it occurs.
                         A crossbar event occurs at the edge that captures its
                         beat, or its empty cycle, in the port register, and a
                         cell is counted in CELLS_IN at the capture of its
                         beat 3. CELLS_DROPPED and COPIES_OUT count at the
                         edge that registers the cell's split (E3 when the
                         split does not wait). The read samples the counter in
                         one core cycle between the request and the
                         acknowledge and includes the events up to two cycles
                         before that cycle.
Counter clear and        The clear wins over an increment in the same cycle,
increment                so an event that occurs in the cycle before the
                         clear is not counted. Later events are counted.
Buffer writer and        Never in one macro. The writer's cell is taken from a
sharing reader           column other than the one read in the window that
                         shares its bank, and no window is cancelled.
Descriptor write and     The write takes the SRAM port, and the pump tries its
pump read                read again later. The pump tries at most one read
                         every other cycle. An entry is visible to the pump
                         from the cycle after its write.
Copy count set and       At most one of each per cycle, never on the same cell.
decrement
Crossbar credit and      Independent. A credit pulse and a beat may share any
cell                     cycle.
Link credit and word 0   A pulse and a spent credit in one cycle leave the
                         count unchanged.
Register access during   During a core reset the request waits (section 10.1).
a reset                  A management reset drops it (section 10.3).
=======================  ======================================================
