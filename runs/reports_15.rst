=================================================
Layout reports of sign-off run 15, commit 7eca0c5
=================================================

Excerpts of the reports of the final layout of sign-off run 15, written by ``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build folder:

* ``layout/reports/timing_slow_func.rpt``
* ``layout/reports/timing_typical_func.rpt``
* ``layout/reports/timing_fast_func.rpt``
* ``layout/reports/timing_slow_shift.rpt``
* ``layout/reports/timing_typical_shift.rpt``
* ``layout/reports/timing_fast_shift.rpt``
* ``layout/reports/clock_slow_func.rpt``
* ``layout/reports/clock_typical_func.rpt``
* ``layout/reports/clock_fast_func.rpt``
* ``layout/reports/clock_slow_shift.rpt``
* ``layout/reports/clock_typical_shift.rpt``
* ``layout/reports/clock_fast_shift.rpt``
* ``layout/reports/trunks.rpt``
* ``layout/reports/layout.rpt``
* ``signoff/sydney_sre/ir/VDD.log``
* ``signoff/sydney_sre/ir/VSS.log``

Worst setup and hold paths
--------------------------

.. list-table:: Worst paths of each mode and corner (timing report, extracted parasitics)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func
     - ss_100C_1v60
     - 0.099
     - ``u_residual.u_lanes.group[2].group_pixel[0]$_DFF_P_`` to ``u_residual.u_lanes.group[2].u_lanes.lane[2].difference[7]$_DFF_P_``
     - 0.185
     - ``u_core_reset.stage2$_DFF_PN0_`` to ``u_solver.u_right_in_force.gen_group[0].group_q[13]$_DFF_PN0_``
   * - func
     - tt_025C_1v80
     - 3.315
     - ``u_rect_out.rect_fsync$_DFF_PN0_`` to ``rect_fsync``
     - 0.079
     - ``u_residual.u_lanes.group[19].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[19].u_lanes.first_delayed$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - 3.622
     - ``u_left_window.gen_bank[3].u_bank.u_macro`` to ``u_left_remap.data_word[100]$_DFF_P_``
     - 0.021
     - ``u_residual.u_argmin.u_stage1.group[39].best_q[21]$_DFF_P_`` to ``u_residual.u_argmin.u_stage1.group[38].best_q[2]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - 18.086
     - ``u_left_window.gen_bank[3].u_bank.u_macro`` to ``u_left_remap.data_word[100]$_DFF_P_``
     - 0.185
     - ``u_residual.u_store.write_address[1][0]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - shift
     - tt_025C_1v80
     - 18.605
     - ``u_left_window.gen_bank[3].u_bank.u_macro`` to ``u_left_remap.data_word[100]$_DFF_P_``
     - 0.079
     - ``u_residual.u_lanes.group[19].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[19].u_lanes.first_delayed$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - 18.814
     - ``u_left_window.gen_bank[3].u_bank.u_macro`` to ``u_left_remap.data_word[100]$_DFF_P_``
     - 0.021
     - ``u_residual.u_argmin.u_stage1.group[39].best_q[21]$_DFF_P_`` to ``u_residual.u_argmin.u_stage1.group[38].best_q[2]$_DFF_P_``

Clock tree
----------

.. list-table:: Clock tree of each corner and mode (clock report; skew is the spread of insertion)
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Tree pins
     - Levels
     - Insertion (ns)
     - Skew (ns)
     - Worst slew (ns)
     - Over the limit (ns)
   * - func and shift
     - ss_100C_1v60
     - ``clk_core``
     - 37679
     - 10
     - 2.215 to 3.719
     - 1.504
     - 0.361 at ``clock_port_leaf_26/A``
     - 0 tree pins over 0.40
   * - func and shift
     - ss_100C_1v60
     - ``HCLK``
     - 2417
     - 5
     - 1.906 to 2.307
     - 0.401
     - 0.353 at ``clkbuf_leaf_0_HCLK/A``
     - 0 tree pins over 0.40
   * - func and shift
     - tt_025C_1v80
     - ``clk_core``
     - 37679
     - 10
     - 1.230 to 2.032
     - 0.802
     - 0.222 at ``clock_port_leaf_26/A``
     - 0 register pins over 0.15
   * - func and shift
     - tt_025C_1v80
     - ``HCLK``
     - 2417
     - 5
     - 1.026 to 1.231
     - 0.205
     - 0.212 at ``clkbuf_leaf_0_HCLK/A``
     - 0 register pins over 0.15
   * - func and shift
     - ff_n40C_1v95
     - ``clk_core``
     - 37679
     - 10
     - 0.831 to 1.355
     - 0.524
     - 0.162 at ``clock_port_leaf_26/A``
     - no limit
   * - func and shift
     - ff_n40C_1v95
     - ``HCLK``
     - 2417
     - 5
     - 0.679 to 0.807
     - 0.128
     - 0.154 at ``clkbuf_leaf_0_HCLK/A``
     - no limit

Clock trunks
------------

From the trunk report:

::

    614 trunk nets, 5 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL clock_east_10_4_3_net: longest piece below met4 51.7 um
    FAIL clock_east_2_1_1_net: longest piece below met4 38.4 um
    FAIL clock_west_1_1_2_net: longest piece below met4 116.8 um
    FAIL clock_west_6_4_1_net: longest piece below met4 23.7 um
    FAIL clock_west_8_2_1_net: longest piece below met4 68.7 um

Hold buffers
------------

From the layout report:

::

    ok hold buffers 572 (3302 um2), 0.22% of cell area (limit 2.0%)

Static IR drop
--------------

.. list-table:: Static IR drop per rail (sign-off's IR analysis)
   :header-rows: 1

   * - Rail
     - Net (V)
     - Worst (mV)
     - Worst (%)
     - Average (mV)
   * - VDD
     - 1.60
     - 17.00
     - 1.06
     - 8.570
   * - VSS
     - 0.00
     - 17.50
     - 1.09
     - 8.630
