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
pictures are drawn by `make pictures` from the final GDS of run L.

## Release 1.0

Release 1.0 holds the frozen RTL, the testbench and its reference model,
both levels through synthesis, floorplan, power grid, scan, placement, the
planned clock trunk, routing and GDS, the hand-off views of both levels
(`make handoff`), the project's own checks, the specification, interface,
integration notes and clock trunk report in doc/, and the sign-off
configuration of both levels.

Its figures come from run L, one `make signoff` from a clean clone of
commit cf56346 into an empty build folder, in which both levels passed the
whole sign-off (runs/clean_run_l.rst). The release runs of both levels ran on
the same build at commit 0762617, which changed only the open-item rows of
signoff/pending and a record. The commits after cf56346 change only
documents, records and those rows. The open items of the release are listed
below under "What is open".

## Targets and results

The table gives each target of the specification against run L.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Intake throughput (`FIGURE intake_gbps`) | >= 256 Gb/s | 256.00 | run L, testbench workload |
| Lowest link throughput (`FIGURE link_gbps`) | >= 100 Gb/s | 100.00 | run L, testbench workload |
| Intake to first descriptor | <= 9 cycles | 5 cycles | run L, own latency check |
| Top cells (synthesis) | <= 54,000 (1.5 x 36,000) | 35,980 | run L |
| Partition cells (synthesis) | <= 63,000 (1.5 x 42,000) | 22,046 | run L |
| Top outline | <= 242,705 um2 | 242,704.5 um2 (550.800 x 440.640 um) | run L |
| Partition outline | <= 8,427.5 um2 | 8,427.24 um2 (91.8 x 91.8 um) | run L |
| SLVT share of cells | <= 28% | 1.0% of the slice | run L, own SLVT check |
| core_clk flops behind a regional gate | >= 90% | 98.8% | run L, own gating check |
| Trunk: gate arrival after the pin | 200-260 ps (SS) | 234.3-253.9 ps | run L, trunk report |
| Trunk: spread of the nine gates | <= 25 ps | 19.6 ps SS, 8.2 ps FF | run L, trunk report |
| core_clk insertion delay, any sink | <= 600 ps | 472.6 ps SS, 299.5 ps FF | run L, trunk report |
| core_clk skew across the slice | <= 100 ps | 61.7 ps SS, 48.9 ps FF | run L, trunk report |
| pg_clk insertion per partition copy | <= 350 ps | 146.2-173.8 ps SS, 86.1-98.3 ps FF | run L, trunk report, flat |
| pg_clk skew per partition copy | <= 80 ps | 5.1 ps SS, 4.4 ps FF | run L, trunk report, flat |
| Partition setup / hold, both modes, SS TT FF | >= 0 ps | +128.0 / +17.2 ps | run L |
| Top setup / hold, both modes, SS TT FF | >= 0 ps | +56.9 / +10.0 ps | run L |
| Top slew and capacitance | within Liberty's limits | no pin over; worst slew 0.299 ns at SS (limit 0.32 ns) after the ECO stage swapped two hold buffers (0.370 ns in run K) | run L |
| Flat timing, core_clk setup / hold | >= 0 ps | +62.4 / +37.5 ps SS, +231.5 / +12.4 ps FF | run L, own flat timing |
| Views against their netlists | within 10 ps | 1.4 ps at worst, both levels, SS TT FF | run L, own view check |
| Static IR drop, partition | <= 0.5% | 0.169% (VSS), 0.144% (VDD) | run L |
| Static IR drop, top | <= 2.5% | 1.905% (VSS), 1.897% (VDD) | run L |
| Mutants, all benches, partition / top | >= 26 of 30, 14 of 20 control | 28 / 26 of 30, 20 / 20 control | run L |
| Mutants, own testbench alone (release bar) | >= 26 of 30, 14 of 20 control | 22 / 23 of 30 (missed), 19 / 20 control | run L |
| Lines and branches covered | >= 90% | 100% / 100% at both levels | run L |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (27 checks passed) | run L |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (29 checks passed) | run L |
| Release run, partition | SIGNOFF PASS | SIGNOFF FAIL, mutants alone: the own testbench catches 22 of 30, under 26 (below) | run L, `--release` at 0762617 |
| Release run, top | SIGNOFF PASS | SIGNOFF FAIL, mutants alone: the own testbench catches 23 of 30, under 26 (below) | run L, `--release` at 0762617 |

## What is closed and what is open

Closed: the specification, the interface and the review table (doc/), the
full RTL of both levels (frozen), the self-checking testbench with its
reference model (eleven runs, all passing, 100% of lines and branches) and
the gate monitor, both levels through synthesis, floorplan, power grid,
scan, placement, clock trees, routing and GDS, the timing views and LEF
abstracts of both levels with the hand-off folders, the project's own checks
(latency, SLVT and gating shares, scan shift, four-state reset, trunk report
with pg_clk per partition copy, flat timing, floorplan, views against
netlists, abstracts against GDS), each seen to fail on a bad input, and the
whole sign-off of both levels from one clean checkout (run L: SIGNOFF PASS at
the partition and at the top).

What is open:

- **Release bars of the mutant check.** The design's own testbench alone
  catches 22 of 30 mutants at the partition and 23 of 30 at the top, under
  26. Every survivor was read and rebuilt (runs/mutant_survivors.rst): nine
  only hold a regional clock gate open (eight of the 30-mutant draws, one of
  the control draw), five change no port that the runs showed (partition 8;
  top 4, 18, 24 and 31), and two only move a copy's start by a cycle or two
  where the specification sets no latency (partition 0 and 7). The gate
  monitor (an extra testbench, which a release does not count) catches the
  gate-open ones. The command's proof does not replace them: at the partition
  it finds an output change once every input is free, and at the top it ends
  at its time limit. Each survivor stands as a project row (`own_bench:*`) in
  signoff/pending with its figure. Earlier `tool:` rows, which said that the
  proof left the gate-open ones undecided, were withdrawn at commit 0762617,
  because the partition's proof logs show a verdict and the top's only the
  time limit that the command documents. The release runs therefore fail the
  mutant item, with no open row that the command matches.
- **Release runs.** Both levels' release runs on run L's build fail the
  mutant item alone (above) and pass every other check at the release bars
  (27 and 29 checks passed), so release 1.0 is not signed off by the
  command's release run. Their verdict lines and items are in
  runs/clean_run_l.rst.
- **DRC is sampled.** The deck runs on 36 of the partition's 100 windows and
  504 of the top's 2,520 per run. Four draws of the earlier run J layout
  passed; their overlap was not counted.
- **The partition's abstract** has no obstruction on V0 to V4, which the
  abstract check reports as its one miss. No router can use those layers
  without the M1 to M5 metal that is obstructed.
- **Cell count.** The slice holds 145,768 cells at placement (169,017 after
  the clock trees and repair) against about 100,000 in the requirements. The
  main cause is that synthesis keeps every register's polarity, while the
  kit's flops have only an inverted output: 6,067 of the top's inverters and
  1,334 of each partition's take a flop's output directly, 11,403 over the
  slice. The top also has 1,700 more flops than planned (Bulwark-FE
  Specification, section 9.3). The synthesis settings are unchanged for
  this release.
- **The static drop** is checked by the sign-off command alone. The project
  has no drop analysis of its own, because it writes no copy of a sign-off
  check.
- **SRAM figures** rest on the kit's typical-only SRAM views, so every slack
  into or out of an SRAM at SS and FF is an estimate.
- **Flat hold inside the slice** at FF is +12.4 ps, against the top's +10.0
  ps by the views, so the views do not hide a hold miss inside the
  partitions on this layout.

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
| `make checks` | the project's own checks on the current layouts, the view check among them |
| `make check-abstract` | each LEF read back and compared with its GDS |
| `make signoff` | every level through the flow, the own checks and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make release` | the release runs of both levels on the same build |
| `make bench`, `make early` | the testbench, and constraints before routing, through the sign-off command into build/bench and build/early |
| `make trunk-doc` | doc/trunk_report.rst from the trunk reports (`TRUNK_RUN` names the run) |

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
