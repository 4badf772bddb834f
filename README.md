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
derate, and power and IR drop on the macros' Liberty views, so those
figures are estimates.

The last full sign-off run (`signoff-c9bb0b8`), in a clean checkout of
commit c9bb0b8 with the layout of the frozen RTL rebuilt there, ended
**SIGNOFF PASS** with no open item. The project's own checks of
that layout pass at both corners. `doc/signoff.rst` gives the details.

RTL freeze is declared at RTL state 3970d06 (the commit "Declare the RTL's
functions automatic"). From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The die outline was
derived for the frozen netlist (`runs/rtl-freeze.rst`).

The block is flat, so sign-off's timing is already flat timing, and no
separate flat-timing script applies.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888.889 ps | +22.5 ps WNS (sign-off), +14.2 ps (layout's own report) | signoff-c9bb0b8, freeze-3970d06 |
| hold, SS and FF | 8 ps uncertainty | +8.9 ps worst (sign-off) | signoff-c9bb0b8 |
| `clk` insertion delay, SS / FF | at most 350 ps | 274.2 / 160.0 ps | rtl-freeze |
| `clk` skew, SS / FF | within 80 ps | 37.9 / 19.8 ps | rtl-freeze |
| `aclk` insertion delay, SS / FF | at most 350 ps | 168.6 / 102.7 ps | rtl-freeze |
| `aclk` skew, SS / FF | within 80 ps | 3.0 / 3.3 ps | rtl-freeze |
| sample port registers around their mean | within 30 ps | 5.6 ps (SS), 4.3 ps (FF) | rtl-freeze |
| sample interval | 36 cycles | 36 cycles | testbench workload, signoff-c9bb0b8 |
| received-to-cancelled latency | at most 44 cycles | 34 cycles | testbench workload, signoff-c9bb0b8 |
| update interval, two lanes | at most 24 samples | 24 samples | testbench workload, signoff-c9bb0b8 |
| starting utilization | 46% | 45.91% (frozen RTL) | rtl-freeze |
| SLVT share | at most 35% of cells | 5.79% of 89,710 cells | rtl-freeze |
| routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, no overflow, no router violation | freeze-3970d06 |
| static IR drop | at most 2.5% per rail | 2.36% VDD, 1.84% VSS | signoff-c9bb0b8 |
| full scan | eight balanced chains | 8 chains of 2,226 or 2,227 flops, shifted without error | rtl-freeze |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | signoff-c9bb0b8 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff-c9bb0b8 |

The die is 201.204 x 167.670 um with ten macros. `LANES` is 2: the first
synthesis gave about 74,000 cells with two lanes and 93,000 with three, and
two is nearer the plan's estimate of 50,000 (`runs/first-synthesis.rst`).
The frozen RTL synthesizes to 78,345 standard cells.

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
