Clean run signoff-6
===================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit 3475f8c with an empty
build folder, from 22:51 on the machine's clock. Both levels were rebuilt from the RTL: synthesis,
layout and the slice's views, the sign-off command on the slice and then on the top (``-j 8
--record``), and the project's own checks on the final layouts. The slice's layout and sign-off
figures equal those of the experiment s28 that preceded it, and the top's those of t29
(runs/clock_and_grid.rst), so the flow repeats.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, slice
     - SIGNOFF PASS, 27 checks
     - setup +30.4 ps at SS, hold +8.9 ps at FF (shift); IR 0.400% VDD, 0.353% VSS at 78.0 mW;
       DRC and LVS clean; excerpt ``excerpts/merc_slice_signoff_6.txt``
   * - sign-off, top
     - SIGNOFF PASS, 29 checks
     - setup +24.0 ps at SS, hold +2.7 ps at FF; IR 1.454% VDD, 1.580% VSS at 408.0 mW with the
       slices' own power; die 118,623 um2 against the goal of 118,624; DRC and LVS clean; excerpt
       ``excerpts/merc_top_signoff_6.txt``
   * - scan shift
     - pass
     - 9 chains of the slice, 45 of the top with the slices' netlists, 64 bits each
   * - flat timing
     - pass
     - setup +5.1 ps at SS, hold +8.9 ps at FF, in func, shift and bist
   * - IR maps and clock cells
     - fail (the plan's share of the top)
     - levels added: worst clock cell 1.446% at 1 x, 1.807% at 1.25 x (specification: 2%), at
       ``u_slice0/clkbuf_macro_1``; rails 1.446%; 88 of the top's own clock cells over its 1.1%
       share, the worst 1.434% (``clkbuf_macro_3``, VDD); slice 0.400% against its 0.5%;
       ``ir/signoff-6``
   * - SLVT, channels, utilization
     - pass
     - SLVT 12.5% slice, 8.9% top, 11.9% all; channels 11.934 um; slice 53.3%
   * - cells (estimates)
     - reported
     - slice 78,847 placed; top 63,889 of its own; 379,277 in all, against 125,000 estimated
   * - clock slew
     - see below
     -
   * - four-state reset check
     - see below
     -
   * - hand-off
     - see below
     -

Against the signed-off layouts of top-signoff-4 and slice-signoff-5, the slice lost 35 ps of setup
slack (its worst path runs from a data macro's read port to the CRC) and the top 7 ps of hold at
FF, while the top's setup rose from +18.1 to +24.0 ps. With repeaters on the trees' trunks the
slice has 1,265 fewer hold cells and 318 more clock cells, and the top 2,756 fewer hold cells.
Flat setup fell from +14.9 to +5.1 ps. Why the hold cells fell was not traced.

The run kept the whole machine for itself only in part: a second clone ran the landing checks for
14 minutes during the top's sign-off.
