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

The design is **not signed off**. The RTL is not frozen yet.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it (see runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Intake throughput (`FIGURE intake_gbps`) | >= 256 Gb/s | 256.00 | testbench workload, RTL |
| Lowest link throughput (`FIGURE link_gbps`) | >= 100 Gb/s | 100.00 | testbench workload, RTL |
| Intake to first descriptor | <= 9 cycles | 5 cycles | own latency check, RTL |
| Top cells (synthesis) | <= 54,000 (1.5 x 36,000) | 35,989 | synthesis, top placement run F |
| Partition cells (synthesis) | <= 63,000 (1.5 x 42,000) | 22,046 at FIFO_DEPTH 11 | synthesis, partition |
| SLVT share of cells | <= 28% | 0.8% of the slice | own SLVT check, placed netlists |
| core_clk flops behind a regional gate | >= 90% | 98.8% | own gating check, placed netlists |
| Partition utilization | 58% start | 58.0% floorplan | placement, partition |
| Partition setup / hold slack, all modes and corners | >= 0 ps | +118.6 / +17.0 ps at FIFO_DEPTH 12 | partition sign-off run D |
| Top WNS at placement, core_clk / pg_clk | >= -50 / -64 ps | +53.7 / +207.6 ps | top placement run F |
| core_clk insertion delay / skew | <= 600 / 100 ps | not built | |
| pg_clk insertion delay / skew per partition | <= 350 / 80 ps | 154 / 9.2 ps | partition run D, own clock report |
| Trunk gates arrival, spread | 200-260 ps, <= 25 ps | not built | |
| Static IR drop, top / partition | <= 2.5% / 0.5% | not run / 0.147% | partition sign-off run D |
| Sign-off, both levels | SIGNOFF PASS | not run in full | |

## What is closed and what is open

Closed: the specification, the interface and the review table (doc/), the
full RTL of both levels, the self-checking testbench with its reference model
(all eleven runs pass on the RTL), synthesis of both levels, the floorplan,
power grid, scan swap and stitching and global placement of both levels, and
the early sign-off of the constraints.

Open: clock trees, routing, GDS, hand-off views and the whole sign-off of both
levels, the project's own scripts for the clock, trunk, latency and IR
targets, the scan shift and four-state simulations, and flat timing. Each miss
that the sign-off command reports stands in signoff/pending or tb/pending with
its figure.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutants at both levels, the partition through global placement, equivalence of its placed netlist, early sign-off of both levels, and the floorplan check with its bad inputs |
| `make` | both levels through placement, the partition's views and the layout pictures |
| `make bench` | the testbench through the sign-off command at both levels |
| `make signoff` | every level through the flow and the whole sign-off |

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
