=================================================
Layout reports of sign-off run 11, commit 8d23792
=================================================

Excerpts of the reports of the final layout of sign-off run 11, written by ``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build folder:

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
     - -0.004
     - ``u_right_remap.u_second_steps.gen_group[0].group_q[1]$_DFF_P_`` to ``u_right_remap.du[43]$_DFFE_PP_``
     - -0.024
     - ``isp_left_pixel[6]`` to ``u_sequencer.left_q[6]$_DFF_PN0_``
   * - func
     - tt_025C_1v80
     - 3.345
     - ``u_rect_out.rect_valid$_DFF_PN0_`` to ``rect_valid``
     - 0.027
     - ``u_residual.u_store.read_address[1][3]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - func
     - ff_n40C_1v95
     - 3.709
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - 0.011
     - ``u_ahb.u_config.u_received.gen_group[11].group_q[180]$_DFF_P_`` to ``u_ahb.u_config.u_received.gen_group[11].group_q[181]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - 18.207
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - -0.024
     - ``isp_left_pixel[6]`` to ``u_sequencer.left_q[6]$_DFF_PN0_``
   * - shift
     - tt_025C_1v80
     - 18.707
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - 0.027
     - ``u_residual.u_store.read_address[1][3]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - shift
     - ff_n40C_1v95
     - 18.902
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - 0.011
     - ``u_ahb.u_config.u_received.gen_group[11].group_q[180]$_DFF_P_`` to ``u_ahb.u_config.u_received.gen_group[11].group_q[181]$_DFF_P_``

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
     - 36281
     - 7
     - 2.067 to 4.034
     - 1.967
     - 0.462 at ``clock_east_5_3/A``
     - 57 tree pins over 0.40
   * - func and shift
     - ss_100C_1v60
     - ``HCLK``
     - 2450
     - 6
     - 1.972 to 2.310
     - 0.338
     - 0.328 at ``clkbuf_leaf_32_HCLK/A``
     - 0 tree pins over 0.40
   * - func and shift
     - tt_025C_1v80
     - ``clk_core``
     - 36281
     - 7
     - 1.150 to 2.203
     - 1.053
     - 0.290 at ``clock_east_5_3/A``
     - 0 register pins over 0.15
   * - func and shift
     - tt_025C_1v80
     - ``HCLK``
     - 2450
     - 6
     - 1.067 to 1.260
     - 0.193
     - 0.199 at ``clkbuf_leaf_32_HCLK/A``
     - 0 register pins over 0.15
   * - func and shift
     - ff_n40C_1v95
     - ``clk_core``
     - 36281
     - 7
     - 0.772 to 1.438
     - 0.666
     - 0.207 at ``clock_east_5_3/A``
     - no limit
   * - func and shift
     - ff_n40C_1v95
     - ``HCLK``
     - 2450
     - 6
     - 0.702 to 0.830
     - 0.128
     - 0.144 at ``clkbuf_leaf_32_HCLK/A``
     - no limit

The insertion cap at ss, from the same reports:

::

    clk_core insertion 4.034 ns over 4.00 ns

Clock trunks
------------

From the trunk report:

::

    486 trunk nets, 7 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL clock_east_11_3_2_net: longest piece below met4 24.8 um
    FAIL clock_east_12_4_net: longest piece below met4 11.3 um
    FAIL clock_east_2_1_1_net: longest piece below met4 14.8 um
    FAIL clock_west_1_1_1_net: longest piece below met4 117.3 um
    FAIL clock_west_1_2_2_net: longest piece below met4 81.0 um
    FAIL clock_west_3_2_net: longest piece below met4 15.4 um
    FAIL clock_west_4_1_2_net: longest piece below met4 10.6 um

Hold buffers
------------

From the layout report:

::

    ok hold buffers 1065 (6943 um2), 0.47% of cell area (limit 2.0%)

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
     - 3.24
     - 0.20
     - 0.057
   * - VSS
     - 0.00
     - 3.41
     - 0.21
     - 0.068
