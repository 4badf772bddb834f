# Jabbah-PIMC

Jabbah-PIMC is a four-chain passive-intermodulation (PIM) canceller for the
front end of a 32T32R FDD radio unit. Four transmit chains feed a basis
generator that forms up to twelve third-order terms. Complex
multiply-accumulate lanes weight the terms for each of four receive chains
and subtract the sum from the received sample. A recursive-least-squares
updater adapts the weights from the cancelled outputs, and a selection unit
scores dictionary candidates against the residuals so that the best one can
be loaded into a free slot. The block is closed flat on ASAP7 at 1.125 GHz
(SS, 0.63 V, 100 C) with ten SRAM macros.

![layout](doc/layout.png)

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
  2.5% budget (`doc/integration.rst`).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
`release-84d18f1` is the release run; `layout-edfec73` is the flow's own
report of the same layout, built from the same flow files. The die outline
was derived for the frozen RTL (`runs/rtl-freeze.rst`). Since the freeze at
RTL state 3970d06, one RTL change was made, for a read past the end of a
vector, and it leaves the netlist the same file (`runs/equivalence.rst`).
The block is flat, so sign-off's timing is already flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888.889 ps | +23.0 ps WNS (sign-off), +17.0 ps (layout's own report) | release-84d18f1, layout-edfec73 |
| hold, SS and FF | 8 ps uncertainty | +7.6 ps worst (sign-off) | release-84d18f1 |
| `clk` insertion delay, SS / FF | at most 350 ps | 263.9 / 155.1 ps | release-84d18f1 |
| `clk` skew, SS / FF | within 80 ps | 29.1 / 16.8 ps | release-84d18f1 |
| `aclk` insertion delay, SS / FF | at most 350 ps | 179.1 / 107.3 ps | release-84d18f1 |
| `aclk` skew, SS / FF | within 80 ps | 6.4 / 4.7 ps | release-84d18f1 |
| sample port registers around their mean | within 30 ps | 8.1 ps (SS), 7.6 ps (FF) | release-84d18f1 |
| sample interval | 36 cycles | 36 cycles | testbench workload, release-84d18f1 |
| received-to-cancelled latency | at most 44 cycles | 34 cycles (27 with three lanes) | testbench, release-84d18f1 and `make bench-lanes3` |
| update interval | at most 24 samples | 24 samples with two lanes, 16 with three | testbench, release-84d18f1 and `make bench-lanes3` |
| die area | at most 33,736 um2 | 33,736 um2 (201.204 x 167.670 um) | release-84d18f1 |
| starting utilization | 46% | 45.91% (frozen RTL) | release-84d18f1 |
| SLVT share | at most 35% of cells | 6.29% of 89,794 cells | release-84d18f1 |
| routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, no router violation | release-84d18f1 |
| static IR drop | at most 2.5% per rail | 2.35% VDD, 1.98% VSS | release-84d18f1 |
| full scan | eight balanced chains | 8 chains of 2,226 or 2,227 flops, shifted without error | release-84d18f1 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | release-84d18f1 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | release-84d18f1 |

The die holds ten macros. `LANES` is 2: the first synthesis gave about
74,000 cells with two lanes and 93,000 with three, and two is nearer the
plan's estimate of 50,000 (`runs/first-synthesis.rst`). The frozen RTL
synthesizes to 78,345 standard cells.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's tests, the five unit testbenches, the two
three-lane cases on the RTL, the testbench with its coverage and mutants under
the sign-off command, synthesis to global placement with the floorplan and
constraint checks, equivalence of the placed netlist with the RTL, and the
early sign-off of the placed layout. It ends with a line that counts the
passed and failed steps. `make signoff` rebuilds the layout to GDS from a
clean checkout and runs the whole sign-off with the project's own checks,
and `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF
and SDC) to `build/views/`. `make release` runs the whole sign-off with the
release bars and the own checks, then writes the views, reads them back and
puts the run's reports beside them in `build/views/reports/`.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `pimc` |
| `models/` | behavioural models of the macros and the clock gate, with the Liberty pin names |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the bit-exact reference model, its tests, and the generated test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, macro, pin, power-grid, scan, clock-tree, repair and ECO scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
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
  Yosys, KLayout and Python 3.
