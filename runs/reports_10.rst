=================================================
Layout reports of sign-off run 10, commit 41fff02
=================================================

Excerpts of the reports of the final layout of sign-off run 10, written by ``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build folder:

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
     - 0.161
     - ``u_right_remap.u_second_steps.gen_group[0].group_q[1]$_DFF_P_`` to ``u_right_remap.du[43]$_DFFE_PP_``
     - 0.036
     - ``isp_right_pixel[3]`` to ``u_sequencer.right_q[3]$_DFF_PN0_``
   * - func
     - tt_025C_1v80
     - 3.342
     - ``u_rect_out.rect_left_pixel[7]$_DFF_PN0_`` to ``rect_left_pixel[7]``
     - 0.027
     - ``u_residual.u_store.read_address[1][3]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - func
     - ff_n40C_1v95
     - 3.692
     - ``u_right_window.gen_bank[1].u_bank.u_macro`` to ``u_right_remap.data_word[40]$_DFF_P_``
     - 0.006
     - ``u_left_remap.pix_valid$_DFF_PN0_`` to ``u_rect_out.rect_right_pixel[3]$_DFF_PN0_``
   * - shift
     - ss_100C_1v60
     - 18.205
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - 0.036
     - ``isp_right_pixel[3]`` to ``u_sequencer.right_q[3]$_DFF_PN0_``
   * - shift
     - tt_025C_1v80
     - 18.706
     - ``u_left_window.gen_bank[1].u_bank.u_macro`` to ``u_left_remap.data_word[62]$_DFF_P_``
     - 0.027
     - ``u_residual.u_store.read_address[1][3]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - shift
     - ff_n40C_1v95
     - 18.885
     - ``u_right_window.gen_bank[1].u_bank.u_macro`` to ``u_right_remap.data_word[40]$_DFF_P_``
     - 0.006
     - ``u_left_remap.pix_valid$_DFF_PN0_`` to ``u_rect_out.rect_right_pixel[3]$_DFF_PN0_``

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
     - 2.053 to 4.066
     - 2.013
     - 0.440 at ``clock_east_10_3/A``
     - 67 tree pins over 0.40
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
     - 1.143 to 2.219
     - 1.076
     - 0.270 at ``clock_east_5_3/A``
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
     - 0.768 to 1.447
     - 0.679
     - 0.192 at ``clock_leaf_1411/A``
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

    clk_core insertion 4.066 ns over 4.00 ns

Clock trunks
------------

From the trunk report:

::

    486 trunk nets, 11 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL clock_east_11_3_2_net: longest piece below met4 24.8 um
    FAIL clock_east_12_4_net: longest piece below met4 11.3 um
    FAIL clock_east_1_2_2_net: longest piece below met4 45.1 um
    FAIL clock_east_2_1_1_net: longest piece below met4 117.2 um
    FAIL clock_south_3_net: longest piece below met4 11.7 um
    FAIL clock_south_7_3_1_net: longest piece below met4 16.0 um
    FAIL clock_west_1_1_1_net: longest piece below met4 115.9 um
    FAIL clock_west_3_1_1_net: longest piece below met4 34.0 um
    FAIL clock_west_3_2_1_net: longest piece below met4 223.5 um
    FAIL clock_west_3_2_net: longest piece below met4 15.4 um
    FAIL clock_west_4_1_2_net: longest piece below met4 10.6 um

Hold buffers
------------

From the layout report:

::

    ok hold buffers 1078 (7007 um2), 0.48% of cell area (limit 2.0%)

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
     - 3.16
     - 0.20
     - 0.056
   * - VSS
     - 0.00
     - 3.33
     - 0.21
     - 0.067
