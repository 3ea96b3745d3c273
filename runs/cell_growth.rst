Cells that layout adds, by cause
================================

Synthesis gives the slice 55,961 cells and the top 33,709 of its own. The routed netlists of the
signed-off layouts hold 79,759 and 67,058 logic cells, so layout adds 24,981 cells to each slice
and 33,618 to the top, and removes 1,183 and 269 of the synthesized ones. This record breaks that
growth down by cause. The layouts read are the signed-off ones: the slice of commit a4b3cbc (run
slice-signoff-5) and the top of commit bb2440b (run top-signoff-4). Their stage databases in
``build/merc_slice`` and ``build/merc_top`` were read as they stood. The final DEFs and the
synthesized netlists match the SHA-256 sums that the two sign-off reports list as their inputs.
The flow has moved on since those commits: the clock tree stages now put a buffer at least every
80 um, the top's macro clock buffers are larger, and the constraints set a 100 ps clock-path slew
limit. A new layout will therefore differ in its clock tree. The timing sessions below read the
current constraints, whose only change since those commits is that slew limit, on which no path
delay depends.

How the cells were counted
--------------------------

``scripts/cell_growth.py`` reads the COMPONENTS of every stage DEF (floorplan to final, in the
flow's order: ... cts, grt, fill, route, eco, final) and takes a cell's stage to be the first one
that holds its name without a gap. No name in either final layout was dropped and later given to a
new cell. The group comes from that stage and the name that the stage's command gives its cells:
``clkbuf_*`` for the clock tree, ``u_scan_en_*`` for the scan enable tree, ``hold*`` for hold
repair, ``load_slew*``, ``max_length*`` and ``eco_slew*`` for slew and load repair, ``rebuffer*`` that
appears at placement for slew and load repair too (the timing-driven placement runs
``repair_design`` and keeps its buffers), ``rebuffer*`` and ``remap*`` from resize on for setup
repair, ``input*``, ``output*`` and ``port_buffer_*`` for port buffers, added ``TIEHI``/``TIELO``
for ties, and the tap, endcap, decap and filler masters apart. No cell is left in the group
"other". Two calls are open, since no name tells them apart. Placement's repair also buffers for
timing, so part of its 5,006 (slice) and 9,250 (top) cells may be setup repair. The resize stage
runs ``repair_design`` before setup repair, so some of its ``rebuffer*`` cells (slice 1,648, top 716
in the setup group) may be slew repair.

Area is the LEF size of each cell. Power is the sign-off's own power table of each instance
(``build/signoff/LEVEL/power/instances.tsv``: corner TT, the workload test's activity from 674 to
2,898 ns). The band is the bump-free 40 um along the south edge of the die. The slices stand at
y = 3.072 um, so their cells below 36.9 um lie in it, and the slice figures count once per copy.
The script then traces every added buffer through buffers and inverters to the driver that feeds
it and the loads it serves.

For the hold cells it writes an OpenROAD script that reports the worst min path through the head
of each hold chain, one corner a session (4 threads). That script ran on each final layout with
the sign-off's SPEF and the layout constraints, and on the cts and grt databases with the estimates
that those stages repaired on. A chain is counted spare where its path's slack, less the margin,
covers the chain's share of all hold delay on the path at both SS and FF. Whole cells are kept
where any delay is needed. This is a first-order estimate: taking cells out also changes loads and
slews, and only the worst path through each head is looked at.

Slice (one copy of four)
------------------------

========================  ======  =========  =========  =======  ============================================
Group                     Cells   Area um2   Power mW   Band mW  Cause
========================  ======  =========  =========  =======  ============================================
synthesized, kept         54,778    9,443.4     13.966    4.566
clock tree                   859      207.3      3.512    0.716  12,721 sinks, 11 levels, 9 macro leaf copies
scan_en tree                 630       64.9      0.009    0.003  stitch's tree; 144 leaves and the root were
                                                                 taken out by the resize stage's setup repair
hold repair               12,823      872.0      0.966    0.459  scan hops 6,653, SRAM inputs 3,865, channel
                                                                 ports 1,229, rest 1,076 (below)
slew and load repair       5,213      366.4      3.135    0.350  placement 5,006: write data to six slots,
                                                                 address compares, ``u_fill.hold0/1``; 202
                                                                 dead cells on scan_en
setup repair               3,813      290.4      1.857    0.242  logic to logic 1,615, into the SRAMs 179
port buffers               1,580      105.5      0.666    0.130  ``buffer_ports`` on every port
ties                          63        2.8      0.000    0.000  one per tied pin of the byte-valid SRAM
**added, logic**          24,981    1,909.3     10.145    1.900
taps and endcaps           2,725       79.5          -        -  not logic
fill and decap            71,657    5,617.7          -        -  not logic
========================  ======  =========  =========  =======  ============================================

The standard cells draw 24.11 mW of the slice's 78.14 mW, and the added ones 10.15 mW of that.
Hold cells are the most, but they switch little (0.97 mW). The clock tree and the slew and load
repair draw most of the added power.

Hold cells by the worst min path through each chain's head, with the cells that the final layout
does not need (chain delay and slack without hold cells at FF):

===============================  ======  ========  =============  ==============================
Path                             Cells   Chain ps  Slack without  Spare at 0 / 5 / 8 / 15 ps
===============================  ======  ========  =============  ==============================
register to scan input (SI)       6,653      26.2  about -2       4,150 / 2,873 / 2,231 / 738
register to SRAM input            3,808      27.0  -36.7          440 / 237 / 137 / 43
``ch_rd_data`` to ``in_data``       687      80.8  -52.2          88 / 44 / 10 / 0
``out_beat`` to ``ch_wr_data``      542      46.3  -9.0           230 / 216 / 206 / 180
other                             1,133         -  -              817 / 747 / 637 / 343
**all**                          12,823                           5,725 / 4,117 / 3,221 / 1,304
===============================  ======  ========  =============  ==============================

The slice's hold cells come from four causes, and the estimates are not among them: at cts and
grt the hold slack without hold cells read within a few ps of the extracted layout on every large
group at FF: scan hops -2.1 ps at cts and -3.7 ps at grt against -2.3 ps extracted, SRAM inputs
-36.7 ps at cts and -29.6 ps at grt against -36.7 and -34.9 ps extracted.

- Scan hops. Each ``QN`` feeds the next flop's ``SI`` over a short wire, so the hop's delay is the
  flop's clock to output alone (40 ps at FF) against the ``SI`` hold time (8.4 ps), the 8 ps hold
  uncertainty and the clock skew. Example ``hold21856``: ``u_store.g_slot[2].slot_be[11]`` to
  ``u_store.g_slot[3].slot_be[18]/SI`` arrives at 245.6 ps without the cell against 243.8 ps
  required. The need is about zero, and the 15 ps margin of the cts and grt hold repair decides
  the 26 ps cell.
- SRAM inputs. The kit's ``fakeregfile_64x64`` view states a flat 50 ps hold on every input pin,
  and the macro clock pins are 15 ps later than the slot registers on average. This is a real need
  under that model.
- Channel inputs. The input's launch is the reference register's early clock (201 ps at FF) less
  the layout constraints' 25 ps, and ``u_fill.in_data`` sits behind ``u_fill.u_in_gate`` at 241.9
  ps late (example ``hold18796``, four cells, 104.6 ps). Flat timing of the whole chip (below)
  shows that the top needs this delay.
- Channel outputs. ``constraints/merc_slice/layout.sdc`` asks for 40 ps of external hold on
  ``ch_wr_data``. Flat timing shows that the top no longer needs it.

Top
---

========================  ======  =========  =========  =======  ============================================
Group                     Cells   Area um2   Power mW   Band mW  Cause
========================  ======  =========  =========  =======  ============================================
synthesized, kept         33,440    6,071.2     15.385    2.876
clock tree                   680      148.4      4.471    0.477  clk, tck and AXI trees, macro copies, slice
                                                                 offset buffers
scan_en tree                 363       64.5      0.002    0.000  stitch's tree; resize took out 192 leaves
                                                                 and 6 trunks
hold repair               14,817    1,013.1      1.424    0.254  grt 9,231, cts 4,800, ECO 786; most are not
                                                                 needed on the extracted layout (below)
slew and load repair      13,628    1,722.3     15.055    0.768  the north band's long buses: write band to
                                                                 slices 4,270, return band 3,875
setup repair                 975      104.0      0.584    0.034  write band to slices 231, return band 147
port buffers               2,570      187.3      0.780    0.780  channel strip 2,512 (by design), others 58
ties                         585       25.6      0.000    0.000  575 on tied pins of the read-return SRAMs
**added, logic**          33,618    3,265.2     22.316    2.313
taps and endcaps           5,506      160.6          -        -  not logic
fill and decap            90,149   12,616.7          -        -  not logic
========================  ======  =========  =========  =======  ============================================

The top's standard cells draw 37.70 mW, the added ones 22.32 mW of that, and slew and load repair
alone 15.06 mW (40%). Along the bump-free band the added cells of the top and the four slices draw
2.31 + 4 x 1.90 = 9.9 mW, against 21.1 mW for the synthesized cells there.

Hold. Of the 14,817 hold cells, 12,657 are spare at 0 ps, 11,732 at 5 ps and 8,026 at 15 ps
(569 um2, 0.72 mW). Most sit on register-to-register paths inside the top (write first to write
band 4,107, DRS skid 1,643, return stage high and low about 2,270) and not between top and slice.
The grt stage put in 9,231 of them, and 7,544 of those are spare at 5 ps. The global-route estimate
of the clock tree is the cause. On ``grt.odb`` with a new global route the write band's clock
arrives 86 ps after the write first stage's at FF, against 31 ps on the extracted layout. The
slack without hold cells reads -48.4 ps there and -1.7 ps extracted (974 heads). Example
``hold27637`` (``g_half[0].u_write_first.out_data[24]`` to ``u_write_band.out_data[24]/D``, FF):

.. code-block:: text

   stage           clkbuf_leaf_2_clk -> clkbuf_4_0_0_clk   capture clock   slack without hold cells
   grt estimate    118.6 ps                                 641.2 ps        -51.5 ps
   extracted        62.6 ps                                 481.8 ps         +3.3 ps
   five cells on the path (cts 1, grt 4): 132.1 ps; slack on the signed-off layout +135.4 ps

The trunk net ``clknet_leaf_2_clk`` is routed 285 um long, mostly on M6 and M7. At cts, on
placement estimates, the same paths read -2.3 ps without hold cells (0.8 ps extracted), so the
cts estimate is close. The ECO's 786 hold cells are padding for coupling, which the router adds
to ends that meet hold narrowly (576 ends in its first round, 164 in its second). 743 of them
are spare at 0 ps.

Slice to top. The slices' return data leaves their pins about 37 ps after the band registers' clock
edge (``u_slice1/rsp_data[163]`` at 523.6 ps, the band register's clock at 486.9 ps, FF), so the
skew between slice and top registers helps hold there. Still, 860 hold cells sit on these paths (grt
678, ECO 182), and 832 of them are spare even at a 15 ps margin. ``keep_return_nets`` marks only the
net at the slice pin, and once slew repair has split that net, hold repair at grt reaches the net
behind the buffer.

Slew and load. Timing-driven placement put in 9,250 of these cells, resize 4,330 and the ECO 48.
The write band registers (``g_half[*].u_write_band``, at about (268, 198)) drive 1,274 nets to the
slices' north-face pins: 4,270 buffers at a mean reach of 192 um, 4.6 mW. The return band registers
above each slice drive 1,024 nets down to the return stage registers at the south end of the
read-return column (about (220, 39)): 3,875 buffers at a mean reach of 330 um, 6.0 mW. That is 1.2
to 1.7 repeaters per 100 um of reach, with data that toggles every cycle under the workload. The
floorplan is the cause. The slices' host-side pins are on their north faces, and the host ports and the
read-return buffer's host end are at the south edge, so every host bit crosses the die's height
and runs along the north band to its slice. Few of these cells are in the band (0.77 mW).

Flat check of the channel ports
-------------------------------

The top with all four slices flat, loaded by ``scripts/flat_timing.tcl`` in ``sta`` (func mode, the
sign-off's netlists and SPEF), with the worst min path of each of the 1,152 channel inputs and
outputs listed by a few added query lines. That session is not kept in the repository.

==================================  =======  ================  ===============  =========================
Paths                               Corner   Slack min/mean    Hold cells, ps   Slack without them
==================================  =======  ================  ===============  =========================
``ch*_rd_data`` to ``in_data``      FF       20.5 / 40.2       2,748, 80.7      -67.6 / -40.4
``ch*_rd_data`` to ``in_data``      SS       85.0 / 115.9      2,748, 164.1     -72.7 / -48.2
``out_beat`` to ``ch*_wr_data``     FF       93.5 / 112.0      2,168, 39.8      58.3 / 72.2
``out_beat`` to ``ch*_wr_data``     SS       219.4 / 255.9     2,168, 84.3      142.7 / 171.6
==================================  =======  ================  ===============  =========================

The inputs need their hold cells. The outputs keep at least 58.3 ps without any of theirs. The
40 ps output margin dates from the first full top pass (-19 ps on the outputs), before the port
buffer strip and the slice clock offset buffers.

Proposals
---------

Each figure below comes from the signed-off layouts and is an estimate until a layout is run. The
savings overlap where two proposals touch the same cells.

1. Top: no hold repair on global-route estimates. In ``flow/merc_top/grt.tcl`` drop the three lines
   ``keep_return_nets 1``, ``repair_timing -hold -hold_margin $hold_margin`` and ``keep_return_nets
   0``. The cts stage (placement estimates, close to extraction here) and the ECO (extracted wires)
   keep their hold repair. Of the grt stage's 9,231 hold cells (678 of them on the slice-to-band
   return paths), 7,544 are spare at 5 ps and 5,934 at 15 ps. So expect about 6,000 to 7,500 fewer cells,
   with the ECO adding back the rest on extracted wires. The risk is the ECO's routing, since a
   wider ECO margin once left router markers in the north band and the ECO drops itself when markers
   rise. The other way to attack the cause, a net routing rule that holds the clock trunks to M6 and
   M7 so that the global route prices them as they are routed, was not tried.
2. Top ECO: end the padding. In ``flow/merc_top/eco.tcl`` set ``hold_margin`` just under 0 (for
   example -0.1), which stops the router's padding; an ECO round then starts only on a real miss.
   About 700 of the ECO's 786 hold cells go (743 spare at 0 ps, 698 at 5 ps). Sign-off then has
   about the router's own hold slack in hand (the comment in that file measures the router within 3
   ps of sign-off at FF).
3. Slice: drop the 40 ps output hold margin. In ``constraints/merc_slice/layout.sdc`` remove
   ``set_output_delay {*}$core_outside -min -40 $channel_out`` (the -min 0 of the interface
   constraints stays, and so do the input lines). That frees all 542 hold cells on ``ch_wr_data``
   in each slice, 2,168 in the chip, 38.9 um2 and 0.109 mW a slice, all of it in the bump-free
   band. The flat check shows at least 58.3 ps (FF) and 142.7 ps (SS) left.
4. Slice: a 5 ps hold margin at cts and grt. In ``flow/merc_slice/cts.tcl`` and ``grt.tcl`` set
   ``hold_margin`` to 5 in place of 15. The slice's estimates at those stages agree with the
   extraction within about 2 ps on its large path groups (above). Expect up to 4,117 fewer hold
   cells per slice, 16,468 in the chip (258 um2 and 0.20 mW a slice, 0.105 mW in the band), most of
   them scan hops. The sign-off extraction reads hold 3 to 4 ps below the router, so 5 ps leaves
   about 1 ps. An 8 ps margin would save 3,221 cells per slice (203 um2, 0.15 mW).
5. Slice: remove the dead scan_en branches. Placement's repair built an inverter tree on
   ``scan_en``. ``buffer_scan_enable`` collects only ``BUF*`` cells of the old tree
   (``flow/common/scan.tcl``, line 366), so 203 inverters and buffers with no load stay in every
   slice (10.2 um2, no power). Matching ``^(BUF|INV)`` there removes them.
6. Top slew and load: the band buses. This group is the symptom of the floorplan. Its 8,145
   repeaters on the write and return band buses draw 10.6 mW. A cheap step is to give those nets M6
   and M7 with a net routing rule of the router before placement. The layers' resistance is 11.9 to
   12.5 ohm/um against the 32.3 ohm/um average that repair prices signals at, so repeaters could
   stand about 1.6 times farther apart, perhaps a third fewer. This was not run, and it depends on
   M6/M7 room in the north band and the central column. The cause itself is where the slices'
   host-side pins and the read-return buffer stand. Moving them is an architecture change for review.

The SRAM-input hold cells (3,865 a slice) follow from the kit's placeholder register file view,
and the channel-input ones from the top's needs, so neither has a fix at this level. The clock
trees and the channel port strip are by design.

Layouts with proposals 1, 3 and 4
---------------------------------

Proposals 1, 3 and 4 were then run together on commit 0b429da, uncommitted, in a worktree whose
build started from the stage databases of run signoff-6 (the same layouts as 0b429da gives): slice
layout s29 and top layout t31 on it, both to GDS with 4 threads, and sign-off's ``slack``,
``electrical``, ``power`` and ``ir`` checks on each (``signoff run ... --only``; the top's power and
IR count its own cells only, since s29 has no whole sign-off). The changes were:

.. code-block:: text

   constraints/merc_slice/layout.sdc   the line  set_output_delay {*}$core_outside -min -40 $channel_out  removed
   flow/merc_slice/cts.tcl, grt.tcl    set hold_margin 8  (was 15)
   flow/merc_top/grt.tcl               keep_return_nets 1 / repair_timing -hold ... / keep_return_nets 0  removed

Hold cells that each stage's repair put in (the router's log lines), and in the final layout:

=====================  =======  =======  =======  ============  =========================================
Layout                 cts      grt      ECO      final layout  sign-off (--only slack, electrical, ...)
=====================  =======  =======  =======  ============  =========================================
slice signoff-6        9,241    2,383    0        11,558        setup +30.4, hold +8.9 ps; 78.03 mW
slice s29              7,868    2,542    1,364    11,619        setup +35.4, hold +11.0 ps; 77.96 mW;
                                                                slack, electrical, power, IR pass
top signoff-6          5,356    6,454    251      12,061        setup +24.0, hold +2.7 ps; 95.9 mW own
top t31 on s29         5,067    71       2,297    7,435         setup +34.3, hold -2.4 ps (TT); 94.1 mW
                                                                own; slack and electrical fail
=====================  =======  =======  =======  ============  =========================================

- Top, proposal 1. Without hold repair at global route, the routed top read setup +12.4 ps and hold
  +1.0 ps at FF on extracted wires before its ECO, one endpoint under the ECO's 2 ps margin. The
  grt stage's hold cells were thus almost all spare, as the estimate said: 4,626 fewer hold cells
  in the final layout and 1.7 mW less of the top's own power. But the ECO's ``repair_timing -hold``
  put in 2,297 hold buffers to mend that one endpoint (hold +13.3 ps after it), and the layout
  failed sign-off: hold -2.4 ps at TT on ``scan_in[35]`` to ``u_slice3/scan_in[8]``, three slew
  misses on ``max_length*`` repeaters and three load misses on ``u_slice2/rsp_data`` pins at TT, and
  ``axi_wvalid`` with no port buffer.
- Slice, proposals 3 and 4. The cts stage put in 1,373 fewer hold cells, but the routed slice then
  read hold +7.0 ps on three endpoints, under the ECO's 8 ps margin, and the ECO's repair put in
  1,364 buffers to mend them. The final layout holds 61 more hold cells than before, at the same
  power, and passes the four checks.

Two causes are found by these runs:

- The router's ``repair_timing -hold`` puts in a thousand buffers or more when an ECO asks it to mend
  one to three endpoints a picosecond short (both levels above; in signoff-6's top ECO, 251 while
  hold stood at +4.0 ps): it pads the ends that already meet the margin. The layouts below turn
  that padding off.
- ``buffer_bare_ports`` in ``flow/merc_top/resize.tcl`` skips a port whose loads are all buffers,
  and the same stage's repair can then remove such a buffer. That left ``axi_wvalid`` bare in t31.
  The released layouts have every port buffered (sign-off's ``port_buffers`` item passes on run
  signoff-6), but the flow does not guarantee it.

The router's hold repair has an option to keep nothing in hand at ends that already meet the margin
(``-hold_missed_only``), which is the padding seen above. Two more layouts ran with it in both
levels' ECOs and with the resize stage buffering its bare ports again after its setup repair (in
the first try that second pass buffered 493 ports that the setup repair had left bare, and its
port buffers first collided by name with the first pass's; they now take a suffix):

- s30 and t34: proposals 1, 3 and 4 as above plus those two changes. The slice's ECO put in 3 hold
  buffers for its 3 ends and the top's 1: the final layouts hold 10,258 hold cells in the slice
  (1,300 fewer than run signoff-6) and 6,493 in the top (5,568 fewer), and the router read setup
  +11.8 ps and hold +3.2 ps with no marker. Sign-off's slack and electrical checks failed on the top
  all the same: hold -5.2 ps at FF on 11 channel inputs (``ch0_cmd_ready`` to
  ``u_slice0/ch_cmd_ready``), -2.8 ps at TT (``scan_in[35]`` into slice 3) and -2.3 ps at SS (a host
  input to the RwD skid), and two ``u_slice2/rsp_data`` pins over their load limit at TT (t31 had
  three). The channel inputs run from the pin through one port buffer to the slice, and the top
  can't add delay there. The likely cause, not traced, is that the slice's lower hold margin
  (proposal 4) leaves less delay behind its own inputs, which its views pass on to the top. The
  slice s30's own sign-off checks were stopped unfinished when s31 replaced it. A top ECO margin of 8 ps with the same option found 7 ends under
  it that it could not mend.
- s31 and t35: as s30 and t34 with the slice's margins back at 15 ps. The slice then holds 11,829
  hold cells, no fewer than before, so proposal 3 alone saves nothing in the slice; the top missed
  setup by 5.3 ps and hold by 0.1 ps at the router after three ECO rounds and was not taken further.

None of these changes went into release 1.0: no layout with them had passed sign-off's slack
check. The top's hold repair at global route is confirmed as padding (t31, t34); what stopped the
saving was the hold of the ports that run straight into the slices, and the loads of the slices'
return pins once that repair is gone.

Channel-input margin in the slice (layouts s32 and t36 to t39)
--------------------------------------------------------------

The hold misses above are on channel inputs, whose nets run from the pin through one port buffer to
the slice and are kept out of the top's repair, so only the slice can add delay there. The slice's
layout constraints had those inputs change 25 ps early. On run release-1 the top met hold on them
by 2.7 ps at FF (``ch0_rd_data[140]``), and on layout t33, whose only change was the top's grid,
missed by 3.65 ps: the margin moved with the top's clock tree alone. The slice now works to 40 ps on
the inputs, as it did on its outputs, and its ECO repairs only the ends under its margin
(``-hold_missed_only``). On slice s32 the hold requirement of the 292 channel inputs at FF, read
from its views, fell by 9.0 ps on average, from 156.5 ps, though a few rose by up to 10.9 ps. Every top below was built on s32 from commit 0b429da's
flow, with 4 threads, and checked by sign-off's ``slack`` and ``electrical`` groups
(``signoff run ... --only``):

=========  ==================================================  ============  =============================
Layout     Top changes                                         Hold cells    Sign-off (slack, electrical)
=========  ==================================================  ============  =============================
s32        slice: 40 ps on the channel inputs, ECO hold        12,528 slice  setup +38.4, hold +8.5 ps;
           repair without padding                                            power and IR pass
t37        none                                                13,493        not run
t36        centre-column grid (``clock_and_grid.rst``)         14,051        pass: setup +51.4, hold +13.5 ps
t38        no hold repair at global route, ECO hold repair     6,120         not run
           without padding, bare ports buffered again
t39        t38's and t36's changes                             6,385         pass: setup +48.1, hold +5.2 ps
=========  ==================================================  ============  =============================

Against run release-1 (slice 11,558, top 12,061 hold cells), t39 keeps 5,676 fewer hold cells in
the top and 970 more in each slice, about 1,800 fewer in all; the top's own power at TT fell from
95.9 to 94.9 mW. The return pins' load misses of t34 did not recur, and the resize stage's second
pass buffered 464 ports that its setup repair had left bare. The router read setup -5.4 ps on t39
at SS on a channel output (``u_slice3`` to ``ch3_cmd_addr[28]``), whose reference is the top's mean
clock arrival, and the ECO, which cannot buffer those nets, ran its three rounds without changing
it; sign-off read +48.1 ps. Flat timing of t39 and s32 (``scripts/flat_timing.sh`` on their
sign-off parasitics) passed in func, shift and bist: setup +18.8 ps at SS, hold +6.4 ps at FF. These
changes are in the flow since commits 78aca2e and b517742.

What was not checked
--------------------

- Proposals 2, 5 and 6 were not run in a layout. Proposals 1, 3 and 4 were (above); the other
  savings are the first-order estimate described above.
- The hold paths were timed at SS and FF under the layout constraints. The other modes were not
  timed, except that the flat check ran the func mode.
- The grt comparison uses a new global route of ``grt.odb``, with grt's own cells in place, and
  not the route that the stage repaired on.
- Setup repair (slice 3,813, top 975) was grouped by driver and load only, with no cause found
  for it.
- The power is the sign-off's TT table for the workload test. Glitch power is left out, and no
  separate power-virus run was made.

How to run
----------

.. code-block:: text

   python3 scripts/cell_growth.py --out build/cell_growth
   # then, for each LEVEL, STAGE (final, cts, grt) and CORNER (SS, FF), one session each, with the
   # level's layout variables (FLOW_DIR, PLATFORM_DIR, BUILD_DIR, SDC=constraints/LEVEL/layout.sdc,
   # for the top SLICE_LEF, SLICE_LIB, SLICE_VIEWS):
   CORNERS=CORNER STAGE=STAGE ROUTING_ADJUSTMENT=0.25 SPEF=build/signoff/LEVEL/parasitics/CORNER.spef \
     PATHS_OUT=OUT.tsv $(PNR) build/cell_growth/LEVEL_hold_paths.tcl
   python3 scripts/cell_growth.py --out build/cell_growth --paths LEVEL:CORNER=OUT.tsv \
     --paths LEVEL:CORNER:STAGE=OUT.tsv ... --relief 'merc_slice:^ch_wr_data=40'

The script stops with a ``MISS`` line and exit status 1 on any input that it cannot read in full.
It did so on a DEF cut short (``4649 nets read, 83627 declared``) and on a path table with rows
missing (``no FF path row for the hold chain head hold51593``).
