Top layout after its first complete sign-off
============================================

The top's whole sign-off top-signoff-2 (commit 5325cb5, 48 minutes with ``-j 8``) ran to its end.
It passed 24 checks and failed or left open six:

.. code-block:: text

   OPEN  electrical   fail port_buffers: 2512 ports meet logic with no buffer or pad between
   OPEN  slack        fail setup/func/SS: -0.011973 ns, u_slice2/rsp_data[22] to u_return.g_stage[2].u_stage.band_data[22]
   OPEN  ir           fail drop/VDD: 12.189 % (at most 1.6), 85.3 mV at rebuffer2239 (236.358, 92.61)
           note: static, with ideal supplies: VDD over its 38 pin shapes on M9
   FAIL  drc          fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (281.29, 209.20)
   FAIL  levels       fail merc_slice: report.json says PASS, but changed since: rtl/merc_top_bist.sv
   FAIL  record       fail pending/*: nothing fails under the pending row merc_top:record

The slice was then signed off again on the same layout (slice-signoff-4, PASS), which clears
``levels``. The other findings, and what the flow now does about them, follow.

IR fed at the wrong place
-------------------------

The note under ``ir`` shows that sign-off fed each rail at its 38 M9 pin shapes, which are the
straps' ends on the north and south die edges, and not at the bumps. Every earlier top IR figure
(runs t11, t13, t16) was read that way. Fed at the bump pads instead (``power.sources``: 27 points
on each pad's own M9 strap, written by ``scripts/bump_sources.py`` from the bump plan of the grid
stage), the same layout read 4.73% on VDD and 5.13% on VSS. The dissipation in the centre column
was then mostly in M8 and M9 (2.3 of 3.2 mW of I2R on VDD), so M8 went to 2 um straps at 6.25 um
and M9 to 3.2 um at 12.5 um, each pair centred on its bump row or column.

=========================================  ==============  ==============
Top grid, feed                              VDD drop (1 x)  VSS drop (1 x)
=========================================  ==============  ==============
5325cb5, straps' ends on the die edges      12.19%          13.25%
5325cb5, bump pads                          4.73%           5.13%
t17 (denser M8 and M9), bump pads           1.91%           1.73%
=========================================  ==============  ==============

The t17 worst point is still in the centre column (236.4, 91.0), against the top's 1.6%.

Scan ports priced at the shift share in layout
----------------------------------------------

The layout constraints left the scan ports at 40% of the core period, where sign-off's func and
bist modes give them 10%. The routed top then read -137.9 ps from ``scan_in[0]`` into slice 0, and
the ECO stage put 9,505 buffers on such paths before its route was dropped. The layout constraints
now use the at-speed share.

Port-buffer strip
-----------------

The slices now stand 3.07 um above the die edge, over six rows that hold one ``BUFx2`` per channel
port (2,512), each under the slice pin that it serves. The strip keeps the core's M5 straps, and
the slices' M6 straps still fall between the top's M6 pairs. The slices' M5 supply straps end on
their faces, so the top has a 48 nm M5 keep-out beyond each end (the ``M5.S.2`` pair above was a top
wire 32 nm from such an end). In t17, with the slices 0.18 um above the strip, 27 of the 72 router
markers lay under the faces, most of them M6 end-of-line markers between the buffers' wires. t18
leaves 0.3 um, and none of its 35 markers after the route lies there.

The port buffers cost the channel inputs about 30 ps: t17 missed setup by up to 16.7 ps on them.
t18 gives each slice's clock pin one more ``BUFx4``, since the slice's paths out to the band and the
channel had 120 ps and more in hand.

Hold chains on the return paths
-------------------------------

In t17 the return paths from the slices to the band registers missed setup by up to 89 ps on 296
endpoints. Each carried up to eight delay cells from hold repair at global route, where the band
registers' gated tree read about 130 ps later than on the extracted layout: at FF the extracted
path met hold by 262 ps with the chain and by about 59 ps without it. The return nets are now left
out of repair until the routed ECO, which repairs hold on extracted wires.

Result
------

==============================  ============  ============  ======================
Run                             Setup (ps)    Hold (ps)     Router markers
==============================  ============  ============  ======================
top-signoff-2 (sign-off)        -12.0         +11.7         2 DRC (M5.S.2)
t17 route (router's timer)      -89.4         +6.4          72 (ECO dropped)
t18 route                       -69.5         +12.8         35
t18 ECO                         +7.5          +14.7         1 (V6 cut spacing)
==============================  ============  ============  ======================

t18's remaining misses before the ECO were inside the top (reset into ``u_bist.requested``, the
snoop tracker's done counter, the NDR skid buffers), 22 endpoints.

Sign-off on t18, four checks
----------------------------

``signoff run --only slack,electrical,routing,ir -j 8`` on t18 (no whole sign-off was run on it):

.. code-block:: text

   PASS  slack        63 of 63 items passed
   FAIL  electrical   4 of 19 items passed
           fail slew/func/SS: 79 pins over; worst rebuffer3104/A 0.6277 ns (at most 0.32), u_slice2/rsp_last 0.6225 ns
           fail capacitance/func/SS: 12 pins over; worst u_slice2/rsp_data[199] 30.25 fF (at most 23.04)
   FAIL  routing      fail rules/Lef58CutSpacingTable/V6: 1 ... net12402 at 337.200 205.520 um
   FAIL  ir           fail drop/VDD: 6.9503 % (at most 1.6), 48.7 mV at port_buffer_ch0_cmd_addr_3_ (12.069, 2.97)
                      fail drop/VSS: 1.6379 % (at most 1.6), 11.5 mV at hold27906 (236.358, 73.98)
   figures: setup_slack_ns=0.025268 hold_slack_ns=0.009505

Slack passes in every mode and corner, with setup +25.3 ps and hold +9.5 ps. The electrical misses
are on the return nets, which t18 kept out of every repair, slew and load repair included; the
flow now keeps them out of hold repair alone. The VDD miss is a seventh strip row that fitted
between the strip and the slices: the core's M5 straps stop below its top rail. That row is now
cut with the slices' keep-out. VSS, at 1.64%, is at the centre column as in t17.

Layout t20
----------

Commit 72496db opens the return nets to slew and load repair and cuts the row between the strip
and the slices. Its route had no marker, and the ECO left none. ``signoff run --only
slack,electrical,routing,ir -j 8`` on it:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 1 pins over; worst remap27838/A 0.356 ns (at most 0.32)
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.737 % (at most 1.6), 12.2 mV at rebuffer2348 (236.331, 94.77)
   figures: setup_slack_ns=0.024952 hold_slack_ns=0.012037

The one slew miss is the same in every mode and corner. The VDD drop is at the centre column, where
the read-return buffer's macros and the logic between them draw most of the top's own current. DRC,
LVS and the other checks were not run on t20.
