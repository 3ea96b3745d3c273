IR drop record: top-signoff-4
==============================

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
     - 10.44
     - 1.491
     - 1.864
     - ``clkbuf_leaf_19_clk``
   * - merc_slice
     - VDD
     - 4.31
     - 0.615
     - 0.769
     - ``PHY_EDGE_ROW_86_2_Right_838``
   * - merc_top+u_slice0
     - VDD
     - 11.52
     - 1.646
     - 2.057
     - ``u_slice0/PHY_EDGE_ROW_86_2_Right_838``
   * - merc_top+u_slice1
     - VDD
     - 10.68
     - 1.526
     - 1.907
     - ``u_slice1/PHY_EDGE_ROW_86_2_Right_838``
   * - merc_top+u_slice2
     - VDD
     - 11.07
     - 1.581
     - 1.977
     - ``u_slice2/PHY_EDGE_ROW_86_2_Right_838``
   * - merc_top+u_slice3
     - VDD
     - 11.36
     - 1.623
     - 2.029
     - ``u_slice3/PHY_EDGE_ROW_86_2_Right_838``
   * - merc_top
     - VSS
     - 11.10
     - 1.586
     - 1.982
     - ``u_return.g_macro[2].u_sram.u_macro``
   * - merc_slice
     - VSS
     - 5.05
     - 0.721
     - 0.902
     - ``rebuffer6121``
   * - merc_top+u_slice0
     - VSS
     - 12.71
     - 1.816
     - 2.270
     - ``u_slice0/rebuffer6121``
   * - merc_top+u_slice1
     - VSS
     - 12.46
     - 1.780
     - 2.225
     - ``u_slice1/rebuffer6121``
   * - merc_top+u_slice2
     - VSS
     - 11.66
     - 1.665
     - 2.082
     - ``u_slice2/rebuffer6121``
   * - merc_top+u_slice3
     - VSS
     - 12.49
     - 1.784
     - 2.230
     - ``u_slice3/rebuffer6121``

Clock buffers and gates: 9822 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``u_slice0/clkbuf_macro_5``, top 1.031% plus slice 0.610% is 1.640% (2.050% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_macro_5``, top 1.095% plus slice 0.683% is 1.778% (2.223% at 1.25 x)

Misses: 146

- VDD at clock cell clkbuf_0__13485_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.101%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13487_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.158%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.346%, over its budget of 1.1%
- VDD at clock cell clkbuf_12_2__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.186%, over its budget of 1.1%
- VDD at clock cell clkbuf_2_3__f__13501_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.180%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_10__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.104%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_11__13501_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.307%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_13_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.210%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_19_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.491%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_2__13508_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.104%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_36_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.185%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_37_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.387%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_38_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.302%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_3__13497_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.124%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_3__13506_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.129%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_40_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.208%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_41_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.132%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_4__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.108%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_62_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.136%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_6_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.148%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_7__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.121%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_7_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.150%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_84_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.115%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_86_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.168%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_87_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.106%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_8__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.140%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_90_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.150%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_93_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.139%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_96_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.332%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_9__13501_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.139%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_9__13503_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.126%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_9__13505_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.185%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_0 (BUFx12f_ASAP7_75t_R): the top's grid drops 1.244%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_1 (BUFx12f_ASAP7_75t_R): the top's grid drops 1.209%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_4 (BUFx12f_ASAP7_75t_R): the top's grid drops 1.144%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_8 (BUFx12f_ASAP7_75t_R): the top's grid drops 1.332%, over its budget of 1.1%
- VDD at clock cell clockgate$_17 (ICGx1_ASAP7_75t_R): the top's grid drops 1.193%, over its budget of 1.1%
- VDD at clock cell clockgate$_18 (ICGx1_ASAP7_75t_R): the top's grid drops 1.273%, over its budget of 1.1%
- VDD at clock cell clockgate$_19 (ICGx1_ASAP7_75t_R): the top's grid drops 1.324%, over its budget of 1.1%
- VDD at clock cell u_req_skid.g_gated.u_skid_gate.u_icg (ICGx1_ASAP7_75t_R): the top's grid drops 1.163%, over its budget of 1.1%
- VDD at clock cell u_return.g_stage[3].u_stage.u_low_gate.u_icg (ICGx1_ASAP7_75t_R): the top's grid drops 1.358%, over its budget of 1.1%
- VDD at clock cell u_slice0/clkbuf_macro_5 (BUFx12f_ASAP7_75t_R): 1.640% with the levels added, over 1.6% at 1 x (2.050% at 1.25 x)
- VDD at clock cell u_slice0/clkbuf_macro_5 (BUFx12f_ASAP7_75t_R): the slice's grid drops 0.610%, over its budget of 0.5%
- VDD at clock cell u_slice1/clkbuf_macro_5 (BUFx12f_ASAP7_75t_R): the slice's grid drops 0.610%, over its budget of 0.5%
- VDD at clock cell u_slice2/clkbuf_macro_5 (BUFx12f_ASAP7_75t_R): the slice's grid drops 0.610%, over its budget of 0.5%
- VDD at clock cell u_slice3/clkbuf_macro_5 (BUFx12f_ASAP7_75t_R): 1.618% with the levels added, over 1.6% at 1 x (2.022% at 1.25 x)
- VDD at clock cell u_slice3/clkbuf_macro_5 (BUFx12f_ASAP7_75t_R): the slice's grid drops 0.610%, over its budget of 0.5%
- VSS at clock cell clkbuf_0__13488_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.109%, over its budget of 1.1%
- VSS at clock cell clkbuf_10_2__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.139%, over its budget of 1.1%
- VSS at clock cell clkbuf_10_3_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.288%, over its budget of 1.1%
- and 96 more
