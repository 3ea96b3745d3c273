Release run release-1
=====================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit 0b429da with an empty
build folder, from 02:36 on the machine's clock. Both levels were rebuilt from the RTL: synthesis,
layout and the slice's views, the sign-off command on the slice and then on the top (``-j 8
--record``), the project's own checks on the final layouts, then every hand-off view, its checks
and the memory BIST simulation of the routed netlists. This run is release 1.0.

The commits between 3475f8c (run signoff-6) and 0b429da changed the testbenches, the top's TAP
constraint comments, documents and make rules of the hand-off, and nothing that the layout reads.
Both final DEFs came out byte for byte equal to those of run signoff-6, and every figure of the
sign-off command and of the own checks below equals that run's, so the records of signoff-6
(``signoff_6.rst``, ``ir/signoff-6``, the integration notes' figures) hold for this run too. The
sign-off command's recorded figures equal those already in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, slice
     - SIGNOFF PASS, 27 checks (60 min)
     - setup +30.4 ps at SS, hold +8.9 ps at FF (shift); IR 0.400% VDD, 0.353% VSS at 78.0 mW;
       DRC and LVS clean; excerpt ``excerpts/merc_slice_signoff_r1.txt``
   * - sign-off, top
     - SIGNOFF PASS, 29 checks (47 min)
     - setup +24.0 ps at SS, hold +2.7 ps at FF; IR 1.454% VDD, 1.580% VSS at 408.0 mW with the
       slices' own power; die 118,623 um2 against the goal of 118,624; mutants 30 of 30 and 19 of
       20 in control logic (survivor 103); DRC and LVS clean; excerpt
       ``excerpts/merc_top_signoff_r1.txt``
   * - scan shift
     - pass
     - 9 chains of the slice, 45 of the top with the slices' netlists, 64 bits each
   * - flat timing
     - pass
     - setup +5.1 ps at SS, hold +8.9 ps at FF, in func, shift and bist
   * - IR maps and clock cells
     - fail (the plan's share of the top)
     - levels added: worst clock cell 1.446% at 1 x, 1.807% at 1.25 x (specification: 2%), at
       ``u_slice0/clkbuf_macro_1``; 86 of the top's own clock cells (88 cell and rail pairs) over
       its 1.1% share, the worst 1.434% (``clkbuf_macro_3``, VDD); slice 0.400% against its 0.5%;
       ``ir/release-1``
   * - SLVT, channels, utilization
     - pass
     - SLVT 12.5% slice, 8.9% top, 11.9% all; channels 11.934 um; slice 53.3%
   * - cells (estimates)
     - reported
     - slice 78,847 placed; top 63,889 of its own; 379,277 in all, against 125,000 estimated
   * - clock slew
     - fail in the run (a session killed); pass on its rerun
     - 84.4 ps at SS, 64.9 ps at TT, 57.6 ps at FF against 100 ps, in func, shift and bist, at
       74,954 clock pins of the flat layout; ``excerpts/clock_slew_r1.txt``
   * - four-state reset check
     - pass
     - 27 control outputs known for 400 cycles after reset on the synthesized netlists
   * - hand-off views and their checks
     - 12 of 12 pass, and the pin order
     - both levels' GDS, DEF, netlist, LEF, SPEF and SDC; Liberty at SS, TT and FF (func for the
       slice, func and shift for the top), each within 2 ps of its layout's own port timing; both
       LEFs against their DEFs (20 and 22 items); the pin-order file equal to the final layout's;
       ``excerpts/handoff_r1.txt``
   * - BIST on the routed netlists
     - pass
     - from the pins, the TAP and AXI4-Lite on good macros and with one stuck bit each reach done
       with the right fail bits (1,289 to 1,299 cycles from start to done), with no timing-check
       violation outside the synchronizers' first stages; the five runs that must fail do;
       ``excerpts/bist_netlist_r1.txt``

``make signoff`` ended with exit status 2 and ``make handoff`` with 0. Of the eight steps of
``make signoff``, two failed. The IR maps fail on the top's clock-cell share, as on run signoff-6.
The clock slew failed because one of its nine timing sessions (func at TT) was killed by the
machine for want of memory (exit status 137): layouts and focused sign-off checks of other
experiments (cell growth, ``cell_growth.rst``) ran beside it, which this run should not have shared
the machine with. The other eight sessions gave the figures of run signoff-6. ``make own-slew`` then ran again in the same clone on the same layouts with nothing beside it
(29 min) and passed all nine sessions, func at TT at 64.9 ps.

``make signoff`` took 2 h 37 min (slice 60 min, top 47, flat timing 25, clock slew 25, the rest
under a minute each) and ``make handoff`` 9 min. The landing checks of commit 6b54394 ran in a
second clone during the top's sign-off (passed, 14.5 min).
