Clock gating
============

The core takes one transmitted and one received sample every 36 cycles, and
most of its register banks load in only a few cycles of each frame or of each
update. A flop draws power at its clock pin on every edge, whether or not its
data change, so a bank that loads in one cycle of ten spends nine tenths of
its clock-pin power on edges that change nothing. Such banks are clocked
through ``pimc_clock_gate``, which holds the kit's integrated clock gate
``ICGx1_ASAP7_75t_R``. The cell latches ``enable | test_enable`` while
``clk`` is low and passes the next rising edge only when the latched value is
1, so a gated bank sees an edge only in a cycle in which it loads.

Synthesis of the release 1.1 RTL (``make synth``, two lanes) puts 15,233 of the
17,815 registers behind 176 gates. The RTL of release 1.0.1 had 5,095 registers
behind 79 gates.

=====================  ==========  =========  ======================
Module                 Gated       Registers  Gated in release 1.0.1
=====================  ==========  =========  ======================
two lanes and stores   5,464       5,494      0
``pimc_rls``           2,796       3,382      1,974
``pimc_basis``         2,584       3,082      2,092
``pimc_select``        1,407       1,574      160
``pimc_dp_covq``       1,178       1,226      0
``pimc_rx_path``       585         1,117      128
``pimc_tx_capture``    384         584        384
``pimc_dp_wmem``       386         432        320
``pimc_network``       160         328        0
``pimc_dp_slots``      252         303        0
``pimc_regs``          37          289        37
=====================  ==========  =========  ======================

Rules for an enable
-------------------

Every gate follows three rules:

1. The enable is a load condition that the RTL already has. Where a bank
   holds registers with different conditions, the enable is their OR, and
   each register keeps its own condition inside the always block, so it takes
   exactly the values that it took on the ungated clock. Where the exact
   condition is a deep path, the enable is a shallow superset of it, so that
   it meets the setup time of the gate, which takes its clock earlier than
   the flops behind it. The selection unit, for example, opens its flag and
   candidate gates on the bus request ``win_req`` instead of ``bus_write``,
   which waits on the scanner's read.
2. A bank that holds a register with a reset value has the synchronized
   reset of its domain in its enable (``~rst_n``, the core reset after
   ``pimc_reset_sync``), so a reset acts at its first edge whatever the load
   conditions do. A bank without the reset term holds no register with a
   reset value. The valid flags of the lanes and store units carry their reset and stay on
   ``clk``, so that a reset never waits for a gated clock.
3. ``test_enable`` is ``scan_en`` on every gate. Every gate is therefore open
   during shift, and every flop shifts. In capture the gates follow their
   enables.

Some registers were cleared to zero in every idle cycle on the ungated clock:
the read data of the bus windows, the covariance write registers and the
magnitudes of the updater. Their enables also cover the cycle after each
load, which is the only cycle in which they are not already zero, and the
reset. The updater has two new flags with a reset, ``sum_arrived`` and
``store_arrived``, which mark the cycle after a u result or a store.

Gated banks
-----------

The tables below give, for every gate added since release 1.0.1, the registers
behind it, their flop count from synthesis of the release 1.1 RTL (``make synth``), the
enable, its duty and the reset handling. The duty is the share of cycles in
which the enable is high in the ``workload`` run of the top-level testbench
(90,623 cycles, two lanes). In the reset column, "none" means that the bank
holds no register with a reset value, ``rst_n`` that ``~rst_n`` is a term of
the enable, and ``engine_reset`` that it enters through that term.

Lanes
~~~~~

Each lane (``g_lane[l].u_lane``) has nine gates. Duties are given for lane 0
and lane 1.

===========================  ==============================  =======  ==========================  ===============  =====
Gate                         Registers                       Flops    Enable                      Duty             Reset
===========================  ==============================  =======  ==========================  ===============  =====
``u_op_gate``                ``op_acc``, ``op_first``,       97       ``in_valid``                79.7 / 79.5%     none
                             ``op_last``, ``op_conj``,
                             ``op_a_*``, ``op_b_*``,
                             ``op_tag``
``u_m1_gate``                ``m1_*``, 16 partial products   429      ``op_valid``                79.7 / 79.5%     none
``u_m2_gate``                ``m2_*``, ``prod_*``            181      ``m1_valid``                79.7 / 79.5%     none
``u_m3_gate``                ``m3_acc``, ``m3_first``,       98       ``m2_valid``                79.7 / 79.5%     none
                             ``m3_last``, ``m3_tag``,
                             ``m3_re``, ``m3_im``
``g_chain[c].u_chain_gate``  ``acc_i[c]``, ``acc_q[c]``,     88 each  ``m3_valid`` and            31.8% for two    none
                             c = 0 to 3                               ``m3_acc`` = c              chains, 0 for
                                                                                                  the others
``u_result_gate``            ``acc_i[4]``, ``acc_q[4]``,     99       ``m3_valid`` and            16.2 / 16.0%     none
                             ``res_tag``                              ``m3_acc`` = 4
===========================  ==============================  =======  ==========================  ===============  =====

With two lanes, lane 0 accumulates chains 0 and 2 and lane 1 chains 1 and 3,
so two chain gates of each lane stay shut in operation. ``res_tag`` loaded in
every cycle on the ungated clock. It now loads with the result accumulator,
and the updater reads it only with ``res_valid``.

Store units
~~~~~~~~~~~

Each store unit (``g_lane[l].u_store``) has one gate a stage, enabled by the
valid flag of the stage before. The gates of one unit share one duty, 8.4%
in store unit 0 and 8.2% in store unit 1.

==============  ================================  =====  ==============  =====
Gate            Registers                         Flops  Enable          Reset
==============  ================================  =====  ==============  =====
``u_s0_gate``   ``s0_*`` except ``s0_valid``      215    ``in_valid``    none
``u_sa_gate``   ``sa_*`` except ``sa_valid``      215    ``s0_valid``    none
``u_s1_gate``   ``s1_*`` except ``s1_valid``      204    ``sa_valid``    none
``u_s2_gate``   ``s2_*`` except ``s2_valid``      115    ``s1_valid``    none
``u_s3_gate``   ``s3_*`` except ``s3_valid``      200    ``s2_valid``    none
``u_s4_gate``   ``s4_*`` except ``s4_valid``      108    ``s3_valid``    none
``u_s5_gate``   ``s5_*`` except ``s5_valid``      197    ``s4_valid``    none
``u_s6_gate``   ``s6_*`` except ``s6_valid``      104    ``s5_valid``    none
``u_s7_gate``   ``s7_*`` except ``s7_valid``      66     ``s6_valid``    none
``u_out_gate``  ``out_*`` except ``out_valid``    52     ``s7_valid``    none
==============  ================================  =====  ==============  =====

A lane and its store unit together have 2,732 gated flops. Their 15 valid
flags are the only ungated registers, and the only ones with a reset value.

Selection unit
~~~~~~~~~~~~~~

The selection unit (``pimc_select``) has 24 new gates. Two terms recur in
the enables::

    clear_request = ~cfg_select_en | sweep_restart | win_req | window_changed
    engine_reset  = ~rst_n | clear_request | engine_clear

``clear_request`` is the shallow superset of the unit's ``clear``, with
``win_req`` in place of ``bus_write``. ``step`` is the step of the score
engine.

===========================  ==============================  =======  ==============================  =======  ================
Gate                         Registers                       Flops    Enable                          Duty     Reset
===========================  ==============================  =======  ==============================  =======  ================
``u_flag_gate``              ``written``, ``eligible``       128      ``win_req | ~rst_n``            0.04%    ``rst_n``
``u_window_gate``            ``window_seen``                 16       ``window_changed | ~rst_n``     0.03%    ``rst_n``
``u_read_gate``              ``win_rdata``                   32       ``bus_state != BUS_IDLE``       0.03%    ``rst_n``
                                                                      or ``~rst_n``
``u_remaining_gate``         ``remaining``                   64       ``searching |                   0.81%    ``rst_n``
                                                                      clear_request | ~rst_n``
``u_probe_gate``             ``probe_desc``, ``next_desc``   42       ``scan_state != SCAN_SEARCH``   0.46%    none
``u_candidate_gate``         ``cand_valid``,                 46       ``score_valid |                 3.2%     ``rst_n``
                             ``window_count``,                        promote_next |
                             ``cand_desc``, ``cand_tag``              clear_request | ~rst_n``
``g_part[p].u_part_gate``    accumulator part p              48 each  ``part_load | engine_reset``    5.4%     ``engine_reset``
                             (``part_sum``), p = 0 to 7                                               each
``u_energy_gate``            ``energy``                      47       ``energy_valid_pipe[2] |        5.4%     ``engine_reset``
                                                                      engine_reset``
``u_edge_gate``              ``top_changes``,                38       ``engine_busy`` and step 19     4.7%     none
                             ``score_shift``                          or 20
``u_square_gate``            ``square_value``                16       ``load_square``                 1.2%     none
``u_sum_gate``               ``score_sum``                   34       ``square_valid_pipe[2] |        1.9%     ``engine_reset``
                                                                      engine_reset``
``u_normal_gate``            ``energy_shift``,               21       ``engine_busy`` and step 21     0.29%    none
                             ``energy_mantissa``                      or 22
``u_order_gate``             ``order_new_heavier``,          56       ``engine_busy`` and step 23     0.29%    none
                             ``order_distance``,                      or 24
                             ``overflow_mask``
``u_gather_gate``            ``heavy``, ``light``            96       ``cross_valid_pipe[2]``         0.86%    none
``u_align_gate``             ``align_overflow``,             49       ``engine_busy`` and step 39     0.29%    none
                             ``align_low``                            or 40
``u_running_gate``           ``running_desc``,               82       ``compare``                     0.14%    none
                             ``running_shift``,
                             ``running_sum``,
                             ``running_energy_*``
``u_best_gate``              ``best_valid``, ``best_desc``,  75       ``(publish_request &            1.2%     ``rst_n``
                             ``best_shift``, ``best_sum``,            running_valid) | ~rst_n``
                             ``best_energy_*``
===========================  ==============================  =======  ==============================  =======  ================

``part_load`` is ``product_valid_pipe[2]`` with ``accumulate_index`` = p.
``engine_desc`` (21 flops) has moved behind the existing sample gate
``u_sample_gate``, whose enable ``accept`` covers ``window_end`` (2.3%).
``ev_sweep_done`` has left the best bank and stays on ``clk``.

Basis generator
~~~~~~~~~~~~~~~

The basis generator (``pimc_basis``) has 14 new gates. The term operand
registers each load once a term, one cycle in three while a vector is built.

==================  ==============================  =====  ==============================  =====  =========
Gate                Registers                       Flops  Enable                          Duty   Reset
==================  ==============================  =====  ==============================  =====  =========
``u_at2_a_gate``    ``operand_a``                   32     ``at2_a``                       31.8%  none
``u_at2_b_gate``    ``operand_b``                   32     ``at2_b``                       31.8%  none
``u_at2_c_gate``    ``operand_c``                   32     ``at2_c``                       31.8%  none
``u_at3_c_gate``    ``operand_c_delay``             32     ``at3_c``                       31.8%  none
``u_at6_a_gate``    ``first_k1``                    34     ``at6_a``                       31.8%  none
``u_at6_b_gate``    ``p_q_sum``                     35     ``at6_b``                       31.8%  none
``u_at6_c_gate``    ``operand_c_late``,             67     ``at6_c``                       31.8%  none
                    ``p_i_sum``
``u_at7_b_gate``    ``p16_q``                       16     ``at7_b``                       31.8%  none
``u_at7_c_gate``    ``p16_i``                       16     ``at7_c``                       31.8%  none
``u_at12_a_gate``   ``second_k3``                   34     ``at12_a``                      31.8%  none
``u_at12_b_gate``   ``second_k2``                   34     ``at12_b``                      31.8%  none
``u_at12_c_gate``   ``t_i_sum``, ``t_q_sum``        70     ``at12_c``                      31.8%  none
``u_lookup_gate``   ``snap_hit``, ``snap_live``,    26     ``snap_req | ~rst_n``           2.7%   ``rst_n``
                    ``snap_cand_*``
``u_window_gate``   ``win_rdata``                   32     ``win_req | win_ack | ~rst_n``  0.03%  ``rst_n``
==================  ==============================  =====  ==============================  =====  =========

Covariance queue
~~~~~~~~~~~~~~~~

The covariance ports (``pimc_dp_covq``) have ten gates, two for each macro m
and two shared.

===========================  ==============================  ========  ==============================  ============  =========
Gate                         Registers                       Flops     Enable                          Duty          Reset
===========================  ==============================  ========  ==============================  ============  =========
``g_macro[m].u_queue_gate``  the four queue entries of       196 each  ``push[m]`` or ``fill[m]``      3.9 to 4.3%   none
                             macro m                                   not 0
``g_macro[m].u_write_gate``  ``mem_waddr`` and               70 each   ``~rst_n | write_we[m] |        0.3 to 0.4%   ``rst_n``
                             ``mem_wdata`` of macro m                  mem_we[m]``
``u_seed_gate``              ``seed_row``, ``seed_value``    24        ``seed_start``                  below 0.01%   none
``u_bus_gate``               ``bus_row``, ``bus_column``,    90        ``~rst_n | bus_go |             0.03%         ``rst_n``
                             ``bus_macro``, ``bus_word``,              bus_state != BUS_IDLE |
                             ``bus_entry``, ``bus_keep``,              win_ack``
                             ``bus_quadrature``,
                             ``win_rdata``
===========================  ==============================  ========  ==============================  ============  =========

The write registers hold no reset value. The reset term makes them load the
zero address and data of an idle port in reset, as they did on the ungated
clock.

Three-lane banks
~~~~~~~~~~~~~~~~

The three-lane build adds banks for its update schedule (``datapath.rst``,
Interval and lane count). Each is gated like the banks around it, and none
holds a register with a reset value, so none has the reset term. The flag
``g_fold.active`` of the updater carries the reset and stays on ``clk``.
Flop counts are those of the RTL, and the duties were not measured.

=====================================  ===============================  =========  ===================================
Gate                                   Registers                        Flops      Enable
=====================================  ===============================  =========  ===================================
``pimc_network``                       ``fold_reg``, the rounded        160        ``fold_run``
``g_fold.u_fold_gate``                 entries of a folded load
``pimc_rls g_fold.u_setting_gate``     slot, shift and reseed value     29         ``fold_begin``
                                       of a folded load
``pimc_rls g_fold.u_maximum_gate``     largest rounded entry            20         ``fold_begin`` or a write-back
``pimc_dp_wmem``                       fields of weight buffers 2       320        as for buffers 0 and 1
eight more ``u_field_gate``            and 3
``pimc_dp_covq``                       eight queue entries a macro      392 each   ``push[m]`` or ``fill[m]`` not 0
``g_macro[m].u_queue_gate``            instead of four
=====================================  ===============================  =========  ===================================

With three lanes the banks below, which stay on ``clk`` with two lanes, are
gated too, because the derivative's updates run every 9 samples and its standard
cells came to 20.625 mW on its workload with them ungated (goal 20 mW,
``runs/lanes3-schedule.rst``). None of them holds a register with a reset
value, and each loads exactly where its data is read, so the function is
unchanged. The flag ``g_cov_gated.read_seen`` that opens the ``cov_reg``
gate stays on ``clk``.

========================================  ================================  =========  =====================================
Gate                                      Registers                         Flops      Enable
========================================  ================================  =========  =====================================
``pimc_dp_recip g_gated.u_unit_gate``     the reciprocal's registers        about 205  ``start`` or a state other than idle
``pimc_rls g_alpha_gated.u_alpha_gate``   ``alpha_part``                    132        an alpha result of lane 0
``pimc_rls g_stage_gated.u_launch_gate``  stage 0 of the operand pipeline   about 50   a launch in any lane
``pimc_rls g_stage_gated.g_stage[k]``     stage k of the operand pipeline,  up to 35   stage k - 1 holds a valid operation
                                          k = 1 to 6
``pimc_network g_cov_gated.u_cov_gate``   ``cov_reg``                       160        a covariance read in the cycle before
========================================  ================================  =========  =====================================

Receive path
~~~~~~~~~~~~

The receive path (``pimc_rx_path``) has four new gates, and its held-sample
gate now also clocks the settings of the strobe. Every bank loads once a
received sample, 2,400 times in the ``workload`` run.

==================  ================================  ========  ==============================  =====  =====
Gate                Registers                         Flops     Enable                          Duty   Reset
==================  ================================  ========  ==============================  =====  =====
``u_rebase_gate``   ``rebased``, ``rebased_next``     48        ``tx_strobe | ~rst_n``          2.65%  ``rst_n``
``u_held_gate``     ``held``, and now ``snap_num``,   128 + 27  ``accept_now``                  2.65%  none
                    ``withheld``, ``cancel_taken``,
                    ``boundary``
``u_amount_gate``   ``amounts``, ``sticky_masks``     200       ``frame_go``                    2.65%  none
``u_lookup_gate``   ``paired``, ``mask``,             54        ``lookup_now``                  2.65%  none
                    ``candidate``, ``score_tag``,
                    ``score_psi``
``u_score_gate``    ``score_err``                     128       ``shift_valid``                 2.65%  none
==================  ================================  ========  ==============================  =====  =====

Updater
~~~~~~~

The updater (``pimc_rls``) has four new gates.

====================  ================================  =====  ==============================  =====  =========
Gate                  Registers                         Flops  Enable                          Duty   Reset
====================  ================================  =====  ==============================  =====  =========
``u_setting_gate``    ``command_delta``,                345    phase ``U_SCALE``, ``K_PASS``   3.7%   none
                      ``rescale_exp``, ``seed_slot``,          or ``PREPARE``, or
                      ``zero_slot``, ``seed_delta``,           ``load_go``, ``seed_waiting``,
                      ``alpha_sum_held``,                      ``seed_late``, ``alpha_seen``,
                      ``r_value``, ``r_exp``, the              ``recip_done``
                      ``PREPARE`` step registers,
                      ``shift_*``, ``delta_bit``
``u_maximum_gate``    ``sum_magnitude``,                318    ``~rst_n``, a u result or a     11.3%  ``rst_n``
                      ``store_magnitude``,                     store in this cycle or the
                      ``magnitude_kind``,                      one before, phase
                      ``or_sum``, ``or_u``,                    ``SEED_WAIT`` or ``PREPARE``,
                      ``or_k``, ``or_p``, ``or_w``             or ``seed_waiting``
``u_exponent_gate``   ``exp_w``, ``length_w``,          111    ``~rst_n``, phase ``U_SCALE``,  6.2%   ``rst_n``
                      ``exp_p``, ``exp_k``,                    ``RECIP``, ``PREPARE`` or
                      ``exp_u``, ``length_p``                  ``PW_WAIT``, or ``load_go``,
                                                               ``seed_waiting``,
                                                               ``seed_late``,
                                                               ``rescale_run``,
                                                               ``exp_write``, ``bus_wrote``
``u_window_gate``     ``win_rdata``,                    48     ``~rst_n | win_go | win_ack``   0.05%  ``rst_n``
                      ``exp_write_index``,
                      ``exp_write_value``,
                      ``exp_write_weight``
====================  ================================  =====  ==============================  =====  =========

The magnitudes hold no reset value either. Their reset term clears any
magnitude left over from the cycle before the reset.

Network, slot table and weight memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====================  ==============================  =====  ==============================  ============  =========
Module               Gate                  Registers                       Flops  Enable                          Duty          Reset
===================  ====================  ==============================  =====  ==============================  ============  =========
``pimc_network``     ``u_word_gate``       ``word_reg``, the 160 bits      160    ``load_word``                   31.8%         none
                                           that are read
``pimc_network``     ``g_add.u_sum_gate``  ``sum``, three lanes only       352    ``active`` and ``count`` =      not measured  none
                                                                                  ``SUM_COUNT``
``pimc_dp_slots``    ``u_desc_gate``       ``desc[0]`` to ``desc[11]``     252    ``~rst_n`` or a load carried    0.03%         ``rst_n``
                                                                                  out (``act``, ``accept_ok``
                                                                                  and ``pending_op`` = 1)
``pimc_dp_wmem``     ``u_bus_gate``        ``bus_word``, ``bus_chain``,    66     ``~rst_n | bus_go |             0.24%         ``rst_n``
                                           ``bus_quadrature``,                    bus_state != BUS_IDLE |
                                           ``bus_write``, ``bus_value``,          win_ack``
                                           ``bus_wrote_length``,
                                           ``win_rdata``
===================  ====================  ==============================  =====  ==============================  ============  =========

The network's sum gate exists only at ``LANES`` = 3, so the two-lane build
has 21 new gates in these units and the queue, receive path and updater.

Gates of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~

The 79 gates that release 1.0.1 already had are unchanged, apart from the
registers added to two of them (see above). Their duties were not measured.

=====================  =======================================  ======================================
Module                 Gates                                    Registers
=====================  =======================================  ======================================
``pimc_tx_capture``    ``u_sample_gate``                        the three transmit sample registers
``pimc_basis``         ``u_build_gate``, three ``u_tag_gate``,  latched build inputs, tag sets, the
                       36 ``u_term_gate``, ``u_snap_gate``      term registers, ``snap_terms``
``pimc_select``        ``u_sample_gate``                        ``sample_psi``, ``sample_err`` and
                                                                now ``engine_desc``
``pimc_rx_path``       ``u_held_gate``                          ``held`` and now the strobe settings
``pimc_rls``           ``u_snap_gate``, ``u_error_gate``,       snapshot, residuals, rows of u and k
                       12 ``u_u_gate``, 12 ``u_k_gate``
``pimc_dp_wmem``       eight ``u_field_gate``                   fields of the two weight buffers
``pimc_regs_core``     ``u_config_gate``                        configuration registers, with the
                                                                reset in the enable
=====================  =======================================  ======================================

Ungated banks
-------------

A bank stays on ``clk`` when it loads in nearly every cycle, when it has no
load condition to gate on, or when it must stay balanced with the port
registers. Flop counts are from synthesis of the release 1.1 RTL.

=====================  ======================================  =======  ============================================
Module                 Registers                               Flops    Reason
=====================  ======================================  =======  ============================================
lanes and stores       the valid flags (``op``, ``m1``,        15 a     load every cycle and carry the reset, which
                       ``m2``, ``m3``, ``res``, ``s0`` to      lane     must not wait for a gated clock
                       ``s7``, ``sa``, ``out``)
``pimc_select``        ``mult_x``, ``mult_y``, ``mult_low``,   113      no load condition in the RTL. The engine is
                       ``mult_high``, ``product``                       busy in 52% of the ``workload`` cycles, so
                                                                        a gate would remove about half of their
                                                                        edges, but it needs new enable logic.
``pimc_select``        valid, target, negate and cross pipes   33       shift every cycle
``pimc_basis``         token pipe (126), ``issue_*``, data     498 in   the build runs in 95% of the cycles, so
                       and operand registers, ``hist_*``,      all      these load in nearly every cycle
                       both multiplier pipelines,
                       ``seq_*``, ``next_buffer``
``pimc_rx_path``       ``co_sample``                           128      output port register, kept on ``clk`` with
                                                                        the other sample port registers to hold
                                                                        their spread within 30 ps (finding R11)
``pimc_rx_path``       ``port_sample`` (128), ``shifted``      320      load every cycle
                       and ``increment`` (168),
                       ``tx_num_before`` (24)
``pimc_network``       ``cov_reg``                             160      loads every cycle
``pimc_dp_slots``      ``best_taken``, ``accept_ok``                    load every cycle
``pimc_rls``           ``alpha_part`` (88), ``stage_*``        276      load every cycle
                       operand pipeline (160),
                       ``held_shift`` and ``held_mask`` (28)
``pimc_dp_recip``      serial normalizer and divider           about    not gated, although the unit runs in at
                                                               250      most 87 cycles of an update
=====================  ======================================  =======  ============================================

Small control registers of every unit stay on ``clk`` too. The transmit
capture and the bus interface are unchanged.

How function is held
--------------------

The gating changes no function, so the top-level testbench ``tb/pimc_tb.sv``
is unchanged. It reaches the design only through its ports and plays the
gated RTL as it played the ungated one. With the release 1.1 RTL all twelve runs
of two lanes pass in the four-state simulator (seed 1), and the ``workload``
run prints an interval of 36 cycles, a latency of 34 cycles and an update
interval of 24 samples. The two runs of three lanes (then ``make
bench-lanes3``, since replaced by the derivative's own runs under sign-off) pass, and ``make
reset-sim`` passes. Coverage and mutants were measured on
the queue, receive path and updater change alone (99.73% of lines, 99.00% of
branches, 28 of 30 and 18 of 20 mutants caught). No coverage or mutant figure
is given here for the three changes together.

The top-level bench sees only the ports, so it cannot place a reset in a
cycle in which a gated bank holds data and its load condition is low. Four
unit testbenches do, and ``make unit-tests`` runs them with the other two
(``verification.rst``, Unit testbenches).

======================  ==================================================================
Testbench               Reset case
======================  ==================================================================
``datapath_tb``         Waits for a cycle in which lane 0 and its store unit hold work
                        while the load conditions of their first banks are low, and
                        asserts the core reset for one edge. Every valid flag of every
                        lane and store unit must read 0, no result, store or
                        ``ev_saturated`` may come for 64 cycles, and after three slots
                        are loaded again at least two updates must complete.
``front_select_tb``     Stops the score engine at step 34 of a window, with every load
                        condition low, and checks that one reset edge clears the best,
                        the candidate, the entry flags, the energy, the score sum, every
                        accumulator part and the read answer, and sets ``window_seen`` to
                        256. ``remaining`` must be clear after the second edge.
``front_basis_tb``      Holds a lookup hit, then resets with ``snap_req`` low. The lookup
                        fields and the term table answer must be zero.
``dp_gating_tb``        Loads slots 3 and 11 and writes exponents over the bus, then
                        holds the core reset with every load condition low. The
                        descriptors must be 0, the weight exponents -32 and E_P, E_k and
                        E_u 0, in reset and after it (34 checks).
======================  ==================================================================

``dp_gating_tb`` is new and runs ``pimc_dp_slots`` and ``pimc_rls`` alone,
with the updater idle. ``front_select_tb`` now makes 618 checks (589 before)
and ``front_basis_tb`` 6,342 (6,336).

Each reset case was seen to fail on a scratch copy of the RTL:

=================================================  ==============================================================
Change on the copy                                 Result
=================================================  ==============================================================
reset removed from the valid flags of the store    ``datapath_tb``: "FAIL flags after the reset: lanes 00, store
units                                              units 11", results leave the store units after the reset, and
                                                   "FAIL updates after the one-edge reset: 0 before, 0 after"
reset removed from the valid flags of the lanes    ``datapath_tb``: "FAIL flags after the reset: lanes 11, store
                                                   units 00" and no update after the reset
``~rst_n`` removed from ``u_window_gate`` of the   ``front_select_tb``: "FAIL window register at 256 after one
selection unit                                     reset edge", 617 passed, 1 failed
``~rst_n`` removed from ``u_candidate_gate``       ``front_select_tb``: "FAIL candidate cleared by one reset edge"
``~rst_n`` removed from ``engine_reset``           ``front_select_tb``: "FAIL energy and score sum cleared by one
                                                   reset edge" and the same for the eight accumulator parts
``~rst_n`` removed from ``u_best_gate``            ``front_select_tb``: "FAIL best cleared by one reset edge"
``~rst_n`` removed from ``u_flag_gate``            ``front_select_tb``: the flags stay unknown after the first
                                                   reset, so the first dictionary read fails and the bench times
                                                   out (29 passed, 9 failed)
``~rst_n`` removed from ``u_lookup_gate`` of the   ``front_basis_tb``: "FAIL lookup fields zero after the first
basis generator                                    reset" and "FAIL lookup fields cleared by one reset edge"
``~rst_n`` removed from ``u_desc_gate`` and        ``dp_gating_tb``: 27 passed, 7 failed ("FAIL descriptors
``u_exponent_gate``                                cleared by the reset", "FAIL weight exponents back at -32 in
                                                   reset", "FAIL E_P back at 0" and four more)
=================================================  ==============================================================

Some reset terms could not be shown failing:

* The lane and store banks hold no reset value, so they have no reset term.
  Their case fails on the valid flags instead, as above.
* The read answers of the selection unit (``u_read_gate``) and of the basis
  generator (``u_window_gate``) pass with the term removed, because in the
  four-state simulator the unknown enable at power-up gives the gate an edge.
  With a register preset at time 0 instead of left unknown, both fail.
* ``remaining`` passes without the term. From the second reset edge,
  ``searching`` (or ``clear_request`` while selection is off) opens its gate
  anyway, so the term acts only at the first edge.
* The reset terms of the covariance write registers, of the bus gates of the
  covariance queue and the weight memory, and of the updater's magnitude and
  window gates have no reset case. The registers that these terms clear are
  zero whenever the enable is low, so a term matters only at power-up. A copy with all five
  terms removed passes ``datapath_tb`` and ``dp_gating_tb``.

Clock tree at the gated pins
----------------------------

The clock tree builder places each gate in the ``clk`` tree and builds a subtree below it, and
timing repair then meets each enable's setup time at the gate, whose clock arrives earlier than
its registers' clocks. ``make report-clocks`` (``scripts/report_clocks.tcl``) measured the layout
of the recording run ``signoff-e1609d2``, whose final DEF is the same file as that of the release
run ``release-78b5381``, with its extracted SPEF, each clock pin midway between
its early and late arrival:

=============================================== ============= ============= =========
Figure                                          Slow corner   Fast corner   Limit
=============================================== ============= ============= =========
``clk`` pins behind a gate                      15,236        15,236
Insertion delay at those pins                   288.6 ps      168.9 ps      350 ps
Skew among those pins                           27.6 ps       25.1 ps
``clk`` insertion delay, every pin              288.6 ps      169.3 ps      350 ps
``clk`` skew, every pin                         33.0 ps       25.4 ps       80 ps
=============================================== ============= ============= =========

Release 1.0, with 79 gates, had 263.9 and 155.1 ps of insertion and 29.1 and 16.8 ps of skew.
The tree now has 1,604 buffers and 176 gates on ``clk``, against 827 and 79. The sign-off's timing
checks, clock gating checks included, pass on the same layout with 21.0 ps of setup slack and
7.0 ps of hold slack.
