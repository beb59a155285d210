=================================================
Layout reports of sign-off run 14, commit bc1a583
=================================================

Excerpts of the reports of the final layout of sign-off run 14, written by ``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build folder:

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
     - 0.159
     - ``u_residual.u_lanes.group[35].u_lanes.lane[3].tap[0]$_DFF_P_`` to ``u_residual.u_lanes.group[35].u_lanes.lane[3].difference[7]$_DFF_P_``
     - 0.144
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - func
     - tt_025C_1v80
     - 3.412
     - ``u_rect_out.rect_right_pixel[6]$_DFF_PN0_`` to ``rect_right_pixel[6]``
     - 0.060
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - func
     - ff_n40C_1v95
     - 3.673
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.011
     - ``u_ahb.u_config.u_snapshot.gen_group[0].group_q[4]$_DFF_PN0_`` to ``u_ahb.u_config.u_tuning.gen_group[0].group_q[4]$_DFF_PN0_``
   * - shift
     - ss_100C_1v60
     - 18.119
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.144
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - shift
     - tt_025C_1v80
     - 18.656
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.060
     - ``u_residual.u_store.read_address[1][5]$_DFFE_PP_`` to ``u_residual.u_store.bank[1].u_sram.u_macro``
   * - shift
     - ff_n40C_1v95
     - 18.866
     - ``u_right_window.gen_bank[3].u_bank.u_macro`` to ``u_right_remap.data_word[101]$_DFF_P_``
     - 0.011
     - ``u_ahb.u_config.u_snapshot.gen_group[0].group_q[4]$_DFF_PN0_`` to ``u_ahb.u_config.u_tuning.gen_group[0].group_q[4]$_DFF_PN0_``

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
     - 37424
     - 7
     - 2.056 to 3.921
     - 1.865
     - 0.457 at ``clock_port_leaf_23/A``
     - 50 tree pins over 0.40
   * - func and shift
     - ss_100C_1v60
     - ``HCLK``
     - 2402
     - 5
     - 1.970 to 2.267
     - 0.297
     - 0.292 at ``clkbuf_2_1__f_HCLK/A``
     - 0 tree pins over 0.40
   * - func and shift
     - tt_025C_1v80
     - ``clk_core``
     - 37424
     - 7
     - 1.147 to 2.135
     - 0.988
     - 0.276 at ``clock_port_leaf_23/A``
     - 0 register pins over 0.15
   * - func and shift
     - tt_025C_1v80
     - ``HCLK``
     - 2402
     - 5
     - 1.074 to 1.216
     - 0.142
     - 0.173 at ``clkbuf_2_1__f_HCLK/A``
     - 0 register pins over 0.15
   * - func and shift
     - ff_n40C_1v95
     - ``clk_core``
     - 37424
     - 7
     - 0.769 to 1.404
     - 0.635
     - 0.201 at ``clock_port_leaf_23/A``
     - no limit
   * - func and shift
     - ff_n40C_1v95
     - ``HCLK``
     - 2402
     - 5
     - 0.710 to 0.805
     - 0.095
     - 0.125 at ``clkbuf_2_1__f_HCLK/A``
     - no limit

Clock trunks
------------

From the trunk report:

::

    485 trunk nets, 5 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL clock_east_1_2_1_net: longest piece below met4 150.9 um
    FAIL clock_east_2_1_1_net: longest piece below met4 50.8 um
    FAIL clock_east_6_1_1_net: longest piece below met4 236.2 um
    FAIL clock_east_7_net: longest piece below met4 12.9 um
    FAIL clock_west_6_6_4_net: longest piece below met4 61.4 um

Hold buffers
------------

From the layout report:

::

    ok hold buffers 782 (4907 um2), 0.33% of cell area (limit 2.0%)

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
     - 8.540
   * - VSS
     - 0.00
     - 17.30
     - 1.08
     - 8.600
