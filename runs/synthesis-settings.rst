Synthesis settings
==================

The first placements of the RTL (state b224c0e7) missed the clock by 64 to 82 ps after placement,
where synthesis had estimated the clock as met. The worst paths were the first stage of the lane
multipliers, such as

::

    Startpoint: u_datapath.g_lane[1].u_lane.op_b_i[5]$_DFF_P_
    Endpoint: u_datapath.g_lane[1].u_lane.ii_low[22]$_DFF_P_
      ... 5 full adders FAx1, 63 to 109 ps each ...
      -42.3  821.6   library setup time
     -82.3   slack (VIOLATED)

The setup time of the scan flop (42 ps) and the slow FAx1 cells stood out. Three settings of
synthesis were tried on the same RTL, each through placement with the same flow:

========================== ========= ============ ============== ==========
Synthesis                  Cells     WNS (ps)     TNS (ps)       Placed
========================== ========= ============ ============== ==========
medium effort              84,519    -82.3        -13,428        52.4%
20 ps margin, 1.10 derate  84,234    -96.7        -16,453        52.1%
no FAx1                    89,955    -87.2        -15,192        54.3%
high effort                80,653    -148.4       -36,352        51.3%
========================== ========= ============ ============== ==========

None beat the plain build, and high effort, which the estimate rated best, came out worst after
placement. The synthesis script keeps medium effort with no margin of its own. The words
``-effort``, ``-margin``, ``-derate`` and ``-dont_use`` stay in ``tools/synth.tcl`` for later
trials. The gap was closed by timing repair after placement instead (``place-repair.rst``).
