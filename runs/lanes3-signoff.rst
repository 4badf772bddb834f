Three-lane derivative: sign-off
===============================

First whole sign-off
--------------------

The first whole sign-off of the routed derivative (``make signoff-run LEVEL=pimc_lanes3
SIGNOFF_FLAGS=--record``, run ``signoff3-68d28a3``, on the layout that the scripts of commit e98eaec
build) passed 27 checks and failed one::

    FAIL  goals        4 of 6 items passed, 0 s
            fail ir_drop_pct: 1.7599 (at most 1.5)
            fail bench_update_interval_samples: 16 (at most 9) [open: ...]
    SIGNOFF FAIL pimc_lanes3 (not signed off): 27 passed; failed: goals

The update interval is the open item of ``signoff/pending``. The drop of 1.76% on ``VDD`` met the
limit of 2.5% but not the project's goal of 1.5%. It lay at the east covariance banks, while every
other macro stayed near 0.8%:

============================================  ===============  ===============
Worst ``VDD`` drop at a macro                 two-lane block   derivative
============================================  ===============  ===============
``u_datapath.g_cov[3]`` (east, south row)     0.78%            1.76%
``u_datapath.g_cov[1]`` (east, north row)     0.76%            1.43%
``u_datapath.g_cov[2]`` (west, south row)     0.82%            0.79%
history macros                                0.79 to 0.85%    0.81 to 0.85%
============================================  ===============  ===============

The M9 straps stand 10.8 um apart for each net, and a covariance bank is 8.36 um wide. On the
two-lane die a strap of each net crosses every bank, the west banks' ``VDD`` strap overlapping
their edge by 0.16 um. On the taller die the east banks start at x = 117.674 um, between the
``VDD`` straps at 116.48 and 127.28 um, so their ``VDD`` current left over M8 to the straps beside
them. ``flow/macros.tcl`` now moves a derivative's covariance bank away from the central column,
a site at a time, until a strap of each net lies within it (``COVARIANCE_ON_STRAPS``, set for the
derivative alone so that the two-lane floorplan keeps its released places). The east banks moved
to x = 119.240 um, and nothing else in the floorplan changed. The power grid and the macro
placement read the strap geometry from the same settings in ``flow/config.mk``.

The power and drop checks alone on the new layout (run ``ir3-bcf1d61``, ``signoff run
signoff/pimc_lanes3.toml --only power,ir``) gave 0.85% on ``VDD`` and 1.25% on ``VSS``, the latter
at the dictionary, as on the first layout. The rebuilt layout met timing in the flow's own report
(setup +12.7 ps at SS, hold +6.2 ps at FF, against +12.8 and +3.6 ps before).

Two-lane block
--------------

The derivative changes no module of the frozen RTL, and the two-lane block's synthesis and layout
are the same files as release 1.2's. Each was rebuilt from the scripts of this release and compared
by MD5 with the build of release 1.2 (``make synth`` and ``make final``, ``LEVEL=pimc``, 8 threads):

========================================  ====================================  ==================
File                                      Release 1.2 and this release          Rebuilt at
========================================  ====================================  ==================
``build/flow/lanes2/synth/pimc.v``        ``1f4f12d30bc1ceaf44334ab49e038beb``  ea3403c, e98eaec
``.../base/6_final.def``                  ``645cc26c66c242dcf926d4b23526bed4``  e98eaec, c4be95d
``.../base/6_final.v``                    ``ec024e33c721e18dee0603a399a6c7a0``  e98eaec, c4be95d
========================================  ====================================  ==================

One rebuild in between (commit bcf1d61) gave another final DEF (``b016cb9d``): the rule that lines
the covariance banks up with the M9 straps had moved the two-lane west banks by nine sites, whose
``VDD`` strap overlaps their edge by 0.16 um instead of lying within it. Commit c4be95d applies the
rule to the derivative alone, and the rebuild after it gave ``645cc26c`` again.

The two-lane recording run (``make signoff-run LEVEL=pimc SIGNOFF_FLAGS=--record``, run
``signoff-a4f321e``) ended ``SIGNOFF PASS pimc: 28 passed`` and wrote the same 16 figures to
``runs/signoff.csv`` as release 1.2's recording run, so the file did not change.

Testbench
---------

``tb/pimc_tb.sv`` serves both levels. Against release 1.2 it changes as follows:

- The parameter ``LANES`` is gone. The lane count and the module placed as ``dut`` come from the
  defines ``PIMC_LANES`` and ``PIMC_DESIGN``, which ``design.json`` (2, ``pimc``) and
  ``designs/pimc_lanes3.json`` (3, ``pimc_lanes3``) give. Neither has a default, so a build
  without one stops.
- A case is refused unless the ``lanes`` line of its ``.txt`` file names the build's count, and a
  run is refused on a level that it is not written for.
- At three lanes the bench plays ``converge_lanes3`` as its workload, skips the two-lane cases at
  the ends of ``interrupts`` and ``core_reset``, moves the one-edge reset to strobe 6, and adds the
  runs ``snapshot_load_lanes3``, ``ranges_lanes3`` and ``forgetting_lanes3``.
- The two-lane runs are unchanged. Their logs under sign-off equal release 1.2's line for line,
  except the first line, which now names the lane count.
