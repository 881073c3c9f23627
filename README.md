# Bulwark-FE

Bulwark-FE is the multicast replication slice of a Clos cell-switch fabric
element. It takes 128-byte cells from the central crossbar at 256 Gb/s, looks
up each cell's 64-bit destination bitmap by its group, splits the bitmap over
eight 100 Gb/s fabric links by reachability, stores the cell once in a shared
256-cell buffer and sends one copy, with its own sub-bitmap and CRC-32, to
every link that has destinations to serve. It is hardened in ASAP7 at a
1.0 GHz core clock as a top level `bulwark_fe` with 24 SRAMs and one partition
`port_group` placed four times, in an L-shaped outline around the PLL notch.

<img src="doc/images/bulwark_fe.png" width="480" alt="Routed top level"> <img src="doc/images/port_group.png" width="240" alt="Routed partition">

The routed top (left) shows the standard cells in grey, the SRAMs in black,
the four partitions outlined in blue, the core_clk trunk in red from the pin
at the notch's inner corner and the nine regional clock gates in yellow. The
routed partition (right) shows its M4 and M5 wiring and its clock gate. Both
pictures are drawn by `make pictures` from the final GDS of run M.

## Targets and results

The table gives each target of the specification against run M, one
`make signoff` from a clean clone of commit e436844 into an empty build
folder (runs/release_1_1.rst), and the release runs on a rebuild of run M at
commit 83ceb28 (flow and sources equal to e436844), whose layouts and
recorded figures equal run M's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Intake throughput (`FIGURE intake_gbps`) | >= 256 Gb/s | 256.00 | run M, testbench workload |
| Lowest link throughput (`FIGURE link_gbps`) | >= 100 Gb/s | 100.00 | run M, testbench workload |
| Intake to first descriptor | <= 9 cycles | 5 cycles | run M, own latency check |
| Top cells (synthesized netlist) | <= 54,000 (1.5 x 36,000) | 35,884 | run M |
| Partition cells (synthesized netlist) | <= 63,000 (1.5 x 42,000) | 21,694 | run M |
| Slice cells after routing, taps and fill left out | <= 140,000 (release 1.1) | 148,789 (missed; 169,017 in release 1.0) | run M, own cell count |
| Hold buffers over the slice | <= 4,446 (release 1.1) | 4,730 (missed; 17,786 in release 1.0) | run M, own cell count |
| Top outline | <= 242,705 um2 | 242,704.5 um2 (550.800 x 440.640 um) | run M |
| Partition outline | <= 8,427.5 um2 | 8,427.24 um2 (91.8 x 91.8 um) | run M |
| SLVT share of cells | <= 28% | 1.4% of the slice at placement | run M, own SLVT check |
| core_clk flops behind a regional gate | >= 90% | 98.8% | run M, own gating check |
| Trunk: gate arrival after the pin | 200-260 ps (SS) | 234.4-254.0 ps | run M, trunk report |
| Trunk: spread of the nine gates | <= 25 ps | 19.6 ps SS, 8.6 ps FF | run M, trunk report |
| core_clk insertion delay, any sink | <= 600 ps | 471.1 ps SS, 296.6 ps FF | run M, trunk report |
| core_clk skew across the slice | <= 100 ps | 71.0 ps SS, 56.8 ps FF | run M, trunk report |
| pg_clk insertion per partition copy | <= 350 ps | 157.7-175.4 ps SS, 95.5-103.2 ps FF | run M, trunk report, flat |
| pg_clk skew per partition copy | <= 80 ps | 6.7 ps SS, 6.6 ps FF | run M, trunk report, flat |
| Partition setup / hold, both modes, SS TT FF | >= 0 ps | +81.4 / +9.2 ps | run M |
| Top setup / hold, both modes, SS TT FF | >= 0 ps | +91.6 / +6.7 ps | run M |
| Top slew and capacitance | within Liberty's limits | no pin over; worst slew 0.251 ns at SS (limit 0.32 ns), worst load 10.5 fF (limit 23.04 fF) | run M |
| Flat timing, core_clk setup / hold | >= 0 ps | +100.5 / +22.8 ps SS, +241.3 / +7.4 ps FF | run M, own flat timing |
| Views against their netlists | within 10 ps | 1.2 ps partition, 5.5 ps top, SS TT FF | run M, own view check |
| Power at the workload, partition | below release 1.0 (10.08 mW) | 9.91 mW | run M |
| Power at the workload, top | below release 1.0 (161.2 mW) | 160.7 mW | run M |
| Static IR drop, partition | <= 0.5% | 0.166% (VSS), 0.160% (VDD) | run M |
| Static IR drop, top | <= 2.5% | 1.906% (VSS), 1.768% (VDD) | run M |
| Mutants, all benches, partition / top | >= 26 of 30, 14 of 20 control | 28 / 26 of 30, 20 / 20 control | run M |
| Mutants, own testbench alone (release bar) | >= 26 of 30, 14 of 20 control | 22 / 23 of 30 (missed), 19 / 20 control | run M |
| Lines and branches covered | >= 90% | 100% / 100% at both levels | run M |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (26 checks passed, lock not applicable in the clone) | run M |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, lock not applicable in the clone) | run M |
| Release run, partition | SIGNOFF PASS | SIGNOFF FAIL, mutants alone: the own testbench catches 22 of 30, under 26 (27 other checks passed, lock included) | run M rebuilt, `--release` |
| Release run, top | SIGNOFF PASS | SIGNOFF FAIL, mutants alone: the own testbench catches 23 of 30, under 26 (29 other checks passed, lock included) | run M rebuilt, `--release` |

## Release notes

### Release 1.1

Release 1.1 removes cells that the logic does not need from the layouts of
both levels, inside the frozen outlines, with the RTL and the testbench
unchanged. Its figures come from run M at commit e436844, and the commits
after it change only documents and records. The changes are the following.

- The floorplan stage stores a register inverted where that removes the
  inverter behind its flop, and the sign-off command takes the netlist after
  that step as the synthesized one. Registers for which the command's RTL
  check finds no partner once inverted keep their polarity (tools/README.rst,
  section 4.1).
- The scan chains walk the flops of one clock tree at a time, and hold is
  repaired to an 8 ps margin at the clock-tree and route stages, set from the
  measured difference between the flow's estimates and the sign-off
  extraction (`make hold-margin`), instead of 25 ps.
- Placement weights nets by timing but no longer buffers them with ideal
  clocks; the repair after the clock tree times the real paths. The
  placement stage lists the nets over the kit's limits before its repair.
- The top's ECO stage mends a pin over its slew limit at its net's driver.
- The partition's abstract obstructs V0 to V4, and the abstract check passes
  every item at both levels.
- Every rule that reads a committed file, synthesis included, takes it by
  content, so a fresh checkout beside a build reruns no stage.
- `make checks` counts each level's cells by class at every stage.

Against release 1.0 (run L), run M holds 148,789 cells over the slice
after routing instead of 169,017: 4,730 hold buffers instead of 17,786 and
16,277 repair cells instead of 22,954. The standard-cell area is 4,939.9 um2
per partition (5,120.6) and 7,084.3 um2 at the top (7,419.8). Power at the
workload is 9.91 mW per partition (10.08) and 160.7 mW at the top (161.2).
Setup slack is +81.4 ps at the partition (+128.0) and +91.6 ps at the top
(+56.9), and hold slack +9.2 ps (+17.2) and +6.7 ps (+10.0). The nine gates
lie between 234.4 and 254.0 ps, within 19.6 ps of each other (19.6 ps in
run L). Both levels pass the whole sign-off. Their release runs, on a
rebuild of run M, fail the mutant item alone, as in release 1.0. The cell,
hold-buffer and inverter aims of the release are missed (below).

Open items of release 1.1 are listed under "What is open" below.

### Release 1.0

Release 1.0 is commit cf56346, and it can be rebuilt from that checkout with
`make signoff`. Its figures come from run L, one `make signoff` from a clean
clone of that commit, in which both levels passed the whole sign-off
(runs/clean_run_l.rst): setup +128.0 / +56.9 ps and hold +17.2 / +10.0 ps at
the partition and the top, power at the workload 10.08 mW per partition and
161.2 mW at the top, static drop 0.169% and 1.905%, 169,017 cells over the
slice after routing, of which 17,786 hold buffers and 22,954 repair cells.
Its release runs, on the same build at commit 0762617, failed the mutant
item alone at both levels (22 and 23 of 30 caught by the design's own
testbench, under 26).

## What is closed and what is open

Closed: the specification, the interface and the review table (doc/), the
full RTL of both levels (frozen), the self-checking testbench with its
reference model (eleven runs, all passing, 100% of lines and branches) and
the gate monitor, both levels through synthesis, floorplan, power grid,
scan, placement, clock trees, routing and GDS, the timing views and LEF
abstracts of both levels with the hand-off folders, the project's own checks
(latency, SLVT and gating shares, scan shift, four-state reset, trunk report
with pg_clk per partition copy, flat timing, floorplan, views against
netlists, abstracts against GDS, cell counts by class), each seen to fail on
a bad input, and the whole sign-off of both levels from one clean checkout
(run M: SIGNOFF PASS at the partition and at the top).

What is open:

- **Cell count.** The slice holds 148,789 cells after routing, against the
  140,000 that release 1.1 aims at (169,017 in release 1.0), after three
  trial layouts and run M. What limits it is the design's own cells (38,580
  flops and 83,843 other synthesized cells) and the buffers that the kit's
  limits need on the top's 256-bit buses around the notch (7,150 after
  placement). Hold buffers stand at 4,730 against an aim of 4,446. More than
  half of them (2,557) lie on paths from input ports, whose budgets start at
  the port registers' mean clock arrival (runs/release_1_1.rst, sections 4
  and 5).
- **Inverters after flops.** 1,525 of the 11,403 go (13%), against an aim of
  90%. The sign-off command's RTL check finds no partner for most registers
  once they are stored inverted, and most remaining inverters also feed the
  register's own enable multiplexer (tools/README.rst, section 4.1).
- **Trunk balance.** The nine gates lie within 19.6 ps of each other at SS,
  inside 25 ps but not near run J's 9 ps. The route stage pads a gate only by
  whole delay buffers of about 18 ps.
- **Release bars of the mutant check.** The design's own testbench alone
  catches 22 of 30 mutants at the partition and 23 of 30 at the top, under
  26, as in release 1.0. Every survivor was read and rebuilt
  (runs/mutant_survivors.rst), and each stands as a project row
  (`own_bench:*`) in signoff/pending. The gate monitor, an extra testbench
  that a release does not count, catches the gate-open ones. At the top the
  command's proofs of those survivors end at a 20 s CPU limit that the
  configuration's `patience` does not raise, which the `tool:` row
  `bulwark_fe:mutants:all` records. The row was tried again with sign-off
  command 1.6d, and the limit was still 20 s at a patience of 10.
- **Release runs.** Both release runs fail the mutant item alone: the
  design's own testbench catches 22 of 30 at the partition and 23 of 30 at
  the top, under 26. Every other check passed, 27 at the partition and 29
  at the top, the lock among them. Run M's own build was not kept, so the
  release runs were made on a rebuild of run M in the project's checkout,
  at commit 83ceb28, whose cell counts by class and 18 recorded figures per
  level equal run M's (runs/release_1_1.rst, section 1).
- **DRC is sampled.** The deck runs on a sample of the partition's and the
  top's windows per run, as in release 1.0.
- **The static drop** is checked by the sign-off command alone. The project
  has no drop analysis of its own, because it writes no copy of a sign-off
  check.
- **SRAM figures** rest on the kit's typical-only SRAM views, so every slack
  into or out of an SRAM at SS and FF is an estimate.
- **Lock in the clean clone.** The sign-off runs of run M found no lock
  folder beside their clone and did not apply the lock check. In the
  project's own checkout it passed at both levels, in the partition's whole
  run and in both release runs on run M's rebuild.

## RTL freeze

The RTL is frozen, and any later change to it needs its reason from a
report, a review or a failing test, named in its commit. No RTL file has
changed since the freeze. The outline is fixed with it: the top's bounding
box is 550.800 x 440.640 um (1.25:1, 0.2427 mm2) with the northeast quarter
left free for the PLL (no cell, wire or strap at x > 275.3 um and
y > 220.5 um), and the partition is 91.8 x 91.8 um at `FIFO_DEPTH` 11.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutants at both levels, the partition through global placement, equivalence of its placed netlist, early sign-off of both levels, and the floorplan check with its bad inputs |
| `make` | both levels to GDS with their views: netlist, DEF, SPEF, LEF, Liberty per corner and SDC, the trunk report, flat timing and pictures |
| `make handoff` | the hand-off folder of each level in build/handoff, with a manifest |
| `make checks` | the project's own checks on the current layouts, the view check and the cell count by class among them |
| `make check-abstract` | each LEF read back and compared with its GDS |
| `make signoff` | every level through the flow, the own checks and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make release` | the release runs of both levels on the same build |
| `make bench`, `make early` | the testbench, and constraints before routing, through the sign-off command into build/bench and build/early |
| `make trunk-doc` | doc/trunk_report.rst from the trunk reports (`TRUNK_RUN` names the run) |
| `make hold-margin` | after `make signoff`, each level's hold estimates against the sign-off extraction at FF |

Build products go to `build/`, which should be a link to a folder outside the
checkout. Stages are redone when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout with its Python module for pictures, the
GDS and the abstract check, Verilator, Python 3 and GNU make. tools/ holds
everything that names those four tools.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels and the common wrappers |
| models/ | behavioural models of the three SRAM macros and of two kit cells for local simulation |
| tb/ | the top-level testbench, the reference model and the gate monitor |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing, ECO, views and hand-off stages |
| tools/ | tool commands, synthesis script and equivalence job |
| signoff/ | sign-off configuration of each level, locked limits and open items |
| scripts/ | the project's own checks, pictures and the trunk document |
| tests/ | bad inputs of the own checks and their testbenches |
| doc/ | specification, interface, design review, integration notes, clock trunk report |
| runs/ | table of runs and records of the runs that decided something |
