IR drop record: t11
====================

Read from build/t11_ir/ir and /var/cache/merc-build-so/signoff/merc_slice/ir, with the layouts build/t11/merc_top/final/merc_top.def and /var/cache/merc-build-so/merc_slice/final/merc_slice.def.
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
     - 72.89
     - 10.413
     - 13.016
     - ``u_return.g_macro[4].u_sram.u_macro``
   * - merc_slice
     - VDD
     - 4.56
     - 0.652
     - 0.814
     - ``clkbuf_macro_6``
   * - merc_top+u_slice0
     - VDD
     - 19.74
     - 2.820
     - 3.525
     - ``u_slice0/clkbuf_macro_6``
   * - merc_top+u_slice1
     - VDD
     - 28.27
     - 4.039
     - 5.048
     - ``u_slice1/clkbuf_macro_6``
   * - merc_top+u_slice2
     - VDD
     - 32.95
     - 4.707
     - 5.884
     - ``u_slice2/clkbuf_macro_6``
   * - merc_top+u_slice3
     - VDD
     - 22.48
     - 3.211
     - 4.014
     - ``u_slice3/clkbuf_macro_6``
   * - merc_top
     - VSS
     - 64.35
     - 9.194
     - 11.492
     - ``u_return.g_macro[4].u_sram.u_macro``
   * - merc_slice
     - VSS
     - 6.31
     - 0.901
     - 1.126
     - ``FILLER_332_1584``
   * - merc_top+u_slice0
     - VSS
     - 15.25
     - 2.179
     - 2.723
     - ``u_slice0/FILLER_332_1584``
   * - merc_top+u_slice1
     - VSS
     - 23.25
     - 3.322
     - 4.152
     - ``u_slice1/FILLER_332_1584``
   * - merc_top+u_slice2
     - VSS
     - 24.37
     - 3.482
     - 4.353
     - ``u_slice2/FILLER_332_1584``
   * - merc_top+u_slice3
     - VSS
     - 15.70
     - 2.242
     - 2.803
     - ``u_slice3/FILLER_332_1584``

Clock buffers and gates: 9800 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``clkbuf_11_12__f_clk``, top 9.526% plus slice 0.000% is 9.526% (11.907% at 1.25 x)
- VSS: worst clock cell ``clkbuf_leaf_90_clk``, top 8.212% plus slice 0.000% is 8.212% (10.265% at 1.25 x)

Misses: 17525

- VDD: 2.820% at u_slice0/clkbuf_macro_6, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VDD: 4.039% at u_slice1/clkbuf_macro_6, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VDD: 4.707% at u_slice2/clkbuf_macro_6, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VDD: 3.211% at u_slice3/clkbuf_macro_6, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VSS: 3.322% at u_slice1/FILLER_332_1584, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VSS: 3.482% at u_slice2/FILLER_332_1584, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VDD at clock cell _39097_ (INVx13_ASAP7_75t_SL): 4.734% with the levels added, over 1.6% at 1 x (5.917% at 1.25 x)
- VDD at clock cell _39097_ (INVx13_ASAP7_75t_SL): the top's grid drops 4.734%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13480_ (BUFx12f_ASAP7_75t_R): 5.471% with the levels added, over 1.6% at 1 x (6.839% at 1.25 x)
- VDD at clock cell clkbuf_0__13480_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.471%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13481_ (BUFx12f_ASAP7_75t_R): 4.186% with the levels added, over 1.6% at 1 x (5.233% at 1.25 x)
- VDD at clock cell clkbuf_0__13481_ (BUFx12f_ASAP7_75t_R): the top's grid drops 4.186%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13482_ (BUFx12f_ASAP7_75t_R): 5.776% with the levels added, over 1.6% at 1 x (7.220% at 1.25 x)
- VDD at clock cell clkbuf_0__13482_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.776%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13483_ (BUFx12f_ASAP7_75t_R): 4.792% with the levels added, over 1.6% at 1 x (5.989% at 1.25 x)
- VDD at clock cell clkbuf_0__13483_ (BUFx12f_ASAP7_75t_R): the top's grid drops 4.792%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13484_ (BUFx12f_ASAP7_75t_R): 8.988% with the levels added, over 1.6% at 1 x (11.235% at 1.25 x)
- VDD at clock cell clkbuf_0__13484_ (BUFx12f_ASAP7_75t_R): the top's grid drops 8.988%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13485_ (BUFx12f_ASAP7_75t_R): 6.496% with the levels added, over 1.6% at 1 x (8.120% at 1.25 x)
- VDD at clock cell clkbuf_0__13485_ (BUFx12f_ASAP7_75t_R): the top's grid drops 6.496%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13486_ (BUFx12f_ASAP7_75t_R): 9.338% with the levels added, over 1.6% at 1 x (11.673% at 1.25 x)
- VDD at clock cell clkbuf_0__13486_ (BUFx12f_ASAP7_75t_R): the top's grid drops 9.338%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13487_ (BUFx12f_ASAP7_75t_R): 7.244% with the levels added, over 1.6% at 1 x (9.055% at 1.25 x)
- VDD at clock cell clkbuf_0__13487_ (BUFx12f_ASAP7_75t_R): the top's grid drops 7.244%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13488_ (BUFx12f_ASAP7_75t_R): 5.263% with the levels added, over 1.6% at 1 x (6.579% at 1.25 x)
- VDD at clock cell clkbuf_0__13488_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.263%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13489_ (BUFx12f_ASAP7_75t_R): 5.339% with the levels added, over 1.6% at 1 x (6.674% at 1.25 x)
- VDD at clock cell clkbuf_0__13489_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.339%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13490_ (BUFx12f_ASAP7_75t_R): 5.502% with the levels added, over 1.6% at 1 x (6.878% at 1.25 x)
- VDD at clock cell clkbuf_0__13490_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.502%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13491_ (BUFx12f_ASAP7_75t_R): 5.391% with the levels added, over 1.6% at 1 x (6.739% at 1.25 x)
- VDD at clock cell clkbuf_0__13491_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.391%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13492_ (BUFx12f_ASAP7_75t_R): 8.591% with the levels added, over 1.6% at 1 x (10.739% at 1.25 x)
- VDD at clock cell clkbuf_0__13492_ (BUFx12f_ASAP7_75t_R): the top's grid drops 8.591%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13493_ (BUFx12f_ASAP7_75t_R): 8.249% with the levels added, over 1.6% at 1 x (10.311% at 1.25 x)
- VDD at clock cell clkbuf_0__13493_ (BUFx12f_ASAP7_75t_R): the top's grid drops 8.249%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13494_ (BUFx12f_ASAP7_75t_R): 3.923% with the levels added, over 1.6% at 1 x (4.903% at 1.25 x)
- VDD at clock cell clkbuf_0__13494_ (BUFx12f_ASAP7_75t_R): the top's grid drops 3.923%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13495_ (BUFx12f_ASAP7_75t_R): 3.953% with the levels added, over 1.6% at 1 x (4.941% at 1.25 x)
- VDD at clock cell clkbuf_0__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 3.953%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13496_ (BUFx12f_ASAP7_75t_R): 7.978% with the levels added, over 1.6% at 1 x (9.973% at 1.25 x)
- VDD at clock cell clkbuf_0__13496_ (BUFx12f_ASAP7_75t_R): the top's grid drops 7.978%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13497_ (BUFx12f_ASAP7_75t_R): 2.369% with the levels added, over 1.6% at 1 x (2.961% at 1.25 x)
- VDD at clock cell clkbuf_0__13497_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.369%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13498_ (BUFx12f_ASAP7_75t_R): 7.922% with the levels added, over 1.6% at 1 x (9.902% at 1.25 x)
- VDD at clock cell clkbuf_0__13498_ (BUFx12f_ASAP7_75t_R): the top's grid drops 7.922%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13499_ (BUFx12f_ASAP7_75t_R): 4.016% with the levels added, over 1.6% at 1 x (5.020% at 1.25 x)
- VDD at clock cell clkbuf_0__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 4.016%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13500_ (BUFx12f_ASAP7_75t_R): 8.170% with the levels added, over 1.6% at 1 x (10.212% at 1.25 x)
- VDD at clock cell clkbuf_0__13500_ (BUFx12f_ASAP7_75t_R): the top's grid drops 8.170%, over its budget of 1.1%
- and 17475 more
