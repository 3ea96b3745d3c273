Release run release-2
=====================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit 96a373e with an empty
build folder, from 07:45 on the machine's clock. Beside it ran only the landing checks of the same
commit (07:47 to 08:02, during the slice's layout and the start of its sign-off) and, on its
finished outputs, the top's floorplan check and the IR record. Both levels were rebuilt from the RTL:
synthesis, layout and the slice's views, the sign-off command on the slice and then on the top
(``-j 8 --record``), the project's own checks on the final layouts, then every hand-off view, its
checks and the memory BIST simulation of the routed netlists. This run is release 1.1.

Since release 1.0 (run release-1, commit 0b429da) the flow has three changes: the slice works to
40 ps of external hold on its channel inputs and its ECO repairs only the ends under its margin
(commit 78aca2e); the top has no hold repair at global route, its ECO repairs only the ends under
its margin, and its resize stage buffers again the ports that its setup repair left bare (commit
b517742); and the top's centre column has M6 straps twice as wide (commit 56139c6). The layouts
came out byte for byte equal to those of trial layouts s32 and t39 (``cell_growth.rst``,
``clock_and_grid.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, slice
     - SIGNOFF PASS, 27 checks (53 min)
     - setup +38.4 ps at SS, hold +8.5 ps at FF (func); IR 0.447% VDD, 0.488% VSS at 77.95 mW;
       DRC and LVS clean; excerpt ``excerpts/merc_slice_signoff_r2.txt``
   * - sign-off, top
     - SIGNOFF PASS, 29 checks (37 min)
     - setup +48.1 ps at SS, hold +5.2 ps at FF; IR 1.399% VDD, 1.341% VSS at 406.8 mW with the
       slices' own power; die 118,623 um2 against the goal of 118,624; mutants 30 of 30 and 19 of
       20 in control logic (survivor 103); DRC and LVS clean; excerpt
       ``excerpts/merc_top_signoff_r2.txt``
   * - scan shift
     - pass
     - 9 chains of the slice, 45 of the top with the slices' netlists, 64 bits each
   * - flat timing
     - pass
     - setup +18.8 ps at SS, hold +6.4 ps at FF, in func, shift and bist
   * - IR maps and clock cells
     - fail (the plan's share of the top)
     - levels added: worst clock cell 1.545% at 1 x, 1.931% at 1.25 x (specification: 2%), at
       ``u_slice0/clkbuf_macro_7``; 32 of the top's own clock cells (35 cell and rail pairs) over its 1.1% share, the
       worst 1.399% (``clkbuf_0__13499_``, VDD); slice 0.488% against its 0.5%; ``ir/release-2``
   * - SLVT, channels, utilization
     - pass
     - SLVT 12.6% slice, 8.1% top, 11.9% all; channels 11.934 um; slice 53.3%
   * - cells (estimates)
     - reported
     - slice 79,085 placed; top 58,843 of its own; 375,183 in all, against 125,000 estimated
   * - clock slew
     - pass
     - 92.3 ps at SS, 69.2 ps at TT, 61.0 ps at FF against 100 ps, in func, shift and bist, at
       74,222 clock pins of the flat layout; the worst at SS and TT ``clkbuf_leaf_8__13497_/A``;
       ``excerpts/clock_slew_r2.txt``
   * - four-state reset check
     - pass
     - 27 control outputs known for 400 cycles after reset on the synthesized netlists
   * - hand-off views and their checks
     - 12 of 12 pass, and the pin order
     - both levels' GDS, DEF, netlist, LEF, SPEF and SDC; Liberty at SS, TT and FF (func for the
       slice, func and shift for the top), each within 1.56 ps of its layout's own port timing; both
       LEFs against their DEFs (20 and 22 items); the pin-order file equal to the final layout's;
       ``excerpts/handoff_r2.txt``
   * - BIST on the routed netlists
     - pass
     - from the pins, the TAP and AXI4-Lite on good macros and with one stuck bit each reach done
       with the right fail bits (1,289 to 1,299 cycles from start to done), with no timing-check
       violation outside the synchronizers' first stages; the five runs that must fail do;
       ``excerpts/bist_netlist_r2.txt``

Against release-1 the top's setup grew from +24.0 to +48.1 ps and its hold from +2.7 to +5.2 ps;
the slice's setup from +30.4 to +38.4 ps, while its hold fell from +8.9 to +8.5 ps. The top's
rails now keep 0.2 points of margin under its 1.6% share (1.580% on VSS before), and 32 of its
clock cells, against 86, stay over the plan's 1.1% share. The top holds 6,385 hold cells against
12,061, and its standard-cell area fell from 9,129 to 8,683 um2; each slice holds 970 more hold
cells for the channel inputs' margin. The slice's own drop rose from 0.400% to 0.488% on VSS: its
worst point and ``clkbuf_macro_7`` stand in the gap between two of the east column's macros, where
the rows run 4.2 um past the last M5 pair to the slice's edge (``clock_and_grid.rst``). Levels
added, the worst clock cell therefore reads 1.931% at 1.25 x against 1.807% before, within the
specification's 2%.

``make signoff`` ended with exit status 2 and ``make handoff`` with 0. Of the eight steps of
``make signoff``, one failed: the IR maps, on the top's clock-cell share. ``make signoff`` took
2 h 25 min (slice 53 min with its layout, top 37 min with its layout, flat timing 22 min, clock
slew 33 min, the rest under a minute each) and ``make handoff`` 9 min. The clock slew at SS rose
from 84.4 ps to 92.3 ps, at a leaf buffer of a gated subtree of the top's centre column; it is
within the plan's 100 ps. The top's floorplan check, run by hand on the placed top, passes 39 items
and misses the north band (31.49 um against 34.50 um), as on release-1. The commit message of
56139c6 counts 35 clock cells over the top's share from the trial t39; those are 35 cell and rail
pairs, 32 cells.
