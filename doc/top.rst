Top level micro-architecture
============================

``merc_top`` holds everything of the engine that is not a slice: the host port registers, the
steering of requests to the four slices, the 128-line read-return buffer, the completion
merge, the snoop tracker, the AXI4-Lite registers, the error counters, memory BIST control, the
TAP, the clock divider and the reset synchronizers. The four slices ``u_slice0`` to
``u_slice3`` are instantiated without parameter overrides. This page explains how the top is
built. What the ports and registers do is specified in the interface specification.

Units
-----

============================  =====================================================================
Module                        Function
============================  =====================================================================
``merc_top_skid``             two-entry skid buffer with registered ready and registered outputs
``merc_top_steer``            credit counters, read and write lane selection, snoop priority
``merc_top_lane``             one register stage of a broadcast lane to a pair of slices
``merc_top_stage``            per-slice return band register and line staging
``merc_top_return``           read-return buffer, reservations, write arbiter, drain, bypass
``merc_top_arbiter``          round-robin arbiter
``merc_top_ndr``              per-slice completion skids and their round-robin merge
``merc_top_snoop``            16-entry snoop tracker, posting order, BIRsp ordering
``merc_top_errors``           16 saturating error counters
``merc_top_axi``              AXI4-Lite slave and register map, on ``clk_axi``
``merc_top_bist``             BIST start, drain, hand-over of the macros, combined status
``merc_top_tap``              IEEE 1149.1 TAP, ``merc_top_tap_reg`` for its reset flops
``merc_top_clk_div``          clock-gate divider (instance ``u_clk_div``)
``merc_top_reset``            reset synchronizers, unit and slice reset registers, AXI reset stretch
============================  =====================================================================

Host ports
----------

Every host input (Req, RwD, BIRsp) and every host output (DRS, NDR, BISnp) goes through a
``merc_top_skid``. The skid has an output register and a skid register. A word goes to the
output register when that is empty or being read, otherwise into the skid register, and
``in_ready`` (a flip-flop) drops for the next cycle. So every ``ready`` that the top drives is a
register, every output that carries ``valid`` is a register, and no path runs from an input
port to an output port. The data registers of the wide skids are clocked through
``merc_clock_gate`` with the load condition as enable.

The input skids also carry an ``open`` condition into their ready register. ``host_req_ready``
is open once the engine is open and no BIST is requested. ``host_rwd_ready`` and
``host_birsp_ready`` stay open until the BIST drain has emptied the snoop tracker. The engine is
open when the slices are out of reset and all four channels have finished the flush handshake.

Request pipeline
----------------

Steering looks at the output register of the Req and RwD skids. A request goes to slice
``addr[1:0]`` only with an entry credit of its lane. A MemRd also needs a reserved line of the
read-return buffer, whose index travels with it as ``req_index``. A MemFlush needs no line.

Each half of the die has two broadcast lanes: a read lane of 69 bits (opcode, address, tag,
index) and a write lane of 637 bits (address, tag, data, byte enables, poison), each with a
valid per slice. A lane has two register stages, the steering register in the centre column and
the north-band register that sits between the two slices of its half. One read-lane request
and one write-lane request leave steering each cycle. A snoop also uses the read lane and takes
a read credit. When the snoop tracker has a snoop for a slice with a credit, it goes first and
a host read waits for one cycle. BIRsp has its own small lane of the same two stages.

Credits
-------

``merc_top_steer`` keeps one counter per slice and lane. They start at ``RD_ENTRIES`` (14) and
``WR_ENTRIES`` (6) after the core reset, count down when a request leaves steering and up
one cycle after a ``crd_rd`` or ``crd_wr`` pulse (the pulse is registered first). A credit is
away from the top from steering until its return pulse has been registered. For a read that is
about the channel latency plus 14 cycles and for a write about 8 cycles. The channel ports add no
cycle in the top, so the slice sees the channel's own latency. The plan's budget shows
that 12 to 14 read credits per slice hold full rate at 24 to 32 cycles of channel latency.

Read-return buffer
------------------

The buffer holds 128 lines in nine ``merc_sram_128x64`` wrappers: eight for the 512 data bits
and one for the 16-bit tag, the poison bit and 47 bits written as zero. Two 128-bit vectors
track it. ``reserved`` has a bit per line from steering until the line has been read out or
bypassed, and ``written`` has a bit per line from its buffer write until its read starts.
The next free line is kept in a register. Two free-line searches run in parallel every cycle,
one over ``reserved`` and one over ``reserved`` with the current line taken, so the decision at
steering only selects between two results that start at registers. The drain works the same way:
the next written line to read is kept in a register (``drain_index``), searched over ``written``
and over ``written`` without the line whose read starts. The macro read address and the clears
of ``written`` and ``reserved`` thus come from a register. A line written into an otherwise empty
buffer is read one cycle after its write, since the drain register sees it one cycle later.

Each slice returns a line as two 256-bit beats on ``rsp_``. ``merc_top_stage`` registers each
beat in a band register and assembles the line in a staging register (low and high half). Beat
0 waits in the low half. When beat 1 arrives it either leaves at once with the low half through
the bypass, or it goes into the high half and the whole line waits for the write port.
``rsp_ready`` is a register that is high when fewer than three beats are held, so a slice can
send one beat a cycle while its lines leave at once. A line that waits for the write port costs
that slice one cycle of ``rsp_ready``.

The write port takes one line a cycle, chosen round-robin among the four staging registers.
DRS drains written lines in any order: the next written line above the one drained last is read,
so no line waits behind a stream of newer ones, and its data stays on the macro outputs until the DRS
skid takes it, while the next read starts in the same cycle.
The bypass is used when no line is written and no read is waiting, and the DRS skid is ready.
If several slices offer beat 1 in such a cycle, a second round-robin arbiter picks one and the
others go to the buffer. A bypassed line releases its reservation without being written.

Completions and snoops
----------------------

Each slice's ``cpl_`` stream enters a small skid buffer, so ``cpl_ready`` is a register. A
round-robin arbiter passes one completion a cycle into the NDR skid.

The snoop tracker has 16 entries indexed by snoop ID and a queue of IDs in posting order. A
post from the registers takes the lowest free ID. Snoops go to their slice on the read lane in
posting order, and a snoop is handed to the BISnp skid at the earliest one cycle after it left
steering, again in posting order. The entry is marked as sent to the host when BISnp is taken
at the port. The entry is freed when its slice pulses ``snp_done``.

The ID and slice of the snoop at the head of the queue to steering, and the ID at the head of the
queue to BISnp, are kept in registers of their own. When a snoop leaves, the register is loaded
from the queue entry behind it, and when the queue is empty, from the post (towards steering) or
from the snoop that leaves steering (towards BISnp). The credit check in steering and the BISnp
register thus read one entry behind a register instead of the 16-way queue read. Assertions in
the tracker check that each register equals its queue's head entry whenever a snoop waits.

A BIRsp must reach its slice after every RwD that was accepted before it. The top counts RwDs
accepted at ``host_rwd`` and RwDs that left steering, modulo 8. Each BIRsp carries into its skid
the accepted count including any RwD accepted in the same cycle, and it leaves the skid once
the count of RwDs sent has reached that mark. At most two RwDs can be ahead of it (the RwD skid
has two entries), so three bits suffice. The BIRsp then enters its lane one cycle after the last
of those RwDs entered the write lane, and it reaches the slice one cycle after that write. A
BIRsp whose ID is not outstanding, whose BISnp has not been taken by the host, or whose snoop
already had a BIRsp, is dropped and sets the sticky ``birsp_unexpected`` bit.

Channel ports
-------------

The top adds no register on the channel ports. Each slice stands on the south edge and has no
cell south of its channel registers, so its ``ch_`` port, the ``chN_`` pins and the port buffers
line up with short wires, and the slice's channel registers are the port registers. The pins are
wired straight to ``u_slice0`` to ``u_slice3``.

The slice drives the command, the write valid and the flush request from registers and takes
the read beat and the flush acknowledge into registers. Three paths at these ports do pass logic
in the slice and must fit the channel port budget of 560 ps: ``chN_wr_data`` leaves through a
select between the slice's two beat registers, ``chN_rd_valid`` passes an AND with the slice's
open flag before its registers, its clock gate and the increment of its read queue pointer, and ``chN_cmd_ready`` and ``chN_wr_ready`` feed the
slice's command and write-back control before any register.

The top keeps one flag per channel that opens the host ports. It is cleared by the core reset and
set once ``chN_flush_req`` and ``chN_flush_ack`` are both low. The request is a slice register
that is 1 during the slice's reset and is still 1 in the first cycle after the top's flag leaves
reset (both reset registers release on the same edge), so the flag cannot be set before the
handshake has run.

Latency of a buffer hit
-----------------------

The host handshake on ``host_req`` is in cycle H (valid and ready high at the rising edge that
ends cycle H). With no contention the read moves as follows.

=========  =======================================================================
Cycle      Where the read is
=========  =======================================================================
H          handshake into the Req skid
H+1        Req skid output register; steering takes the credit and the line
H+2        steering register of the read lane
H+3        north-band register: ``req_valid`` at the slice
H+7        beat 0 on ``rsp_`` (the slice's budget is t+4 with t = H+3)
H+8        beat 0 in the band register; beat 1 on ``rsp_``
H+9        beat 0 in the staging register; beat 1 in the band register; bypass
H+10       DRS skid output register: ``host_drs_valid``
=========  =======================================================================

So the top uses three cycles out and two back, and the specification's limit of 11 cycles
leaves one spare. The bring-up bench checks the limit with an assertion on a buffer hit (a full
write, its NDR, then a read of the line alone, with no DRS back-pressure) and measures 10 cycles
with the slice RTL. The same bench shows the assertion firing when DRS is held back.

Clocks
------

``u_clk_div`` holds a phase flip-flop that toggles every core cycle and feeds the enable of a
``merc_clock_gate`` on ``clk``. The gate output is ``clk_axi`` and is forwarded on ``axi_clk``.
A ``clk_axi`` rising edge follows each core cycle in which the phase is 1, so the generated
clock has edges 1, 2 and 5 of the core clock. The phase register is reset by the synchronized
core reset, so ``axi_clk`` stays low during a core reset. ``scan_en`` drives the gate's test
enable and holds it open in shift. In capture the divider runs, so capture at speed sees the
functional AXI timing.

Every crossing between ``clk`` and ``clk_axi`` is synchronous and timed. The AXI block sends
commands to the core (snoop post, counter clears, the status clear, BIST start) as registers that
are high for one ``clk_axi`` cycle. The core takes each of them in the core cycle whose phase is
1, which ends on a ``clk_axi`` edge, so it sees every command exactly once. A command written on
the last ``clk_axi`` edge before a core reset is frozen with the stopped clock and is taken after
the reset. The snoop post is refused when the outstanding count plus a post still on its way to
the core reaches 16. The AXI block reads core registers directly.

The core takes these commands, and copies ``CTRL`` for the slices, only while the stretched AXI
reset (see Resets) is released. At power-up the AXI registers hold unknown values until the
first ``clk_axi`` edge after the core reset, because that is the first edge that resets them, and
without this condition the core would take those values on that same edge. On silicon such a
value could be a false BIST start, which closes the host ports until the next core reset. While
the AXI reset is asserted the core sees no command, and ``CTRL`` at its reset value (both checks
on).

The AXI4-Lite outputs are known from the first ``axi_clk`` rising edge after the resets end,
since that edge resets them. Before it ``axi_clk`` has not run since power-up, and the master
samples the outputs only on ``axi_clk`` edges. A sample on that first edge still sees the
power-up values, and every sample from the second edge on sees known values, as the interface
specification states. A four-state check of these outputs therefore looks at them only after the
first ``axi_clk`` edge, not from the release of the resets.

The TAP runs on ``tck``. Its MBIST request is a level that is held until the core's acknowledge
returns through ``merc_sync``, and the core starts BIST on the rising edge of the synchronized
request. A ``trst_n`` can only lower the request, so a TAP reset never looks like a new start,
which a toggle would do. Status goes to the TAP through a 49-bit ``merc_sync`` (48 status bits
and the acknowledge). The bits are sticky or change rarely, and a capture in the middle of a
change can show a mix of old and new bits.

Resets
------

``rst_n`` and ``rst_axi_n`` each pass through a ``merc_reset_sync`` on ``clk`` (two plain
flip-flops, synchronous at both edges, bypassed by the pin in test mode). The synchronized core
reset then goes through one register per unit of the top (eleven copies: control flags, host
input skids, RwD skid, snoop tracker, steering, the lanes of each half, read return, host output
skids, error counters, BIST) and one register per slice as the slice's ``rst_n`` port. The copies
are equal by design and are kept apart, so that no single register drives the reset across the
die. Only the clock divider takes the synchronizer output directly, so ``axi_clk`` stops and
restarts on the same edges as before. The top's units and the slices leave reset on the same
edge. The channel and host outputs take their reset values on the fourth ``clk`` edge after
``rst_n`` falls (two synchronizer stages, the reset register, then the unit's own registers).

The AXI domain is reset synchronously on ``clk_axi``, which stops during a core reset. The AXI
reset is therefore stretched in the core domain: a 2-bit counter, cleared while the synchronized
``rst_axi_n`` is low, counts ``clk_axi`` edges afterwards, and the AXI reset is released one
core cycle after the third edge. A 16-cycle ``rst_axi_n`` pulse during a core reset thus still
resets the AXI domain on three ``clk_axi`` edges once the clock runs again. Because the counter
runs on the free clock, a ``rst_axi_n`` that ends while the core clock is running resets the AXI
domain on three edges too. The stretched reset is a core register, and its release also tells the
core that the AXI domain has been reset and that its commands may be taken (see Clocks).

``trst_n`` acts asynchronously on the TAP controller, both instruction registers and ``tdo``.
The MBIST request is cleared asynchronously only while ``trst_n`` and ``rst_n`` are both low, as at
power-up, so a TAP reset after Update-DR never drops a request that the core has not acknowledged.
These are ``DFFASRHQNx1_ASAP7_75t_R`` cells instantiated in ``merc_top_tap_reg``. The TAP data registers share one 48-bit shift register, which has no reset. The update
stages and ``tdo`` are clocked on the falling edge of ``tck`` through one inverter.

Memory BIST
-----------

A start from the pin (a rising ``bist_start`` while ``bist_mode`` is 1, both through
``merc_sync``), from ``BIST_CTRL`` or from the TAP sets the request. While the request is set,
``host_req_ready`` is low and snoop posts get SLVERR. Snoops that were already posted still run.
Once the tracker is empty, ``host_rwd_ready`` and ``host_birsp_ready`` close as well. When every
credit is home, every skid, the return path and the completion merge are empty, no buffer line
is reserved and all four slices report ``idle``, the top takes the macros (``bist_sel`` of its
nine wrappers and ``bist_mode`` of the slices). In the next cycle it starts its own
``merc_bist_march`` and the four slice controllers. ``bist_done`` is the AND of the five done
outputs and ``bist_fail`` the OR of the five fail outputs, both registered. The 45 fail bits are
readable through ``BIST_FAIL_LO``/``BIST_FAIL_HI`` and the TAP. During the core reset the edge
detectors of the pin and TAP requests follow their inputs, so a level that is already high then
does not start BIST after the reset. The host ports stay closed until the next core reset.

Scan
----

Slice chains 0 to 35 are wired to the slices, nine to each (slice 0 takes 0 to 8). Chains 36 to
44 belong to the top (eight core chains and one AXI chain) and are stitched in the layout, so their
``scan_out`` bits are tied low in the RTL.

Size
----

The top was synthesized alone with the project's synthesis script, at the SS corner, with the
slices as black boxes. It has 33,552 cells, 11,613 of them registers, and a cell area of
7,681 um2. These figures are estimates from synthesis, since the read-return buffer macros have a
typical-only model. The registers divide as follows (from the synthesis register record, plus
the 14 flip-flops that the TAP instantiates).

==============================================  ===========
Part                                            Registers
==============================================  ===========
read and write lanes, two stages, two halves    2,840
return bands, staging, buffer state             3,561
test bypass registers of the nine wrappers      576
RwD skid                                        1,281
DRS skid                                        1,061
snoop tracker                                   1,029
error counters                                  304
AXI, TAP, BIST, reset copies, other skids       961
==============================================  ===========

This is about twice the plan's 17,000 cells. Every host port is registered, and the two lane
stages, the skids and the staging hold whole lines, so most of the difference lies in
flip-flops that the plan's estimate did not count. The channel ports add none, because the
slices' channel registers serve as the port registers.

The synthesis estimate meets the clock with 9 ps to spare, short of the 80 ps that layout across
a die of about 600 x 300 um needs. The four latest paths of the estimate are the two searches of
the read-return buffer:

==================================================  ==========
Path                                                Slack (ps)
==================================================  ==========
``reserve_index[3]`` to ``reserve_index[2]``        8.8
``reserve_index[4]`` to ``reserve_index[0]``        13.2
``reserve_index[3]`` to ``reserve_index[1]``        13.5
``drain_index[3]`` to ``drain_index[2]``            16.8
==================================================  ==========

Synthesis maps each search for area as a chain of about 15 gates, and paths that could be faster
are mapped down towards the period in the same way. A search from a registered summary of the
128 lines in groups of eight was also tried. It moved the latest path into steering (read credit
counters through the snoop priority into the reservation, 0.3 ps), so it was not kept.
