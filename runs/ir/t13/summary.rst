IR drop record: t13
====================

Read from build/t13_ir/ir and /var/cache/merc-build-so/signoff/merc_slice/ir, with the layouts build/t13/merc_top/final/merc_top.def and /var/cache/merc-build-so/merc_slice/final/merc_slice.def.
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
     - 42.55
     - 6.078
     - 7.598
     - ``clkbuf_macro_4``
   * - merc_slice
     - VDD
     - 4.56
     - 0.652
     - 0.814
     - ``clkbuf_macro_6``
   * - merc_top+u_slice0
     - VDD
     - 11.19
     - 1.599
     - 1.999
     - ``u_slice0/clkbuf_macro_6``
   * - merc_top+u_slice1
     - VDD
     - 17.02
     - 2.432
     - 3.040
     - ``u_slice1/clkbuf_macro_6``
   * - merc_top+u_slice2
     - VDD
     - 19.98
     - 2.855
     - 3.569
     - ``u_slice2/clkbuf_macro_6``
   * - merc_top+u_slice3
     - VDD
     - 12.35
     - 1.765
     - 2.206
     - ``u_slice3/clkbuf_macro_6``
   * - merc_top
     - VSS
     - 44.92
     - 6.417
     - 8.021
     - ``u_return.g_macro[4].u_sram.u_macro``
   * - merc_slice
     - VSS
     - 6.31
     - 0.901
     - 1.126
     - ``FILLER_332_1584``
   * - merc_top+u_slice0
     - VSS
     - 13.87
     - 1.982
     - 2.478
     - ``u_slice0/FILLER_332_1584``
   * - merc_top+u_slice1
     - VSS
     - 20.48
     - 2.926
     - 3.658
     - ``u_slice1/FILLER_332_1584``
   * - merc_top+u_slice2
     - VSS
     - 22.42
     - 3.203
     - 4.004
     - ``u_slice2/FILLER_332_1584``
   * - merc_top+u_slice3
     - VSS
     - 14.81
     - 2.116
     - 2.645
     - ``u_slice3/FILLER_332_1584``

Clock buffers and gates: 9722 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``clkbuf_macro_4``, top 6.078% plus slice 0.000% is 6.078% (7.598% at 1.25 x)
- VSS: worst clock cell ``clkbuf_leaf_27_clk``, top 6.375% plus slice 0.000% is 6.375% (7.968% at 1.25 x)

Misses: 12683

- VDD: 2.432% at u_slice1/clkbuf_macro_6, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VDD: 2.855% at u_slice2/clkbuf_macro_6, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VSS: 2.926% at u_slice1/FILLER_332_1584, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VSS: 3.203% at u_slice2/FILLER_332_1584, top and slice added, over 2.4% at 1 x (3% at 1.25 x)
- VDD at clock cell _39097_ (INVx13_ASAP7_75t_SL): the top's grid drops 1.184%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13480_ (BUFx12f_ASAP7_75t_R): 2.933% with the levels added, over 1.6% at 1 x (3.666% at 1.25 x)
- VDD at clock cell clkbuf_0__13480_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.933%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13481_ (BUFx12f_ASAP7_75t_R): 2.102% with the levels added, over 1.6% at 1 x (2.627% at 1.25 x)
- VDD at clock cell clkbuf_0__13481_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.102%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13482_ (BUFx12f_ASAP7_75t_R): 3.147% with the levels added, over 1.6% at 1 x (3.934% at 1.25 x)
- VDD at clock cell clkbuf_0__13482_ (BUFx12f_ASAP7_75t_R): the top's grid drops 3.147%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13483_ (BUFx12f_ASAP7_75t_R): 2.013% with the levels added, over 1.6% at 1 x (2.516% at 1.25 x)
- VDD at clock cell clkbuf_0__13483_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.013%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13484_ (BUFx12f_ASAP7_75t_R): 5.746% with the levels added, over 1.6% at 1 x (7.183% at 1.25 x)
- VDD at clock cell clkbuf_0__13484_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.746%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13485_ (BUFx12f_ASAP7_75t_R): 3.841% with the levels added, over 1.6% at 1 x (4.801% at 1.25 x)
- VDD at clock cell clkbuf_0__13485_ (BUFx12f_ASAP7_75t_R): the top's grid drops 3.841%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13486_ (BUFx12f_ASAP7_75t_R): 5.398% with the levels added, over 1.6% at 1 x (6.748% at 1.25 x)
- VDD at clock cell clkbuf_0__13486_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.398%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13487_ (BUFx12f_ASAP7_75t_R): 4.313% with the levels added, over 1.6% at 1 x (5.392% at 1.25 x)
- VDD at clock cell clkbuf_0__13487_ (BUFx12f_ASAP7_75t_R): the top's grid drops 4.313%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13488_ (BUFx12f_ASAP7_75t_R): 2.843% with the levels added, over 1.6% at 1 x (3.554% at 1.25 x)
- VDD at clock cell clkbuf_0__13488_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.843%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13489_ (BUFx12f_ASAP7_75t_R): 2.626% with the levels added, over 1.6% at 1 x (3.283% at 1.25 x)
- VDD at clock cell clkbuf_0__13489_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.626%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13490_ (BUFx12f_ASAP7_75t_R): 3.035% with the levels added, over 1.6% at 1 x (3.794% at 1.25 x)
- VDD at clock cell clkbuf_0__13490_ (BUFx12f_ASAP7_75t_R): the top's grid drops 3.035%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13491_ (BUFx12f_ASAP7_75t_R): 2.644% with the levels added, over 1.6% at 1 x (3.306% at 1.25 x)
- VDD at clock cell clkbuf_0__13491_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.644%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13492_ (BUFx12f_ASAP7_75t_R): 5.294% with the levels added, over 1.6% at 1 x (6.617% at 1.25 x)
- VDD at clock cell clkbuf_0__13492_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.294%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13493_ (BUFx12f_ASAP7_75t_R): 5.166% with the levels added, over 1.6% at 1 x (6.457% at 1.25 x)
- VDD at clock cell clkbuf_0__13493_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.166%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13494_ (BUFx12f_ASAP7_75t_R): 1.920% with the levels added, over 1.6% at 1 x (2.400% at 1.25 x)
- VDD at clock cell clkbuf_0__13494_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.920%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13495_ (BUFx12f_ASAP7_75t_R): 2.097% with the levels added, over 1.6% at 1 x (2.621% at 1.25 x)
- VDD at clock cell clkbuf_0__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 2.097%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13496_ (BUFx12f_ASAP7_75t_R): 5.120% with the levels added, over 1.6% at 1 x (6.400% at 1.25 x)
- VDD at clock cell clkbuf_0__13496_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.120%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13498_ (BUFx12f_ASAP7_75t_R): 4.793% with the levels added, over 1.6% at 1 x (5.991% at 1.25 x)
- VDD at clock cell clkbuf_0__13498_ (BUFx12f_ASAP7_75t_R): the top's grid drops 4.793%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.295%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13500_ (BUFx12f_ASAP7_75t_R): 5.253% with the levels added, over 1.6% at 1 x (6.567% at 1.25 x)
- VDD at clock cell clkbuf_0__13500_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.253%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13502_ (BUFx12f_ASAP7_75t_R): 5.403% with the levels added, over 1.6% at 1 x (6.753% at 1.25 x)
- VDD at clock cell clkbuf_0__13502_ (BUFx12f_ASAP7_75t_R): the top's grid drops 5.403%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13504_ (BUFx12f_ASAP7_75t_R): 4.600% with the levels added, over 1.6% at 1 x (5.750% at 1.25 x)
- VDD at clock cell clkbuf_0__13504_ (BUFx12f_ASAP7_75t_R): the top's grid drops 4.600%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13505_ (BUFx12f_ASAP7_75t_R): 3.823% with the levels added, over 1.6% at 1 x (4.778% at 1.25 x)
- VDD at clock cell clkbuf_0__13505_ (BUFx12f_ASAP7_75t_R): the top's grid drops 3.823%, over its budget of 1.1%
- and 12633 more
