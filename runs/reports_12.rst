=================================================
Layout reports of sign-off run 12, commit 2ae59b4
=================================================

Excerpts of the reports of the final layout of sign-off run 12, written by ``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build folder:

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
     - 0.091
     - ``u_normeq.u_multiplier.partial[3][16]$_DFF_P_`` to ``u_normeq.u_multiplier.product[45]$_DFF_P_``
     - 0.147
     - ``u_left_window.gen_bank[0].pin_wr_data[13]$_DFF_P_`` to ``u_left_window.gen_bank[0].u_bank.u_macro``
   * - func
     - tt_025C_1v80
     - 3.491
     - ``u_rect_out.rect_right_pixel[0]$_DFF_PN0_`` to ``rect_right_pixel[0]``
     - 0.059
     - ``u_left_window.gen_bank[0].pin_wr_data[6]$_DFF_P_`` to ``u_left_window.gen_bank[0].u_bank.u_macro``
   * - func
     - ff_n40C_1v95
     - 3.713
     - ``u_right_window.gen_bank[0].u_bank.u_macro`` to ``u_right_remap.data_word[28]$_DFF_P_``
     - 0.010
     - ``u_residual.u_merge.chunk[79].bits[14]$_DFF_P_`` to ``u_residual.u_merge.chunk[77].bits[7]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - 18.255
     - ``u_right_window.gen_bank[0].u_bank.u_macro`` to ``u_right_remap.data_word[28]$_DFF_P_``
     - 0.147
     - ``u_left_window.gen_bank[0].pin_wr_data[13]$_DFF_P_`` to ``u_left_window.gen_bank[0].u_bank.u_macro``
   * - shift
     - tt_025C_1v80
     - 18.728
     - ``u_right_window.gen_bank[0].u_bank.u_macro`` to ``u_right_remap.data_word[28]$_DFF_P_``
     - 0.059
     - ``u_left_window.gen_bank[0].pin_wr_data[6]$_DFF_P_`` to ``u_left_window.gen_bank[0].u_bank.u_macro``
   * - shift
     - ff_n40C_1v95
     - 18.906
     - ``u_right_window.gen_bank[0].u_bank.u_macro`` to ``u_right_remap.data_word[28]$_DFF_P_``
     - 0.010
     - ``u_residual.u_merge.chunk[79].bits[14]$_DFF_P_`` to ``u_residual.u_merge.chunk[77].bits[7]$_DFF_P_``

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
     - 36745
     - 7
     - 1.996 to 3.991
     - 1.995
     - 0.497 at ``clock_east_9_3_6/A``
     - 92 tree pins over 0.40
   * - func and shift
     - ss_100C_1v60
     - ``HCLK``
     - 2449
     - 6
     - 2.029 to 2.431
     - 0.402
     - 0.382 at ``clkbuf_2_3__f_HCLK/A``
     - 0 tree pins over 0.40
   * - func and shift
     - tt_025C_1v80
     - ``clk_core``
     - 36745
     - 7
     - 1.114 to 2.180
     - 1.066
     - 0.297 at ``clock_east_9_3_6/A``
     - 0 register pins over 0.15
   * - func and shift
     - tt_025C_1v80
     - ``HCLK``
     - 2449
     - 6
     - 1.094 to 1.307
     - 0.213
     - 0.226 at ``clkbuf_2_3__f_HCLK/A``
     - 0 register pins over 0.15
   * - func and shift
     - ff_n40C_1v95
     - ``clk_core``
     - 36745
     - 7
     - 0.751 to 1.432
     - 0.681
     - 0.214 at ``clock_east_9_3_6/A``
     - no limit
   * - func and shift
     - ff_n40C_1v95
     - ``HCLK``
     - 2449
     - 6
     - 0.718 to 0.860
     - 0.142
     - 0.162 at ``clkbuf_2_3__f_HCLK/A``
     - no limit

Clock trunks
------------

From the trunk report:

::

    488 trunk nets, 4 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL clock_east_2_1_1_net: longest piece below met4 77.1 um
    FAIL clock_east_2_1_4_net: longest piece below met4 54.7 um
    FAIL clock_west_1_1_4_net: longest piece below met4 85.5 um
    FAIL clock_west_1_2_4_net: longest piece below met4 133.4 um

Hold buffers
------------

From the layout report:

::

    ok hold buffers 863 (5464 um2), 0.37% of cell area (limit 2.0%)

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
     - 18.20
     - 1.14
     - 8.590
   * - VSS
     - 0.00
     - 18.70
     - 1.17
     - 8.660
