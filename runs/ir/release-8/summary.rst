IR drop record: release-8
==========================

Read from build/signoff/merc_top/ir and build/signoff/merc_slice/ir, with the layouts build/merc_top/final/merc_top.def and build/merc_slice/final/merc_slice.def.
Drops are shares of 0.7 V at 1 x the workload's power, and at 1.25 x scaled linearly.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop (mV)
     - At 1 x (%)
     - At 1.25 x (%)
     - At
   * - merc_top
     - VDD
     - 7.65
     - 1.093
     - 1.366
     - ``u_return.g_macro[1].u_sram.u_macro``
   * - merc_slice
     - VDD
     - 2.77
     - 0.395
     - 0.494
     - ``clkbuf_leaf_121_clk``
   * - merc_top+u_slice0
     - VDD
     - 9.80
     - 1.400
     - 1.750
     - ``u_slice0/clkbuf_leaf_121_clk``
   * - merc_top+u_slice1
     - VDD
     - 8.93
     - 1.276
     - 1.595
     - ``u_slice1/clkbuf_leaf_121_clk``
   * - merc_top+u_slice2
     - VDD
     - 9.35
     - 1.336
     - 1.670
     - ``u_slice2/clkbuf_leaf_121_clk``
   * - merc_top+u_slice3
     - VDD
     - 9.66
     - 1.380
     - 1.724
     - ``u_slice3/clkbuf_leaf_121_clk``
   * - merc_top
     - VSS
     - 8.29
     - 1.185
     - 1.481
     - ``port_buffer_host_rwd_data_386__again``
   * - merc_slice
     - VSS
     - 2.69
     - 0.384
     - 0.480
     - ``u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_``
   * - merc_top+u_slice0
     - VSS
     - 10.16
     - 1.451
     - 1.814
     - ``u_slice0/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_``
   * - merc_top+u_slice1
     - VSS
     - 9.86
     - 1.409
     - 1.761
     - ``u_slice1/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_``
   * - merc_top+u_slice2
     - VSS
     - 9.11
     - 1.301
     - 1.626
     - ``u_slice2/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_``
   * - merc_top+u_slice3
     - VSS
     - 9.94
     - 1.420
     - 1.775
     - ``u_slice3/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_``

Clock buffers and gates: 13220 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``u_slice0/clkbuf_leaf_121_clk``, top 1.005% plus slice 0.395% is 1.400% (1.750% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_2_0__f__013344_``, top 1.067% plus slice 0.343% is 1.411% (1.763% at 1.25 x)

Misses: 0

