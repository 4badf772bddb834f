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

## State of main

The current release, 1.3, is commit d9e5825. Its release run `release-d9e5825`
signed off `pimc` and the two-lane metal-only rehearsal, and `pimc_lanes3`
failed there on its update interval alone (16 samples against 9).

Since then, on main:

- The derivative updates every 9 samples. Its longest update stores last 310
  cycles after its boundary strobe, 14 cycles before that of a 9-sample grid
  (`runs/lanes3-schedule.rst`).
- The bus port, the receive numbering and the interrupt copy were repaired at
  both levels (`runs/port-repair.rst`). The core's reset passes three flops and
  takes effect at `clk` edge C + 3, and the bus side reads its second stage, so
  no request is accepted at an edge at which the core counts as in reset, and
  none at the edge at which a bus reset clears it. The first received sample is
  numbered from the latest transmit strobe, so `PAIRING.offset` alone sets the
  distance between a received sample and its vector, however late either stream
  starts. Write it before the samples start, because the reset value 0 pairs no
  sample. No interrupt event is lost to a clear.
- `aresetn` must be sampled low at two `aclk` edges at least, so that it
  holds both response valids low until the bus interface takes its reset, and
  no response from before a bus reset shows after it (`doc/interface.rst`,
  Resets). The testbenches drive bus resets of two edges or more and refuse one
  of a single edge.
- The five reset synchronizer flops are plain flops off the scan chains again,
  and the floorplan check fails unless it finds all five so
  (`runs/bus-reset-scan.rst`).
- Both levels were laid out again from the scripts of commit d88ba17 and
  signed off in recording runs at commits 708b408 (`pimc`) and eefd157
  (`pimc_lanes3`), which wrote their figures to `runs/signoff.csv`. The views
  of both were written and read back.

| Level | Run | Verdict |
|---|---|---|
| `pimc` | recording run `signoff-708b408` | **SIGNOFF PASS**, 28 passed, goals 6 of 6 |
| `pimc_lanes3` | recording run `signoff3-eefd157` | **SIGNOFF PASS**, 28 passed, goals 6 of 6 |

Release 1.4, `make release` of both levels in a clean checkout, has not been
made. The metal-only rehearsal (`eco/rehearsal.edits`, `signoff/pimc_eco.toml`,
`make metal-eco` and `make eco-signoff`) names cells of release 1.3's `pimc`
layout, so it runs at commit d9e5825, and `make signoff` no longer runs it.
[runs/release.rst](runs/release.rst) gives the release runs, and
`doc/layout_lanes3.png` shows the derivative.

## Targets and results

The figures come from the recording runs of the layouts of commit d88ba17,
`signoff-708b408` for `pimc` and `signoff3-eefd157` for `pimc_lanes3`, and
from the own checks of the same layouts, `own-708b408` and `own3-eefd157`
(`runs/bus-reset-scan.rst`). The workload figures come from the testbench under
sign-off.

| Target | Limit | `pimc` | `pimc_lanes3` |
|---|---|---|---|
| core clock, setup at SS | 888.889 ps | +11.8 ps WNS (sign-off), +7.6 ps (layout's own report) | +14.6 ps WNS (sign-off), +9.0 ps (layout's own report) |
| setup, functional mode, SS / FF | not negative | +11.8 / +271.8 ps | +14.6 / +269.1 ps |
| setup, shift mode, SS / FF | not negative | +542.2 / +733.5 ps | +465.0 / +721.6 ps |
| hold, functional and shift mode, SS / FF | 8 ps uncertainty | +12.8 / +5.4 ps | +21.9 / +7.9 ps |
| `clk` insertion delay, SS / FF | at most 350 ps | 289.1 / 170.1 ps | 274.1 / 175.8 ps |
| `clk` skew, SS / FF | within 80 ps | 28.7 / 22.7 ps | 30.0 / 22.1 ps |
| `aclk` insertion delay, SS / FF | at most 350 ps | 170.8 / 105.4 ps | 137.0 / 91.6 ps |
| `aclk` skew, SS / FF | within 80 ps | 3.7 / 3.1 ps | 3.7 / 2.9 ps |
| sample port registers around their mean, SS / FF | within 30 ps | 6.5 / 5.9 ps | 5.8 / 6.5 ps |
| `aclk` against `clk` at the pins | stated in `doc/integration.rst` | 87.9 ps after to 24.5 ps before | 71.6 ps after to 30.8 ps before |
| sample interval | 36 cycles | 36 cycles | 36 cycles |
| received-to-cancelled latency | at most 44 cycles | 34 cycles | 27 cycles |
| update interval | 24 samples (two lanes), 9 (three) | 24 samples | 9 samples |
| die area | at most 33,736 um2 (two lanes), 42,865.2 um2 goal (three) | 33,736 um2 | 42,865.2 um2 |
| starting utilization | 46% (the own check fails above 46.5%) | 45.28% | 46.08% |
| SLVT share | at most 35% of cells | 13.48% of 90,842 | 9.54% of 128,023 |
| routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, no router or sign-off DRC violation | the same |
| static IR drop | at most 2.5% per rail, 1.5% goal | 1.11% VDD, 0.70% VSS | 0.85% VDD, 0.77% VSS |
| standard cells' power | at most 20 mW (goal) | 15.10 mW | 19.47 mW |
| total power on the level's own workload | reported, macros estimated | 86.33 mW | 90.74 mW |
| full scan | eight chains within one flop, reset synchronizers off the chains | 2,234 or 2,235 flops, chains 0 to 3 end on `aclk`, shifted without error | 2,835 or 2,836 flops, chains 1, 2, 3 and 5 end on `aclk`, shifted without error |
| spare reach | every site within 20 um | 19.66 um, 1,036 cells in 74 islands, fails without `spare_69` | 19.71 um, 1,316 cells in 94 islands, fails without `spare_68` |
| reset simulation | no unknown output | pass | pass |
| coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | 98.7% of lines, 97.4% of branches |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 14 of 20 |

## Open items

- Release 1.4 has not been made: no `make release` in a clean checkout has
  rebuilt both levels at today's RTL, compared them with the record and read
  their views back in one run. The recording runs wrote the record, and the
  views of both new layouts were written and read back
  (`runs/bus-reset-scan.rst`).
- The readies may be high at `aclk` edges G and G + 1 of a bus reset, where a
  compliant master holds its valids low (`doc/interface.rst`, Bus reset
  alone).
- The shift-mode setup slack at SS is now set by the input-to-output path from
  `aresetn` to the readies through the scan-mode bypass (+542.2 ps). On a
  rebuild of the previous layout the sign-off reports +490.0 ps on that path,
  where the earlier runs recorded +2167.7 ps, and why the two differ was not
  found (`runs/bus-reset-scan.rst`).
- `PAIRING.offset` resets to 0, which pairs no sample, so the chip must write
  the distance of its streams before cancellation can work
  (`doc/integration.rst`).
- The metal-only rehearsal was not repeated on the new layouts. Its edit lists
  and sign-off configuration name cells of release 1.3's `pimc` layout and run
  at commit d9e5825. `make eco-refusal` runs on each new layout.
- The derivative's standard cells draw 19.47 mW against the goal of 20 mW,
  and its covariance reads, with the read-side rounding in the read's own
  cycle, keep +42.3 ps at SS (`make report-memory-paths`).
- `pimc_lanes3` meets both mutant bars exactly, 26 of 30 and 14 of 20. The tie of a store unit's
  rounding has no test, and four control survivors of release 1.4's draw were
  not worked out (`doc/verification.rst`).
- The tables of `doc/integration.rst` on pins, port timing, power by group,
  drop along M9 and the hand-off views give the layouts named beside them
  (release 1.2's for `pimc`, `signoff3-b1b9160` for the derivative). Its clock
  crossing bounds and the scan chains of both levels are from the new
  layouts, and `runs/bus-reset-scan.rst` gives the other figures of the new
  layouts.
- Five reset terms of the clock gates' enables have no reset case of their own
  (`doc/clock_gating.rst`).
- Timing, power and drop through the macros rest on typical-only views with a
  10% derate and on placeholder power, so those figures are estimates.
- The drop along M9 between the chip's landings assumes ideal landings
  (`doc/integration.rst`).
- Equivalence holds scan off and leaves part of the compare points to random
  cycles (`doc/signoff.rst`).
- Sign-off holds the clock trunks to the LEF's spacing, not to their
  double-spacing rule. The own check `make check-trunk-spacing` holds them to
  the rule and passes at both levels.
- Spare islands of `pimc` stand in the 12 um channels between the history
  macros, which the specification keeps clear (`doc/metal_eco.rst`). The spare
  gates are RVT cells of drive 1, and a change on a path within a few tens of
  picoseconds of the worst slack may not fit them.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's tests and the six unit testbenches, and the
datapath unit testbench again at three lanes. For each level it then runs the
testbench under the sign-off command (with coverage and mutants for `pimc`),
synthesis to global placement with its checks, equivalence of the placed
netlist with the RTL, and the early sign-off. The two levels run side by
side at six threads each. It ends with a count of passed and failed steps, and
took 7 minutes 27 s on a clean clone of 5fa7182 with an empty home folder,
alone on this machine (`ci-5fa7182`, `runs/bus-reset-scan.rst`).

Every target takes `LEVEL=pimc` (the default) or `LEVEL=pimc_lanes3`.
`make signoff` builds the layout to GDS and runs the whole sign-off with the
project's own checks and the refusal of the metal-only stage. `make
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
