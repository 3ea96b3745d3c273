IR drop record: release-5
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
     - 7.95
     - 1.135
     - 1.419
     - ``rebuffer17421``
   * - merc_slice
     - VDD
     - 2.65
     - 0.379
     - 0.474
     - ``clkbuf_2_0__f__013344_``
   * - merc_top+u_slice0
     - VDD
     - 9.64
     - 1.378
     - 1.722
     - ``u_slice0/clkbuf_2_0__f__013344_``
   * - merc_top+u_slice1
     - VDD
     - 8.78
     - 1.255
     - 1.568
     - ``u_slice1/clkbuf_2_0__f__013344_``
   * - merc_top+u_slice2
     - VDD
     - 9.20
     - 1.315
     - 1.643
     - ``u_slice2/clkbuf_2_0__f__013344_``
   * - merc_top+u_slice3
     - VDD
     - 9.50
     - 1.357
     - 1.696
     - ``u_slice3/clkbuf_2_0__f__013344_``
   * - merc_top
     - VSS
     - 8.14
     - 1.163
     - 1.454
     - ``u_return.g_macro[7].u_sram.u_macro``
   * - merc_slice
     - VSS
     - 3.28
     - 0.468
     - 0.585
     - ``_084082_``
   * - merc_top+u_slice0
     - VSS
     - 10.70
     - 1.529
     - 1.911
     - ``u_slice0/_084082_``
   * - merc_top+u_slice1
     - VSS
     - 10.41
     - 1.487
     - 1.858
     - ``u_slice1/_084082_``
   * - merc_top+u_slice2
     - VSS
     - 9.66
     - 1.380
     - 1.725
     - ``u_slice2/_084082_``
   * - merc_top+u_slice3
     - VSS
     - 10.48
     - 1.497
     - 1.872
     - ``u_slice3/_084082_``

Clock buffers and gates: 13174 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``u_slice0/clkbuf_2_0__f__013344_``, top 0.999% plus slice 0.379% is 1.378% (1.722% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_2_0__f__013344_``, top 1.061% plus slice 0.370% is 1.430% (1.788% at 1.25 x)

Misses: 0

