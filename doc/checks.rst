..
   ===========================================================================
   checks.rst
   Project checks beside the sign-off command
   ===========================================================================

=========================
Bulwark-FE Project Checks
=========================

1 Checks
========

The sign-off command does not measure every target of the Bulwark-FE
Specification. The targets it leaves out are measured by the project's own
checks, which run from make. Each check prints its figure and ends with a
line that starts with ``PASS`` or ``FAIL``, and make stops on a failure. The
checks are listed in the following table.

==================  ============================  ==============================  ===========
Check               Target                        Input                           Limit
==================  ============================  ==============================  ===========
Reset simulation    ``check-four-state``          RTL with the SRAM models        no unknown
                                                                                  sample
Reset simulation    ``check-four-state-netlist``  placed netlists of both levels  no unknown
                                                                                  sample
Descriptor latency  ``check-latency``             RTL with the SRAM models        9 cycles
SLVT share          ``check-slvt``                netlist of each level           28%
Gated flops         ``check-gating``              netlist of each level           90%
Scan shift          ``check-scan``                placed netlist and chain        listed
                                                  listing of each level           length
==================  ============================  ==============================  ===========

The limits are those of the specification and are set once, in the make
include of the checks. The netlist checks read ``build/LEVEL/3_place.v``, or
the synthesized netlist where no placement exists. The simulator and its
command lines are kept with the other tools in ``tools/``.

A check that cannot run fails. A missing or unreadable input, a simulation
that exits with an error, runs past its time limit or stops before its last
line, and a figure that is missing from a log are all failures, never a pass
or a skip.

2 Four-state reset simulation
=============================

The bench ``four_state_tb`` drives the top level with every input idle. The
valid, request and credit inputs are low, ``scan_en`` is low and the data
buses are unknown, because an idle bus carries no value. core_clk runs at
1.0 ns, each pg_clk at 1.28 ns with its own phase, and mgmt_clk at 10 ns.

The run has seven phases. In the first, every reset pin is asserted from the
start and released, mgmt_rst_n first, then core_rst_n and then the four
pg_rst_n pins, and the slice runs idle for 300 mgmt_clk cycles. Each later
phase asserts one reset pin alone for six cycles of
its own clock, releases it, and runs idle for 300 cycles of that clock. The
pins are taken in the order core_rst_n, pg_rst_n0 to pg_rst_n3 and
mgmt_rst_n.

From the release of core_rst_n in the first phase to the end of the run,
every control output is sampled at each falling edge of its own clock. The
sampled outputs are listed in the following table.

===============================================  ===============
Outputs                                          Sampled on
===============================================  ===============
xbar_credit, xbar_ready, reach_ready             core_clk
linkN_valid, linkN_sop, linkN_ready              pg_clk(N/2)
mgmt_ack                                         mgmt_clk
===============================================  ===============

A sample that is X or Z fails the check. ``scripts/check_four_state.py``
reads the log and requires a result line for every phase, at least one sample
in each, no unknown sample and a clean exit of the simulator.

``check-four-state-netlist`` runs the same bench on the placed netlists of
both levels, with the kit's cell models and the project's SRAM models. RTL
simulation can hide an unknown value behind an ``if`` or ``case`` statement,
which the gate-level run does not. The data outputs (linkN_data,
mgmt_rdata) are not checked, and neither is any output before core_rst_n is
first released.

3 Descriptor latency
====================

The bench ``latency_tb`` measures, in core cycles, the time from the edge
that captures beat 0 of a cell in the crossbar port register (E0) to the
first edge at which a descriptor SRAM is written. The write is seen at the
macro's own clock pin, with its enable and write pins high, so a descriptor
that is held back anywhere before the macro counts in full.

After reset the bench loads the reachability matrix through the update port
so that link l reaches destinations 8l to 8l+7, writes an all-ones bitmap to
group 0x2A5 through the register port, and waits for a crossbar credit and 50
idle cycles. It then sends one cell of that group. The lookup and split
gate must be closed at E0, so that its wake-up is part of the measured time.
The cell has eight copies, one per link, and the bench requires eight
descriptor writes, each with the sub-bitmap of its link.

The bench prints ``latency_cycles N``. ``scripts/check_latency.py`` fails
when N is over 9 or under 1, when no latency was printed, or when the
simulator reports an error. Only the idle case is measured. Latency under
contention (a full link queue, a register access to the group table or a
busy pending queue) is not.

4 SLVT share
============

``scripts/check_slvt.py`` reads a structural Verilog netlist and counts the
kit cells by threshold voltage. Tap, filler and decap cells are left out, and
so are SRAM macros. At the top level each instance of ``port_group`` adds the
counts of the partition's own netlist, so the partition is counted four
times.

Every level is held to the limit of 28%: the partition alone, the top's own
cells, and the top with its four partitions. The figure printed as
``slvt_share_pct`` is the last of these. A cell of a type that is neither a
kit cell, a macro nor a given partition fails the check, as does any
statement that the reader does not handle (``always``, positional
connections, parameters).

5 Gated flops
=============

``scripts/check_gating.py`` traces core_clk from the top's port through
buffers, inverters and ICG cells to the clock pins of the flops. A flop
reached through a regional gate (an ICG whose instance name ends in
``u_icg``) is gated, also where an inferred gate lies between the regional
gate and the flop. A flop behind an inferred gate that no regional gate
feeds is ungated, and the check lists such gates. Where the trace reaches the
core_clk pin of a partition, the partition's netlist is traced from its own
core_clk port and its flops are added per instance. The share of gated flops
over all core_clk flops of the slice must be at least 90%. Only the whole
slice is judged, because the target is set for the slice.

Flops include the scan flops and the reset synchronizer flops. SRAM clock
pins are reported but not counted. The check fails if core_clk reaches any
other pin, for example a logic gate or an enable pin, because such a net
cannot be classified.

6 Scan shift
============

``check-scan`` shifts random data through every chain of each level, on the
placed netlist with the chains stitched. ``scripts/check_scan.py prepare``
reads the chain listing ``build/LEVEL/scan_chains.txt`` and writes a copy of
the netlist for simulation into ``build/checks``. The simulator reads the
kit's cell Verilog in place. The kit has models of the RVT cells only, so the
copy names the RVT cell for every LVT and SLVT cell, and tap cells, which
have no model, are left out.

The bench holds ``scan_en`` high and the resets inactive, and toggles every
clock pin in phase with a 10 ns period. Bit k of a chain is driven before
rising edge k. Every flop starts unknown, so the first known bit must reach
``scan_out`` after the listed number of edges. ASAP7's SDFH cells have only an
inverted output and the chains are stitched from QN to SI, so each stage
inverts and a chain of L flops returns the pattern inverted when L is odd.
After the first known bit, at least 64 further bits are compared with the
pattern.

At the top level the partitions are black boxes, replaced by an empty
``port_group`` module, so the top's own chains 0 to 9 are shifted there. The
partition's chains are shifted on its own netlist. The check fails when a
chain's first known bit arrives after a different number of edges than
listed, when any compared bit is wrong, or when a listed chain has no
result. The shift runs without delays and without timing checks, so hold
time on the chains is left to the sign-off timing of the shift mode.

7 Clock trunk report
====================

``make trunk-report`` measures the clock targets of the routed top at the
slow (SS) and fast (FF) corners and writes ``trunk_SS.txt`` and
``trunk_FF.txt`` in ``build/bulwark_fe/reports``. ``make trunk-doc`` turns
the two reports into the Clock Trunk Report document. Each corner is timed in
sessions of its own, and every check line names the session that measured
its figure. The figures are listed in the following table.

===============================  ==================  ====================
Figure                           Session             Limit
===============================  ==================  ====================
core_clk at each regional gate   database            200 to 260 ps, SS
Spread of the nine gates         database            25 ps
Enable slack of each gate        database            0 ps or more
core_clk insertion delay         database and flat   600 ps
core_clk skew across the slice   database and flat   100 ps
pg_clkN insertion delay, per     flat                350 ps
partition copy
pg_clkN skew, per partition      flat                80 ps
copy
===============================  ==================  ====================

The database session extracts the top's routed database, in which the
partition is a macro. The partition's gate and sinks come from the
partition's own report, made by the same script on its database, and are
added to the arrival at each copy's core_clk pin. The flat session links the
routed netlists of both levels and reads the top's parasitics and the
partition's parasitics under each copy's instance name. It finds every
register and SRAM clock pin that core_clk reaches, and the register clock
pins inside each copy that its pg_clkN pin reaches. Times are counted from the
clock pin of the top, as the mean of the early and late rising edges with
derates. The window of the gate arrivals is judged at the slow corner only.
Every delay is shorter at the fast corner, so there the arrivals are listed
and the enable slack is judged.

A copy that is missing from the netlist, a pg_clk that reaches no register in
its copy, a driven net without parasitics, and a flat report of another
corner or without a copy's figures all fail the report. A figure that could
not be measured is printed as ``-`` on a ``FAIL`` line.

``make check-trunk_report-cases`` runs the top's report at the slow corner
with one input replaced, and each case must fail with the text in its
``expect`` file. The cases are listed in the following table.

================================  ==============================================
Case                              Bad input
================================  ==============================================
trunk_report_bad_late_partition   partition report whose sinks come 380 ps after
                                  its pin
trunk_report_bad_late_pg_clk      flat report in which pg_clk2 reaches its copy
                                  after 395 ps
trunk_report_bad_missing_copy     flat session asked for ``u_port_group4``,
                                  which the top does not contain
================================  ==============================================

8 Timing views against their netlists
=====================================

``make check-views`` times each level's Liberty view in a wrapper that holds
one instance of it, and the level's routed netlist with its extracted
parasitics, under the same port constraints, at SS, TT and FF, each corner
in sessions of its own. For every input the worst setup and hold slack of
the paths from it is compared, and for every output that of the paths to it.
A port fails when the two differ by more than 10 ps, or when a port or a
check exists on one side only. The reset inputs, which the views stages cut
from the model, are cut on both sides and listed in the report. The reports
are ``build/LEVEL/reports/views_CORNER.txt``. The check is part of
``make checks``.

9 Abstracts against their GDS
=============================

``make check-abstract`` reads each level's LEF into a scratch floorplan,
places the block once and compares it with the level's final GDS. It checks
the outline, the L shape of the top with a single free notch, every pin's
name, layer and shape, a GDS label on each pin, each bump site of the top
against one supply pin, the cover of every GDS shape by an obstruction or a
pin of its layer, and that neither the LEF nor the GDS holds anything in the
notch that the integration notes keep free. The report is
``build/LEVEL/reports/abstract_check.txt``.

10 Bad inputs
=============

Each check is run on bad inputs kept in ``tests/cases`` (by
``make check-bad-inputs``, and by ``check-view_compare-cases``,
``check-abstract-cases`` and ``check-trunk_report-cases`` for the checks of
the routed layouts), and must fail on each with the text in the case's
``expect`` file. A case that passes, or fails for another reason, fails the
target. The cases are listed in the following table.

================================  =============  ============================================
Case                              Check          Bad input
================================  =============  ============================================
four_state_bad_credit_reset       four-state     crossbar intake whose pending-credit count
                                                 has no reset
latency_bad_slow_write            latency        descriptor SRAM wrapper that holds every
                                                 write back five cycles
slvt_bad_share                    SLVT           netlist with two SLVT cells among four
slvt_bad_unread                   SLVT           netlist with a behavioural statement
gating_bad_share                  gated flops    one of three core_clk flops behind a gate
gating_bad_stray_pin              gated flops    core_clk drives a logic gate
gating_bad_inferred_on_core_clk   gated flops    an inferred gate straight on core_clk,
                                                 which leaves two of eleven flops ungated
scan_bad_broken_chain             scan shift     partition netlist with the scan input of
                                                 stage 400 of chain 3 tied low
view_compare_bad_wrong_corner     views          the fast view timed against the slow
                                                 netlist
abstract_bad_*                    abstracts      eight edited LEFs: a pin moved, renamed
                                                 or on another layer, a wrong size, an
                                                 unknown layer, a bump without a pin, the
                                                 notch filled, and obstructions cut back
                                                 into the notch
trunk_report_bad_*                trunk report   a late partition, a late pg_clk, and a
                                                 partition copy that does not exist
================================  =============  ============================================

An RTL case replaces the file of the same name in the RTL file list, and a
case file that replaces no file stops the run. The broken scan netlist is
made from the partition's placed netlist at run time by the rule in the
case's ``break.txt``, so the case holds no netlist.
