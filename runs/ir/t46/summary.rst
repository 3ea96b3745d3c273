IR drop record: t46
====================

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
     - 8.81
     - 1.259
     - 1.574
     - ``load_slew26277``
   * - merc_slice
     - VDD
     - 3.13
     - 0.447
     - 0.559
     - ``_085550_``
   * - merc_top+u_slice0
     - VDD
     - 10.08
     - 1.440
     - 1.801
     - ``u_slice0/_085550_``
   * - merc_top+u_slice1
     - VDD
     - 9.23
     - 1.318
     - 1.648
     - ``u_slice1/_085550_``
   * - merc_top+u_slice2
     - VDD
     - 9.64
     - 1.377
     - 1.722
     - ``u_slice2/_085550_``
   * - merc_top+u_slice3
     - VDD
     - 9.94
     - 1.419
     - 1.774
     - ``u_slice3/_085550_``
   * - merc_top
     - VSS
     - 9.12
     - 1.303
     - 1.629
     - ``_36387_``
   * - merc_slice
     - VSS
     - 3.42
     - 0.488
     - 0.610
     - ``_090993_``
   * - merc_top+u_slice0
     - VSS
     - 10.80
     - 1.543
     - 1.928
     - ``u_slice0/_090993_``
   * - merc_top+u_slice1
     - VSS
     - 10.49
     - 1.498
     - 1.873
     - ``u_slice1/_090993_``
   * - merc_top+u_slice2
     - VSS
     - 9.76
     - 1.395
     - 1.744
     - ``u_slice2/_090993_``
   * - merc_top+u_slice3
     - VSS
     - 10.58
     - 1.512
     - 1.890
     - ``u_slice3/_090993_``

Clock buffers and gates: 11798 rows (clock_cells.csv).
Limits at 1 x: top 1.1%, slice 0.5%, added 1.6%; rail with the levels added 2.4%.

- VDD: worst clock cell ``u_slice0/clkbuf_macro_7``, top 0.993% plus slice 0.441% is 1.435% (1.793% at 1.25 x)
- VSS: worst clock cell ``u_slice0/clkbuf_macro_7``, top 1.054% plus slice 0.488% is 1.543% (1.928% at 1.25 x)

Misses: 0

