Clock-cell drop, IR margin and the clock-path slew limit
========================================================

After top-signoff-4 and slice-signoff-5 both levels passed sign-off, but three things were open.
The drop at the clock cells, levels added, was 1.778% at 1 x (2.223% at 1.25 x, against the
specification's 2%), most of it in the slice's grid at its macro clock buffers. Top VSS stood at
1.586% against its 1.6% share. The constraints set no clock-path slew limit, and the flat trees
read 127.4 ps at SS. This record covers the layouts that answered them, all built from the
commits named below with the slice's layout and views rebuilt first.

Slice grid
----------

The slice's worst clock cells were ``clkbuf_macro_5`` and ``clkbuf_macro_8``, and its worst rail
points a tap and a repair buffer, all at x = 84 to 86 um. That is where the rows end at the east
macro column's keep-out (86.138 um). The nearest core M5 pair stood at 81.3 um, so the last 4.8 um
of every such row was fed from its west end only, and the macro clock buffers, which sit beside the
leaf driver nearest each macro, draw a large share of the current there. The west column's row ends
have a core pair 0.7 um away and showed nothing of the kind.

The grid now puts an M5 pair just inside each column's row ends where no core pair stands within a
pair's width (flow/merc_slice/pdn.tcl, commit a929124). The first version also added a single VDD
strap beside the west column, since it judged each strap on its own; the second skips the whole
pair there.

.. list-table::
   :header-rows: 1

   * - Slice layout
     - VDD
     - VSS
     - Worst clock cell
   * - slice-signoff-5 (a4b3cbc)
     - 0.615%
     - 0.721%
     - 0.683% VSS, ``clkbuf_macro_5``
   * - s27: east pair and a lone west VDD strap
     - 0.340%
     - 0.446%
     - 0.434% VSS, ``clkbuf_leaf_208_clk``
   * - s28: pairs only, with the clock-path limit below
     - 0.400%
     - 0.353%
     - 0.400% VDD, ``clkbuf_leaf_147_clk``

Figures are the sign-off's power and IR checks (``--only power,ir``) at 1 x the workload's power
(78.0 mW). The worst VDD point of s28 moved to the west side, at 14.7 um, where s27's lone strap had
helped. It is within the clock cells' 0.5% share and 0.4 points under the slice's 0.8%, so the
pair-only version stands.

Clock-path slew limit
---------------------

The plan (Clocks and resets, Clock trees) derives 100 ps from the slow corner's tables, and both
levels' clocks.sdc now set it with ``set_max_transition -clock_path``. On the signed-off layouts 71
clock pins were over it at SS, none of them a register or gate pin (those reached 93.6 ps):

- in each slice, the trunks of gated subtrees, one buffer driving four others across the slice on
  about 250 um of wire (114.2 ps at ``clkbuf_2_2__f__013325_/A``);
- in the top, a trunk into the far west band (127.4 ps at ``clkbuf_4_0_0_clk/A``) and the
  read-return macros' clock buffers, each a BUFx8 or BUFx12f driving two 25 fF clock pins
  (114.4 ps at ``clkbuf_macro_5/Y``);
- the forwarded ``axi_clk``, whose 220 um wire from the gate to the east edge broke the limit at the
  pin once the limit was set (the top's ECO stopped on it, since a port can't be buffered).

The tree builder now keeps every tree wire within 80 um (``-distance_between_buffers``), the top's
macro clock buffers are BUFx16f, and ``axi_clk`` gets two repeaters on its way to the pin (commit
6b5578a). The slice s28 then read 84.4 ps at its worst clock pin at SS (``clkbuf_macro_0/Y``), with
setup +30.4 ps and hold +8.9 ps in the sign-off's slack check.

Top layouts
-----------

A what-if of the supply analysis on top-signoff-4, halving one layer's resistance at a time with
the sign-off's own IR script, gave the worst VSS drop:

======== ========= ======== =========
Layer    Worst VSS Layer    Worst VSS
======== ========= ======== =========
as built 1.586%    V4 to V8 1.55 to 1.57%
M5       1.55%     M1 to V3 1.58%
M6       1.32%     M8       1.34%
M7       1.50%     M9       1.36%
======== ========= ======== =========

M8 is already at the kit's widest strap and M9's straps at their closest spacing, so M6 was the
layer to add. The top's rows lie mainly in the centre column, so its M6 got a second pair between
each two there.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Route
     - Outcome
   * - t27
     - centre-column M6 pairs across the whole column; tree wires within 80 um; ``axi_clk`` repeaters
     - 97 router markers, at the macro columns (cut spacing on V5 and V6, shorts on M4 and M6)
     - setup -116.8 ps; the ECO left 230 markers and was dropped
   * - t28
     - M6 pairs stop at the macro columns' keep-outs (the first try left spans too narrow to reach
       an M5 strap, which the grid check refused); the tree as before
     - 58 markers; setup -4.6 ps, hold -9.0 ps
     - the ECO buffered the clock nets that broke the new limit, and setup fell to -253.8 ps
   * - t29
     - as t28, with tree wires within 80 um and BUFx16f macro clock buffers
     - no markers; setup +17.0 ps, hold +4.0 ps (router)
     - sign-off's slack, electrical, power and IR checks pass: setup +24.0 ps, hold +2.7 ps
   * - t29b
     - as t29 with 120 um between tree cells
     - no markers; setup +17.4 ps, hold +3.2 ps (router)
     - not taken further
   * - t30
     - as t29, with the M6 pairs also over the macro columns but 4 um clear of each column's pin
       edge (uncommitted)
     - no markers; setup +1.5 ps, hold +11.3 ps (router)
     - the ECO's one round left 3 markers and was dropped, so 10 slew misses on hold buffers stayed;
       IR below

The ECO of t28 shows why the tree itself must meet the limit: buffers that the ECO puts into clock
nets move the latency of whole subtrees after the timing repair.

Sign-off's IR check on t29 read the top's own 95.9 mW only, since the slices' own sign-off report
was of another GDS and their power was left out. The same IR scripts were run again with each
slice at its 78.0 mW (run s28's power):

.. list-table::
   :header-rows: 1

   * - Top layout
     - VDD
     - VSS
     - Worst top clock cell
     - Top clock cells over 1.1%
   * - top-signoff-4 (bb2440b)
     - 1.491%
     - 1.586%
     - 1.491% VDD, ``clkbuf_leaf_19_clk``
     - 125
   * - t29
     - 1.450%
     - 1.580%
     - 1.434% VDD, ``clkbuf_macro_3``
     - 88
   * - t30 (t29's instance powers)
     - 1.41%
     - 1.55%
     - 1.351% VDD, ``clkbuf_macro_0``
     - 31

The worst VSS point stays at the supply pin of ``u_return.g_macro[2]``, which the t29 straps don't
reach, since they stop at the macro columns. In t30 the straps reach over the macros, and the worst
point is still that pin: the analysis draws each macro's current at its centre, and the macro reads
10.85 mV there against 7.1 to 7.7 mV at the cells beside its column, so about 3 mV of the drop lies
in the macro's own M5 straps and their vias down to its M4 supply pins. t30's figures are from the
sign-off's IR scripts run on its DEF with t29's instance powers, so its new cells count without
power.

Wider M6 in the centre column (after run signoff-6)
---------------------------------------------------

The top's worst points and clock cells on run signoff-6 stand where the centre column is farthest
from the bumps of their net, and the voltage there changes by under 0.5 mV along a row, so the drop
is in the mesh above the rows, not in the rails (0.4 mV along the rail within 3 um of ``clkbuf_macro_3``). M8 and M9 are at their widest straps and closest
spacing, the column's M7 carries the host pins and the return buses, and the what-if above showed
M6 as the layer that counts most. Two layouts therefore widened the column's M6 straps from
0.288 to 0.576 um between the macro columns, each strap growing away from the other of its pair,
on commit 0b429da (uncommitted), the slice and the top's stages up to its pins being those of run
signoff-6. The first tries added the wider boxes before the supply vias and beside the straps: the
router then flagged 1,617 V6 cut-spacing markers between old and new via arrays, and 312 on M6 where
a wider box met a strap that ran on (M6 takes rectangles only). The wider box now covers the whole
strap and is drawn after the vias.

.. list-table::
   :header-rows: 1

   * - Layout
     - Straps widened
     - Route and ECO
     - Sign-off checks
     - Top VDD, VSS
     - Top clock cells over 1.1%
   * - signoff-6
     - none
     - 0 markers; router setup +17.0, hold +4.0 ps
     - SIGNOFF PASS
     - 1.454%, 1.580%
     - 86 (worst 1.434%)
   * - t32
     - every pair of the column, the added ones too
     - 32 markers at the column's signal wires; before the ECO setup +3.2 ps, hold -17.2 ps at FF;
       the ECO left 249 markers and was dropped
     - power and IR only (pass)
     - 1.305%, 1.347%
     - 31 (worst 1.244%)
   * - t33
     - the column's own pairs only
     - 45 markers after the route, none after the ECO's round; setup +15.0, hold +3.6 ps (router)
     - electrical, power and IR pass; slack fails: hold -3.65 ps at FF on 41 channel inputs
       (``ch0_rd_data[140]`` to ``u_slice0/ch_rd_data[140]``)
     - 1.330%, 1.538%
     - 39 (worst 1.330%)

Each layout's own IR record is in ``runs/ir/t32`` and ``runs/ir/t33`` (``scripts/ir_maps.py`` on
the sign-off's IR output, with each slice counted at its 78.0 mW from the slice sign-off of run
signoff-6). Widening every pair gave the margin that the top's VSS lacks (0.25 points) and took
the clock cells over the top's share from 86 to 31, but cost the column's routing. Widening the own
pairs only routed clean, but left the worst VSS point at 1.538% at a repair buffer at (242, 162)
um, in the column's upper part, and its channel-input hold missed at sign-off by 3.65 ps. Neither
layout is in the released flow. What remains to try is the t32 grid with room left for the
column's signal wires at the macros' pin edges, and a hold margin on the channel inputs that
covers the router's difference from sign-off there.

Wider M6 with the slice's channel-input margin (layouts t36 and t39)
--------------------------------------------------------------------

The hold miss of t33 was on channel inputs, which only the slice can delay, and the slice now
works to 40 ps of external hold on them (slice s32, ``cell_growth.rst``). On s32 the t32 grid, every
pair of the column twice as wide, was run again: in t36 with the released flow otherwise, in t39
with the changes against cell growth too. Both routed with 3 and 0 markers after the route, and
none after the ECO's first round; the markers of t32 were not seen again. The IR figures come from
sign-off's IR scripts run again with each slice at its 77.95 mW (s32's power), since s32 had no
whole sign-off and its power was left out of the top's run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off's slack and electrical checks
     - Top VDD, VSS
     - Slice VDD, VSS
     - Top clock cells over 1.1%
     - Worst clock cell, levels added
   * - release-1
     - pass: setup +24.0, hold +2.7 ps
     - 1.454%, 1.580%
     - 0.400%, 0.353%
     - 86 (worst 1.434%)
     - 1.446% (1.807% at 1.25 x)
   * - t36
     - pass: setup +51.4, hold +13.5 ps
     - 1.361%, 1.340%
     - 0.447%, 0.488%
     - 30 (worst 1.244%)
     - 1.544% (1.931% at 1.25 x)
   * - t39
     - pass: setup +48.1, hold +5.2 ps
     - 1.399%, 1.341%
     - 0.447%, 0.488%
     - 32 (35 cell and rail pairs; worst 1.399%)
     - 1.545% (1.931% at 1.25 x)

The top now keeps 0.2 points of margin on both rails. t39's worst top clock cell is the root
buffer of a gated subtree, ``clkbuf_0__13499_``, at (244.5, 52.9) um at the column's south end,
where t36 had none over 1.25%; the rest stand between the macro columns, as before. The slice's
own drop rose by a tenth of a point on s32: its worst VSS point and ``clkbuf_macro_7`` stand at the
east edge in the gap between two of the east column's macros, at (93.9, 149.6) um, where the rows
run to the slice's edge with no M5 strap beyond the macros' keep-out. The clock buffer reads 0.488%
against the slice's 0.5% share, and levels added 1.931% at 1.25 x, within the specification's 2%
but with less margin than on release-1. The record of t39 is ``runs/ir/t39``. The grid is in the
flow since commit 56139c6.

An M5 pair at the slice's east edge (layouts s33 and t40, after run release-2)
------------------------------------------------------------------------------

On release-2 the slice's worst VSS point and ``clkbuf_macro_7`` stood at (93.9, 149.6) um, in the
24 um gap between the east column's third and fourth macros. The core's M5 pairs stand every
5.4 um, and the last one, at 92.1 and 92.3 um, lies 4.2 um short of the die's east edge, so the
rows that pass the column through its gaps, and above and below it, are fed from the west only.
Layout s33 puts an M5 pair just inside the edge wherever no macro or its keep-out stands (five
spans, ``runs/patches/s33_slice_edge_m5.diff`` on commit 59c1fbe, uncommitted in the flow), and t40
is the top on s33. Sign-off's checks on s33 (``--only slack,electrical,power,ir,grid``) pass; the
levels-added figures below take the top's IR of run release-2 with s33's own, since the top's grid
did not change.

.. list-table::
   :header-rows: 1

   * - Slice layout
     - Slack (sign-off)
     - Slice VDD, VSS
     - Worst slice clock cell
     - Worst clock cell, levels added
   * - s32 (release-2)
     - setup +38.4, hold +8.5 ps
     - 0.447%, 0.488%
     - 0.488% VSS, ``clkbuf_macro_7``
     - 1.545% (1.931% at 1.25 x)
   * - s33
     - setup +29.1, hold +10.8 ps
     - 0.340%, 0.374%
     - 0.372% VSS, ``clkbuf_leaf_119_clk``
     - 1.429% (1.786% at 1.25 x)

The slice's worst points moved to a macro's supply (VDD) and a repair buffer at (92.7, 166.9) um
(VSS), and the levels-added clock-cell figure regains the margin that it lost on s32. The top t40
on s33 routed with 212 router markers, none after the ECO's first round. Sign-off's slack and
electrical checks pass on it, but setup fell to +3.9 ps at SS on ``ch1_wr_ready`` into slice 1
(t39: +48.1 ps), and hold is +6.3 ps at FF. Its IR, with each slice at s33's 78.24 mW, reads top
VDD 1.267% and VSS 1.345%, 36 of the top's own clock cells over its share (worst 1.266%), and levels
added 1.433% at 1 x (1.791% at 1.25 x). Flat timing of t40 and s33 fails: hold -3.2 ps at SS on
``host_req_addr[7]`` into the top's request skid register, in func, shift and bist (two endpoints,
-6.0 ps in all), where the top's own sign-off reads +16.1 ps on the same path. In the flat session
the input's delay counts from the clock pin of a register in slice 3, which stands for the mean
clock arrival over every register of both levels, and s33's clock tree moved that arrival; the top's
own sign-off takes the top's registers only. Neither layout is in the flow; the patch stays in ``runs/patches`` until a layout
with it passes flat timing.

Clock cells on the supply pairs (layouts t41 to t45, after run release-2)
-------------------------------------------------------------------------

On release-2, 32 of the top's own clock cells (35 cell and rail pairs) stood over the top's 1.1%
share. Its supply analysis was read again, by cell and by rail, with the sign-off's own IR scripts
run on copies of its inputs (what-ifs, for diagnosis only):

- Every top clock cell over the share read 0.25 to 3.8 mV above the rows beside it. Clock buffers
  draw 26 to 29 uW and stood up to 2.7 um from the nearest M5 pair, on 18 nm rails of about
  70 ohm/um (M1) and 46 ohm/um (M2), with a via stack from M2 to M5 at each pair.
- The worst, ``clkbuf_0__13499_`` (1.399% of VDD), stood below a read-return macro, where the grid
  stopped the core's M5 straps 0.527 um short of the macro's keep-out: the rails of the last rows
  across the macro column's width had no via stack of their own.
- With every clock cell moved onto the centre of its nearest M5 pair in the DEF, 14 cell and rail
  pairs stayed over (worst 1.214%, ``clkbuf_leaf_31_clk``). With the straps run into the
  keep-outs as well, and one layer at a time at half its resistance, 4 stayed over with the rails
  (M1, M2) halved, 1 with the cuts from M1 to M5, 1 with M7, none with M6, M8 or M9.

M8 and M9 are at the kit's widest straps and closest spacing, and M6 in the centre column is
already twice as wide, so the layouts below change the rails' feed and M7. Each was built from the
released flow (commit 14313a2) with the changes named, on the released slice, rebuilt here as s34
(its sign-off power, setup and hold those of s32: 77.953 mW, +38.4 ps, +8.5 ps). Slack is sign-off's (``--only slack,electrical``, then
``power,ir``); the IR figures are ``scripts/ir_maps.py`` on sign-off's IR output with each slice at
77.953 mW, set for these runs as the slice's ``[power] macro_mw`` in a copy of the top's
configuration, since the slice's own sign-off had not finished.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Route and ECO
     - Sign-off's slack
     - Top VDD, VSS
     - Top clock cells over 1.1%
   * - t41
     - core M5 straps run 0.1 um into each read-return macro's keep-out (200 straps); every top
       clock cell moved along its row onto the centre of its nearest M5 pair and held there
       (FIRM) through the timing repair (812 of 828)
     - 50 router markers after the route, 145 after the ECO's first round, at the macro columns'
       pin edges (M4 end-of-line keep-out, V5 and V6 cut spacing); the ECO was dropped
     - not run
     - not run
     - not run
   * - t42
     - as t41, and an M5 pair between each two of the core's pairs in the centre column's rows
       between the macro columns (10 pairs; 700 of 715 clock cells moved)
     - 215 markers, none after the ECO's first round
     - setup +6.0 ps (``host_bisnp_ready`` to a clock gate's enable), hold +5.3 ps
     - 1.260%, 1.334%
     - 4 (worst 1.137%, ``clkbuf_macro_3`` and ``clkbuf_leaf_25_clk`` on one via stack)
   * - t43
     - as t42, and an M7 pair between each two of the centre column's, level with the slices
       (8 pairs)
     - 369 markers, none after the ECO's third round
     - fails: hold -0.6 ps at FF on 2 ends (``g_half[0].u_write_first.out_data[307]`` to
       ``u_write_band``); setup +46.6 ps
     - 1.206%, 1.362%
     - none (worst 1.081%, ``clkbuf_macro_6``)
   * - t44
     - as t42, and no two moved cells on one rail within two sites of each other, so that cells
       in adjacent rows do not share a via stack (679 of 715 moved)
     - 253 markers, none after the ECO's first round
     - setup +5.2 ps, hold +6.1 ps
     - 1.260%, 1.334%
     - 2 (worst 1.112%, ``clkbuf_macro_6``, VSS)
   * - t45
     - as t43, with t44's rule (827 of 889 moved)
     - 245 markers, none after the ECO's third round
     - setup +39.2 ps, hold +4.6 ps; electrical pass
     - 1.259%, 1.303%
     - none (worst 1.087%, ``clkbuf_macro_6``, VSS)

On t42 the two cells over at 1.137% stood in adjacent rows on one via stack, the rail between
them 1.1 mV above the rows beside it, which t44's rule removed. What is left on t44 is single
buffers on their own stacks where the mesh itself stands near 7.1 mV (1.01%), and M7 level with
the slices takes that down. On t45 the top's own clock cells stay under 1.1%, with 0.013 points
to spare at ``clkbuf_macro_6``, 0.11 points at the next; levels added, the worst clock cell is
still the slice's ``clkbuf_macro_7``, 1.543% at 1 x and 1.928% at 1.25 x. Sign-off's power and IR
checks pass on all of t42 to t45 (407.0 to 408.6 mW). t43's hold miss and t45's pass with the same
grid are the router's and the ECO's outcome on a different placement; t45 is the layout of the flow
since the commit that records it, and the record of its supply analysis is ``runs/ir/t45``.

Flat timing of t45 with both levels' sign-off parasitics (``scripts/flat_timing.sh``) passes in
func, shift and bist: setup +17.2 ps at SS, hold +4.6 ps at FF (t42: +3.0 and +5.3 ps). The
clock-path slew of t45 at SS in func (``scripts/clock_slew.sh``, that corner and mode only) is
86.7 ps at worst over 74,386 clock pins, at ``clkbuf_leaf_12__13507_/A``, against the plan's
100 ps (92.3 ps on release-2). Not run on t41 to t45: sign-off's DRC, LVS, antenna, routing and
the other checks of a whole run, the clock-path slew at TT and FF and in shift and bist, scan
shift, the four-state check, the hand-off views and the BIST simulation of the routed netlists;
a release run of the flow does them all.

The whole sign-off of s34 (``signoff run signoff/merc_slice.toml -j 3``) ran beside these layouts,
their sign-off checks and flat timing, which took the machine's memory to its limit. Its exceptions
audit of func at SS was stopped at its 60-minute time-out, so the clocks, sdc, constrained,
exceptions and record checks failed and the run ended in SIGNOFF FAIL, with the other 23 checks
passing (DRC, LVS, slack, power, IR, mutants among them). On release-2, with the machine to itself,
the same checks of the same slice passed within 49 minutes of the run's start. A whole sign-off
therefore runs alone.

The whole sign-off of t45 then ran alone (``signoff run signoff/merc_top.toml -j 8``, without
``--record``; excerpt ``excerpts/merc_top_signoff_t45.txt``) and ended in SIGNOFF FAIL with 28
checks passing, DRC, LVS, routing, exceptions, mutants and the die-area goals among them, and two
failing: levels, since the slice's report of s34 says FAIL (above), and record, since the top's
cell area (9,030.5 um2) and wire length (1.4719e+06 um) moved more than 2% from the figures that
release-2 recorded (8,682.6 um2, 1.417e+06 um). Its slack, power and IR figures are those above
(setup +39.2 ps, hold +4.6 ps, 408.6 mW, 1.303%). The area grew by 348 um2 against release-2; what
the moved clock cells and the added straps cost in repair cells has not been broken down.

What stays open
---------------

On run release-2 (commit 96a373e, the layouts of s32 and t39, ``runs/release_2.rst``):

- The top's rails keep 0.2 points under its 1.6% share (1.399% VDD, 1.341% VSS at 406.8 mW), so
  the margin aimed at is met. The slice keeps 0.3 points under its 0.8%.
- 32 of the top's own clock cells (35 cell and rail pairs) are over the plan's 1.1% share, the
  worst 1.399%. The commit message of 56139c6 counts the 35 pairs as cells. 29 of them stand
  between the read-return macro columns, where the drop is in the mesh above the rows, and three
  at the column's south end, among them the root buffers of gated subtrees. The top's own cells
  alone stay under the specification's 2% at 1.25 x (1.748% at worst). The flow now holds them all
  under the share on trial layout t45 (worst 1.087%, above), but no release run from a clean
  checkout has been made with it.
- The slice's worst clock cell reads 0.488% against its 0.5% share, in the east macro column's
  gap (above), and levels added the worst clock cell reads 1.931% at 1.25 x against the
  specification's 2%, 0.07 points under it (1.928% on t45). The M5 pair at the slice's edge of
  trial s33 is not in the flow (above).
- Every IR figure here counts each macro at the kit Liberty view's own power plus the
  specification's estimate, about 6.0 mW for a 64x64 and 6.5 mW for a 128x64 macro, not the
  estimate alone (``signoff/pending``, row macro_power).
- Hold at sign-off is +5.2 ps on the top and +8.5 ps on the slice; flat timing reads +6.4 ps.

The earlier sign-off of the row-end pairs and the second centre-column pairs is recorded in
``runs/signoff_6.rst``.
