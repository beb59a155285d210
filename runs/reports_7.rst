================================================
Layout reports of sign-off run 7, commit e509b97
================================================

Excerpts of the reports of the final layout of sign-off run 7, written by ``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build folder:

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
     - -0.015
     - ``u_right_remap.u_second_steps.gen_group[0].group_q[0]$_DFF_P_`` to ``u_right_remap.du[43]$_DFFE_PP_``
     - 0.324
     - ``u_residual.u_lanes.group[12].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[12].u_lanes.first_delayed$_DFF_P_``
   * - func
     - tt_025C_1v80
     - 3.372
     - ``u_rect_out.rect_left_pixel[7]$_DFF_PN0_`` to ``rect_left_pixel[7]``
     - 0.129
     - ``u_residual.u_lanes.group[12].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[12].u_lanes.first_delayed$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - 3.699
     - ``u_right_window.gen_bank[1].u_bank.u_macro`` to ``u_right_remap.data_word[40]$_DFF_P_``
     - 0.056
     - ``u_residual.u_lanes.group[12].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[12].u_lanes.first_delayed$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - 18.199
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - 0.324
     - ``u_residual.u_lanes.group[12].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[12].u_lanes.first_delayed$_DFF_P_``
   * - shift
     - tt_025C_1v80
     - 18.702
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - 0.129
     - ``u_residual.u_lanes.group[12].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[12].u_lanes.first_delayed$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - 18.891
     - ``u_right_window.gen_bank[1].u_bank.u_macro`` to ``u_right_remap.data_word[40]$_DFF_P_``
     - 0.056
     - ``u_residual.u_lanes.group[12].group_first$_DFF_PN0_`` to ``u_residual.u_lanes.group[12].u_lanes.first_delayed$_DFF_P_``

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
     - 36268
     - 7
     - 2.046 to 4.082
     - 2.036
     - 0.469 at ``clock_east_11_4/A``
     - 79 tree pins over 0.40
   * - func and shift
     - ss_100C_1v60
     - ``HCLK``
     - 2450
     - 6
     - 1.999 to 2.365
     - 0.366
     - 0.346 at ``clkbuf_leaf_3_HCLK/A``
     - 0 tree pins over 0.40
   * - func and shift
     - tt_025C_1v80
     - ``clk_core``
     - 36268
     - 7
     - 1.140 to 2.215
     - 1.075
     - 0.281 at ``clock_east_5/A``
     - 0 register pins over 0.15
   * - func and shift
     - tt_025C_1v80
     - ``HCLK``
     - 2450
     - 6
     - 1.084 to 1.290
     - 0.206
     - 0.208 at ``clkbuf_leaf_3_HCLK/A``
     - 0 register pins over 0.15
   * - func and shift
     - ff_n40C_1v95
     - ``clk_core``
     - 36268
     - 7
     - 0.768 to 1.447
     - 0.679
     - 0.203 at ``clock_east_5/A``
     - no limit
   * - func and shift
     - ff_n40C_1v95
     - ``HCLK``
     - 2450
     - 6
     - 0.712 to 0.848
     - 0.136
     - 0.150 at ``clkbuf_leaf_3_HCLK/A``
     - no limit

The insertion cap at ss, from the same reports:

::

    clk_core insertion 4.082 ns over 4.00 ns

Clock trunks
------------

From the trunk report:

::

    486 trunk nets, 7 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL clock_east_11_3_2_net: longest piece below met4 23.4 um
    FAIL clock_east_11_net: longest piece below met4 10.4 um
    FAIL clock_east_1_2_1_net: longest piece below met4 22.8 um
    FAIL clock_east_8_net: longest piece below met4 10.8 um
    FAIL clock_south_7_3_3_net: longest piece below met4 35.1 um
    FAIL clock_west_3_1_1_net: longest piece below met4 52.6 um
    FAIL clock_west_9_2_2_net: longest piece below met4 35.4 um

Hold buffers
------------

From the layout report:

::

    FAIL hold buffers 6929 (30262 um2), 2.02% of cell area (limit 2.0%)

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
     - 3.18
     - 0.20
     - 0.056
   * - VSS
     - 0.00
     - 3.37
     - 0.21
     - 0.067
