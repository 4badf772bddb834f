# Jabbah-PIMC

Jabbah-PIMC is a four-chain passive-intermodulation (PIM) canceller for the
front end of a 32T32R FDD radio unit. Four transmit chains feed a basis
generator that forms up to twelve third-order terms. Complex
multiply-accumulate lanes weight the terms for each of four receive chains,
and the sum is subtracted from the received sample. A recursive-least-squares
updater adapts the weights from the cancelled outputs, and a selection unit
scores dictionary candidates against the residuals so that the best one can be
loaded into a free slot. The design is laid out flat on ASAP7 at 1.125 GHz (SS,
0.63 V, 100 C) with ten SRAM macros, in two levels built from the same RTL and
scripts. The block `pimc` has two lanes on a die of 201.204 x 167.670 um. The
derivative `pimc_lanes3` has three lanes on a die of 226.800 x 189.000 um, and
its top (`rtl/levels/pimc_lanes3.v`) has the ports of `pimc` and holds one
instance of it at `LANES` = 3.

![Layout of pimc](doc/layout.png)

## Release 1.3, and the derivative's update in nine samples

The current release, 1.3, is commit d9e5825. Its release run `release-d9e5825`
(`make release THREADS=8` in a clean clone, 172 minutes) signed off `pimc`
(**SIGNOFF PASS**, 29 passed, its netlists and final DEF the same files as
release 1.2's) and the two-lane metal-only rehearsal (**SIGNOFF PASS**, 30
passed). `pimc_lanes3` failed there on its update interval alone (16 samples
against 9).

Since then the derivative updates every 9 samples. At three lanes a load at an
update's snapshot is folded into the u pass, the reciprocal takes a fixed 29
cycles, the weight port keeps four word buffers and the covariance queues
eight entries, and banks that loaded in every cycle are clock-gated
(`doc/datapath.rst`, `runs/lanes3-schedule.rst`). The datapath unit testbench
measures the longest update storing last 310 cycles after its boundary
strobe, 14 cycles before that of a 9-sample grid. The two-lane synthesis
netlist is still release 1.2's file (MD5 1f4f12d3).

| Level | Run | Verdict |
|---|---|---|
| `pimc` | release run `release-d9e5825` | **SIGNOFF PASS**, 29 passed |
| `pimc_lanes3` | recording run `signoff3-b1b9160` on main | **SIGNOFF PASS**, 28 passed, goals 6 of 6 |
| `pimc_eco`, the rehearsal | release run `release-d9e5825` | **SIGNOFF PASS**, 30 passed |

The derivative's recording run wrote its figures to `runs/signoff.csv`. Its
release run, `make release` in a clean checkout that rebuilds both levels,
compares them with that record and reads the views back, has not been made,
so release 1.4 is not released yet. [runs/release.rst](runs/release.rst)
gives the release runs, and `doc/layout_lanes3.png` shows the derivative.

## Targets and results

The last column names the run of `pimc` and then that of `pimc_lanes3`. The
two-lane figures of `signoff-a4f321e` equal those of release 1.2's release run
`release-3a26ef7`, and `release-d9e5825` gave the same figures. The
derivative's figures come from its recording run `signoff3-b1b9160` and the
own checks of that layout, `own3-b1b9160` (`runs/lanes3-schedule.rst`).

| Target | Limit | `pimc` | `pimc_lanes3` | Run |
|---|---|---|---|---|
| core clock, setup at SS | 888.889 ps | +21.6 ps WNS (sign-off), +17.2 ps (layout's own report) | +20.3 ps WNS (sign-off) | release-3a26ef7, signoff3-b1b9160 |
| setup, functional mode, SS / FF | not negative | +21.6 / +267.7 ps | +20.3 / +274.5 ps | signoff-a4f321e, signoff3-b1b9160 |
| setup, shift mode, SS / FF | not negative | +2187.0 / +2332.8 ps | +2095.8 / +2335.7 ps | signoff-a4f321e, signoff3-b1b9160 |
| hold, functional mode, SS / FF | 8 ps uncertainty | +22.5 / +5.1 ps | +20.3 / +5.7 ps | signoff-a4f321e, signoff3-b1b9160 |
| hold, shift mode, SS / FF | 8 ps uncertainty | +22.5 / +5.1 ps | +20.3 / +5.7 ps | signoff-a4f321e, signoff3-b1b9160 |
| `clk` insertion delay, SS / FF | at most 350 ps | 303.3 / 175.3 ps | 253.5 / 161.5 ps | release-3a26ef7, own3-b1b9160 |
| `clk` skew, SS / FF | within 80 ps | 33.4 / 22.8 ps | 23.2 / 21.2 ps | release-3a26ef7, own3-b1b9160 |
| `aclk` insertion delay, SS / FF | at most 350 ps | 144.5 / 89.4 ps | 129.8 / 90.1 ps | release-3a26ef7, own3-b1b9160 |
| `aclk` skew, SS / FF | within 80 ps | 5.0 / 4.2 ps | 10.3 / 11.5 ps | release-3a26ef7, own3-b1b9160 |
| sample port registers around their mean, SS / FF | within 30 ps | 6.7 / 5.3 ps | 4.1 / 7.4 ps | release-3a26ef7, own3-b1b9160 |
| sample interval | 36 cycles | 36 cycles | 36 cycles | testbench workload |
| received-to-cancelled latency | at most 44 cycles | 34 cycles | 27 cycles | testbench workload |
| update interval | 24 samples (two lanes), 9 (three) | 24 samples | **9 samples** | testbench workload |
| die area | at most 33,736 um2 (two lanes), 42,865.2 um2 goal (three) | 33,736 um2 | 42,865.2 um2 | signoff-a4f321e, signoff3-b1b9160 |
| starting utilization | 46% | 45.10% | 45.93% | release-3a26ef7, own3-b1b9160 |
| SLVT share | at most 35% of cells | 6.41% of 89,212 | 9.94% of 127,125 | release-3a26ef7, own3-b1b9160 |
| routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, no router or sign-off DRC violation | the same | signoff-a4f321e, signoff3-b1b9160 |
| static IR drop | at most 2.5% per rail, 1.5% goal | 1.11% VDD, 0.70% VSS | 0.85% VDD, 0.77% VSS | signoff-a4f321e, signoff3-b1b9160 |
| standard cells' power | at most 20 mW (goal) | 15.23 mW | 19.86 mW | signoff-a4f321e, signoff3-b1b9160 |
| total power on the level's own workload | reported, macros estimated | 86.46 mW (71.23 mW macros) | 91.13 mW (71.27 mW macros) | signoff-a4f321e, signoff3-b1b9160 |
| full scan | eight chains within one flop | 2,235 or 2,236 flops, shifted without error, chains 0 to 3 end on `aclk` | 2,836 or 2,837 flops, shifted without error, chains 1 to 3 end on `aclk` | release-3a26ef7, own3-b1b9160 |
| spare reach | every site within 20 um | 19.66 um | 19.71 um, 1,316 cells in 94 islands, fails without `spare_68` | release-3a26ef7, own3-b1b9160 |
| reset simulation | no unknown output | pass | pass, 216 cycles | release-3a26ef7, own3-b1b9160 |
| memory read paths (requirement 9) at SS | worst slack and longest routed net | see `runs/memory-paths.rst` | history +261.1 ps and 138.3 um, covariance +58.6 ps and 130.1 um (the read-side rounding in the read's own cycle), weights +256.3 ps and 204.2 um, dictionary +450.4 ps and 185.9 um | own3-b1b9160 |
| coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | 98.7% of lines, 97.4% of branches | signoff-a4f321e, signoff3-b1b9160 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 14 of 20 | signoff-a4f321e, signoff3-b1b9160 |

## Open items

- The derivative's release run has not been made. Its recording run signed
  it off on main, but `make release` in a clean checkout, which rebuilds both
  levels, compares the derivative's figures with the record and reads its new
  views back, was not run for release 1.4. The views of the recording layout
  were read back in all five sessions (`make check-views
  LEVEL=pimc_lanes3`).
- The derivative's standard cells draw 19.86 mW against the goal of 20 mW,
  0.14 mW to spare, and its worst update stores last 14 cycles before the
  boundary of a 9-sample grid. Its covariance read paths keep +58.6 ps at SS
  with the read-side rounding in the read's own cycle.
- The metal-only rehearsal was run on `pimc` only. `make metal-eco
  LEVEL=pimc_lanes3 ECO=NAME` runs the stage on the derivative, and `make
  eco-refusal LEVEL=pimc_lanes3` shows it refusing an open input (FLW-0964). A
  change to the derivative would need a sign-off configuration of its own
  beside `signoff/pimc_eco.toml`.
- `pimc_lanes3` meets both mutant bars exactly, 26 of 30 and 14 of 20. The
  tie of lane 0's store unit has no test, and four of its control survivors
  were not worked out. Of the six that survived in release 1.1's draw of
  `pimc`, one in the updater was not worked out (`doc/verification.rst`).
- Five reset terms of the clock gates' enables have no reset case of their own
  (`doc/clock_gating.rst`).
- Timing, power and drop through the macros rest on typical-only views with a
  10% derate and on placeholder power, so those figures are estimates.
- The drop along M9 between the chip's landings assumes ideal landings
  (`doc/integration.rst`). With a landing on each M9 strap at least every 4 um,
  or a strap of the chip's along it, that drop stays under 0.1% on both
  levels, and the chip's grid may add 1.29% on VDD and 1.69% on VSS to `pimc`
  and 1.55% and 1.63% to `pimc_lanes3`.
- Equivalence holds scan off and leaves part of the compare points to random
  cycles, 1,148 of 55,380 in release 1.1 (`doc/signoff.rst`).
- Sign-off holds the clock trunks to the LEF's spacing, not to their
  double-spacing rule. The own check `make check-trunk-spacing` holds them to
  the rule and passes at both levels (`runs/clock-ndr.rst`). In release 1.0
  global route left two edges one track over its adjusted capacity, with free
  tracks, and detailed routing was clean.
- Four spare islands of `pimc` stand in the 12 um channels between the history
  macros, which the specification keeps clear (`doc/metal_eco.rst`).
- The spare gates are RVT cells of drive 1, and a change on a path within a few
  tens of picoseconds of the worst slack may not fit them. The rehearsal's
  first mapping missed setup by 24.4 ps, and its second leaves +13.6 ps.
- In the rehearsal the hold slack at FF fell by 0.5 ps on a scan path that the
  edits do not touch. The cause was not traced.
- The stage's retry on nets that the router names was not exercised. No
  simulation compares a spare flop with the register that it copies.
- One read-back session of the derivative's first views stopped once with
  `STA-0341` and passed when run again. The cause was not found, and release
  1.3's release run passed all five sessions at the first try.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's tests and the six unit testbenches, and the
datapath unit testbench again at three lanes. For each level it then runs the
testbench under the sign-off command (with coverage and mutants for `pimc`),
synthesis to global placement with its checks, equivalence of the placed
netlist with the RTL, and the early sign-off. The two levels run side by
side at six threads each. It ends with a count of passed and failed steps, and
took 14.5 minutes on a clean clone with an empty home folder
(`runs/lanes3-schedule.rst`).

Every target takes `LEVEL=pimc` (the default) or `LEVEL=pimc_lanes3`.
`make signoff` builds the layout to GDS and runs the whole sign-off with the
project's own checks, and for `pimc` the metal-only rehearsal too. `make
views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) to
`build/views/` or `build/views_lanes3/`. `make release` runs the sign-off with
the release bars and the own checks for both levels, then writes the views,
reads them back and puts the run's reports in `build/views/reports/` and
`build/views_lanes3/reports/`. It ends with a line for each level. `make
metal-eco ECO=NAME` applies the edit list `eco/NAME.edits` to a copy of the
release database.

The project needs `signoff`, the sign-off command, whose verdict SIGNOFF PASS
alone counts as signed off. It also needs the team's synthesis, layout,
simulation and equivalence tools, which [tools/README.rst](tools/README.rst)
names with their versions, steps and targets, and OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, ImageMagick, and
Python 3 with NumPy.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, and the derivative's top in `rtl/levels/` |
| `design.json`, `designs/` | the design descriptions of both levels |
| `models/`, `tb/` | models of the macros and clock gate, and the testbench |
| `model/`, `tests/` | the reference model, its tests, and the unit testbenches |
| `constraints/`, `flow/` | SDC by mode, and the layout scripts |
| `eco/` | edit lists of metal-only changes |
| `scripts/` | the own checks and reports |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/`, `runs/` | the specification and notes, and the record of each run |
| `tools/` | everything that names the team's tools |
