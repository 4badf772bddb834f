Three-lane derivative: first synthesis and outline
==================================================

The derivative ``pimc_lanes3`` holds one ``pimc`` at ``LANES`` = 3. Its first synthesis
(``make synth LEVEL=pimc_lanes3``, 15 seconds on 4 threads) gave::

    [FLOW-040] 98294 cells, 21262 of them registers, area 17962.8; the clock of 889 ps is met
      with 5 ps to spare, by an estimate of the layout

``scripts/derive_die.py`` sized the die from that netlist, with the same settings as the two-lane
block's (1.2:1, 46% of the core for cells and macros)::

    derive_die: 98284 standard cells, 14554.4 um2; 10 macros, 3490.5 um2
    derive_die: core for 46.00% utilization: 39228 um2
    derive_die: core 4022 sites by 669 rows, 217.1880 x 180.630 um, 39231 um2
    derive_die: die 219.3480 x 182.790 um, 40095 um2, starting utilization 46.00%

Only the standard cells grew, by 25.1% of area from the two-lane block's 11,634.5 um2, so each side
is 9.0% longer (201.204 x 167.670 um before). The die area, 40,095 um2, is a goal in
``signoff/pimc_lanes3.toml``. The three-lane update interval of 9 samples is not met by this RTL
(``doc/datapath.rst``, Interval and lane count), and the outline was derived from the RTL that the
release builds.

Floorplan and placement
-----------------------

The macro, pin and spare scripts found every object by query and placed them from the new outline
(run ``place3-first``, ``make place LEVEL=pimc_lanes3``, 1 minute 39 seconds on 8 threads, from the
scripts that commit e98eaec holds, before its clock tree settings)::

    macro u_pimc.u_tx_capture.g_history\[0\].u_history.u_macro MY   at    1.080  153.696
    macro u_pimc.u_datapath.g_cov\[1\].u_cov.u_macro    R0   at  117.674  153.696
    macro u_pimc.u_datapath.u_weights.u_macro           R0   at  185.018  134.880
    macro u_pimc.u_select.u_dictionary.u_macro          R0   at  212.758    1.104
    spares: 78 islands of 14 cells, 1092 cells
    pins: samples in at left:31.104-151.696
    pins: clocks at bottom:106.674-112.674
    check: utilization 46.0% at the start (synthesis 14554.4 um2, macros 3490.5 um2), 52.1% placed
    check: 112230 cells by threshold L 23723 R 82207 SL 6300, SLVT 5.6%
    check: scan chains of 2667 2667 2667 2667 2667 2667 2667 2667 flops, 21336 of 21336 scan flops stitched
    check: chains ending on aclk: 0 1 2 3, shift constraints name none

The floorplan check failed on the last line, because the shift constraints had no list for the
derivative yet. Its layout also ends chains 0 to 3 on ``aclk``, and ``constraints/pimc_shift.sdc``
now names them for each level. The spare reach check passed (worst site 19.66 um from an island),
and failed as it must on the layout without ``spare_65``, the island at the closed end of the north
channel between the history macros (14,124 sites beyond 20 um).

At global route (run ``grt3-stock``) timing was met (setup +3.4 ps at SS, hold +10.0 ps at FF), but
the clock tree, built as the two-lane block's, reached 362.0 ps at SS against the limit of 350 ps.
``runs/lanes3-clock-tree.rst`` gives the tree that replaced it.

Notes
-----

- The figures of this page come from layouts built on 8 threads, except where a run says
  otherwise.
- Synthesis keeps the instance ``u_pimc`` in every cell name, so the layout and report scripts
  find the derivative's units with the prefix ``u_pimc.`` (``UNIT_PREFIX`` in
  ``flow/config.mk``).
