IR drop record: release-2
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
     - 9.79
     - 1.399
     - 1.748
     - ``clkbuf_0__13499_``
   * - merc_slice
     - VDD
     - 3.13
     - 0.447
     - 0.559
     - ``_085550_``
   * - merc_top+u_slice0
     - VDD
     - 10.09
     - 1.442
     - 1.802
     - ``u_slice0/_085550_``
   * - merc_top+u_slice1
     - VDD
     - 9.33
     - 1.334
     - 1.667
     - ``u_slice1/_085550_``
   * - merc_top+u_slice2
     - VDD
     - 9.70
     - 1.386
     - 1.732
     - ``u_slice2/_085550_``
   * - merc_top+u_slice3
     - VDD
     - 9.95
     - 1.421
     - 1.776
     - ``u_slice3/_085550_``
   * - merc_top
     - VSS
     - 9.38
     - 1.341
     - 1.676
     - ``u_return.g_macro[2].u_sram.u_macro``
   * - merc_slice
     - VSS
     - 3.42
     - 0.488
     - 0.610
     - ``_090993_``
   * - merc_top+u_slice0
     - VSS
     - 10.81
     - 1.545
     - 1.931
     - ``u_slice0/_090993_``
   * - merc_top+u_slice1
     - VSS
     - 10.60
     - 1.514
     - 1.893
     - ``u_slice1/_090993_``
   * - merc_top+u_slice2
     - VSS
     - 9.86
     - 1.409
     - 1.761
     - ``u_slice2/_090993_``
   * - merc_top+u_slice3
     - VSS
     - 10.63
     - 1.518
     - 1.898
     - ``u_slice3/_090993_``

Clock buffers and gates: 11634 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``u_slice0/clkbuf_macro_7``, top 0.995% plus slice 0.441% is 1.436% (1.795% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_macro_7``, top 1.056% plus slice 0.488% is 1.545% (1.931% at 1.25 x)

Misses: 35

- VDD at clock cell clkbuf_0__13497_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.310%, over its budget of 1.1%
- VDD at clock cell clkbuf_0__13499_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.399%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_31_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.317%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_69_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.117%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_6__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.121%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_70_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.108%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_71_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.246%, over its budget of 1.1%
- VDD at clock cell clkbuf_leaf_79_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.228%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_0 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.255%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_3 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.201%, over its budget of 1.1%
- VDD at clock cell clkbuf_macro_4 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.228%, over its budget of 1.1%
- VDD at clock cell clockgate$_18 (ICGx1_ASAP7_75t_R): the top's grid drops 1.111%, over its budget of 1.1%
- VDD at clock cell clockgate$_19 (ICGx1_ASAP7_75t_R): the top's grid drops 1.147%, over its budget of 1.1%
- VSS at clock cell clkbuf_14_8_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.132%, over its budget of 1.1%
- VSS at clock cell clkbuf_17_9_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.112%, over its budget of 1.1%
- VSS at clock cell clkbuf_18_10_0_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.108%, over its budget of 1.1%
- VSS at clock cell clkbuf_19_6__f_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.173%, over its budget of 1.1%
- VSS at clock cell clkbuf_2_1__f__13485_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.156%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_112_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.125%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_124_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.229%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_127_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.149%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_128_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.150%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_129_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.117%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_130_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.103%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_132_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.106%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_2__13485_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.180%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_5__13503_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.120%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_6__13495_ (BUFx12f_ASAP7_75t_R): the top's grid drops 1.161%, over its budget of 1.1%
- VSS at clock cell clkbuf_leaf_72_clk (BUFx12f_ASAP7_75t_R): the top's grid drops 1.189%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_0 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.120%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_2 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.136%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_3 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.110%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_5 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.235%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_6 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.146%, over its budget of 1.1%
- VSS at clock cell clkbuf_macro_7 (BUFx16f_ASAP7_75t_R): the top's grid drops 1.159%, over its budget of 1.1%
