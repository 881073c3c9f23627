..
   ===========================================================================
   register_port_reset.rst
   Register port mend, floorplan check and runs S and T
   ===========================================================================

===========================================
Register Port Reset and Floorplan Check
===========================================

1 Runs
======

After release 1.2 the register port was found to carry out an acknowledged
access a second time when a core reset ended within about 30 ns of
``mgmt_ack`` rising, the partition's utilization item had been widened, and
the top's floorplan check ran in no target. The RTL mend, the floorplan
check and a new bench were signed off together by two runs, each one
``make signoff`` with ``--record`` from a fresh clone into an empty build
folder.

====  ========  ====================================================  ==========================================
Run   Commit    Result                                                Fix
====  ========  ====================================================  ==========================================
S     632f99a   Every own check passed and the partition passed its   A bench of the top's own probes the
              whole sign-off. The top's whole run ended OPEN on its   buffer cells (commit 1bcb74b).
              mutant item: 25 of 30 caught, under 26.
T     1bcb74b   SIGNOFF PASS at both levels.                          \-
====  ========  ====================================================  ==========================================

Runs S and T hold the same layouts, since 1bcb74b changes only the top's
sign-off configuration and adds a bench. Their cell counts by class, trunk,
flat timing, view and idle power reports are equal, and so are the sign-off
figures of both levels but for the mutant score. Run S took 1 hour 27
minutes and run T 1 hour 33 minutes, with CI running beside it for 12
minutes. The routing item, the last of the top's whole run, ended after 68
and 75 minutes.

2 Register port
===============

The testbench's ``reset_core`` run ends with a four-cycle core reset 4 ns
after the master has seen the acknowledge of a group write. On the RTL of
release 1.2 it fails as follows (sign-off bench item, a clone of commit
c134f34 with that testbench).

.. code-block:: text

   FAIL  bench        18 of 19 items passed, 141 s
           fail run/test=reset_core: BENCH FAIL group 999 reads 2f20304e00000000, written 2f20304ec5255cdd

The management side held ``request_q`` high in ``PORT_ACK`` until it sampled
``mgmt_req`` low, two to three mgmt_clk cycles after the acknowledge. A core
reset in that window returned the core side to ``CORE_IDLE`` with the
synchronized request still high, so it captured the held write again and
wrote the half-1 word a second time, with the holding register cleared by
the reset. ``request_q`` now falls in the edge that raises ``ack_q``, and
``PORT_RELEASE`` drops the acknowledge once the done level is low (commit
13d32d8). The bench then passes at both levels. Because ``mgmt_ack`` falls
sooner, the workload run takes 17,422 core cycles instead of 18,412, and
the figures that follow the workload (power at the workload) moved with it.
One branch of the register port is no longer reached by any run: in
``PORT_RELEASE`` the done level is always low already, so the top's branch
coverage is 99.7% (288 of 289), against the bar of 90%.

The shorter handshake also brought the idle_wake run's first cell 80 ns
earlier, so the idle power check's bad input, a window over that cell, no
longer held it, and CI's bad-input step failed on commit 1bcb74b. The window
now starts at 1,000 ns (commit fe36fee).

3 Floorplan check
=================

The floorplan check holds placement to the target of 58% +/- 5 again. The
partition's outline is fixed at RTL freeze at the size that release 1.1's
netlist needed at 58%, and release 1.2's inferred gates took the registers'
load-enable multiplexers out, so the partition is placed at 48.0%. The check
passes that miss only while signoff/pending lists it with the measured
figure. Its setting item now reads the core side that the floorplan stage
applies (89.64 um). ``make checks`` runs the check at both levels. The top's
check had last run on placement run F. In run S it passed every item on the
current layout, among them the channels (11.88 um against 12 um), the
core_clk pin at the notch's inner corner, the pin sides, the notch
blockages on M1 to M9, the macro and partition orientations and the routing
layers (M7).

.. code-block:: text

   OPEN  utilization              48.0% of 8035 um2, wanted 58% +/- 5; listed as own_floorplan:port_group:utilization
   PASS  partition channels       gaps 0 over 1 11.88, 1 to 2 11.88, 2 to 3 11.88 um, limit 12.0

4 Mutants
=========

The mutant draw is the same as release 1.2's, but with the register port's
shorter handshake the testbench's traffic moved, and mutant 10 survived in
run S: copy entry 217 compares its pointer with 219, so cell 219's fetches
decrement entry 217 and its own do not. Run R's traffic had caught it.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 687 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The buffer probe bench (``buffer_probe_tb``, an extra bench of the top)
holds cells on links 0 and 2, whose partners return no credits, and after
each new held cell sends one probe through link 1. The allocator takes the
first free cell of a column, so the probes walk the cells in allocation
order, and the free count in STATUS must fall by exactly one a step. On the
RTL it passes with 188 probes in 34 us of simulated time. With copy entry
217 compared against 219 in a copy of the RTL, it fails at probe 75 (152
free cells, 153 expected). A check run of the top's mutant item on commit
1bcb74b passed with 26 of 30 caught (survivors 4, 18, 24 and 31, as in run
R), and the design's own testbench alone catches 22 of 30, which binds at a
release.

5 Results
=========

The following table gives run T's figures against run R, release 1.2's
run. Slack is in ps, the worst over both modes at SS, TT and FF.

============================================  =====================  =====================
Figure                                        Run R (release 1.2)    Run T
============================================  =====================  =====================
Partition setup / hold                        +130.3 / +7.9          +130.3 / +7.9
Top setup / hold                              +38.5 / +8.7           +16.7 / +7.4
Inferred gates' enable setup / hold, top      +383.5 / +70.5         +330.4 / +67.0
Power at the workload, partition              5.17 mW                5.38 mW
Power at the workload, top                    140.9 mW               142.3 mW
Power at idle, partition / top                1.332 / 11.094 mW      1.332 / 11.104 mW
Static drop, top (VSS / VDD)                  1.906% / 1.641%        1.842% / 1.586%
Top synthesized cells                         34,267                 34,261
Slice cells after routing                     121,997                121,426
Hold buffers over the slice                   6,624                  6,507
Top standard-cell area                        6,978.2 um2            6,938.2 um2
Trunk gates after the pin (SS)                229.0-239.4 ps         229.2-238.7 ps
Trunk spread SS / FF                          10.4 / 6.0 ps          9.5 / 9.5 ps
core_clk insertion SS / FF                    547.7 / 332.3 ps       516.9 / 316.4 ps
Slice skew SS / FF                            60.0 / 42.7 ps         49.0 / 38.5 ps
pg_clk insertion, largest copy (SS)           147.3 ps               149.1 ps
Flat core_clk setup / hold, SS                +51.5 / +27.5          +9.6 / +27.5
Flat core_clk setup / hold, FF                +225.1 / +2.9          +209.5 / +8.3
Top view against its netlist                  1.42 ps                1.41 ps
Workload run                                  18,412 cycles          17,422 cycles
============================================  =====================  =====================

The partition's layout is that of run R, since its RTL and flow did not
change. The top's worst setup path runs from xbar_data[187] to the intake's
port register (+16.7 ps at SS), as in run R. The workload run is shorter,
so each partition draws more power over it.

6 Sign-off verdicts
===================

.. code-block:: text

   SIGNOFF PASS port_group: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bulwark_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check found no lock folder beside the clone and was not applied.
``--record`` wrote the figures of both levels to runs/signoff.csv. In the
project's own checkout ``signoff run --only lock`` passed at both levels.

The partition's release run on run T's build fails the mutant item alone,
with release 1.2's survivors (0, 7, 8, 12, 13, 21, 27 and 29, and control
survivor 90):

.. code-block:: text

   SIGNOFF FAIL port_group (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's release run on the same build fails the mutant item alone as
well:

.. code-block:: text

   SIGNOFF FAIL bulwark_fe (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

In it the own testbench alone catches 22 of 30 mutants (survivors 1, 4,
10, 12, 16, 18, 24 and 31). The proof logs of all eight
survivors are empty again, the proofs ending at their 20 s CPU limit with
command 1.6d, which the ``tool:`` row ``bulwark_fe:mutants:all`` records.

The project's equivalence job proves run T's placed top netlist against the
RTL with the inferred gates taken as enables (``make equivalence-bulwark_fe
NETLIST=build/bulwark_fe/3_place.v``, exit 0, no difference found). CI
proves the partition's placed netlist the same way.

7 Not met or not checked
========================

- The partition is placed at 48.0%, under the target of 58% +/- 5
  (section 3).
- Hold buffers, 6,507 over the slice, exceed release 1.2's cap of 4,730.
- Power at idle stays above release 1.1's at both levels.
- The design's own testbench alone catches 22 of 30 mutants at both levels,
  under the release bar of 26, so the release runs fail their mutant item.
- The probe sweep ends at 40 free cells, where the slice still returns
  crossbar credits, so the last cells in allocation order are not probed
  beside a held set.
- The sign-off runs ran in a clean clone, where the lock check does not
  apply.
