Memory read paths to the lanes
==============================

The read data of every memory but the dictionary travel through the central network to the
lanes, and that way is what the floorplan puts on long wires. ``scripts/report_memory_paths.tcl``
used to time only the first register after each macro (315.1 to 447.2 ps of slack at the slow
corner in ``rtl-freeze.rst``), so it said nothing about the wires that follow. It now traces
each group's read data register by register to the lane operand registers, and reports each
stage on its own.

The trace is found by query on the layout's netlist. Stage 1 holds the registers whose data pins
the macro outputs reach through logic alone. Each later stage holds the registers first reached
from the one before. The trace stops at the first stage that holds a lane operand register,
recognized by its name as ``u_datapath.g_lane[*].u_lane.op_a_*`` or ``op_b_*``, the operand words
that ``pimc_lane`` registers before its multiplier. Walking back from those registers, the trace
keeps only the registers of earlier stages that pass the data on to them, so bus windows and
other readers drop out. Each stage is timed from the macros or from the earlier stages of its
trace, and its longest net is the longest routed net in the logic between them. The dictionary
holds descriptors, which reach the lanes only as history addresses. Its trace therefore ends at
the candidate register of the selection unit, ``u_select.cand_desc``, and reaches no lane.

Run
---

The report was run on the routed layout of commit 0e4b9a5, with its extracted SPEF, at both
corners. ``RESULTS`` named a copy of that layout's results folder::

    make report-memory-paths CHECK_STAGE='$(RESULTS)/6_final' CHECK_SPEF='$(RESULTS)/6_final.spef'

Each corner took about 5 minutes on one thread (10 minutes 8 seconds for both), most of it in
reading the DEF and the SPEF. Both corners passed::

    report_memory_paths: history    slow reaches 80 lane operand registers of 2 of 2 lanes at stage 11
    report_memory_paths: covariance slow reaches 80 lane operand registers of 2 of 2 lanes at stage 2
    report_memory_paths: weights    slow reaches 80 lane operand registers of 2 of 2 lanes at stage 2
    report_memory_paths: dictionary slow reaches no lane, trace ends at 21 registers u_select.cand_desc* of its reader at stage 3
    report_memory_paths: PASS
    report_memory_paths: PASS at both corners

The first-register figures of each group are those of ``rtl-freeze.rst`` (347.4, 381.9, 315.1 and
447.2 ps at the slow corner), because the layout is the same. In the tables below, a register
name stands for all its bits and ``[*]`` for every generate index.

History
~~~~~~~

=====  =========================================================  =========  ========  ========  ========
Stage  Registers                                                  Endpoints  Slack SS  Slack FF  Longest
                                                                             (ps)      (ps)      net (um)
=====  =========================================================  =========  ========  ========  ========
1      ``u_basis.operand``                                        32         347.4     456.1     144.8
2      ``operand_a``, ``operand_b``, ``operand_c``, ``mult1_y``   113        539.1     708.7     38.4
3      ``operand_c_delay``, ``mult1_high``, ``mult1_low``,        101        16.8      392.3     27.5
       ``mult1_x``
4      ``product1``, ``operand_c_late``                           66         31.5      407.8     13.9
5      ``p_i_sum``, ``p_q_sum``, ``first_k1``, ``mult2_y``        121        69.0      449.2     22.8
6      ``mult2_high``, ``mult2_low``, ``p16_i``, ``p16_q``        84         23.4      406.3     28.2
7      ``product2``, ``mult2_x``                                  51         43.0      416.5     66.8
8      ``t_i_sum``, ``t_q_sum``, ``second_k2``, ``second_k3``     138        46.6      435.7     34.2
9      ``g_buffer[*].g_term[*].stored``                           1152       275.2     571.0     67.1
10     ``snap_terms``                                             384        502.5     689.1     36.1
11     ``g_lane[*].u_lane.op_b_i``, ``op_b_q``                    80         289.3     584.1     125.8
=====  =========================================================  =========  ========  ========  ========

Stages 2 to 10 lie in ``u_basis``.

Covariance
~~~~~~~~~~

=====  =========================================================  =========  ========  ========  ========
Stage  Registers                                                  Endpoints  Slack SS  Slack FF  Longest
                                                                             (ps)      (ps)      net (um)
=====  =========================================================  =========  ========  ========  ========
1      ``u_datapath.u_network.cov_reg``                           160        523.6     542.2     126.5
2      ``g_lane[*].u_lane.op_a_i``, ``op_a_q``                    80         321.5     607.3     81.5
=====  =========================================================  =========  ========  ========  ========

Weights
~~~~~~~

=====  =========================================================  =========  ========  ========  ========
Stage  Registers                                                  Endpoints  Slack SS  Slack FF  Longest
                                                                             (ps)      (ps)      net (um)
=====  =========================================================  =========  ========  ========  ========
1      ``u_datapath.u_network.word_reg``                          160        501.2     543.8     87.4
2      ``g_lane[*].u_lane.op_a_i``, ``op_a_q``                    80         498.9     691.2     81.5
=====  =========================================================  =========  ========  ========  ========

Dictionary
~~~~~~~~~~

=====  =========================================================  =========  ========  ========  ========
Stage  Registers                                                  Endpoints  Slack SS  Slack FF  Longest
                                                                             (ps)      (ps)      net (um)
=====  =========================================================  =========  ========  ========  ========
1      ``u_select.probe_desc``                                    21         455.1     493.3     216.1
2      ``next_desc``, ``next_valid``                              22         177.2     514.6     73.2
3      ``cand_desc``                                              21         231.2     514.8     110.7
=====  =========================================================  =========  ========  ========  ========

Results
-------

Every stage has positive slack at both corners. The longest nets on the way through the network
are the last wires into the operand registers of lane 0. The term path ends in a 125.8 um net
from an inverter at (64.0, 107.5) um, west of the covariance banks, to ``op_b_q[11]`` at
(173.4, 94.0) um, and the covariance and weight paths share an 81.5 um net into ``op_a_q[8]``. Their
stages keep 289.3 ps and 321.5 ps at the slow corner. The tightest stages are the history's stages
3 and 6 (16.8 and 23.4 ps at the slow corner), which end in the partial-product registers of the
basis generator's two multipliers. Their nets are under 30 um, so logic depth sets their slack,
not the network. The dictionary's longest net is its own output ``rd_out[20]`` (216.1 um), which
feeds the scanner and the bus window and keeps 455.1 ps.

Failure check
-------------

The report was seen to fail on two bad inputs. A copy of the DEF with the 64 ``rdata_out`` pins
of ``u_datapath.g_cov[2].u_cov.u_macro`` taken off their nets failed at both corners through the
same make rule (without SPEF)::

    report_memory_paths: FAIL covariance: the read data of u_datapath.g_cov[2].u_cov.u_macro reach no register
    report_memory_paths: FAIL (1 findings)

A copy of the script whose dictionary reader pattern matches no register (``u_select.candidate*``)
failed at the slow corner once the read data had reached no further register::

    report_memory_paths: FAIL dictionary: no register matching u_select.candidate* within 20 stages of the read data

Not checked
-----------

Only setup is timed, on the layout at ``LANES = 2``. The trace stops at the first stage that
reaches the lanes, so ways that reach them later, such as the terms that the updater snapshots
and passes to the lanes through its own registers, are not traced. The macro views are typical
only, so every slack that starts at a macro is an estimate with the 10% derate.
