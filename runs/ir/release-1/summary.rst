IR drop record: release-1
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
     - 10.18
     - 1.454
     - 1.817
     - ``u_return.g_macro[1].u_sram.u_macro``
   * - merc_slice
     - VDD
     - 2.80
     - 0.400
     - 0.500
     - ``clkbuf_leaf_147_clk``
   * - merc_top+u_slice0
     - VDD
     - 10.00
     - 1.428
     - 1.785
     - ``u_slice0/clkbuf_leaf_147_clk``
   * - merc_top+u_slice1
     - VDD
     - 9.15
     - 1.308
     - 1.635
     - ``u_slice1/clkbuf_leaf_147_clk``
   * - merc_top+u_slice2
     - VDD
     - 9.54
     - 1.362
     - 1.703
     - ``u_slice2/clkbuf_leaf_147_clk``
   * - merc_top+u_slice3
     - VDD
     - 9.84
     - 1.406
     - 1.758
     - ``u_slice3/clkbuf_leaf_147_clk``
   * - merc_top
     - VSS
     - 11.06
     - 1.580
     - 1.975
     - ``u_return.g_macro[2].u_sram.u_macro``
   * - merc_slice
     - VSS
     - 2.47
     - 0.353
     - 0.441
     - ``FILLER_255_249``
   * - merc_top+u_slice0
     - VSS
     - 10.12
     - 1.446
     - 1.807
     - ``u_slice0/FILLER_255_249``
   * - merc_top+u_slice1
     - VSS
     - 9.85
     - 1.408
     - 1.760
     - ``u_slice1/FILLER_255_249``
   * - merc_top+u_slice2
     - VSS
     - 9.06
     - 1.295
     - 1.618
     - ``u_slice2/FILLER_255_249``
   * - merc_top+u_slice3
     - VSS
     - 9.90
     - 1.414
     - 1.767
     - ``u_slice3/FILLER_255_249``

Clock buffers and gates: 12366 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``clkbuf_macro_3``, top 1.434% plus slice 0.000% is 1.434% (1.792% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_macro_1``, top 1.093% plus slice 0.353% is 1.446% (1.807% at 1.25 x)

Misses: 88

- VDD at clock cell clkbuf_0__13485_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.129%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13487_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.149%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13507_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.106%, over its budget of 1.1%
- VDD at clock cell clkbuf_10_4_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.118%, over its budget of 1.1%
- VDD at clock cell clkbuf_13_12_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.297%, over its budget of 1.1%
- VDD at clock cell clkbuf_14_13_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.142%, over its budget of 1.1%
- VDD at clock cell clkbuf_14_17__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.297%, over its budget of 1.1%
- VDD at clock cell clkbuf_2_1__f__13501_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.160%, over its budget of 1.1%
- VDD at clock cell clkbuf_8_4_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.195%, over its budget of 1.1%
- VDD at clock cell clkbuf_9_4_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.124%, over its budget of 1.1%
- VDD at clock cell clkbuf_9_5_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.131%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_16_clk (BUFx8_ASAP7_75t_R): the top's grid drops 1.112%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_18_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.191%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_27_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.237%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_4_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.120%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_60_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.219%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_61_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.157%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_77_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.365%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_78_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.187%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_79_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.158%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_7__13503_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.104%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_91_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.148%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_0 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.324%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_3 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.434%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_4 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.126%, over its budget of 1.1%
- VDD at clock cell clockgate$_17 (ICGx1_ASAP7_75t_R): the top's grid drops 1.126%, over its budget of 1.1%
- VDD at clock cell clockgate$_18 (ICGx1_ASAP7_75t_R): the top's grid drops 1.219%, over its budget of 1.1%
- VDD at clock cell clockgate$_19 (ICGx1_ASAP7_75t_R): the top's grid drops 1.208%, over its budget of 1.1%
- VDD at clock cell u_req_skid.g_gated.u_out_gate.u_icg (ICGx1_ASAP7_75t_R): the top's grid drops 1.129%, over its budget of 1.1%
- VDD at clock cell u_req_skid.g_gated.u_skid_gate.u_icg (ICGx1_ASAP7_75t_R): the top's grid drops 1.175%, over its budget of 1.1%
- VSS at clock cell clkbuf_0__13501_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.149%, over its budget of 1.1%
- VSS at clock cell clkbuf_0__13503_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.170%, over its budget of 1.1%
- VSS at clock cell clkbuf_10_5_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.191%, over its budget of 1.1%
- VSS at clock cell clkbuf_12_2__f_clk (BUFx8_ASAP7_75t_R): the top's grid drops 1.214%, over its budget of 1.1%
- VSS at clock cell clkbuf_13_11_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.166%, over its budget of 1.1%
- VSS at clock cell clkbuf_13_15_0_clk (BUFx4_ASAP7_75t_R): the top's grid drops 1.102%, over its budget of 1.1%
- VSS at clock cell clkbuf_14_14_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.111%, over its budget of 1.1%
- VSS at clock cell clkbuf_14_16_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.181%, over its budget of 1.1%
- VSS at clock cell clkbuf_14_20_0_clk (BUFx8_ASAP7_75t_R): the top's grid drops 1.109%, over its budget of 1.1%
- VSS at clock cell clkbuf_15_10__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.185%, over its budget of 1.1%
- VSS at clock cell clkbuf_15_12__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.258%, over its budget of 1.1%
- VSS at clock cell clkbuf_15_15__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.156%, over its budget of 1.1%
- VSS at clock cell clkbuf_2_1__f__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.171%, over its budget of 1.1%
- VSS at clock cell clkbuf_2_1__f__13508_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.113%, over its budget of 1.1%
- VSS at clock cell clkbuf_2_2__f__13497_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.162%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_0__13485_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.157%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_0__13487_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.125%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_0__13493_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.152%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_10_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.193%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_1__13487_ (BUFx8_ASAP7_75t_R): the top's grid drops 1.140%, over its budget of 1.1%
- and 38 more
