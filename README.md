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

The design is **not signed off**. The RTL is frozen (see below), and the
figures here come from the commit that declares the freeze.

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

| Target | Limit | Measured | Run |
|---|---|---|---|
| Intake throughput (`FIGURE intake_gbps`) | >= 256 Gb/s | 256.00 | testbench workload, RTL |
| Lowest link throughput (`FIGURE link_gbps`) | >= 100 Gb/s | 100.00 | testbench workload, RTL |
| Intake to first descriptor | <= 9 cycles | 5 cycles | own latency check, RTL |
| Top cells (synthesis) | <= 54,000 (1.5 x 36,000) | 35,980 | top routing run H |
| Partition cells (synthesis) | <= 63,000 (1.5 x 42,000) | 22,046 | partition sign-off at depth 11 |
| SLVT share of cells | <= 28% | 0.8% of the slice | own SLVT check, placed netlists |
| core_clk flops behind a regional gate | >= 90% | 98.8% | own gating check, placed netlists |
| Trunk: gate arrival after the pin | 200-260 ps | 232.4-241.4 ps | top routing run H, trunk report at SS |
| Trunk: spread of the nine gates | <= 25 ps | 8.9 ps | top routing run H, trunk report at SS |
| core_clk insertion delay, any sink | <= 600 ps | 460.1 ps | top routing run H, trunk report at SS |
| core_clk skew across the slice | <= 100 ps | 47.0 ps | top routing run H, trunk report at SS |
| pg_clk insertion delay / skew per partition | <= 350 / 80 ps | 136.9 mean / 19.9 ps worst clock skew | partition sign-off at depth 11 |
| Partition setup / hold, both modes, SS TT FF | >= 0 ps | +128.0 / +17.2 ps | partition sign-off at depth 11 |
| Top setup / hold, sign-off timing | >= 0 ps | +93.0 / +8.8 ps | top routing run H (sign-off timing sessions) |
| Flat timing, core_clk setup / hold | >= 0 ps | +87.0 / +6.0 ps (SS) | own flat timing, run H with the depth-11 partition |
| Static IR drop, partition | <= 0.5% | 0.169% | partition sign-off at depth 11 |
| Static IR drop, top | <= 2.5% | not reported yet | top sign-off of run H still running |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN (mutants 73.3%, 85% needed) | partition sign-off at depth 11 |
| Sign-off, top | SIGNOFF PASS | no verdict yet; crossings and mutants failed | top sign-off of run H, incomplete |

## What is closed and what is open

Closed: the specification, the interface and the review table (doc/), the
full RTL of both levels (frozen), the self-checking testbench with its
reference model (all eleven runs pass, 100% of lines and branches), both
levels through synthesis, floorplan, power grid, scan, placement, clock
trees, routing and GDS, the partition's views, the top's L-shaped abstract,
and the project's own checks (latency, SLVT and gating shares, scan shift,
four-state reset, trunk report, flat timing, floorplan), each seen to fail
on a bad input in tests/cases.

Open, each in signoff/pending with its figure: the mutant bar at both levels
(22 of 30 caught, 26 needed; most survivors only hold a clock gate open).
Open and not yet listed there because the run had not ended: the top's whole
sign-off (the crossing entry for the partitions' raw reset pins was added
after that run started, and IR drop with bump sources, routing and timing
checks had not reported). DRC of the top covered 504 of 2,520 windows, as the
sign-off command samples a die of this size.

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
