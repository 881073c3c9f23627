..
   ===========================================================================
   mutant_survivors.rst
   Mutant survivors of the own testbench at both levels
   ===========================================================================

=================================
Mutant Survivors of the Testbench
=================================

1 Design
========

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic at each level. The partition level places its mutants in
``dut.u_port_group0`` and runs them through the top testbench. At a release
only the design's own testbench counts, and the bar is 26 of 30 and 14 of 20.
The gate monitor of the extra bench does not count there.

The last whole runs of both levels (``port_group_full`` and
``bulwark_fe_full``) left the survivors below. A survivor here is a mutant
that no run of the own testbench fails, either listed as survived or caught
only by ``bulwark_fe_tb.test=idle_wake`` of the extra bench. The reports
note the binding figures as follows.

::

   port_group  all: 73.3% by the design's own bench alone, which is what binds at a release
   port_group  control: 95.0% by the design's own bench alone, which is what binds at a release
   bulwark_fe  all: 76.7% by the design's own bench alone, which is what binds at a release
   bulwark_fe  control: 100.0% by the design's own bench alone, which is what binds at a release

Every survivor was read in its row of ``mutants.csv``, in its run log and in
the RTL around it. The mutated netlists of both levels were then built in the
simulator with the command line of the mutant check, against a scratch copy
of the testbench that also prints the start time of every copy on every link.
All eleven runs were made with and without each mutant, and the two lists of
start times were compared.

2 Partition survivors
=====================

The survivors of the partition level are listed in the following table with
the verdict of the command and the port or register that could show them.

====  =========================================  ==========================================  ==============
No.   Verdict and change                         Port that could show it                     Outcome
====  =========================================  ==========================================  ==============
0     survived, ``~last_link_q`` stuck at 0      order of copies on links 0 and 1            timing only
      in the tie of the link scheduler
7     caught by the extra bench only, read       link data (overflow) or link rate           timing only
      pointer synchronizer of link 0, stage
      1 stuck at 1
8     survived, fetch port ``link_q`` keeps      none, the value is unused until the next    not observable
      its value through a core reset             grant overwrites it
12    caught by the extra bench only, test       none, the partition gate stays open         power only
      pin of the partition gate inverted
13    caught by the extra bench only,            none, scheduler busy held high              power only
      ``used_q[0]`` bit 4 stuck at 1 in busy
21    caught by the extra bench only,            none, beat receive busy held high           power only
      ``count_q[1]`` stuck at 1 in busy
27    caught by the extra bench only, bit 1      none, ``count_q`` feeds only busy           power only
      of the outstanding-fetch count stuck
29    caught by the extra bench only,            none, scheduler busy held high              power only
      ``used_q[0] != 0`` stuck at 1
90    control, caught by the extra bench         none, beat receive busy held high           power only
      only, ``busy`` stuck at 1
====  =========================================  ==========================================  ==============

The rows of ``mutants.csv`` read as follows (number, verdict, run, change).

::

   0,survived,,rtl/port_group/port_group_scheduler.sv:71: '~last_link_q' stuck at 0 in 'tie ? ~last_link_q : fewer_on_link1', in the logic of u_fetch_port.grant_link
   7,caught,bulwark_fe_tb.test=idle_wake,rtl/common/sync_bit.sv:18: g_link[0].u_fifo.g_read_sync[0].u_sync.stage1_q stuck at 1
   8,survived,,rtl/port_group/port_group_fetch_port.sv:33: u_core_reset_sync.reset_n stuck at 1 in 'if (reset) begin', in the logic of u_fetch_port.link_q
   12,caught,bulwark_fe_tb.test=idle_wake,rtl/common/clock_gate.sv:13: u_core_clock_gate.test_enable inverted at pin SE of u_core_clock_gate.u_icg
   13,caught,bulwark_fe_tb.test=idle_wake,rtl/port_group/port_group_scheduler.sv:85: u_scheduler.used_q[4] stuck at 1 in 'used_q[0] != '0', in the logic of u_scheduler.busy (Yosys's $reduce_bool, pin A, bit 4 of 6)
   21,caught,bulwark_fe_tb.test=idle_wake,rtl/port_group/port_group_beat_receive.sv:121: u_beat_receive.count_q[1] stuck at 1 in 'count_q != '0', in the logic of u_beat_receive.busy (Yosys's $reduce_bool, pin A, bit 1 of 3)
   27,caught,bulwark_fe_tb.test=idle_wake,rtl/port_group/port_group_beat_receive.sv:75: bit 1 of 'count_q + {2'b0, accepted}' stuck at 1 in 'count_q + {2'b0, accepted} - {2'b0, last_beat}', in the logic of u_beat_receive.count_q (Yosys's $sub, pin A, bit 1 of 3)
   29,caught,bulwark_fe_tb.test=idle_wake,rtl/port_group/port_group_scheduler.sv:85: 'used_q[0] != '0' stuck at 1 in '(used_q[0] != '0) | (used_q[1] != '0)', in the logic of u_scheduler.busy
   90,caught,bulwark_fe_tb.test=idle_wake,rtl/port_group/port_group_beat_receive.sv:121: u_beat_receive.busy stuck at 1

Mutant 0 makes the scheduler give every tie to link 0 instead of alternating.
The order between the two links of a partition becomes visible at the ports
only when both links wait on empty FIFOs and both heads become eligible in
one cycle with equal counts. Descriptors reach the partition one at a time,
so that state arises only while the partition settles into its windows, and
the direct effect is that one copy starts a pg_clk cycle earlier or later.
The specification gives no latency from a descriptor to word 0, so this slip
cannot be checked. At equal counts set by room (both
links stalled on credits) the FIFO still holds a cell when the tie is
decided, so the link never waits on the fetch. With the mutant, the start
times changed in 8 of the 11 runs (1633 of 4531 copies in ``buffer_full``,
82 of 140 in ``idle_wake``). A changed fetch order moves the release of the
cell and so the crossbar credits, which is why copies on every link move,
mostly by one or two pg_clk cycles in either direction and by up to 19 in
``buffer_full``. Every run kept BENCH
PASS, with 100.00 Gb/s on both links in ``two_links``, and no change broke a
rule of the specification.

Mutant 7 forces bit 0 of the synchronized read pointer of link 0 to 1. The
decoded read index then moves one step ahead or behind at every fourth code.
The count can be understated only while the read side stands at such a code,
and a cell of four beats always ends at an even index, so the read side never
stops there. While it moves, the synchronizer and the scheduler register lag
it by at least one beat, which covers the error, so the FIFO cannot overflow.
The start times moved in 7 runs in the same way as for mutant 0, and the
link rates stayed at 100.00 Gb/s.

Mutant 8 removes the core reset from ``link_q`` of the fetch port. Its value
is read by the beat receive only with an accepted fetch, which needs a grant,
and the grant loads it first. The top does not use ``fetch_link``. No start
time changed in any run.

Mutants 12, 13, 21, 27, 29 and 90 hold the partition's regional gate open.
This costs idle power and changes no port, so only the gate monitor of the
extra bench sees them.

3 Top survivors
===============

The survivors of the top level are listed in the following table in the same
way.

====  =========================================  ==========================================  ==============
No.   Verdict and change                         Port that could show it                     Outcome
====  =========================================  ==========================================  ==============
1     caught by the extra bench only,            none, lookup gate held open                 power only
      intake ``busy`` stuck at 1
4     survived, ``used_q[0]`` bit 1 stuck        order of copies on links 2 and 3            none seen
      at 1 in ``fewer_on_link1`` of
      ``u_port_group1``
12    caught by the extra bench only,            none, lookup gate held open while idle      power only
      register port ``busy`` inverted
16    caught by the extra bench only,            none, gate of ``u_port_group0`` held open   power only
      ``busy_q`` of ``u_port_group0``
      stuck at 1
18    survived, ``pointer_q`` of the fetch       none, used only with ``fetch_valid``        not observable
      port of ``u_port_group1`` keeps its
      value through a core reset
24    survived, bit 63 of the beat stuck at      none, bytes 0 to 7 of beat 0 are replaced   not observable
      1 at the data pin of bank 0, column 2      by the sub-bitmap
31    survived, the core reset of copy           none, a count is set at commit before any   not observable
      count 177 is written to entry 176          decrement of its cell
====  =========================================  ==========================================  ==============

The rows of ``mutants.csv`` read as follows.

::

   1,caught,bulwark_fe_tb.test=idle_wake,rtl/top/crossbar_intake.sv:198: 'assign busy = port_valid_q || in_cell_q || delay1_valid_q || delay2_valid_q || delay3_valid_q' stuck at 1, in the logic of u_intake.busy
   4,survived,,rtl/port_group/port_group_scheduler.sv:64: u_port_group1.u_scheduler.used_q[1] stuck at 1 in 'used_q[1] < used_q[0]', in the logic of u_port_group1.u_scheduler.fewer_on_link1 (Yosys's $lt, pin B, bit 1 of 6)
   12,caught,bulwark_fe_tb.test=idle_wake,rtl/top/register_port.sv:186: u_register_port.busy inverted
   16,caught,bulwark_fe_tb.test=idle_wake,rtl/port_group/port_group.sv:130: the value after 'busy_q <= 1'b1;' stuck at 1, in the logic of u_port_group0.busy_q
   18,survived,,rtl/port_group/port_group_fetch_port.sv:33: u_port_group1.u_core_reset_sync.reset_n stuck at 1 as the condition of 'if (reset) begin', in the logic of u_port_group1.u_fetch_port.pointer_q
   24,survived,,rtl/common/sram_buffer.sv:15: u_intake.delay3_data_q[63] stuck at 1 at pin wd_in of g_bank[0].u_bank.g_column[2].u_macro.u_macro
   31,survived,,bit 0 of a constant inverted in 'memwr_v2', in the logic of u_copy_counts.count_q (Yosys's $memwr_v2, pin ADDR, bit 0 of 8)

Mutant 4 makes the scheduler of port group 1 prefer link 1 when it has one
beat more than link 0. Such a choice only delays a fetch of link 0 by one
window of four cycles while link 0 still holds a cell in flight, and its
next cell then still arrives before the link needs it. No start time on any
link changed in any of the 11 runs.

Mutant 18 leaves ``pointer_q`` unreset. The read hub registers the pointer in
every cycle, but uses it for the window and for the allocator's column only
together with ``fetch_valid``, which is reset, and the next grant loads the
pointer. Mutant 24 corrupts one bit of beat 0 in one column of bank 0, and
bank 0 holds only beat 0. The partition replaces bits 63:0 of beat 0 with the
sub-bitmap, so the bit never reaches a link. Mutant 31 moves the reset write
of copy count 177 to entry 176 (the generated netlist shows
``count_q[{7'h58, _07151_}] <= 4'h0`` under the mutant's select). Count 177
then keeps an old value through a core reset, but the commit of a cell sets
its count before any decrement, so no release changes. None of the three
changed a start time, and every run kept BENCH PASS, with the model checking
the data of every copy.

Mutants 1, 12 and 16 hold a regional gate open, which costs only power.

4 Results
=========

No survivor could be caught by a check that follows the specification, so
the testbench, ``design.json`` and ``designs/port_group.json`` were left
unchanged. Both levels were run again from the unchanged sources with
``signoff run signoff/NAME.toml --only design,bench,coverage,mutants`` into
``/var/cache/bulwark/hT/pg`` and ``/var/cache/bulwark/hT/top``. The command
refuses ``--release`` together with ``--only``, so these runs counted the
extra bench as well, and the own-bench figures are taken from their notes.

::

   port_group  PASS  mutants  2 of 2 items passed, 377 s
   port_group  note: all: 73.3% by the design's own bench alone, which is what binds at a release
   port_group  note: control: 95.0% by the design's own bench alone, which is what binds at a release
   bulwark_fe  PASS  mutants  2 of 2 items passed, 728 s
   bulwark_fe  note: all: 76.7% by the design's own bench alone, which is what binds at a release
   bulwark_fe  note: control: 100.0% by the design's own bench alone, which is what binds at a release

Both runs drew the same mutants as the last whole runs, with the same
verdicts. Coverage stayed at 100.0% of lines and branches at both levels, and
the eleven runs took 6.5 s (partition run) and 7.0 s (top run) of simulator
time together. The counts by the own testbench alone are given in the
following table.

==========  =======  ========  ========  ========================
Level       Draw     Before    After     Highest the ports allow
==========  =======  ========  ========  ========================
port_group  all      22 of 30  22 of 30  24 of 30
port_group  control  19 of 20  19 of 20  19 of 20
bulwark_fe  all      23 of 30  23 of 30  24 of 30
bulwark_fe  control  20 of 20  20 of 20  20 of 20
==========  =======  ========  ========  ========================

The highest figure counts mutants 0, 7 and 4 as catchable, although they
change at most the timing of copies within the specification and no check
from the specification was found for them. Neither level can reach 26 of 30
with this draw by its own testbench, because 6 mutants at each level either
only hold a clock gate open or change no port. The control draw
meets its bar of 14 at both levels.

5 The command's verdicts in run L
=================================

The mutant check first tries to prove each survivor harmless: a mutant whose
proof shows no output change from a start of zeros, with every input free, is
replaced. Run L (Clean Sign-off Run L of Both Levels) left the proof logs of
the partition's first release run and of the top's whole run in the mutants
folders, and each survivor's log was read. The verdicts are listed in the
following table. "Spread" is the command's second analysis, which sets a
survivor aside when its change stays on a RAM's pins or other unread places.

==========  =============================  ======================================  =====================
Level       Mutants                        Proof                                   Spread
==========  =============================  ======================================  =====================
port_group  13, 21, 29, 90                 not equivalent, output changes in       reaches an output in
                                           frame 1                                 frame 7 to 9
port_group  27                             not equivalent, frame 2                 frame 6
port_group  12                             not equivalent, by a combinational      frame 3
                                           check
port_group  0, 8                           not equivalent, frames 4 and 2          frames 6 and 5
port_group  7                              no verdict (conflict limit)             frame 4
bulwark_fe  1, 4, 12, 16, 18, 24, 31       no verdict: the log is empty, the       not run (1, 4, 12,
                                           proof ended at its time limit           16, 31); 18 and 24
                                                                                   ended at the limit
==========  =============================  ======================================  =====================

The top's release run, on the same build, left the same empty proof logs;
there the spread analysis also ran for mutant 16 and ended at its limit. The
partition's two release runs on that build (at commits cf56346 and 0762617)
gave the same verdicts.

Every survivor therefore stands as a survivor by the command's own rules: at
the partition, where the proof finishes, it shows that each gate-open mutant
changes an output once the inputs are free, and at the top no proof
of a survivor ended within its limit. The gate-open mutants change no port
under the protocol, as section 2 describes, but they are not "a power-saving
enable whose extra loads nothing uses" in the sense of a proof with free
inputs. The logs give no counterexample. From the RTL, one input that an
open gate lets in is a beat with no fetch due, which the beat receive's
registers then take; the specification's protocol never sends one.

The earlier 'tool:' rows of signoff/pending, one per level, said that the
proof left the gate-open mutants undecided although the command's help says
such enables are replaced. The partition's logs contradict that, and the
top's show only the documented time limit, so those rows did not describe a
fault of the command. They were replaced by one project row per survivor
(``own_bench:port_group_mutant:N`` and ``own_bench:bulwark_fe_mutant:N``),
with its figure, as for the other misses. The command does not judge project
rows, so the release runs fail the mutant item without an open row, and the
README lists the miss.

6 Not run
=========

The start-time comparison covers one simulator seed and the nominal clocks of the
testbench, and it compares start times only, while the model checks the data.
Other draws (``--seed``) were not tried. Mutants 0, 4 and 7 remain open, and a
check for them would need a latency from descriptor to link that the
specification does not give.
