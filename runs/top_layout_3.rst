Top grid at the kit's strap width, and the row ends beside the macros
=====================================================================

Layout t20 (commit 72496db) passed sign-off's slack and routing checks but missed two others: slew
on one pin (0.356 ns at ``remap27838/A`` against 0.32) and VDD drop at the centre column (1.737%
against the top's 1.6%). Layouts t21 to t23 were run from the same synthesized netlist and pin
plan, with ``signoff run --only slack,electrical,routing,ir -j 4`` on each that reached GDS.

M9 width
--------

The kit's rule gives M8 and M9 a widest strap of 2 um. Its deck checks that rule by shrinking
each shape by 1 um twice, so it flags only straps over 4 um. The 3.2 um M9 straps of t20 therefore
broke the rule without a marker, and the 4.8 um M9 straps in its bump band would have been
flagged. M9 now uses 2 um straps at 6.25 um, the same as M8, which is 64% metal against 51%
before. Each bump pad then covers two straps of its own net, and the feed points stand on both
(2,160 points in all, from the grid stage's bump plan).

Where the drop was
------------------

The worst point of t20 was the end cell of a row that stops at the keep-out of a read-return
macro (236.57, 94.77). Along that row the rail fell by 1.9 mV over the last 4 um from the nearest
M5 strap, because the next strap of the core's 5.4 um pitch lay inside the macro's keep-out. To
see which layers carried the rest, the sign-off's own IR script was rerun on t20 with one group
of layers given a tenth of a milliohm a square at a time:

================================  ============
Layers held at no resistance      VDD drop
================================  ============
none (t20 as signed off)          1.74%
M1, M2 and their vias             1.46%
M5, M6 and V4, V5                 0.75%
M6, M7 and V6, V7                 1.11%
M8, M9 and V8                     0.82%
================================  ============

Halving the resistance of M5 and M6 (twice the straps) read 1.50%, and of M9 alone by a fifth
(the new M9) 1.67%. M5 and M6 were the one lever of that size, so t21 added an M6 pair between
each of the core's pairs over the centre column, above the band.

Runs
----

t21 also had ``repair_design`` after global routing, for the slew miss. On the routed estimates
it found 5,991 slew misses and 20,345 nets over the slices that it buffered for crosstalk, which
no limit asks for, and put in 30,086 buffers; the repaired global route overflowed and the stage
stopped (GRT-0232). Without that repair, the route left 14 markers, most on M6 and V6 beside the
new straps near the congested host registers (216.6, 94.6), and 30 pins missed slew on the
extracted wires, hold buffers among them. The ECO left 262 markers and was dropped. The centre
straps were taken out again.

t22 and t23 differ only in the row ends. The ECO now gives each net that misses its slew or load
limit on the extracted wires one ``BUFx4`` halfway from its driver to the missed pin; in t23 that
was ``remap27838/A``'s net, whose buffer went to (383.0, 223.4), and in t22 one net in the north
band. t22 also runs an M5 pair down each side of each macro column just inside the row ends (8
straps; the others already had a core strap that near).

===========  ==============  ===========  ==========  ==========  ==========  =================
Layout       Grid            Route, ECO   Setup (ps)  Hold (ps)   VDD drop    Slew misses
===========  ==============  ===========  ==========  ==========  ==========  =================
t20          M9 3.2 um       0, 0         +25.0       +12.0       1.737%      1
t21          M9 2 um, M6     14, 262      --          --          --          30 (router's)
t22          M9 2 um, ends   0, 0         +14.4       +14.2       1.407%      0
t23          M9 2 um         0, 0         +24.8       +12.0       1.649%      0
===========  ==============  ===========  ==========  ==========  ==========  =================

Setup, hold, drop and slew are sign-off's; VSS passed in all three (1.381% in t22, 1.449% in
t23). Router markers are the router's own count after the route and after the ECO. The setup of
t22 and t23 differs by placement, not by the grid: their worst paths are host_bisnp_ready into the
snoop skid buffer and ch1_cmd_ready into slice 1.

.. code-block:: text

   t22: PASS  electrical   19 of 19 items passed
        PASS  slack        63 of 63 items passed
        PASS  routing      6 of 6 items passed
        PASS  ir           2 of 2 items passed
               drop/VDD 1.4067 % (at most 1.6), 9.85 mV at u_return.g_macro[4].u_sram.u_macro (242.86, 107.712)
               drop/VSS 1.3811 % (at most 1.6), 9.67 mV at u_return.g_macro[4].u_sram.u_macro (242.86, 107.328)

The worst point of t22 is a macro's supply pin, no longer a row end. Commit 64c57c6 carries the
t22 flow. DRC, LVS and the other checks were not run on t21 to t23.

The slices' power was missing
-----------------------------

A whole sign-off of commit 64c57c6 (top-signoff-3, run from a clean checkout of that commit, whose
layout equals t22's DEF byte for byte) read the IR with 407.4 mW in all, where the ``--only`` runs
above had read 94.8 mW: without the ``power`` check, each slice's 78.1 mW from its own sign-off was
left out. With it, t22 drops 1.59% on VDD and 1.699% on VSS (at ``clkbuf_macro_6``, 262.1, 100.4).
Every ``--only`` IR figure of t17 to t23 is low by the slices' share. The run's other results:

.. code-block:: text

   PASS  placement, size, structure, design, grid, crossings, parasitics, slack, corners, equiv,
         coverage, bench, lvs, rtl, power, gatesim, routing, macros, exceptions, clocks,
         constrained, sdc, mutants (2 survivors), levels, goals
   OPEN  ir           fail drop/VSS: 1.699 % (at most 1.6), 11.9 mV at clkbuf_macro_6 (262.116, 100.44)
   FAIL  drc          fail pending/*: nothing fails under the pending row merc_top:drc: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row merc_top:electrical: remove the row
   FAIL  record       fail setup_slack_ns: 0.014369, recorded as -0.011973 (within 0.0222)
   N/A   lock         (no lock beside that checkout)

So DRC passes: the M5 keep-outs at the slices' strap ends hold, and so do the 2 um M9 straps.

With the slices' power in, the same scaled-resistance reading of t22's VSS gave:

================================  ============
Layers at half resistance         VSS drop
================================  ============
none                              1.70%
M5 and V4                         1.64%
M6 and V5                         1.55%
M7, V6 and V7                     1.59%
M8 and V7                         1.36%
M9 and V8                         1.39%
================================  ============

M8 and M9 carry most of it, but both are at the kit's widest strap and closest pitch for that
width. Two changes were tried from t22:

- M7 gets the band's extra pair over the slices and channels too, up to the slices' north faces
  (t25), which doubles the M6 to M7 vias into the slices (7,954 to 12,552).
- M9 takes 0.98 um straps at 0.56 um spacing, 3.125 um a pair, under the 1 um wide-metal spacing
  step (t24, with the M7 change). The metal share stays at 63%, but each pad covers five straps of
  its net instead of two (5,400 feed points).

Both also carry a layout constraint on the BIST ownership path into the slices (flat timing
found it 348.6 ps short, with 800 ps of buffers in the top): ``set_max_delay 350`` from
``u_bist.owns`` to each slice's ``bist_mode``, with clock latency left out.

``signoff run --only slack,electrical,routing,power,ir -j 3``:

===========  ==========  ==========  ==========  ==========  ==========================
Layout       Setup (ps)  Hold (ps)   VDD drop    VSS drop    Electrical
===========  ==========  ==========  ==========  ==========  ==========================
t22 (whole)  +14.4       +14.2       1.59%       1.699%      pass
t25          +18.1       +10.9       1.586%      1.669%      2 slew misses (0.405 ns)
t24          +18.1       +8.7        1.491%      1.586%      2 slew misses (0.405 ns)
===========  ==========  ==========  ==========  ==========  ==========================

t24 passes IR with 0.014 points to spare on VSS, at ``u_return.g_macro[2]``'s supply pin
(215.1, 142.9). Its two slew misses are hold buffers that the ECO's own hold repair put in after it
had buffered the 48 misses of the route. The ECO now repeats its round, up to three times, while
the extracted wires show a setup, hold, slew or load miss.

Whole sign-off
--------------

The committed flow (bb2440b) rebuilt in the checkout gives t26's DEF byte for byte. Its whole
sign-off, top-signoff-4, ends in SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=9336.3 ... power_mw=408.27 period_ns=1.111 setup_slack_ns=0.018078 hold_slack_ns=0.009789
   SIGNOFF PASS merc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR reads 1.491% on VDD and 1.586% on VSS, the same as t24, so VSS has 0.014 points in hand at
``u_return.g_macro[2]``'s supply pin. ``scripts/ir_maps.py`` on the run (``runs/ir/top-signoff-4``)
adds the slice's own drop: 1.816% at 1 x on the worst rail (2.270% at 1.25 x, within the 3%), and
1.778% at the slices' ``clkbuf_macro_5`` (2.223% at 1.25 x), over the 2% for clock cells.

