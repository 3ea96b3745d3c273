Slice: first whole sign-off
===========================

Run slice-signoff-1: ``signoff run signoff/merc_slice.toml -j 4`` on the slice laid out at 00:42
from the RTL of commit 9b8a7a3 with the layout stages of commit 6f25aa2 (``make route-merc_slice
views-merc_slice``, three minutes from RTL to GDS). The run took 121 minutes, 110 of them in the
clocks check's audit of the port registers. Excerpt of the report:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   FAIL  structure    5 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": csr_evt_ce[1], csr_evt_ue[1]
   PASS  design       14 of 14 items passed
   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: 2112 crossings with no [[crossing]] entry: test_mode (asynchronous) to u_writeback.line_data[9] (clk_core)
   PASS  lvs          7 of 7 items passed
   FAIL  equiv        4 of 6 items passed
           fail registers: 12720 of 12720 registers' next states differ from the synthesised netlist
   PASS  macros       7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   FAIL  rtl          4 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 23.989 % (at most 0.8), 168 mV at _057928_ (96.039, 208.71)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 1 host_drs: tag 3fb0 matches no outstanding MemRd
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  clocks       12 of 15 items passed
           fail slew/func/TT: 103.88 ps (at most 60), u_buffer.g_data[5].u_sram.bypass_q[53]$_DFF_P_/CLK; 239 of 12720 pins over
   ERROR record       0 of 1 items passed
   figures: synth_cells=55396 cell_area_um2=11356 power_mw=77.745 period_ns=1.111
            setup_slack_ns=0.04261 hold_slack_ns=0.008946 timed_endpoints=81991
   SIGNOFF FAIL merc_slice (not signed off): 19 passed

What followed each failure:

- structure, crossings, equiv, rtl: the configuration lacked entries that the design needs: the
  event counts' constant bit 1 under ``[[allow]]``, ``test_mode`` as a static crossing, and the
  layout's scan under ``[[inserted]]``. With them, structure (7 of 7), crossings (5 of 5), equiv
  (6 of 6) and rtl pass on run slice2 (commit 4a1408a).
- ir: the grid, see the run record on the slice's IR drop (0.574% on run slice2).
- gatesim: the bench judged outputs before the reset had acted (commit a89e140 fixes the bench).
- mutants: survivors listed in ``signoff/pending``.
- clocks: 239 clock pins, on the test-bypass registers of the data macros' wrappers, see more than
  60 ps of slew at TT; the tree builder's leaves near the macro columns are long. Open.
- record: no whole run has been recorded in ``runs/signoff.csv`` yet, since the layout still moves.
