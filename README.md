# Bulwark-FE

Bulwark-FE is the multicast replication slice of a Clos cell-switch fabric
element. It takes 128-byte cells from the central crossbar at 256 Gb/s, looks
up each cell's 64-bit destination bitmap by its group, splits the bitmap over
eight 100 Gb/s fabric links by reachability, stores the cell once in a shared
256-cell buffer and sends one copy, with its own sub-bitmap and CRC-32, to
every link that has destinations to serve. It is hardened in ASAP7 at a
1.0 GHz core clock as a top level `bulwark_fe` with 24 SRAMs and one partition
`port_group` placed four times, in an L-shaped outline around the PLL notch.

![Top-level floorplan after global placement](doc/images/bulwark_fe.png)

![Partition after global placement](doc/images/port_group.png)

Both levels are signed off: the whole sign-off run of the partition (run I)
and of the top (run J) each end in SIGNOFF PASS, in both modes at every
corner. The release bars are not met, because the design's own testbench
alone catches fewer mutants than they ask (see the weaknesses below). The
RTL is frozen (see below).

## RTL freeze

The RTL is frozen from this commit on, and any later change to it needs its
reason from a report, a review or a failing test, named in its commit. The
outline is fixed with it: the top's bounding box is 550.800 x 440.640 um
(1.25:1, 0.2427 mm2) with the northeast quarter (x > 275.2 um, y > 220.3 um)
left free for the PLL, and the partition is 91.8 x 91.8 um at
`FIFO_DEPTH` 11.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it (runs/README.rst lists the runs).
Run I is the layout of both levels that `make` built from an empty build
folder at commit 73d90cc; its partition is the one signed off. Run J is the
top that a second `make` rebuilt in that folder at commit dd28993, against
the partition's slow view, which run I's top had not read (runs/ gives the
cause). Since commit 4431c1f one `make` from an empty build folder gives run
J's top netlist and both levels' final DEF byte for byte (a make at commit
bacc405 was compared). The RTL, constraints and layout scripts are unchanged since
73d90cc. The partition's whole sign-off read the testbench and sign-off
configuration of commit c14b0d6, and the top's that of commit dd28993.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Intake throughput (`FIGURE intake_gbps`) | >= 256 Gb/s | 256.00 | top sign-off of run J, testbench workload |
| Lowest link throughput (`FIGURE link_gbps`) | >= 100 Gb/s | 100.00 | top sign-off of run J, testbench workload |
| Intake to first descriptor | <= 9 cycles | 5 cycles | own latency check, RTL |
| Top cells (synthesis) | <= 54,000 (1.5 x 36,000) | 35,980 | top sign-off of run J |
| Partition cells (synthesis) | <= 63,000 (1.5 x 42,000) | 22,046 | partition sign-off of run I |
| SLVT share of cells | <= 28% | 1.0% of the slice | own SLVT check, run J placed netlists |
| core_clk flops behind a regional gate | >= 90% | 98.8% | own gating check, run J placed netlists |
| Trunk: gate arrival after the pin | 200-260 ps | 232.4-241.4 ps | run J, trunk report at SS |
| Trunk: spread of the nine gates | <= 25 ps | 8.9 ps | run J, trunk report at SS |
| core_clk insertion delay, any sink | <= 600 ps | 460.1 ps | run J, trunk report at SS |
| core_clk skew across the slice | <= 100 ps | 47.0 ps | run J, trunk report at SS |
| pg_clk insertion delay / skew per partition | <= 350 / 80 ps | 136.9 mean / 19.9 ps worst clock skew | partition sign-off of run I |
| Partition setup / hold, both modes, SS TT FF | >= 0 ps | +128.0 / +17.2 ps | partition sign-off of run I |
| Top setup / hold, both modes, SS TT FF | >= 0 ps | +93.0 / +8.8 ps | top sign-off of run J |
| Flat timing, core_clk setup / hold | >= 0 ps | +87.0 / +6.0 ps (SS) | own flat timing, run J |
| Static IR drop, partition | <= 0.5% | 0.169% | partition sign-off of run I |
| Static IR drop, top | <= 2.5% | 1.99% (VSS), 1.79% (VDD) | top sign-off of run J |
| Mutants caught, partition / top | >= 26 of 30, 14 of 20 control | 28 / 26 of 30, 20 / 20 of 20 control | partition sign-off of run I, top sign-off of run J |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | partition sign-off of run I |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (29 checks passed) | top sign-off of run J |

## What is closed and what is open

Closed: the specification, the interface and the review table (doc/), the
full RTL of both levels (frozen), the self-checking testbench with its
reference model (eleven runs, all passing, 100% of lines and branches) and
the gate monitor, both levels through synthesis, floorplan, power grid,
scan, placement, clock trees, routing and GDS, the partition's views, the
top's L-shaped abstract, the project's own checks (latency, SLVT and gating
shares, scan shift, four-state reset, trunk report, flat timing, floorplan),
each seen to fail on a bad input, and the whole sign-off of both levels.

Open: the release bars of the mutant check, which the design's own testbench
does not reach (below). signoff/pending is empty, because no check of a
whole run fails.

Weaknesses that the sign-off command does not judge today:

- The mutant bars are met with the gate monitor, an extra testbench that
  binds to the kit's clock-gate cell and does not count at a release. The
  design's own testbench alone catches 22 of 30 mutants at the partition and
  23 of 30 at the top, under the release bar of 26. The mutants that only
  the monitor catches hold a regional clock gate open, or (partition mutant
  7) leave a link's FIFO fill one beat high at rest, which no port shows.
- The DRC deck ran on 504 of the top's 2,520 windows, as the sign-off command
  samples a die of this size. Three more draws of 504 windows each (seeds 2
  to 4, drc alone on run J) passed too; their overlap was not counted, so
  part of the die has had no DRC run.
- The static drop is checked by the sign-off command alone. The project has
  no drop analysis of its own, because it writes no copy of a sign-off
  check.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutants at both levels, the partition through global placement, equivalence of its placed netlist, early sign-off of both levels, and the floorplan check with its bad inputs |
| `make` | hand-off views of both levels: GDS, DEF, netlist, SPEF, the partition's LEF, Liberty and SDC, the top's abstract, the trunk report, flat timing and pictures |
| `make bench` | the testbench through the sign-off command at both levels |
| `make checks` | the project's own checks on the current layouts |
| `make signoff` | every level through the flow, the own checks and the whole sign-off |

Build products go to `build/`, which should be a link to a folder outside the
checkout. Stages are redone when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout for pictures and the GDS, Verilator,
Python 3 and GNU make. tools/ holds everything that names those four tools.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels and the common wrappers |
| models/ | behavioural models of the three SRAM macros and of two kit cells for local simulation |
| tb/ | the top-level testbench and the reference model |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, power grid, placement, scan, clock tree and routing stages |
| tools/ | tool commands, synthesis script and equivalence job |
| signoff/ | sign-off configuration of each level, locked limits and open items |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |
