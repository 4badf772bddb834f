# Jabbah-PIMC

Jabbah-PIMC is a four-chain passive-intermodulation (PIM) canceller for the
front end of a 32T32R FDD radio unit. Four transmit chains feed a basis
generator that forms up to twelve third-order terms. Complex
multiply-accumulate lanes weight the terms for each of four receive chains
and subtract the sum from the received sample. A recursive-least-squares
updater adapts the weights from the cancelled outputs, and a selection unit
scores dictionary candidates against the residuals so that the best one can
be loaded into a free slot. The block is closed flat on ASAP7 at 1.125 GHz
(SS, 0.63 V, 100 C) with ten SRAM macros. It comes in two hardened levels
from the same RTL and scripts: `pimc` with two multiply-accumulate lanes, and
the derivative `pimc_lanes3` with three.

![layout](doc/layout.png)

## Release 1.3

Release 1.3 adds the three-lane derivative `pimc_lanes3` as a second
hardened level beside the two-lane block `pimc`. Its top has exactly the
ports of `pimc` and holds one instance of it at `LANES` = 3
(`rtl/levels/pimc_lanes3.v`). It is built by the same scripts with
`LEVEL=pimc_lanes3`, and has its own outline (219.348 x 182.790 um), layout,
sign-off configuration (`signoff/pimc_lanes3.toml` beside its locked limits)
and hand-off views (`build/views_lanes3/`). The settings that both levels
share stand in `signoff/pimc_common.toml`. The two-lane block's netlist and
final DEF rebuilt from these scripts are the same files as release 1.2's
(`runs/lanes3-signoff.rst`).

Release 1.3 is commit d9e5825. Its release run (`release-d9e5825`), `make
release THREADS=8` in a clean clone of that commit, built both levels from
the committed files, signed each off with the release bars, ran the own
checks of both, rebuilt and signed off the two-lane rehearsal, and wrote and
read back both sets of hand-off views (`runs/release.rst`). It took 172
minutes and ended with exit 2, on the derivative's open item alone:

- `pimc`: **SIGNOFF PASS**, 29 checks passed, with the figures of release
  1.2 (record 18 of 18). Its synthesis netlist, final DEF and final netlist
  are the same files as release 1.2's.
- `pimc_lanes3`: **SIGNOFF FAIL** under the release bars, 28 checks passed
  and one failed: `goals`, on the update interval, which is the open item of
  `signoff/pending` (16 samples against 9). The release bars allow nothing
  open. Its recording run `signoff3-c4be95d` ended **SIGNOFF OPEN** on the
  same item, and the release run found its figures unchanged (record 18 of
  18). Every other check and own check passed, and its views read back clean.
- `pimc_eco`, the two-lane rehearsal: **SIGNOFF PASS**, 30 checks passed.

![derivative layout](doc/layout_lanes3.png)

The requirements scale the update interval with the lanes' spare cycles, so
three lanes must update every 9 samples. The derivative updates every 16. Its
worst update stores last 515 cycles after its snapshot, against the 324 cycles
of a 9-sample grid, and three attempts at a shorter update reached 417 cycles
at best (`doc/datapath.rst`, Interval and lane count). The derivative's clock
tree is built from SLVT buffers under a BUFx16f root, with each clock gate
beside its bank (`runs/lanes3-clock-tree.rst`), and its east covariance
banks are lined up with the M9 supply straps, which took its drop from 1.76%
to 0.85% on `VDD` (`runs/lanes3-signoff.rst`).

The runs named in the table made its figures. The release run
`release-d9e5825` rebuilt the same layouts and gave the same figures at both
levels (its record checks and own checks, `runs/release.rst`).

| Derivative target | Limit | `pimc_lanes3` | `pimc` (two lanes) | Run |
|---|---|---|---|---|
| setup, functional mode, SS / FF | not negative | +21.2 / +269.0 ps | +21.6 / +267.7 ps | signoff3-c4be95d; signoff-a4f321e |
| setup, shift mode, SS / FF | not negative | +2116.0 / +2350.4 ps | +2187.0 / +2332.8 ps | signoff3-c4be95d; signoff-a4f321e |
| hold, both modes, SS / FF | 8 ps uncertainty | +16.5 / +6.7 ps | +22.5 / +5.1 ps | signoff3-c4be95d; signoff-a4f321e |
| `clk` insertion delay, SS / FF | at most 350 ps | 262.8 / 165.8 ps | 303.3 / 175.3 ps | own3-c4be95d; release-3a26ef7 |
| `clk` skew, SS / FF | within 80 ps | 28.6 / 20.6 ps | 33.4 / 22.8 ps | own3-c4be95d; release-3a26ef7 |
| `aclk` insertion delay, SS / FF | at most 350 ps | 135.3 / 92.4 ps | 144.5 / 89.4 ps | own3-c4be95d; release-3a26ef7 |
| `aclk` skew, SS / FF | within 80 ps | 2.3 / 2.1 ps | 5.0 / 4.2 ps | own3-c4be95d; release-3a26ef7 |
| sample port registers around their mean | within 30 ps | 5.1 / 3.5 ps | 6.7 / 5.3 ps | own3-c4be95d; release-3a26ef7 |
| sample interval | 36 cycles | 36 cycles | 36 cycles | testbench workload |
| received-to-cancelled latency | at most 44 cycles | 27 cycles | 34 cycles | testbench workload |
| update interval | 9 samples (three lanes), 24 (two) | **16 samples, open** | 24 samples | testbench workload |
| die area | 40,095 um2 (goal), 33,736 um2 (two lanes) | 40,095 um2 | 33,736 um2 | signoff3-c4be95d; signoff-a4f321e |
| starting utilization | 46% | 46.00% | 45.10% | own3-c4be95d; release-3a26ef7 |
| SLVT share | at most 35% of cells | 7.88% of 116,142 | 6.41% of 89,212 | own3-c4be95d; release-3a26ef7 |
| routing | signals M2 to M7, power M8 and M9 | no router or sign-off DRC violation | the same | signoff3-c4be95d; signoff-a4f321e |
| static IR drop | at most 2.5% per rail, 1.5% goal | 0.85% VDD, 1.25% VSS | 1.11% VDD, 0.70% VSS | signoff3-c4be95d; signoff-a4f321e |
| standard cells' power | at most 20 mW | 17.73 mW | 15.23 mW | signoff3-c4be95d; signoff-a4f321e |
| total power on the level's own workload | reported, macros estimated | 88.98 mW (71.25 mW macros) | 86.46 mW (71.23 mW macros) | signoff3-c4be95d; signoff-a4f321e |
| full scan | eight chains within one flop | 2,668 or 2,669 flops, shifted without error; chains 0 to 3 end on `aclk` | 2,235 or 2,236, the same | own3-c4be95d; release-3a26ef7 |
| spare reach | every site within 20 um | 19.66 um, 1,218 cells in 87 islands; fails without `spare_68` | 19.66 um | own3-c4be95d; release-3a26ef7 |
| reset simulation | no unknown output | pass, 216 cycles | pass | own3-c4be95d; release-3a26ef7 |
| memory read paths (requirement 9), SS | worst slack and longest routed net | history +328.9 ps, 172.4 um; covariance +353.2 ps, 116.1 um; weights +275.8 ps, 180.6 um; dictionary +461.6 ps, 190.4 um | see `runs/memory-paths.rst` | own3-c4be95d |
| coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | 99.7%, 98.9% | signoff3-c4be95d; signoff-a4f321e |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | 26 of 30, 18 of 20 | signoff3-c4be95d; signoff-a4f321e |

These items are open:

- The update interval of 9 samples at three lanes (`signoff/pending`).
- The derivative is not signed off: its release sign-off fails on the
  update interval alone.
- The metal-only rehearsal stays on the two-lane block and was not repeated
  on the derivative. `make metal-eco LEVEL=pimc_lanes3 ECO=NAME` runs the
  stage on the derivative, and `make eco-refusal LEVEL=pimc_lanes3` shows it
  refusing an open input (`eco/refused_open_input_lanes3.edits`, FLW-0964). A
  change to the derivative would need a sign-off configuration of its own
  beside `signoff/pimc_eco.toml`.
- The derivative's mutants meet the bar exactly, 26 of 30; four survive
  (`doc/verification.rst`).
- Its drop figures leave out the drop along M9 between the chip's landings,
  which was computed for the two-lane block only (`doc/integration.rst`).
- One read-back session of the derivative's first views (`timing fast func`)
  stopped once with `STA-0341 incomplete command at end of file` and passed
  when run again alone; the cause was not found. In the release run all five
  sessions passed at the first try.
- The items of release 1.2 stay open as they were.

## Release 1.2

Release 1.2 is commit 3a26ef7. Its release run (`release-3a26ef7`), `make
release` in a clean checkout of that commit, rebuilt the layout from the
committed files and ended **SIGNOFF PASS** under the release bars, with every
figure equal to the record written by the recording run `signoff-e11b718`.
The same run rebuilt the metal-only rehearsal and signed it off with its own
configuration, ran the own checks, and wrote the hand-off views and read
them back (`runs/release.rst`). The release makes the block ready for a late
logic change in metal alone (`doc/metal_eco.rst`, `runs/metal-eco.rst`):

- 74 islands of 14 spare cells, 1,036 cells or 1.16% of the placed cells,
  placed and fixed before global placement. Each holds a scan flop, tie
  cells, inverters, a buffer, NAND2, NOR2, AOI21, AOI22, OAI21, OAI22, XOR2
  and an AO22 that serves as a multiplexer. Every site lies within 19.66 um
  of an island (`make check-spare-reach`, which fails on the layout with an
  island removed). The six islands under the bus pins clock their flop from
  `aclk`, the others from ungated leaves of `clk`. The spare flops are on the
  scan chains, so chains 0 to 3 now end on `aclk`.
- A scripted stage, `make metal-eco ECO=NAME`, applies the edit list
  `eco/NAME.edits` (disconnect, tie, connect, use) to a copy of the release
  database, routes the touched nets on M2 to M7, and fails if a cell moved.
  It refuses a list that leaves an input open (`make eco-refusal`).
  `signoff/pimc_eco.toml` signs a change off with the same limits and a
  `[frozen]` table that keeps the base layers, pins and outline.
- The rehearsal rebuilds the register `u_rls.sum_magnitude[1][42]` behind
  the clock gate `u_maximum_gate`, and its data cone, from the spares of
  `spare_54`, the busiest island of the central band, with a hold
  multiplexer on the ungated spare flop. Its whole sign-off with
  `signoff/pimc_eco.toml` ended SIGNOFF PASS in the release run. It costs 8 ps
  of setup, and the spare flop becomes the block's worst endpoint at
  +13.6 ps (release layout +21.6 ps). Its first mapping, through three
  levels of spares, missed setup by 24.4 ps in the flow's report.

| Figure | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| spare cells | none | 1,036 in 74 islands, 1.16% of 89,212 placed cells | signoff-e11b718 |
| farthest site from an island, at most 20 um | | 19.66 um | signoff-e11b718 |
| rehearsal, setup at SS / hold at FF | | +13.6 / +4.6 ps | eco-2acfe27, release-3a26ef7 |
| rehearsal, nets rerouted and longest new wire | | 16 by the stage, 47 by sign-off's count; 88.54 um | eco-2acfe27, release-3a26ef7 |
| rehearsal, cells added, removed, moved, resized | | 0, 0, 0, 0 (frozen check) | eco-2acfe27, release-3a26ef7 |

Every limit and goal of release 1.1 still holds with the spares in the
layout, and Targets and results gives each figure beside its release 1.1
figure. These items are open:

- Four islands stand in the 12 um channels between the history macros, in
  the half away from the pin face, where the specification keeps islands
  clear of the macro channels. The closed end of each channel lies more than
  20 um from any place outside it (`doc/metal_eco.rst`, Placement).
- The spare gates are RVT cells of drive 1. Through them the rehearsal's
  first mapping missed setup by 24.4 ps, and the second keeps the late
  inputs to two gate levels and leaves +13.6 ps at sign-off (+2.9 ps in the
  flow's report). A change on a path within a few tens of picoseconds of
  the worst slack may not fit the spares.
- In the rehearsal the hold slack at FF fell by 0.5 ps on a scan path that
  the edits do not touch. Its cause was not traced.
- The stage's retry on nets that the router names was not exercised in the
  rehearsal, where the router named none. No simulation compares the spare
  flop with the register that it copies, cycle by cycle; sign-off's
  equivalence and gate-level runs cover the changed netlist.
- The items of release 1.1 below stay open as they were.

## Release 1.1

Release 1.1 is commit 8279038. Its release run (`release-8279038`), `make
release` in a clean checkout of that commit, rebuilt the layout from the
committed files and ended **SIGNOFF PASS** under the release bars, with every
figure equal to the record written by the recording run `signoff-e1609d2`
and both goals of this release met. The own checks passed, and the hand-off
views were written and read back in all five sessions; make exited 0
(`runs/release.rst`). An earlier release run of commit 78b5381 gave the same
layout and figures but failed at the read-back, on a fault of the check
that commit 779ec37 mends. The change recovers power in the standard cells
and leaves the chip's grid a usable share of the supply drop (`runs/power-gating.rst`, `runs/grid-drop.rst`):

- 97 clock gates on register banks that load in only part of the 36-cycle
  frame, each enabled by a load condition of the RTL, with the core reset in
  the enable of every bank that holds a register with a reset value
  (`doc/clock_gating.rst`). 15,233 of 17,815 registers are now behind 176
  gates. The macros' clocks are not gated.
- Via arrays from M8 to M9 over the macros, M3 straps that tie the rails
  ending at a macro to M8, and a denser grid on the dictionary.
- Two goals in `signoff/pimc.toml` beside the locked limits: the standard
  cells' power (the sign-off's clock, sequential and combinational figures)
  at most 20 mW, and the block's own drop at most 1.5% on each rail. The
  locked file already sets the drop limit, and the configuration may not set
  it again, so the tighter bar is a goal on `ir_drop_pct`.

| Figure | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| standard cells' power, at most 20 mW | 28.97 mW | 14.93 mW | release-84d18f1, release-8279038 |
| of it: clock tree and gates, registers, logic | 7.52, 17.82, 3.63 mW | 4.60, 7.36, 2.97 mW | same |
| total power of the workload | 100.2 mW | 86.2 mW | same |
| total without the macros' placeholder power | 28.97 mW | 14.93 mW | same |
| block's own drop on the release layout, at most 1.5% | 2.35% VDD, 1.98% VSS | 1.11% VDD, 0.70% VSS | same |
| block's own drop, release 1.0 netlist on the new grid | | 1.11% VDD, 0.71% VSS | grid-final |
| left for the chip's grid, with 0.1% along M9 | 0.15% VDD, 0.52% VSS (nothing along M9 counted) | 1.29% VDD, 1.69% VSS | `doc/integration.rst` |

The chip must land on each M9 strap at least every 4 um, or lay a strap of
its own along it, to keep the drop along M9 under 0.1%. Every limit and
target of release 1.0 still holds (Targets and results). The items of
release 1.0 below stay open, with these changes: six mutants survive in
release 1.1's draw (26 of 30 and 18 of 20 caught), one of them in a gate
enable, which a unit testbench now catches, and one in the updater that was
not worked out (`doc/verification.rst`); five reset terms of the enables
have no reset case of their own (`doc/clock_gating.rst`); equivalence leaves
1,148 of 55,380 compare points to random cycles; and the drop figures rest
on the macros' placeholder power.

## Release 1.0.1

Release 1.0.1 is commit 853a311. Its release run (`release-853a311`), `make
release` in a clean checkout of that commit, ended **SIGNOFF PASS** under the
release bars with every figure of release 1.0, and its final DEF and netlist
are the same files as those built from the release 1.0 commit
(`runs/release.rst`). It corrects two faults of the hand-off views
(`runs/handoff-corrections.rst`):

- The LEF abstract obstructed every layer over the whole outline, over the
  M9 supply pins and the M4 and M5 signal pins too. Each obstruction is now
  cut back around the pins of its layer, and the read-back fails on a pin
  under an obstruction of its layer. `doc/integration.rst` (Supply pins)
  says what the chip may route over the block, layer by layer.
- The `scan_out` pins of chains 0, 1, 2 and 4 are launched by `aclk` flops,
  and the shift constraints now time them against `aclk`. The read-back
  fails on a chain output timed against another clock than the one that
  launches it, and the floorplan check on a list of `aclk` chains that
  differs from the layout. The functional constraints keep all eight on
  `clk`, as the layout was closed with them.

The records give their paths from the checkout or as a make variable. All
other figures are those of release 1.0.

## Release 1.0

Release 1.0 is commit 84d18f1. Its release run (`release-84d18f1`), `make
release` in a clean checkout of that commit, rebuilt the layout from the
committed files and ended **SIGNOFF PASS** under the sign-off command's
release bars, with no open item and every figure within 2% of the record in
`runs/signoff.csv`. The project's own checks of that layout pass at both
corners, and the hand-off views were written and read back from the same
layout. `doc/signoff.rst` gives the run and `doc/integration.rst` the views.

Signed off: the block `pimc` at `LANES` = 2, flat, in functional and scan
shift mode, at the slow and fast corners, from its RTL to its GDS. These items
stay open, each with its reason in the document named:

- Timing, power and IR drop through the ten macros rest on their
  typical-only views with a 10% derate, so those figures are estimates.
- `LANES` = 3 is verified on the RTL only (`make bench-lanes3`); no
  three-lane layout is built or signed off.
- The equivalence of the final netlist leaves 970 of 55,093 compare points,
  in the basis generator's multipliers, to 20,000 random cycles, and holds
  scan off (`doc/signoff.rst`).
- Five mutants survive: two of 30 and three of 20 in control logic
  (`doc/verification.rst`).
- Sign-off holds the clock trunks to the LEF's spacing, not to their
  double-spacing rule. An own check added after the release
  (`make check-trunk-spacing`) found no place under the rule's spacing in the
  release layout (`runs/clock-ndr.rst`). Global route leaves two edges one
  track over its adjusted capacity, with free tracks; detailed routing is
  clean.
- The block's own static drop on `VDD` leaves the chip's grid 1.0 mV of the
  2.5% budget (`doc/integration.rst`). Release 1.1 leaves it 1.29%.

## Targets and results

This table gives the two-lane block `pimc`; Release 1.3 gives the
derivative's targets. Figures come from the runs named in the last column,
recorded in `runs/`.
`release-3a26ef7` is the release run of release 1.2, whose figures equal
those of its recording run `signoff-e11b718`, and `release-8279038` that of
release 1.1; `slack-8279038` timed the release 1.1 layout again in both modes
(`runs/release.rst`). The die outline was derived for the frozen RTL
(`runs/rtl-freeze.rst`). Since the freeze at RTL state 3970d06, one RTL
change was made, for a read past the end of a vector, and it leaves the
netlist the same file (`runs/equivalence.rst`). The block is flat, so
sign-off's timing is already flat timing.

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| core clock, setup at SS | 888.889 ps | +21.6 ps WNS (sign-off), +17.2 ps (layout's own report) | +21.0 ps WNS | release-3a26ef7; release-8279038 |
| setup, functional mode, SS / FF | not negative | +21.6 / +267.7 ps | +21.0 / +254.0 ps | release-3a26ef7; slack-8279038 |
| setup, shift mode, SS / FF | not negative | +2187.0 / +2332.8 ps | +2164.8 / +2312.6 ps | release-3a26ef7; slack-8279038 |
| hold, functional mode, SS / FF | 8 ps uncertainty | +22.5 / +5.1 ps | +19.8 / +7.0 ps | release-3a26ef7; slack-8279038 |
| hold, shift mode, SS / FF | 8 ps uncertainty | +22.5 / +5.1 ps | +19.8 / +7.0 ps | release-3a26ef7; slack-8279038 |
| `clk` insertion delay, SS / FF | at most 350 ps | 303.3 / 175.3 ps | 288.6 / 169.3 ps | release-3a26ef7; release-8279038 |
| `clk` skew, SS / FF | within 80 ps | 33.4 / 22.8 ps | 33.0 / 25.4 ps | release-3a26ef7; release-8279038 |
| `aclk` insertion delay, SS / FF | at most 350 ps | 144.5 / 89.4 ps | 115.7 / 68.7 ps | release-3a26ef7; release-8279038 |
| `aclk` skew, SS / FF | within 80 ps | 5.0 / 4.2 ps | 4.1 / 3.2 ps | release-3a26ef7; release-8279038 |
| sample port registers around their mean | within 30 ps | 6.7 ps (SS), 5.3 ps (FF) | 10.6 ps (SS), 9.8 ps (FF) | release-3a26ef7; release-8279038 |
| sample interval | 36 cycles | 36 cycles | 36 cycles | testbench workload |
| received-to-cancelled latency | at most 44 cycles | 34 cycles | 34 cycles (27 with three lanes) | testbench workload; the derivative's in Release 1.3 |
| update interval | at most 24 samples | 24 samples | 24 samples with two lanes, 16 with three | testbench workload; the derivative's in Release 1.3 |
| die area | at most 33,736 um2 | 33,736 um2 | 33,736 um2 (201.204 x 167.670 um) | release-3a26ef7; release-8279038 |
| starting utilization | 46% | 45.10% (`report_cells`) | 45.10% | release-3a26ef7; release-8279038 |
| SLVT share | at most 35% of cells | 6.41% of 89,212 cells | 5.08% of 90,022 cells | release-3a26ef7; release-8279038 |
| routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, no router violation | signals M2 to M7, no router violation | release-3a26ef7; release-8279038 |
| static IR drop | at most 2.5% per rail (1.5% goal from 1.1) | 1.11% VDD, 0.70% VSS | 1.11% VDD, 0.70% VSS | release-3a26ef7; release-8279038 |
| standard cells' power | at most 20 mW (goal from 1.1) | 15.23 mW | 14.93 mW | release-3a26ef7; release-8279038 |
| full scan | eight balanced chains | 8 chains of 2,235 or 2,236 flops, shifted without error | 8 chains of 2,226 or 2,227 flops, the same | release-3a26ef7; release-8279038 |
| coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | 99.7% of lines, 98.9% of branches | release-3a26ef7; release-8279038 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | release-3a26ef7; release-8279038 |

The die holds ten macros. `LANES` is 2: the first synthesis gave about
74,000 cells with two lanes and 93,000 with three, and two is nearer the
plan's estimate of 50,000 (`runs/first-synthesis.rst`). The frozen RTL
synthesizes to 78,345 standard cells.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's tests, the six unit testbenches, the testbench
with its coverage and mutants under the sign-off command, synthesis to global
placement with the floorplan, constraint and spare reach checks, equivalence
of the placed netlist with the RTL, and the early sign-off of the placed
layout. It then runs the derivative's testbench under the sign-off command,
and its placement, equivalence and early sign-off. It ends with a line that
counts the passed and failed steps; on clean clones it took 21 and 27 minutes
(`runs/lanes3-signoff.rst`). Every target takes `LEVEL=pimc` (the default) or
`LEVEL=pimc_lanes3`, and `tools/README.rst` lists them. `make signoff` rebuilds the layout to GDS
from a clean checkout and runs the whole sign-off with the project's own
checks, then rebuilds the metal-only rehearsal, shows the stage refusing an
open input and signs the rehearsal off with its own configuration. `make
views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF
and SDC) to `build/views/`. `make release` runs, for each level, the whole sign-off with the
release bars and the own checks, then writes the views, reads them back and
puts the run's reports beside them in `build/views/reports/` and
`build/views_lanes3/reports/`. It ends with a line for each level.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `pimc`, and in `rtl/levels/` the derivative's top `pimc_lanes3` |
| `designs/` | the derivative's design description; the two-lane block's is `design.json` |
| `models/` | behavioural models of the macros and the clock gate, with the Liberty pin names |
| `tb/` | the self-checking top-level testbench of both levels |
| `model/`, `tests/` | the bit-exact reference model, its tests, and the generated test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, macro, pin, spare-cell, power-grid, scan, clock-tree, repair, ECO and metal-only change scripts |
| `eco/` | edit lists of metal-only changes: the rehearsal, its first mapping, and for each level a list that the stage must refuse |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configurations of both levels and of a metal-only change, their shared settings, the locked limits of each level and the open items |
| `doc/` | the specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the design. Only its
  verdict SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, four-state simulation and equivalence
  tools. `tools/README.rst` names them, with their versions and the steps
  that each runs.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator,
  Yosys, KLayout, ImageMagick, and Python 3 with NumPy.
