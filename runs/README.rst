..
   ===========================================================================
   README.rst
   Table of layout runs of both levels
   ===========================================================================

==========
Run Table
==========

Every layout run that decided something is listed in the following table,
with the record that gives its paths, cause and fix: partition routing
runs are in port_group Clock Tree and Routing Runs and port_group Sign-off at
Depth 11, top placement runs in bulwark_fe Placement Runs, and top routing
runs in bulwark_fe Clock Tree and Routing Runs (where run F of the routing
is listed here as F2). Slack is the worst at
the slow corner (setup) and the fast corner (hold) in ps; placement runs use
ideal clocks and estimated wires, and routed runs the sign-off command's
extracted figures. Overflow is that of the global route and DRC the router's
violations. Area is the standard-cell area in um2, or the synthesized cell
count where marked.

==========  ===  ==========  ========  ========  ======  ========  ===  ================  ======================
Level       Run  Stage       WNS       TNS       Hold    Overflow  DRC  Area              Record
==========  ===  ==========  ========  ========  ======  ========  ===  ================  ======================
port_group  P1   placement   +124.4    0         \-      0         \-   4,350 (synth)     (first placement)
port_group  A    route       \-        \-        \-      0         57   \-                partition routing runs
port_group  B    sign-off    +153.6    0         +7.3    0         0    \-                partition routing runs
port_group  C    sign-off    +104.4    0         +15.2   0         0    5,514             partition routing runs
port_group  D    sign-off    +118.6    0         +17.0   0         0    5,521             partition routing runs
bulwark_fe  A    placement   -66.2     -295.9    \-      0         \-   35,603 cells      top placement runs 
bulwark_fe  B    placement   -64.4     -155.7    \-      0         \-   36,060 cells      top placement runs 
bulwark_fe  C    placement   -106.6    -106.6    \-      0         \-   35,729 cells      top placement runs 
bulwark_fe  D    placement   -34.5     -73.3     \-      0         \-   35,729 cells      top placement runs 
bulwark_fe  E    placement   +43.6     0         \-      0         \-   35,989 cells      top placement runs 
bulwark_fe  F    placement   +53.7     0         \-      0         \-   35,989 cells      top placement runs 
port_group  S11  sign-off    +128.0    0         +17.2   0         0    5,121             partition sign-off
bulwark_fe  E    route       +77.1     0         +25.0   0         3    \-                top routing runs
bulwark_fe  F2   route       +33.9     0         +24.9   0         0    \-                top routing runs
bulwark_fe  G    route       +77.5     0         +12.0   0         0    \-                top routing runs
bulwark_fe  H    route       +93.0     0         +8.8    0         0    7,265             top routing runs
port_group  I    sign-off    +128.0    0         +17.2   0         0    5,121             partition sign-off
bulwark_fe  I    sign-off    +94.0     0         +8.7    0         0    7,394             top routing runs
bulwark_fe  J    sign-off    +93.0     0         +8.8    0         0    7,265             top routing runs
port_group  K    sign-off    +128.0    0         +17.2   0         0    5,121             clean run K
bulwark_fe  K    sign-off    +56.9     0         +10.0   0         0    7,420             clean run K
bulwark_fe  K1   partial     +56.9     0         +10.0   0         \-   7,420             clean run K, section 5
port_group  L    sign-off    +128.0    0         +17.2   0         0    5,121             clean run L
bulwark_fe  L    sign-off    +56.9     0         +10.0   0         0    7,420             clean run L
port_group  M1   partial     +81.4     0         +9.2    0         0    \-                release 1.1 record
bulwark_fe  M1   partial     +69.0     0         +7.4    0         0    \-                release 1.1 record
bulwark_fe  M3   partial     +90.1     0         +5.4    0         0    \-                release 1.1 record
port_group  M    sign-off    +81.4     0         +9.2    0         0    4,940             release 1.1 record
bulwark_fe  M    sign-off    +91.6     0         +6.7    0         0    7,084             release 1.1 record
port_group  MR   release     +81.4     0         +9.2    0         0    4,940             release 1.1 record
bulwark_fe  MR   release     +91.6     0         +6.7    0         0    7,084             release 1.1 record
port_group  P    sign-off    \-        \-        \-      0         0    \-                release 1.2 record
port_group  Q    sign-off    +130.3    0         +7.9    0         0    4,052             release 1.2 record
bulwark_fe  Q    release     \-        \-        \-      0         \-   \-                release 1.2 record
port_group  R    sign-off    +130.3    0         +7.9    0         0    4,052             release 1.2 record
bulwark_fe  R    sign-off    +38.5     0         +8.7    0         0    6,978             release 1.2 record
port_group  R    release     +130.3    0         +7.9    0         0    4,052             release 1.2 record
port_group  S    sign-off    +130.3    0         +7.9    0         0    4,052             register port record
bulwark_fe  S    sign-off    +16.7     0         +7.4    0         0    6,938             register port record
port_group  T    sign-off    +130.3    0         +7.9    0         0    4,052             register port record
bulwark_fe  T    sign-off    +16.7     0         +7.4    0         0    6,938             register port record
port_group  T    release     +130.3    0         +7.9    0         0    4,052             register port record
bulwark_fe  T    release     +16.7     0         +7.4    0         0    6,938             register port record
==========  ===  ==========  ========  ========  ======  ========  ===  ================  ======================

Runs P1 and A to D of the partition used FIFO_DEPTH 12. The depth was then set
to 11 by the workload runs recorded in Crossing FIFO Depth Runs, and run S11
is the partition's whole sign-off at that depth. The top's routing runs E to H
read the depth-11 partition. Run I is both levels rebuilt by make from an
empty build folder with the committed flow, and signed off with the new tests
and the top's bump sites on the mesh. Run J is the top rebuilt by a second
make on run I's build folder, which synthesized it against the partition's
slow view as run H had; its whole sign-off passed, and one make from an empty
build folder now gives its netlist. Run K is both levels built and signed off
by one make signoff from a clean clone of commit 3bbff15. Its partition
passed; its top failed only the slew of two hold buffers, which an ECO stage
mends, and run K1 is the partial sign-off of the top after that stage. The
record Clean Sign-off Run K of Both Levels gives both. Run L is both levels built and
signed off by one make signoff from a clean clone of commit cf56346, with
the ECO stage in the flow; both levels passed, and the release runs of both
levels ran on its build. The record Clean Sign-off Run L of Both Levels
gives it. Trial layouts M1 to M3 were built from the working tree of
release 1.1 into build folders of their own and timed by partial sign-off
runs (slack and electrical, with rtl and equiv where the polarity step
changed); the top of M3 failed the electrical check on its port buffers.
Run M is both levels built and signed off by one make signoff from a clean
clone of commit e436844; the record Release 1.1 Area and Power Recovery
gives the trials and the run. Run MR is run M rebuilt by make in the
project's checkout at commit 83ceb28 (flow and sources equal to e436844),
with the same cell counts and recorded figures, on which the release runs
of both levels ran; both failed the mutant item alone.
Trial builds N1 to N3 and N of release 1.2 were built from the working tree
into a build folder of their own; N passed the own checks and some sign-off
items. Run P is one make signoff from a clean clone of commit 54464c4, whose
partition failed the rtl item alone, so the top was not run. Run Q1, from
commit 0b1f02e, stopped in make checks on the top's view check. Run Q, from
commit 8c57a3a, passed at the partition; its top's whole run was killed by
the kernel for memory beside the release runs, and its top's release run
failed the rtl item. Run R is both levels built and signed off by one make signoff
from a clean clone of commit 89618d2; the record Release 1.2 Register Clock
Gates gives the trials and the runs. Runs S (commit 632f99a) and T (commit
1bcb74b) are one make signoff each from a clean clone, with the same
layouts; the top of run S ended OPEN on its mutant item, and run T passed at
both levels. The release runs of both levels on run T's build failed the
mutant item alone. The record Register Port Reset and Floorplan Check gives
them.
