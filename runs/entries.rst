Setting ENTRIES at the first synthesis
======================================

The slice was synthesized at four depths of the dependency matrix with the project's synthesis
script and the func constraints, at the slow corner, before any layout. The write lane's share
follows the full-rate condition of the plan (Budgets): the read lane needs about 11.5 entries
at a 32-cycle channel and the write lane about 3.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - WR_ENTRIES
     - RD_ENTRIES
     - Cells
     - Flops
     - SLVT share
   * - 16
     - 4
     - 12
     - 49,865
     - 10,098
     - 13.0%
   * - 20
     - 6
     - 14
     - 53,584
     - 11,450
     - 18.0%
   * - 24
     - 8
     - 16
     - 59,138
     - 12,816
     - 14.6%
   * - 32
     - 8
     - 24
     - 62,214
     - 13,219
     - 17.4%

Every depth is about twice the planned 27,000 cells. Most of the slice is storage that the plan
fixes: the 64-line address lookup with its two compare ports, the held write data of the write
entries, and the fill and write-back pipelines (see the slice micro-architecture document). The
planned size in the plan is corrected to this figure rather than the design cut.

We set ``ENTRIES`` = 20 with ``WR_ENTRIES`` = 6. It is the smallest depth that still leaves the
read lane a margin over the full-rate need at a 32-cycle channel (14 entries against about
11.5). At 16 the read lane would have 12 entries, with half an entry of margin for the extra
cycles of credit return and retirement arbitration that the estimate leaves out. The workload
runs at channel latencies 24 and 32 measure the figure at the chosen depth.

The top level was synthesized with the slices as black boxes at 34,358 cells (11,591 flops),
against a planned 17,000 of its own, once its channel register stages had been removed.

The runs are the project's synthesis of this commit's RTL with ``ENTRIES`` and ``WR_ENTRIES``
changed in the package, one run per depth, four threads each.
