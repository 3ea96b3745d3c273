Slice: static IR drop and the supply grid
=========================================

The first whole sign-off of the slice (run slice-signoff-1, commit 6f25aa2, layout rebuilt from
RTL at 00:42) failed the IR check by a factor of thirty:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 23.989 % (at most 0.8), 168 mV at _057928_ (96.039, 208.71)
           fail drop/VSS: 17.394 % (at most 0.8), 122 mV at hold27383 (95.823, 0)

All 303 instance pins that dropped more than 20 mV sat at y = 208.71 um, the die's north edge, and
the VSS ones at y = 0. Everywhere else the drop was 1 to 7 mV. The first and last rows had their
outer rail on the die edge, right under the port pins on M5, and the grid generator drops the M2
to M5 via stacks where they would meet a pin. Those rails were fed along their own 18 nm width from
vias far away. The floorplan now removes the two edge rows (flow/merc_slice/floorplan.tcl).

The next run (slice2, power and ir only) gave 0.949% on VDD and 0.891% on VSS, now at the data
macros of the east column, whose M4 supply pins met only one or two of the core's M5 straps at the
5.4 um pitch. The macros' own grid now has M5 straps at 1.08 um over each macro, joined to M4 below
and to the M6 straps above (flow/merc_slice/pdn.tcl).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
     - Worst clock cell (VDD, VSS)
   * - slice-signoff-1
     - stock rows to the die edge, core straps only
     - 23.99% (168 mV)
     - 17.39% (122 mV)
     - 0.855%, 1.144% (clkbuf_leaf_47_clk)
   * - slice2, first
     - edge rows removed
     - 0.949%
     - 0.891%
     - not extracted
   * - slice2, second
     - and M5 macro straps at 1.08 um
     - 0.574% (4.02 mV)
     - 0.550% (3.85 mV)
     - 0.574%, 0.550% (clkbuf_leaf_81_clk)

The limit is the specification's 0.8% of 0.7 V for the slice at the workload's power (77.8 mW, of
which 54.0 mW are the nine macros at the specification's 1.0 mW each plus their Liberty power). The
clock-cell figures are the largest drop at any clock buffer or clock gate of the slice, read from the
sign-off run's voltage files: they are over the slice's 0.5% share of the clock-cell budget (plan,
Budgets), which stays open until the top's drop is known and the two are added. Static drop scales
with power, so at 1.25 times the power the slice's rail drop is 0.72% and its worst clock cell 0.72%.
Detailed routing stayed at zero violations and the slice still meets setup and hold after both
changes (route stage: setup +13.0 ps, hold +10.4 ps by the router's own timing).
