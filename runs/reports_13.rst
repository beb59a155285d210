=================================================
Layout reports of sign-off run 13, commit 7450aca
=================================================

Excerpts of the reports of the final layout of sign-off run 13, written by ``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build folder:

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
     - 0.125
     - ``u_residual.u_lanes.group[30].u_lanes.first_delayed$_DFF_P_`` to ``u_residual.u_lanes.group[30].u_lanes.lane[3].sum[11]$_DFF_P_``
     - 0.143
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - func
     - tt_025C_1v80
     - 3.465
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.060
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - func
     - ff_n40C_1v95
     - 3.674
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.010
     - ``u_residual.u_lanes.group[30].u_lanes.lane[3].tap[6]$_DFF_P_`` to ``u_residual.u_lanes.group[30].u_lanes.lane[2].tap[6]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - 18.122
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.143
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - shift
     - tt_025C_1v80
     - 18.658
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.060
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - shift
     - ff_n40C_1v95
     - 18.867
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.010
     - ``u_residual.u_lanes.group[30].u_lanes.lane[3].tap[6]$_DFF_P_`` to ``u_residual.u_lanes.group[30].u_lanes.lane[2].tap[6]$_DFF_P_``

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
     - 37425
     - 7
     - 2.088 to 3.971
     - 1.883
     - 0.515 at ``clock_east_8_1/A``
     - 77 tree pins over 0.40
   * - func and shift
     - ss_100C_1v60
     - ``HCLK``
     - 2402
     - 5
     - 1.970 to 2.268
     - 0.298
     - 0.292 at ``clkbuf_2_1__f_HCLK/A``
     - 0 tree pins over 0.40
   * - func and shift
     - tt_025C_1v80
     - ``clk_core``
     - 37425
     - 7
     - 1.168 to 2.159
     - 0.991
     - 0.307 at ``clock_east_8_1/A``
     - 0 register pins over 0.15
   * - func and shift
     - tt_025C_1v80
     - ``HCLK``
     - 2402
     - 5
     - 1.074 to 1.218
     - 0.144
     - 0.173 at ``clkbuf_2_1__f_HCLK/A``
     - 0 register pins over 0.15
   * - func and shift
     - ff_n40C_1v95
     - ``clk_core``
     - 37425
     - 7
     - 0.781 to 1.417
     - 0.636
     - 0.222 at ``clock_east_8_1/A``
     - no limit
   * - func and shift
     - ff_n40C_1v95
     - ``HCLK``
     - 2402
     - 5
     - 0.710 to 0.807
     - 0.097
     - 0.125 at ``clkbuf_2_1__f_HCLK/A``
     - no limit

Clock trunks
------------

From the trunk report:

::

    485 trunk nets, 5 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL clock_east_11_net: longest piece below met4 12.9 um
    FAIL clock_east_1_2_1_net: longest piece below met4 150.9 um
    FAIL clock_east_2_1_1_net: longest piece below met4 49.9 um
    FAIL clock_south_7_1_4_net: longest piece below met4 35.9 um
    FAIL clock_west_1_1_2_net: longest piece below met4 143.1 um

Hold buffers
------------

From the layout report:

::

    ok hold buffers 842 (5190 um2), 0.35% of cell area (limit 2.0%)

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
     - 17.10
     - 1.07
     - 8.550
   * - VSS
     - 0.00
     - 17.50
     - 1.09
     - 8.610
