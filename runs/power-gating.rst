Standard-cell power and the block's own drop
============================================

Release 1.0's own reports gave the reasons for this change. Its sign-off ``power`` check on the
workload (typical corner, 888.889 ps) read 100.2 mW, of which the standard cells drew 29.0 mW:
17.8 mW in the registers, almost all of it clock-pin power in cycles that load nothing, 7.5 mW in
the clock tree and 3.6 mW in other logic. Only 79 clock gates served 17,809 flops while a sample
arrives once every 36 cycles. Its ``ir`` check read 2.35% of ``VDD`` at a history macro in the
south-west corner and 1.98% of ``VSS`` at a leaf buffer, which left the chip's grid 1.0 mV of the
2.5%. These figures were repeated exactly on the release 1.0 layout by run ``ir-base``
(``--only power,ir``).

The targets were at most 20 mW for the standard cells (the sign-off's clock, sequential and
combinational figures together) and at most 1.5% of drop on each rail, both now goals in
``signoff/pimc.toml``.

Register gating
---------------

97 clock gates were added, each enabled by a load condition of the RTL, with the core reset in the
enable of every bank that holds a register with a reset value (``doc/clock_gating.rst``).
Synthesis then puts 15,233 of 17,815 registers behind 176 gates. The first layout of the gated
RTL on the old grid (run ``gated-oldgrid``, a whole sign-off of the working tree at commit ba4f44f with the goals added) met timing and read
14.86 mW for the standard cells, but its drop rose to 2.60% of ``VDD`` at a leaf buffer of the
new tree in the south-west corner::

    goals standard_cell_power_mw pass 14.865 (at most 20)
    ir drop/VDD fail 2.5989 % (at most 2.5), 18.2 mV at clkbuf_leaf_110_clk (11.016, 26.73)

Grid
----

The drop had three causes in the grid, which ``runs/grid-drop.rst`` traces: M8 straps over the
macros that reached M9 only outside the outlines, rails ending at a macro that were fed from one
side, and the dictionary with no ``VDD`` strap over it. With via arrays over the macros, M3 straps
at the row ends and a denser dictionary grid, the release 1.0 netlist reads 1.11% and 0.71%
(run ``grid-final``), which judges the grid with every macro clocked in every cycle.

Result
------

The recording run ``signoff-e1609d2`` (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit e1609d2) built the gated RTL on the new grid and ended SIGNOFF PASS::

    goals ir_drop_pct pass 1.1086 (at most 1.5)
    goals standard_cell_power_mw pass 14.931 (at most 20)
    figures: ... power_mw=86.155 period_ns=0.88889 setup_slack_ns=0.020962 hold_slack_ns=0.007011 ...

==================================== ================ ================ ================
Figure                               Release 1.0      New grid, 1.0    Release 1.1
                                     ``ir-base``      netlist          candidate
                                                      ``grid-final``   ``signoff-e1609d2``
==================================== ================ ================ ================
Clock tree and gates (mW)            7.52                              4.60
Registers (mW)                       17.82                             7.36
Other logic (mW)                     3.63                              2.97
Standard cells (mW), at most 20      28.97                             14.93
Macros, placeholder views (mW)       71.23                             71.22
Total (mW)                           100.20           100.30           86.16
Total without the macros (mW)        28.97                             14.93
``VDD`` drop, at most 1.5%           2.35%            1.11%            1.11%
``VSS`` drop, at most 1.5%           1.98%            0.71%            0.70%
Setup slack at SS (ps)               23.0             26.4             21.0
Hold slack (ps)                      7.6              9.1              7.0
==================================== ================ ================ ================

The leakage (1.38 mW, 1.29 mW of it in the macros) lies within the groups. The registers' power
by unit, from the ``power/instances.tsv`` of each run:

===================== ============= =============
Unit                  Release 1.0   Release 1.1
                      (mW)          candidate (mW)
===================== ============= =============
Lane stores           4.06          0.43
Lanes                 3.73          2.54
Selection             1.92          0.39
Updater               1.89          0.90
Covariance queue      1.67          0.12
Basis                 1.64          1.24
Receive path          1.33          0.74
Transmit capture      0.29          0.29
Bus and registers     0.26          0.24
Other                 1.04          0.47
===================== ============= =============

The lanes keep the most, because their operand and first multiplier banks load in 80% of the
cycles. The macros were not gated, so their placeholder power is the same, and it counts toward no
target.

Not covered
-----------

- The macros' power comes from typical-only placeholder views and the sign-off's own figures, so
  every total and drop here is an estimate.
- Glitch power is left out, because the activity comes from a simulation without cell delays.
- The dynamic drop was not judged.
