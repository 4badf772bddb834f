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

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
Timing through the macros rests on their typical-only views with a 10%
derate, so those figures are estimates.

The design is **not signed off**. The last full sign-off run, on the final
layout, passed every layout, timing, equivalence, crossing, DRC and LVS
check. It failed bench, coverage, gate simulation, power, IR drop and the
workload goals because the testbench then printed a second verdict after
its first, which has been fixed since but not run again in full. The
mutant check is open: with no mutant inserted, the RTL as Yosys reads it
fails the testbench, while the RTL and both netlists pass it. The record
of sign-off figures (`runs/signoff.csv`) is not written yet. RTL freeze is
not declared. `doc/signoff.rst` gives the details.

The block is flat, so sign-off's timing is already flat timing, and no
separate flat-timing script applies.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888.889 ps | +23.5 ps WNS, 0 TNS | final-e0adc234 |
| hold, SS and FF | 8 ps uncertainty | +14.6 ps (SS), +8.7 ps (FF) | final-e0adc234 |
| `clk` insertion delay, SS / FF | at most 350 ps | 263.3 / 151.0 ps | routed-checks |
| `clk` skew, SS / FF | within 80 ps | 24.2 / 11.8 ps | routed-checks |
| `aclk` insertion delay, SS / FF | at most 350 ps | 108.8 / 58.4 ps | routed-checks |
| `aclk` skew, SS / FF | within 80 ps | 1.5 / 1.5 ps | routed-checks |
| sample port registers around their mean | within 30 ps | 5.7 ps (SS), 4.7 ps (FF) | routed-checks |
| sample interval | 36 cycles | 36 cycles | testbench workload |
| received-to-cancelled latency | at most 44 cycles | 34 cycles | testbench workload |
| update interval, two lanes | at most 24 samples | 24 samples | testbench workload |
| starting utilization | 46% | 45.95% (first synthesis) | first-synthesis |
| SLVT share | at most 35% of cells | 7.90% of 86,139 cells | routed-checks |
| routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, no overflow, no router violation | final-e0adc234 |
| static IR drop | at most 2.5% per rail | within 2.5% on the first routed layout; not judged on the final one | signoff1-e0adc234 |
| full scan | eight balanced chains | 8 chains of 2,169 or 2,170 flops | routed-checks |

The die is 200.232 x 166.860 um with ten macros. `LANES` is 2: the first
synthesis gave about 74,000 cells with two lanes and 93,000 with three, and
two is nearer the plan's estimate of 50,000 (`runs/first-synthesis.rst`).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's tests, the testbench and its mutants under
the sign-off command, synthesis to global placement with the floorplan and
constraint checks, equivalence of the placed netlist with the RTL, and the
early sign-off of the placed layout. It ends with a line that counts the
passed and failed steps. `make signoff` rebuilds the layout to GDS from a
clean checkout and runs the whole sign-off with the project's own checks,
and `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF
and SDC) to `build/views/`.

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
