Slice: second and third whole sign-off
======================================

Both runs are ``signoff run signoff/merc_slice.toml -j 8 --record`` on the slice built from a
clean tree by ``make route-merc_slice views-merc_slice``.

Run slice-signoff-2, commit f2f5a39
-----------------------------------

Run in a second checkout of the commit, where no lock file lies beside the project, so its lock
check reads N/A. It took 53 minutes. Every check passed but one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1392 s
           fail drop/VSS: 0.90114 % (at most 0.8), 6.31 mV at clkbuf_macro_6 (85.536, 90.18)
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  gatesim      24 of 24 items passed, 1259 s
   PASS  clocks       15 of 15 items passed, 2964 s
   SIGNOFF FAIL merc_slice (not signed off): 25 passed; failed: ir

The drop sat at the leaf buffer that the clock tree stage gives each SRAM, which that commit placed
at the macro's pin edge, in the short rows of the macro's halo. Commit cfd5f05 places it at the leaf
driver that it copies; the slice then dropped 0.615% on VDD and 0.721% on VSS (run s7, power and ir
only, 78.1 mW).

The same run showed the earlier open items closed: the gate-level simulation passed all 24 items
(twelve runs on both netlists), the mutant draw caught 26 of 30 (86.7%, control 16 of 20), and the
clock-pin slew at TT was 45.7 ps against 60 ps on all 12,721 pins.

Run slice-signoff-3, commit fd0089d
-----------------------------------

Run in the project's own checkout on the slice with the leaf buffers beside their drivers, in 53
minutes (``signoff run signoff/merc_slice.toml -j 8 --record``). Every check passed; lock compared the
locked limits. The check lines are in ``runs/excerpts/merc_slice_signoff_3.txt`` and the figures in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS merc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst of func, shift and bist
     - +65.3 ps at SS (``rdata_out[9]`` of data macro 2 to ``u_writeback.line_crc[7]``)
   * - hold, worst
     - +8.5 ps at FF (a scan hop into ``bypass_q[3]``); +22.1 ps at SS
   * - clock-pin slew at TT
     - 46.2 ps against 60 ps, 12,721 pins
   * - port registers' skew
     - 14.7 ps at SS, 17.9 ps at FF, against 55.6 ps
   * - static IR drop at the workload's power (78.1 mW at TT)
     - 0.615% on VDD, 0.721% on VSS, against the slice's 0.8%
   * - mutants
     - 26 of 30 (86.7%) in the main draw, 16 of 20 in the control draw
   * - coverage
     - lines 619 of 619, branches 279 of 280
   * - cells
     - 55,961 after synthesis, 79,759 placed (taps, fill and the clock tree's and repair's cells
       added); die 96.50 x 208.98 um
