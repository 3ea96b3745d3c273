IR drop record: t33
====================

Read from the sign-off's IR output of layout t33 (``signoff run --only slack,electrical,power,ir``), with the slices' own power from the slice sign-off of run signoff-6 (the same slice layout), and the layouts' final DEFs.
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
     - 9.31
     - 1.330
     - 1.662
     - ``clkbuf_macro_0``
   * - merc_slice
     - VDD
     - 2.80
     - 0.400
     - 0.500
     - ``clkbuf_leaf_147_clk``
   * - merc_top+u_slice0
     - VDD
     - 9.77
     - 1.396
     - 1.745
     - ``u_slice0/clkbuf_leaf_147_clk``
   * - merc_top+u_slice1
     - VDD
     - 9.01
     - 1.288
     - 1.610
     - ``u_slice1/clkbuf_leaf_147_clk``
   * - merc_top+u_slice2
     - VDD
     - 9.38
     - 1.340
     - 1.675
     - ``u_slice2/clkbuf_leaf_147_clk``
   * - merc_top+u_slice3
     - VDD
     - 9.62
     - 1.375
     - 1.719
     - ``u_slice3/clkbuf_leaf_147_clk``
   * - merc_top
     - VSS
     - 10.77
     - 1.538
     - 1.922
     - ``load_slew22638``
   * - merc_slice
     - VSS
     - 2.47
     - 0.353
     - 0.441
     - ``FILLER_255_249``
   * - merc_top+u_slice0
     - VSS
     - 9.87
     - 1.410
     - 1.763
     - ``u_slice0/FILLER_255_249``
   * - merc_top+u_slice1
     - VSS
     - 9.67
     - 1.381
     - 1.727
     - ``u_slice1/FILLER_255_249``
   * - merc_top+u_slice2
     - VSS
     - 8.93
     - 1.275
     - 1.594
     - ``u_slice2/FILLER_255_249``
   * - merc_top+u_slice3
     - VSS
     - 9.69
     - 1.384
     - 1.730
     - ``u_slice3/FILLER_255_249``

Clock buffers and gates: 12292 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``u_slice0/clkbuf_leaf_147_clk``, top 0.996% plus slice 0.400% is 1.396% (1.745% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_macro_1``, top 1.057% plus slice 0.353% is 1.410% (1.763% at 1.25 x)

Misses: 39

- VDD at clock cell clkbuf_0__13506_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.217%, over its budget of 1.1%
- VDD at clock cell clkbuf_13_5_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.125%, over its budget of 1.1%
- VDD at clock cell clkbuf_17_4_0_clk (BUFx8_ASAP7_75t_R): the top's grid drops 1.198%, over its budget of 1.1%
- VDD at clock cell clkbuf_18_2_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.139%, over its budget of 1.1%
- VDD at clock cell clkbuf_19_2__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.129%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_127_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.235%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_128_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.103%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_24_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.109%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_83_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.166%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_0 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.330%, over its budget of 1.1%
- VSS at clock cell clkbuf_12_9_0_clk (BUFx8_ASAP7_75t_R): the top's grid drops 1.150%, over its budget of 1.1%
- VSS at clock cell clkbuf_15_5__f_clk (BUFx8_ASAP7_75t_R): the top's grid drops 1.112%, over its budget of 1.1%
- VSS at clock cell clkbuf_19_6__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.168%, over its budget of 1.1%
- VSS at clock cell clkbuf_6_3_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.122%, over its budget of 1.1%
- VSS at clock cell clkbuf_8_5_0_clk (BUFx8_ASAP7_75t_R): the top's grid drops 1.150%, over its budget of 1.1%
- VSS at clock cell clkbuf_9_5_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.117%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_101_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.122%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_102_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.143%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_103_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.101%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_104_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.223%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_112_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.101%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_120_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.135%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_121_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.158%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_122_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.141%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_12__13486_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.325%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_14_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.135%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_16__13486_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.303%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_1__13485_ (BUFx4_ASAP7_75t_R): the top's grid drops 1.114%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_1__13506_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.104%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_3_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.117%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_84_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.142%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_85_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.169%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_86_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.140%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_87_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.117%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_2 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.132%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_3 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.238%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_5 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.223%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_6 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.246%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_7 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.188%, over its budget of 1.1%
