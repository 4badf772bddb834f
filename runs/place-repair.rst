Setup repair after placement
============================

The flow's placement step sizes and buffers only for slew and load, so its slack is that of the
netlist as synthesized. On RTL state b224c0e7 it left the lanes 82 ps short. Adding setup repair
after detailed placement (``flow/place_repair.tcl``, ideal clocks, hold left for after the tree)
gave:

================ ============ ============== =========== ========== ===========
Run              WNS (ps)     TNS (ps)       Failing     SLVT       Cell area
================ ============ ============== =========== ========== ===========
without repair   -82.3        -13,428        484         6.5%       13,603 um2
with repair      -12.3        -116           22          7.8%       13,342 um2
================ ============ ============== =========== ========== ===========

The repair took 90 s at 8 threads. It swapped thresholds on 42,781 cells, mostly to LVT; SLVT
stayed far under its 35% limit. The worst paths left were

::

    u_datapath.g_lane[0].u_lane.op_a_q[1]   -> u_datapath.g_lane[0].u_lane.qi_high[21]   -12.3
    u_datapath.g_lane[0].u_store.s3_i[14]   -> u_datapath.g_lane[0].u_store.s4_i[45]     -11.0
    u_basis.mult1_x[0]                      -> u_basis.mult1_low[17]                     -7.8
    u_select.mult_y[9]                      -> u_select.mult_high[22]                    -7.4

that is the 20 x 10 bit partial products of the lanes, the 46-bit sum with a shift in the store,
and the first product stages of the basis generator and the selection unit. The repair is part
of the placement step now. On the later RTL state 329785b7 the placed design meets the clock
with 18.5 ps to spare.
