Static drop of the block's grid
===============================

The block's grid feeds the M1 and M2 rails from M9 straps (0.64 um, one of each net every
10.8 um) through a via stack at each crossing of a rail and a strap of its net, and spreads the
supply between the M9 straps with M8 straps centred on every third rail of each net. The macros get
M5 straps that join their M4 supply stripes to M8. Release 1.0 gave a static drop of 2.35% of VDD
and 1.98% on VSS (the sign-off's ``ir`` check at 0.70 V, the typical corner), which left the chip
1.0 mV of the 2.5% budget. The aim was at most 1.5% on each rail with the same netlist, every macro
clocked in every cycle.

Causes
------

The worst VDD place was a transmit history macro in the south-west corner, and the other macros
followed it. No rows lie over a macro, so no rail stack joins M8 to M9 there. The VDD strap on M9
over ``u_tx_capture.g_history[2]`` (x 8.16 to 8.80 um) had no V8 cut from y = 1.07 to 30.47 um, and
the macro's current ran along seventeen 0.36 um M8 straps to the next VDD strap 10.8 um east, and
up through one two-cut rail stack there. The sign-off's solver puts each macro's current at the
middle of each of its supply stripes, so about 0.6 mA enters every VDD stripe of a 64x64 register
file (6.2 mW a macro in this workload).

::

    u_tx_capture.g_history\[2\].u_history.u_macro,VDD,M1,5.2600,15.0240,0.683521
    M4,4.6200,15.7920,M4,5.2600,15.7920,2.970e-04
    M4,5.2600,15.7920,M4,6.7800,15.7920,2.970e-04

The worst VSS place was two leaf clock buffers (BUFx12, 29 uA each) at the west end of a rail in
the channel between the north covariance banks. A rail that ends at a macro is fed from one side
only, and the only VSS strap in that channel is 6.1 um from the buffers. The rail (M1 and M2 in
parallel, about 28 ohm/um) dropped about 10 mV, and its single stack, 46 ohm from M2 to M9, another
4 mV:

::

    clkbuf_leaf_171_clk,VSS,M1,94.1760,164.1600,0.013887
    M8,100.2800,164.1600,M9,100.2800,164.1600,8.689e-05

The same one-sided rails gave the next VDD places (11.3 mV at ``clkbuf_leaf_160_clk``, beside a
history macro, 10 um from the next VDD strap). With the macros fixed, the dictionary became the
worst VDD place. No VDD strap on M9 crosses it, so its current (4.5 mA) leaves over M8 to the strap
3 um west of it. Its grid had only two VDD straps on M5.

Fix
---

``flow/pdn.tcl`` now builds three more parts of the grid:

- The M8 straps get via arrays to M9 at each M9 strap over a macro outline, three by six cuts with
  a cut pitch of 0.114 um. No rail stack stands there, so no V8 cut overlaps.
- Each column of row ends beside a macro gets a VSS and a VDD strap on M3, on two tracks of the
  tap cells (0.108 um wide) at the row ends. They join every rail of their net with a V2 cut and
  every M8 strap of their net with a stack of at most two cuts a layer, with a cut pitch of 0.1 um.
  The first try with the generator's own pitch left V6 cuts 34 nm apart (rule V6.S.1-2-3, 45 nm).
- The dictionary gets a grid of its own with M5 straps every 1.08 um in place of 2.16. Only about
  6 um of signal wire crosses it, against some 10 mm on M5 to M7 over the register files, whose
  strap pitch stays as it was.

The rail-end stacks take three M4 tracks and two M6 tracks at each M8 strap they meet, along 16
columns. In the rebuilt layout global route came out at 25.8% use (25.6% in the release) with five
overflowing edges (six), and the detailed router ended with no violation.

Each step was tried first on the release layout: the grid was built by the generator on the
release floorplan, its supply wiring put into the release DEF, and the sign-off's own ``ir``
scripts (from run ``ir-base``, with its power) run on it, in ``build/scratch``. That loop gave the
release figures exactly on the release grid. The trials' rail-end stacks still had the generator's
own cut pitch.

Results
-------

======================= ================================ ======================================== ======================================
Run                     Layout and grid                  VDD drop, worst place                    VSS drop, worst place
======================= ================================ ======================================== ======================================
``ir-base``             release 1.0                      2.35% (16.5 mV), ``g_history[2]`` macro  1.98% (13.9 mV), ``clkbuf_leaf_171_clk``
``scratch/ir_try``      release, macro arrays            1.53% (10.7 mV), ``clkbuf_leaf_160_clk`` 1.98% (13.9 mV), ``clkbuf_leaf_171_clk``
``scratch/ir_ends2``    release, arrays and row ends     1.48% (10.3 mV), dictionary macro        0.71% (5.0 mV), ``clkbuf_leaf_2_clk``
``scratch/ir_final``    release, all three               1.14% (8.0 mV), ``sample_pin[80]``       0.71% (5.0 mV), ``clkbuf_leaf_2_clk``
``grid-final``          rebuilt with the new grid        1.11% (7.8 mV), dictionary macro         0.71% (4.94 mV), ``rebuffer8683``
======================= ================================ ======================================== ======================================

The rebuilt layout (``make gds THREADS=6``) has the release netlist: synthesis gave the same file
(MD5 9d0c5662). Its sign-off run ``grid-final`` (``--only power,ir,routing,drc,grid``) read
100.3 mW and passed all five checks. The worst lines after the fix:

::

    u_select.u_dictionary.u_macro,VDD,M1,197.3690,6.5280,0.692200
    rebuffer8683,VSS,M1,158.8680,89.6400,0.004935

At the release's worst places the drop is now 5.9 mV on VDD at ``g_history[2]`` and 2.9 mV on VSS
at the two leaf buffers at (94.18, 164.16) um, which the rebuilt tree names ``clkbuf_leaf_301_clk``
and ``clkbuf_leaf_302_clk``.

Timing still passes. Run ``grid-timing`` (``--only timing``) read a setup slack of 26.4 ps and a
hold slack of 9.1 ps, against 23.0 and 7.6 ps at the release, and the flow's final report:

::

    final: corner slow setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 24.9 ps, TNS 0.0 ps
    final: corner fast setup WNS 253.2 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps

Drop along the M9 straps
------------------------

The sign-off feeds each net at its whole M9 pin shapes, so the drop along an M9 strap between the
chip's landing points comes on top of these figures. An M9 strap is 0.64 um wide. The sign-off
takes M9 at 0.401 ohm a square (0.627 ohm/um for the strap). The kit's extraction rule
(``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``, ``Metal 9 RESOVER``, 0.00889465 at the minimum
width of 0.04 um) gives 0.356 ohm a square (0.556 ohm/um).

On average a strap carries the block's current over the number of straps of its net: 100.3 mW at
0.70 V is 143.3 mA, so 7.96 mA a VDD strap and 7.54 mA a VSS strap over 165.6 um. Spread evenly, the
drop midway between two landings p apart is I R p^2 / 8L. The straps over the macros carry far more,
and in a few places. The VDD strap at x = 8.48 um takes 24.8 mA, most of it from the two history
register files through the new via arrays. The worst strap was therefore worked out from the V8
currents of run ``grid-final`` (``ir/NET.current.csv``), with landings at both ends of each strap and
evenly spaced between them:

=============== ============================= ============================== ==============================
Landing pitch   Even load, mean strap (VDD)   Worst strap, sign-off's M9     Worst strap, kit's M9
=============== ============================= ============================== ==============================
4 um            0.06 mV                       0.56 mV (VSS 0.57)             0.50 mV (VSS 0.51)
10 um           0.38 mV                       3.17 mV (VSS 3.14)             2.81 mV (VSS 2.79)
20 um           1.51 mV                       11.11 mV (VSS 9.04)            9.86 mV (VSS 8.02)
40 um           6.03 mV                       33.98 mV (VSS 28.60)           30.15 mV (VSS 25.38)
=============== ============================= ============================== ==============================

The sign-off's ``ir`` percentage is of the typical supply, 0.70 V, so 0.1% there is 0.70 mV. At the
slow corner's 0.63 V it is 0.63 mV, which is the stricter bound. An even load would allow a landing
every 12.9 um, but the straps over the macros need one every 4 um (0.56 and 0.57 mV) at most, or a
strap of the chip's grid along their whole length. A strap end without a landing adds more: the
first landing should lie at the end itself.

Not checked
-----------

- The sign-off's ``drc`` ran on 72 of the die's 357 windows. The flow's deck was also run on 21
  windows of 10 um, around every column of row-end straps and over five macros, in the rebuilt and
  in the release GDS. Apart from rules that stock blocks break, both show only M4.W.3 inside the
  macro outlines (1,820 markers against 1,612), at the vias onto the macros' M4 pins. The GDS has no
  metal for those pins, which the sign-off draws from the LEF. The same check found V6.S.1-2-3 at
  the first rail-end stacks.
- LVS, antennas and the rest of the sign-off were not run on the rebuilt layout, nor the
  dynamic drop. Current density is not judged (ASAP7 gives no limits).
- The macros' power is Liberty's and the sign-off's placeholder figures, so every drop here is an
  estimate. (This run judged the release 1.0 netlist only. The gated release 1.1 layout was judged
  by the sign-off of ``signoff-e1609d2`` and ``release-8279038``: 1.11% on ``VDD`` and 0.70% on
  ``VSS``, ``runs/release.rst``.)
- The drop along M9 assumes ideal landings and leaves out the chip's own vias and straps.
