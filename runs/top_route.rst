Top level: first route to GDS
=============================

Run toppost, commit 6912985 (the stage scripts), on the top re-synthesized from the RTL of commit
9b8a7a3 with 45 scan chains, placed against the routed slice's views of 00:42. Layout took about
11.5 minutes with four threads: placement 32 s, repair 28 s, clock tree 31 s, global route 57 s,
detailed route 4 min 40 s, ECO 3 min 44 s, GDS 27 s. A second run gave a byte-identical DEF.

.. list-table:: Timing by the router's own analysis, layout constraints
   :header-rows: 1

   * - Point
     - Setup, SS (ps)
     - Setup TNS (ps)
     - Hold, FF (ps)
     - Hold TNS (ps)
   * - after the tree and repair
     - -315
     - -8,479
     - -13.9
     - -4,164
   * - after global route and repair
     - -408
     - -24,921
     - -51
     - -50,195
   * - after detailed route
     - -263
     - -4,140
     - -13.1
     - -3,630
   * - final, after the ECO stage
     - -263
     - -3,804
     - -13.1
     - -3,666

Global route ended with no overflow (tightest spot 113% of the adjusted capacity). Detailed route
left 2,638 markers and the ECO stage 2,278. Sign-off's routing check on this DEF found no opens and
no wires outside the die, but 2,619 router markers and 317 shorts. Its placement, grid and macros
checks passed. Its slack and electrical checks could not run: extraction stops with ODB-0420,
because every channel port shape is identical to the slice pin under it.

On a copy of the DEF with the channel ports widened and the eight flush nets' wires removed (so
those paths are timed without wire, which is optimistic), sign-off's slack check gave -55 ps of
setup in func and bist at SS over 68 endpoints (-1.6 ns in total; 47 of them are slice 3's
``rsp_data`` into the return registers, the rest channel inputs and an AXI-to-snoop path) and hold
met by 15 ps. Its electrical check failed on the AXI clock root (644 ps of slew against 320, driven
by the divider's ICGx1) and on ``u_slice3/ch_flush_req`` (26 fF against 23 fF).

Causes found in the layout scripts, each the next fix:

- The slice's north-face pins on M3 lie between the top's M4 tracks, and each M5 pin crosses a
  single M6 track, so every access via lands on one track. Most markers sit there.
- The channel port shapes coincide with the slice pins (the extraction stop) and the flush nets
  short at the die edge.
- The band's M8 straps are 3.2 um wide against the layer's 2.0 um maximum (7 markers).
- The top's placement read the slice abstract written from the placed slice, not the routed
  slice's views.
- The clock tree reaches the registers at about 830 ps (950 ps after global route) and took 19,822
  hold buffers; the 79 clock cells in the 40 um band are spread only loosely.

Not run on this layout: drc, lvs, IR and the whole sign-off.

Second run: topfix2
-------------------

Commit 9164d8e, run topfix2: the top placed against the routed slice's abstract (obstructions cut
to the outline, with notches at the wide-metal spacing that the technology LEF keeps from
obstructions), the slice's north-face pins crossing three tracks of the layer above, the slices one
track pitch above the die edge with each channel port wired to its slice pin, and the band's M8
straps at the layer's 2.0 um maximum. A first try with notches at the minimum spacing gave 16,904
markers, because the router keeps wide-metal spacing from obstructions.

.. list-table::
   :header-rows: 1

   * - Figure
     - toppost
     - topfix2
   * - router markers after the ECO stage
     - 2,278
     - 1,148 (516 after detailed route)
   * - markers at the slices' north faces
     - 1,882
     - under 25
   * - sign-off routing markers, shorts, opens
     - 2,619, 317, 0
     - 1,186, 239, 0
   * - setup by the router's timing (SS)
     - -263 ps
     - -222 ps
   * - sign-off slack
     - extraction stopped (ODB-0420)
     - 58 of 63 items; setup -112 ps at SS from ``u_reset.slice_rst_n[0]`` to ``u_slice0/rst_n``
       (184 endpoints); output hold -19 ps at FF on channel outputs (556 of 2,036)
   * - sign-off electrical
     - extraction stopped
     - 0 of 19 items; slew 0.717 ns at ``rebuffer25510/A`` and 0.708 ns on
       ``u_slice3/ch_flush_req`` (limit 0.32 ns), 29.2 fF on that net (limit 23.04 fF)

The remaining markers sit in the north band near x 320 to 346 um, y 220 to 237 um (the global
router's tightest area) and at a VDD M4 shape near x 266.5 um; the ECO stage's repair added about
630 of them. The next fixes are the slice reset's fan-out from one top register, hold on the channel
output ports now that their wires are short, and the flush nets' drive. IR, DRC and LVS were not run.

Third round: runs s3 to t9
--------------------------

Each run below is the whole top flow, from the top's synthesis to GDS (about four to five minutes
with four threads), against the routed slice's views of the same commit. Sign-off figures come
from ``signoff run`` with ``--only slack,electrical,routing`` on that layout, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers (route, ECO)
     - Sign-off
   * - s3 (aff58d5)
     - slice ``flushed`` port, so the flush pins wire only to their slice; reset registers above the
       slices' rst_n pins; own leaf buffer per macro clock; 40 ps of output hold margin in the slice
     - 392, 614
     - setup -29.2 ps at SS on 18 slice-to-band paths, each through six hold buffers (about 530 ps at
       SS) that hold at FF did not need: without them the path met hold by 55 ps; hold met. Slew 0.615 ns
       on axi_clk (the divider's single-width gate driving the pin across the die). Routing: 590 of the
       markers at the return buffer's pin stubs (x 219.2 and 266.5 um)
   * - t4, t7 (8b32952 less the port buffers)
     - macros moved so their pin stubs lie between M5 tracks; scan_en timed from the mean arrival with
       no outside share; the ECO removes spare hold buffers on setup paths
     - 3, 0
     - routing passed; setup met; hold -5.6 ps at FF on 74 ``chN_rd_data`` inputs into the slices;
       electrical: 2,544 ports without a buffer, slew up to 0.39 ns on 10 pins
   * - t8 (39cadd7 slice)
     - slice rows kept off the pins (IR); top ECO at 8 ps of hold margin
     - 15, 204
     - not run: the ECO's 755 hold buffers in the north band made the markers; the ECO now runs at 2 ps
       and is dropped when it leaves more markers than the route
   * - t9 (3d0d48d)
     - the inferred clock gates' SE on the scan enable tree; 65 ports buffered
     - 0, 0
     - structure failed: a port buffer left a net named like its port behind it (50 ports with two
       drivers); fixed by keeping the port's net (t10)
   * - t11 (5f4942d)
     - the slice's channel inputs 30 ps inside their setup budget
     - 0, 0
     - structure, slack (all 63 items) and routing pass; electrical fails on the 2,512 channel ports
       without a buffer and on slew at 16 pins (up to 0.488 ns at SS at hold buffers far from their
       return-band registers). IR 10.4%
   * - t12, t13 (cb2186c)
     - M5 straps over the buffer macros (t12: IR 9.1%); M8 at 12.5 um and M9 pairs between the bump
       columns (t13)
     - 0, 0
     - IR 6.1% on VDD and 6.4% on VSS, at the centre column
   * - t14 (fd0089d)
     - the buffer macros' M5 straps 0.84 um in from their edges (a V5 marker at the pin edge)
     - 23, 0
     - the layout of the first whole top sign-off
   * - t15 (not kept)
     - scan shift paths without setup in the layout constraints
     - 855, 55
     - sign-off's func mode times the scan ports into the slices at a nominal 10%, and missed by 420 ps
       there: those paths are not only shift paths at the top, so the change was dropped
   * - t16 (not kept)
     - M7 doubled in the centre column above the band
     - 0, 0
     - IR 11.9% on VDD, worse than t13; dropped, not explained yet

The ECO stage removed up to 3,040 hold buffers that sat on paths missing setup and were not needed
for hold; its setup repair on the router's own timing rebuilt up to 13,000 cells chasing the scan
ports' paths, and in two runs it left 98,452 and 181 markers, when the safety rule dropped it and
the routed database stood.

A try with scan_en under a maximum delay from an input at 0 ns (not kept) put every scan enable
in a hold miss of up to 515 ps, since the registers' clocks arrive about 800 ps after the root.
