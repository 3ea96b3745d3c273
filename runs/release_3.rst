Release run release-3 (stopped)
===============================

``make signoff`` and then ``make handoff`` were started in a fresh clone of commit 04ea69d with an
empty build folder, at 18:50 on the machine's clock, with nothing else running. The commit holds
the top's flow of trial t45 (clock-tree cells on the centre of an M5 supply pair, the core's M5
straps into the read-return macros' keep-outs, added M5 and M7 pairs in the centre column;
``clock_and_grid.rst``) on the released slice.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - slice, RTL to GDS and views
     - done (18:50 to 18:58)
     - the same figures as slice s34 and release-2: setup +38.4 ps at SS, hold +8.5 ps at FF,
       77.953 mW, standard-cell area 11,312 um2, 55,961 cells synthesized
   * - sign-off, slice (``-j 8 --record``)
     - SIGNOFF FAIL after 5,252 s: 23 checks pass; clocks, sdc, constrained and exceptions fail
     - the exceptions audits of func, shift and bist at SS had not ended after the command's
       60-minute time-out; the func audit had traced every one of the slice's 1,689 ports before
       the exceptions and 237 of them after
   * - top, RTL to GDS
     - done (20:26 to 20:40)
     - the routed DEF byte for byte that of trial t45 (``clock_and_grid.rst``), and the slice's
       that of s34; the run was stopped at 20:40, as the top's sign-off began, since the top's
       levels check reads the slice's verdict
   * - top sign-off, own checks, hand-off
     - not run
     - 

Every check of the slice's sign-off ran about twice as long as on release-2 (``release_2.rst``)
with the same layout and the same command version (signoff 1.6d): the bench 1,186 s against
594 s, the routing check 1,495 s against 1,042 s, the mutants 2,751 s against 1,325 s. The
machine of this run has 15 cores of an Intel Xeon at 2.00 GHz and 47 GB; nothing else ran beside
the sign-off and no processor time was stolen (``vmstat``). On release-2 the same audits ended
within the 2,916 s of the whole sign-off.

The slice's and the top's sign-off configurations now set ``patience = 3``, which triples every
tool's time-out, to 180 minutes for the audits (commit that follows 04ea69d). No release run has
been made with it. On this machine the slice's whole sign-off then took 119 minutes and the top's
80 (runs s35 and t46 below); with the layouts (about 25 minutes), flat timing and clock slew
(estimated at twice release-2's 55 minutes) and the hand-off (twice its 9), a whole release run
takes about five hours here.

Sign-off of the run's layouts with the new time-out
---------------------------------------------------

The sign-off command was then run by hand in the run's checkout, brought to commit 1e99da1 (the
sign-off configurations with ``patience = 3``; nothing that the layouts are built from changed),
on the layouts that release-3 had built. These runs are not a release run: the checkout was not
clean of the stopped run, and ``make signoff`` and ``make handoff`` were not run through.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - s35: ``signoff run signoff/merc_slice.toml -j 8``, 20:42 to 22:41
     - SIGNOFF PASS, 28 checks, among them record against the figures of release-2 (7,114 s)
     - setup +38.4 ps at SS, hold +8.5 ps at FF (func); IR 0.447% VDD, 0.488% VSS at
       77.95 mW; DRC and LVS clean; each of the three exceptions audits (func, shift and bist
       at SS) took about 95 minutes, from 21:04 to 22:40; excerpt
       ``excerpts/merc_slice_signoff_s35.txt``

   * - t46: ``signoff run signoff/merc_top.toml -j 8 --record``, 22:43 to 00:03, after s35
     - SIGNOFF PASS, 29 checks, with levels (the slice's report of s35) and the die-area goal
       (4,787 s)
     - setup +39.2 ps at SS, hold +4.6 ps at FF; IR 1.259% VDD, 1.303% VSS at 408.65 mW with the
       slices' own power; standard-cell area 9,030.5 um2, wire length 1.472e6 um (written to
       ``signoff.csv``); mutants 30 of 30 and 19 of 20 in control logic (survivor 103); DRC and
       LVS clean; the exceptions audits about 60 minutes each; excerpt
       ``excerpts/merc_top_signoff_t46.txt``
   * - IR maps (``scripts/ir_maps.py --label t46`` on s35 and t46)
     - pass, no miss
     - no clock cell over its level's share: the top's own at most 1.087%
       (``clkbuf_macro_6``, VSS) against 1.1%, none of 1,822 over; the slice's 0.488% against
       0.5%; levels added, worst
       clock cell 1.543% at 1 x, 1.928% at 1.25 x (``u_slice0/clkbuf_macro_7``, VSS); rails
       equal to t45's; ``ir/t46``

Flat timing and the clock-path slew were not run on these layouts; on the same layouts as trial
t45 they passed at flat setup +17.2 ps and hold +4.6 ps, and 86.7 ps of clock slew at SS in func
(``clock_and_grid.rst``). Neither the hand-off views nor the BIST simulation of the routed
netlists were written or run for them.

The landing checks of commit 1e99da1 ran beside s35 from 21:35 to 22:04, in a fresh clone with an
empty home, and passed 9 of 9 in 29 minutes.
