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
     - pass
     - 84.4 ps at SS, 64.9 ps at TT, 57.6 ps at FF against 100 ps, in func, shift and bist, at
       74,954 clock pins of the flat layout
   * - four-state reset check
     - pass
     - 27 control outputs known for 400 cycles after reset on the synthesized netlists
   * - hand-off views and their checks
     - 12 of 12 pass
     - both levels' GDS, DEF, netlist, LEF, SPEF and SDC; Liberty at SS, TT and FF (func for the
       slice, func and shift for the top), each within 2 ps of its layout's own port timing (1.77 ps
       at worst, a clock-to-output arc); both LEFs against their DEFs; the pin-order file equal to
       the final layout's; ``excerpts/handoff_6.txt``
   * - BIST on the routed netlists
     - fail (timing checks)
     - all six cases reach done with the right fail bits, and the five that must fail do; each of the
       six fails on 12 hold violations at TAP flops in the first 300 ps (below);
       ``excerpts/bist_netlist_6.txt``

``make signoff`` ended with exit status 2, since one of its eight steps, the IR maps, failed on
the top's clock-cell share; every other step passed. It took 2 h 47 min: the slice from RTL through its
sign-off 71 minutes, the top from RTL through its sign-off 43, flat timing 24, the clock slew at
three corners 28, and the rest under two minutes each.

Against the signed-off layouts of top-signoff-4 and slice-signoff-5, the slice lost 35 ps of setup
slack (its worst path runs from a data macro's read port to the CRC) and the top 7 ps of hold at
FF, while the top's setup rose from +18.1 to +24.0 ps. With repeaters on the trees' trunks the
slice has 1,265 fewer hold cells and 318 more clock cells, and the top 2,756 fewer hold cells.
Flat setup fell from +14.9 to +5.1 ps. Why the hold cells fell was not traced.

The run kept the whole machine for itself only in part: a second clone ran the landing checks for
14 minutes during the top's sign-off.

The hand-off's last step, the memory BIST simulation of the routed netlists, failed every case in
this run with ``cannot read this file`` on the top's netlist: its make rule gave the netlists and
parasitics as paths relative to the checkout, and each case runs the simulator in a folder of its
own. Commit ba1d39e passes them as absolute paths, and ``make bist-netlist`` then ran again in the
same clone on the same layouts. Every case now reaches done with the expected fail bits from the
pins, the TAP and AXI4-Lite, and each of the six fails on the simulator's timing checks: 12 hold
violations at the TAP's flops with asynchronous set and reset (instruction, request and TDO
registers), 3 to 14 ps short, all between 237 and 262 ps of simulated time, long before the
engine opens at 871 ns. The signed-off layouts of top-signoff-4 showed none. They are not traced
yet; the clock trees are among the things that changed (tree wires within 80 um).

Traced afterwards: the 12 violations are removal checks, which the simulator reports as hold, at
the TAP's falling-edge flops. The testbench released ``trst_n`` at a falling edge of ``tck``, as the
integration notes then allowed, and at time 0 the initial release did the same; the release reached
those flops 11 to 26 ps after their clock. With the rule and the bench corrected (commit 0b429da:
``trst_n`` rises with ``tms`` high in the middle of a ``tck`` phase, and the top's bench checks why
no removal check is needed), ``tests/bist_netlist/run.sh --negative`` on the same signoff-6 netlists
and SS parasitics passed every case, with no timing-check violation outside the synchronizers'
first stages (summary in ``excerpts/bist_netlist_6_rerun.txt``).
