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
pictures are drawn by `make pictures` from the final GDS of run T.

## Targets and results

The table gives each target of the specification against run T, one
`make signoff` from a clean clone of commit 1bcb74b into an empty build
folder (runs/register_port_reset.rst). The commits after it change
documents, records, open items, comments of the buffer probe bench and a
bad input of the idle power check only.
The last column gives release 1.2's run R (commit 89618d2) for comparison.

| Target | Limit | Run T | Run | Release 1.2, run R |
|---|---|---|---|---|
| Intake throughput (`FIGURE intake_gbps`) | >= 256 Gb/s | 256.00 | run T, testbench workload | 256.00 |
| Lowest link throughput (`FIGURE link_gbps`) | >= 100 Gb/s | 100.00 | run T, testbench workload | 100.00 |
| Intake to first descriptor | <= 9 cycles | 5 cycles | run T, own latency check | 5 cycles |
| Top cells (synthesized netlist) | <= 54,000 (1.5 x 36,000) | 34,261 | run T | 34,267 |
| Partition cells (synthesized netlist) | <= 63,000 (1.5 x 42,000) | 15,091 | run T | 15,091 |
| Slice cells after routing, taps and fill left out | <= 130,000 (release 1.2) | 121,426 | run T, own cell count | 121,997 |
| Hold buffers over the slice | <= 4,730 (release 1.2) | 6,507 (missed) | run T, own cell count | 6,624 (missed) |
| Top outline | <= 242,705 um2 | 242,704.5 um2 (550.800 x 440.640 um) | run T | same |
| Partition outline | <= 8,427.5 um2 | 8,427.24 um2 (91.8 x 91.8 um) | run T | same |
| Partition utilization at placement | 58% +/- 5 | 48.0% (missed) | run T, own floorplan check | 48.0% (checked against 40% to 63%) |
| SLVT share of cells | <= 28% | 2.1% of the slice at placement | run T, own SLVT check | 1.9% |
| core_clk flops behind a regional gate | >= 90% | 98.8% | run T, own gating check | 98.8% |
| Trunk: gate arrival after the pin | 200-260 ps (SS) | 229.2-238.7 ps | run T, trunk report | 229.0-239.4 ps |
| Trunk: spread of the nine gates | <= 25 ps | 9.5 ps SS, 9.5 ps FF | run T, trunk report | 10.4 ps SS, 6.0 ps FF |
| core_clk insertion delay, any sink | <= 600 ps | 516.9 ps SS, 316.4 ps FF | run T, trunk report | 547.7 ps SS, 332.3 ps FF |
| core_clk skew across the slice | <= 100 ps | 49.0 ps SS, 38.5 ps FF | run T, trunk report | 60.0 ps SS, 42.7 ps FF |
| pg_clk insertion per partition copy | <= 350 ps | 125.4-149.1 ps SS, 81.3-92.2 ps FF | run T, trunk report, flat | 125.4-147.3 ps SS, 81.3-91.5 ps FF |
| pg_clk skew per partition copy | <= 80 ps | 4.5 ps SS, 4.8 ps FF | run T, trunk report, flat | 4.5 ps SS, 4.8 ps FF |
| Partition setup / hold, both modes, SS TT FF | >= 0 ps | +130.3 / +7.9 ps | run T | +130.3 / +7.9 ps |
| Top setup / hold, both modes, SS TT FF | >= 0 ps | +16.7 / +7.4 ps | run T | +38.5 / +8.7 ps |
| Inferred gates' enable setup / hold, both modes, SS TT FF | >= 0 ps | +170.2 / +77.2 ps partition, +330.4 / +67.0 ps top | run T, sign-off timing tables | +170.2 / +77.2 ps, +383.5 / +70.5 ps |
| Top slew and capacitance | within Liberty's limits | no pin over; worst slew 0.248 ns at SS (limit 0.32 ns), worst load 10.75 fF (limit 23.04 fF) | run T | no pin over |
| Flat timing, core_clk setup / hold | >= 0 ps | +9.6 / +27.5 ps SS, +209.5 / +8.3 ps FF | run T, own flat timing | +51.5 / +27.5 ps SS, +225.1 / +2.9 ps FF |
| Views against their netlists | within 10 ps | 0.97 ps partition, 1.41 ps top, SS TT FF | run T, own view check | 0.97 ps, 1.42 ps |
| Power at the workload, partition | <= 8.0 mW (release 1.2) | 5.38 mW | run T | 5.17 mW |
| Power at the workload, top | < 160.7 mW (release 1.2) | 142.3 mW | run T | 140.9 mW |
| Power at idle, partition | below release 1.1 (1.297 mW) | 1.332 mW (missed) | run T, own idle power check | 1.332 mW (missed) |
| Power at idle, top, four partitions included | below release 1.1 (10.988 mW) | 11.104 mW (missed) | run T, own idle power check | 11.094 mW (missed) |
| Static IR drop, partition | <= 0.5% | 0.151% (VSS), 0.135% (VDD) | run T | 0.151% (VSS), 0.134% (VDD) |
| Static IR drop, top | <= 2.5% | 1.842% (VSS), 1.586% (VDD) | run T | 1.906% (VSS), 1.641% (VDD) |
| Mutants, all benches, partition / top | >= 26 of 30, 14 of 20 control | 28 / 26 of 30, 20 / 20 control | run T | 28 / 26 of 30, 20 / 20 control |
| Mutants, own testbench alone (release bar) | >= 26 of 30, 14 of 20 control | 22 / 22 of 30 (missed), 19 / 20 control | run T | 22 / 23 of 30 (missed), 19 / 20 control |
| Lines and branches covered | >= 90% | 100% / 100% partition, 100% / 99.7% top | run T | 100% / 100% |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (26 checks passed, lock not applicable in the clone) | run T | SIGNOFF PASS (26 checks) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, lock not applicable in the clone) | run T | SIGNOFF PASS (28 checks) |
| Release run, partition | SIGNOFF PASS | SIGNOFF FAIL, mutants alone: the own testbench catches 22 of 30, under 26 (26 other checks passed, lock not applicable in the clone) | run T's build, `--release` | SIGNOFF FAIL, mutants alone (22 of 30 by the own testbench) |
| Release run, top | SIGNOFF PASS | SIGNOFF FAIL, mutants alone: the own testbench catches 22 of 30, under 26 (28 other checks passed, lock not applicable in the clone) | run T's build, `--release` | not ended |

## Release notes

### After release 1.2

Commit 1bcb74b mends the register port, holds the floorplan to its
utilization target at both levels and adds a bench of the top's own. Run T
signs it off at both levels. It is not declared a release, and release 1.2
stays commit 89618d2. The changes are the following.

- The register port drops its request level in the edge that raises
  `mgmt_ack`, so a core reset after an acknowledge no longer carries the
  access out again (Bulwark-FE Interface, section 10.1). The testbench's
  reset_core run ends with that case, which failed on release 1.2's RTL.
  `mgmt_ack` now falls sooner, and the workload run takes 17,422 core
  cycles instead of 18,412.
- The floorplan check holds the partition's placement to 58% +/- 5 again.
  The partition, at 48.0% in its outline fixed at RTL freeze, passes only
  as a listed miss. `make checks` runs the check at both levels, and CI
  runs the top's as well.
- The buffer probe bench, an extra bench of the top, probes the buffer
  cells in allocation order beside a growing held set, down to 40 free
  cells, and checks the free count after each probe. It catches a copy-count mutant that the testbench's moved traffic
  no longer caught.
- The interface and the specification state when COPIES_OUT and the other
  counters count, and settle nine passages on resets, credits and the start
  link.

Against run R, run T holds 121,426 cells over the slice after routing
(121,997), of which 6,507 hold buffers (6,624). Setup slack is +16.7 ps at
the top (+38.5), its worst path still from the crossbar's data inputs to
the intake's port register, and hold slack +7.4 ps (+8.7). The partition's
layout and slack are those of run R. Power at the workload is 5.38 mW per
partition (5.17) and 142.3 mW at the top (140.9), over the shorter workload
run. The nine gates lie between 229.2 and 238.7 ps, within 9.5 ps of each
other (10.4 ps).

### Release 1.2

Release 1.2 is commit 89618d2, and it can be rebuilt from that checkout
with `make signoff`. It gates the registers below the nine regional gates at
their clock, with the RTL, the testbench and the outlines of release 1.1.
Its figures come from run R at that commit, and the commits after it change
only documents and records. The changes are the following.

- Synthesis infers a clock gate (ICGx1) for every group of four or more
  flops on one load enable and one clock, 33 a partition and 30 at the top
  over 26,210 of the slice's 38,580 flops, and writes hints that both
  equivalence jobs read, so the gates are proved as enables. The width of
  four is derived in the specification, section 7.4, which also lists the
  registers that keep their multiplexers and why.
- Every inferred gate's test pin takes scan_en.
- The clock-tree stage splits each region with inferred gates into a branch
  for the gates and one for the other sinks, gives each gate a feed buffer,
  builds every gated net and pads each branch to the region's latest.
- The route stage repairs hold once more after the trunk's gate pads, and
  the top puts a buffer at each data input whose nearest load lies over 20
  um from its pin, which keeps its timing view within 1.4 ps of its netlist.
- Both levels keep the polarity of the registers for which the sign-off
  command's RTL check found no partner once inverted with the new netlists:
  the partition's FIFO write pointers, scheduler counts and entry link, and
  the top's allocator, copy-count, split-control and lookup registers.
- `make checks` measures power at idle and power at the workload by cell
  class at both levels, and counts the inferred gates as a class.

Against release 1.1 (run M), run R holds 121,997 cells over the slice after
routing instead of 148,789, and a partition's synthesized netlist 15,447
cells instead of 22,046. The standard-cell area is 4,052.3 um2 per partition
(4,939.9) and 6,978.2 um2 at the top (7,084.3). Power at the workload is
5.17 mW per partition (9.91 mW) and 140.9 mW at the top (160.7 mW). Setup
slack is +130.3 ps at the partition (+81.4) and +38.5 ps at the top (+91.6),
and hold slack +7.9 ps (+9.2) and +8.7 ps (+6.7). The nine gates lie between
229.0 and 239.4 ps, within 10.4 ps of each other (19.6 ps). Both levels pass
the whole sign-off. The partition's release run fails the mutant item alone,
as in releases 1.0 and 1.1. The top's release run was started after the
top's whole run and had not ended when these notes were written. The
hold-buffer cap and a lower power at idle are missed (below).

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

The open items of release 1.1 that release 1.2 still has are listed under
"What is open" below.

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
reference model (eleven runs, all passing), the gate monitor, the buffer
probe bench, both levels through synthesis with inferred clock gates,
floorplan, power grid, scan, placement, clock trees, routing and GDS, the
timing views and LEF abstracts of both levels with the hand-off folders,
the project's own checks (latency, SLVT and gating shares, scan shift,
four-state reset, trunk report with pg_clk per partition copy, flat timing,
floorplan, views against netlists, abstracts against GDS, cell counts by
class, power by class at the workload, power at idle), each seen to fail on
a bad input, and the whole sign-off of both levels
from one clean checkout (run T: SIGNOFF PASS at the partition and at the
top).

What is open:

- **Partition utilization.** The partition is placed at 48.0% of its core,
  under the target of 58% +/- 5. Its outline is fixed at RTL freeze at the
  size that release 1.1's netlist needed at 58%, and release 1.2's inferred
  gates took the load-enable multiplexers out of the netlist. The miss
  stands in signoff/pending, which the floorplan check reads.
- **Hold buffers.** The slice holds 6,507 hold buffers against release
  1.2's cap of 4,730 (759 a partition and 3,471 at the top). In run R,
  2,745 of its 6,624 delayed inputs whose minimum delay is zero from the
  port registers' mean clock arrival (the partition's beat and prefetch
  registers, the top's intake port register), 1,063 the top's intake
  pipeline, which crosses between clock trees, and 740 the SRAMs'
  write-data pins, whose typical-only views ask for about 50 ps of hold. The count moved by over a thousand between
  layouts that differed in little else (5,107 in run P, 6,161 in run Q).
  Keeping the prefetch registers' multiplexers took 80 a partition off in a
  trial, not enough for the cap (runs/release_1_2.rst, section 4).
- **Power at idle.** 1.332 mW per partition and 11.104 mW at the top, above
  release 1.1's 1.297 and 10.988 mW. At idle the regional gates already stop
  every gated flop, so the inferred gates behind them save nothing, and
  their feed buffers and balance pads add to the trees that stay clocked.
  The pg_clk side of each partition (0.886 mW of flop power at idle) has no
  gate: its transmit words keep their multiplexers because their input lies
  on the crossing's max-delay exception.
- **Trunk balance.** The nine gates lie within 9.5 ps of each other at SS
  and at FF, near run J's 9 ps. The route stage still pads a gate only
  by whole delay buffers of about 18 ps, so a later layout can land anywhere
  up to that step (21.2 ps in run Q).
- **Registers left ungated.** The top's descriptor queue read registers (296
  flops) keep their multiplexers, and no cause was traced.
- **Inverters after flops.** 7,639 inverters still take a flop's output over
  the slice, against an aim of removing 90% of release 1.0's 11,403. Most
  feed other logic as well, and the sign-off command's RTL check finds no
  partner for many registers once stored inverted.
- **Release runs.** The release runs of both levels on run T's build fail
  the mutant item alone, as in every release, and pass every other item.
  Release 1.2 itself has no verdict of the top's release run, which had not
  ended when its notes were written.
- **Release bars of the mutant check.** The design's own testbench alone
  catches 22 of 30 mutants at the partition and at the top, under 26. The
  top's survivors are release 1.1's and mutant 10, which the testbench's
  traffic no longer reaches since the register port's handshake changed
  and which the buffer probe bench catches. Every survivor
  was read and rebuilt (runs/mutant_survivors.rst), and each stands as a
  project row (`own_bench:*`) in signoff/pending. The gate monitor, an extra
  testbench that a release does not count, catches the gate-open ones. At
  the top the command's proofs of those survivors end at a 20 s CPU limit
  that the configuration's `patience` does not raise, which the `tool:` row
  `bulwark_fe:mutants:all` records; the whole run, in which every bench
  counts, does not reach that row's fault.
- **DRC is sampled.** The deck runs on a sample of the partition's and the
  top's windows per run, as in release 1.0.
- **The static drop** is checked by the sign-off command alone. The project
  has no drop analysis of its own, because it writes no copy of a sign-off
  check.
- **SRAM figures** rest on the kit's typical-only SRAM views, so every slack
  into or out of an SRAM at SS and FF is an estimate.
- **Lock in the clean clone.** The sign-off runs of run T found no lock folder
  beside their clone and did not apply the lock check. In the project's own
  checkout `signoff run --only lock` passed at both levels, with the
  testbench and limits of run T's commit.

## RTL freeze

The RTL is frozen, and any later change to it needs its reason from a
report, a review or a failing test, named in its commit. One RTL file has
changed since the freeze: the register port (commit 13d32d8), whose
management side now drops its request level with the acknowledge, because
the testbench's case of a core reset just after an acknowledged group write
failed. The outline is fixed with it: the top's bounding
box is 550.800 x 440.640 um (1.25:1, 0.2427 mm2) with the northeast quarter
left free for the PLL (no cell, wire or strap at x > 275.3 um and
y > 220.5 um), and the partition is 91.8 x 91.8 um at `FIFO_DEPTH` 11.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutants at both levels, the partition through global placement, equivalence of its placed netlist, early sign-off of both levels, and the floorplan check of both levels with its bad inputs |
| `make` | both levels to GDS with their views: netlist, DEF, SPEF, LEF, Liberty per corner and SDC, the trunk report, flat timing and pictures |
| `make handoff` | the hand-off folder of each level in build/handoff, with a manifest |
| `make checks` | the project's own checks on the current layouts, the floorplan check of both levels, the view check, the cell count by class and power at idle among them |
| `make check-abstract` | each LEF read back and compared with its GDS |
| `make signoff` | every level through the flow, the own checks and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make release` | the release runs of both levels on the same build |
| `make bench`, `make early` | the testbench, and constraints before routing, through the sign-off command into build/bench and build/early |
| `make trunk-doc` | doc/trunk_report.rst from the trunk reports (`TRUNK_RUN` names the run) |
| `make hold-margin` | after `make signoff`, each level's hold estimates against the sign-off extraction at FF |
| `make check-power-classes` | after `make signoff`, each level's power at the workload by cell class from the sign-off's per-instance power |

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
| tests/ | the buffer probe bench, bad inputs of the own checks and their testbenches |
| doc/ | specification, interface, design review, integration notes, clock trunk report |
| runs/ | table of runs and records of the runs that decided something |
