IR drop record: t32
====================

Read from the sign-off's IR output of layout t32 (``signoff run --only power,ir``), with the slices' own power from the slice sign-off of run signoff-6 (the same slice layout), and the layouts' final DEFs.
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
     - 9.14
     - 1.305
     - 1.632
     - ``_50146_``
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
     - 9.02
     - 1.288
     - 1.610
     - ``u_slice1/clkbuf_leaf_147_clk``
   * - merc_top+u_slice2
     - VDD
     - 9.39
     - 1.341
     - 1.676
     - ``u_slice2/clkbuf_leaf_147_clk``
   * - merc_top+u_slice3
     - VDD
     - 9.63
     - 1.375
     - 1.719
     - ``u_slice3/clkbuf_leaf_147_clk``
   * - merc_top
     - VSS
     - 9.43
     - 1.347
     - 1.684
     - ``u_return.g_macro[2].u_sram.u_macro``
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
     - 1.276
     - 1.595
     - ``u_slice2/FILLER_255_249``
   * - merc_top+u_slice3
     - VSS
     - 9.69
     - 1.385
     - 1.731
     - ``u_slice3/FILLER_255_249``

Clock buffers and gates: 12510 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``u_slice0/clkbuf_leaf_147_clk``, top 0.996% plus slice 0.400% is 1.396% (1.745% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_macro_1``, top 1.057% plus slice 0.353% is 1.410% (1.763% at 1.25 x)

Misses: 31

- VDD at clock cell clkbuf_leaf_1__13508_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.105%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_22_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.133%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_3__13507_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.203%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_44_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.178%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_77_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.193%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_0 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.217%, over its budget of 1.1%
- VSS at clock cell clkbuf_10_3_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.106%, over its budget of 1.1%
- VSS at clock cell clkbuf_10_5_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.105%, over its budget of 1.1%
- VSS at clock cell clkbuf_13_11__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.121%, over its budget of 1.1%
- VSS at clock cell clkbuf_17_11__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.113%, over its budget of 1.1%
- VSS at clock cell clkbuf_17_12__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.170%, over its budget of 1.1%
- VSS at clock cell clkbuf_2_2__f__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.179%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_36_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.200%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_4__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.104%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_4__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.120%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_4_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.107%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_6__13485_ (BUFx4_ASAP7_75t_R): the top's grid drops 1.100%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_6__13503_ (BUFx4_ASAP7_75t_R): the top's grid drops 1.107%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_70_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.138%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_71_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.202%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_82_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.179%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_83_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.119%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_84_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.220%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_85_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.169%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_86_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.156%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_8__13485_ (BUFx4_ASAP7_75t_R): the top's grid drops 1.174%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_97_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.112%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_2 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.202%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_3 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.230%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_4 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.244%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_5 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.136%, over its budget of 1.1%
