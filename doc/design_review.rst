Dunagiri-MERC design review
===========================

The plan was reviewed against the specification before design work began, by working concrete
cases through it and recomputing its budgets. Only faults shown with a failing case were kept. A
second review covered the changes that came out of the first, and the changes made while the
design was built are listed after it in the same form. Every fix below is in the plan and the
interface document. The last column names the testbench run (``test=NAME``, with its part) or the
script that covers each case, and says plainly where nothing covers it yet. L is the channel's
read latency in cycles.

The bench results quoted are those of the sign-off runs slice-signoff-5 and top-signoff-4, unless a row
names another run. All twelve runs pass there, on the present RTL and on the testbench as it stood
before the buffer-full case was added to test=stalls. That case was run in the slice's third mutant
draw (``runs/mutants_slice.rst``). The floorplan check results are from ``scripts/check_floorplan.py``
on the placed databases of those sign-off builds.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One request bus per half carried one request a cycle. Reads to slices 0, 2, 3, 1 with writes
       to 0, 2, 1, 3 collide on a half in some cycle at every queue offset, giving 500 lines per
       1,000 cycles (750 with random slice bits, 667 with a Req and RwD round-robin).
     - high
     - A narrow read lane and a wide write lane per half. A slice registers one of each a cycle.
     - test=workload: plain rotation, 1,000 lines per 1,000 cycles at L = 24 and 32. test=rotation:
       first window reads 0, 2, 3, 1 with writes 0, 2, 1, 3, second window a random slice order in
       each group of four, both held to 1,000 (1,000 and 1,000), and a third window with random slice
       bits that only prints its figure (736).
   * - R2
     - A snoop retiring at BIRsp passed the host's write-back still waiting for a credit. One
       waiting for BIRsp while the write-back waited on the snoop's bit deadlocked. BIRsp could
       overtake an earlier RwD in the top.
     - high
     - The snoop's row gains every write arriving while it is outstanding, writes take no bit on it,
       BIRsp follows every earlier RwD, and the snoop completes at BIRsp with its row clear.
     - Message model (``make model``, main run). test=snoops: four snoops with flush over a dirty
       line, each with a write-back accepted before its BIRsp, checked to complete only once the
       channel holds every write of the line; a snoop whose BIRsp is held back for 300 cycles must
       not complete; a write-back that waits for a write-lane credit with NDR held (6 to 11 writes
       ahead of it) and its BIRsp in the next cycle, and a write-back and BIRsp back to back, the snoop
       checked not to complete before the write-back is on the channel. test=stalls answers its 12
       snoops with a write-back first in half the cases.
   * - R3
     - A full write then a read of the same line made the read wait for the channel write, so DRS
       came 14 to 16 cycles after the handshake.
     - high
     - A read waits for earlier writes only until their bytes are in the buffer, whole means all
       valid bits set, and the second return beat goes straight into the DRS register.
     - test=ordering, buffer-hit part: on each slice a full write then a read one cycle later, and
       two half-line writes then a read, each held to 11 cycles from the Req handshake to DRS valid
       (10 measured). The retire-cycle part holds a read after a full write to 11 cycles at every
       offset up to the write's NDR. The slice's own t+4 and t+5 assertions run only in the slice's
       unit bench, because the top bench is built with assertions off.
   * - R4
     - Buffer-line sharing and release were undefined. A second partial write merged into a freed
       line, or a read merged after the write's line was freed and returned old bytes after the NDR.
     - high
     - One buffer line per address, used by every request to it, with one fill, merge and write-
       back.
     - test=ordering: two half-line writes with a read sent right after the first write's NDR (8
       lines), and eight 8-byte writes to one line, checked to give exactly one channel read and one
       channel write (4 lines). The reference model checks every DRS and every channel write.
   * - R5
     - A compare in the cycle its matching entry retired set a bit that nothing cleared, and the
       request hung.
     - high
     - A new row masks entries retiring that cycle, and a retiring slot is not reallocated in it.
     - test=ordering, retire-cycle part: a full write, then a read or a partial write of the line at
       every offset from 1 cycle to one past the write's NDR, each read held to 11 cycles; a read of
       the line in every cycle until past its NDR; and with NDR held, the write's completion let
       through in one-cycle windows of ``host_ndr_ready`` with reads of the line in the 12 cycles
       around each window (data checked, the wait only reported: 22 cycles at most). Every request
       must be answered. This exercises the case but was not seen to fail on a broken rule: the
       pipeline model passes with the mask removed (model document, Counterexamples), and the slice
       document gives the reason (a retiring entry has no column left to give).
   * - R6
     - 24 entries fell short of full rate at a 32-cycle channel (24.75 needed plus 2 for the credit
       loop) while writes held entries until their line was on the channel.
     - high
     - Writes retire at their completion, and credits count from steering to ``crd_``. About 12 read
       and 2 write credits are needed at L = 32.
     - test=workload at L = 24 and L = 32 (``+ch_latency=32``): 1,000 lines per 1,000 cycles at
       both, with ``ENTRIES`` = 20.
   * - R7
     - A partial write over a line with an uncorrectable error wrote back a clean line, so fill
       errors and stored poison were lost.
     - high
     - A bad fill poisons the line unless every byte was already written.
     - test=errors, bad-fill part: 8 lines with a double error, a CRC mismatch, stored poison or a
       beat-1 double error under a partial write. The flushed write-back must carry poison, reads
       stay poisoned until a full write clears it, and the counters must match.
   * - R8
     - With entries freed early, NDR storage had no bound, since a write and a flush every cycle
       need two NDRs a cycle.
     - medium
     - An entry retires only after ``cpl_`` has taken its completion.
     - test=stalls (NDR held in 30% of cycles and for 80 cycles in every 900, 8% flushes) and the
       mixed part of test=ordering (NDR held in 35% of cycles, 15% flushes). Every NDR is checked
       and no request may be left unanswered.
   * - R9
     - SEC-DED did not cover the CRC and poison, so one flip of poison from 1 to 0 returned poisoned
       data as good.
     - medium
     - Each 288-bit beat is one SEC-DED codeword over 256 data and 22 metadata bits.
     - test=errors: a single and a double flip at each of the 288 positions of both beats (1,152
       reads), checked for data, poison and the CE and UE counters.
   * - R10
     - Snoops entered the matrix without a credit, so a full matrix dropped the next host request.
     - medium
     - Snoops use the read lane and take read-lane credits.
     - test=snoops: 16 snoops to slice 3 (14 read entries), a 17th post refused with SLVERR, and a
       read and a write to the same slice waiting behind them. All 16 BISnp must come in posting
       order and both requests must be answered.
   * - R11
     - Command priority and the channel's ordering were unstated. Write-first lost read slots (972
       per 1,000), and a reordering controller could return stale data.
     - low
     - Reads first on the command port, in-order returns and same-line order stated in the interface
       document.
     - The priority is not measured directly. test=workload's 1,000 lines per 1,000 cycles would
       drop to about 972 with write-first. test=stalls holds every channel's command and write ports
       for 48 cycles in every 500, and test=ordering holds every write port during a flush. The
       channel model returns reads in order and checks every beat.
   * - R12
     - Lines never written read as zeros, which fail CRC-32C, so every workload read was poisoned.
     - low
     - The channel model holds encoded lines whose data follows from their address.
     - test=workload: every DRS is checked against the model, poison 0 included.
   * - R13
     - Order across Req and RwD, and within one cycle, was undefined.
     - low
     - Order is arrival at the slice, and the interface document states the same-cycle outcome.
     - test=ordering, first part: a read and a write (full on 4 lines, partial on 4) offered in the
       same cycle, either order accepted.
   * - L1
     - The AXI4-Lite ports had no divided clock at the boundary. The divider's phase after reset is
       random, so an outside master could be 1.111 ns off (81 ps left on a path), and a gate held
       open by ``test_mode`` ran the AXI paths at 1.111 ns in capture.
     - high
     - ``axi_clk`` is forwarded to the master, the divider is held in core reset and only
       ``scan_en`` opens it.
     - test=control: core resets of 16 and 17 cycles released on each divider phase, each followed
       by reads and writes of ``ID``, ``CTRL`` and ``SNP_ADDR_LO``. Port timing against
       ``clk_axi_out``: sign-off's slack check on the routed top passes in every mode and corner
       (top-signoff-4).
   * - L2
     - Channel read beats can't be stopped, but ``rsp_`` and channel writes can stall. A 48-cycle
       stall on all channels then a burst lost about 5 lines a slice.
     - high
     - Every channel read lands in its buffer line, owned from the command, and ``rsp_`` and write-
       backs drain from the buffer.
     - test=stalls at L = 24 and at L = 32 with seed 2: command and write ports of all four channels
       held for 48 cycles in every 500, DRS held for 100 cycles in every 700, read beats with gaps,
       under mixed traffic. Each run ends with the buffer-full case (C5), in which one slice's write
       port is held with every buffer line in use.
   * - L3
     - After a core reset the byte-valid macro kept old bits, so a new partial write to a reused
       line looked whole and skipped its fill.
     - high
     - The first write to a newly allocated line writes the whole byte-valid word.
     - test=resets: ``rst_n`` of 16 cycles in mid-traffic, then 300 cycles of partial writes and
       reads to the same 1,024-line pool, every DRS checked. Gate level: sign-off's gatesim check
       passes test=resets (and every other run) on the slice's synthesized and final netlists, from
       three random starts and from all ones, with the macros' contents filled as well
       (slice-signoff-5).
   * - L4
     - ``trst_n`` through a ``tck`` synchronizer did nothing with ``tck`` stopped and swallowed the
       first two ``tck`` edges after release.
     - high
     - The TAP flops are reset directly by ``trst_n`` and kept off the scan chains.
     - test=resets: ``trst_n`` of 2 ``tck`` cycles during a DR scan, and a 30 ns ``trst_n`` with
       ``tck`` stopped, each followed by an IDCODE scan from the first ``tck``. Every run checks
       that ``tdo`` is never unknown after the TAP reset, and ``scripts/xcheck.sh`` checks it from
       an unknown start (passes on the RTL and on the synthesized netlists, with ``tdo`` judged from
       60 ns).
   * - L5
     - BIST started under traffic overwrote a merged write after its NDR and the reserved read-
       return lines.
     - high
     - Any start closes the host ports and waits until the engine is empty. The ports stay closed
       until a core reset.
     - test=bist: a start from the pin, from ``BIST_CTRL`` and from the TAP, each after 200 cycles
       of mixed traffic. Every accepted request must be answered, the channel must hold the last
       version of every line, a snoop post must get SLVERR, the ports must stay closed and a second
       start must be ignored. test=bist_fault: a stuck bit in slice 1's byte-valid macro must set
       only its fail bit, read through AXI4-Lite and the TAP.
   * - B1
     - The IR split of 1.6% and 0.8% allowed 2.4% at a slice clock buffer, against 1.6% for clock
       cells, and the worst clock cells sit in the bump-free band.
     - high
     - Clock-cell budget split 1.1% top and 0.5% slice, and it sizes the band's straps.
     - ``scripts/ir_maps.py`` on both levels' voltage maps, failing ``make signoff`` when over (seen
       to fail on a spoiled input). On top-signoff-4 it fails: 1.778% at the slices'
       ``clkbuf_macro_5`` with the levels added (slice 0.683%, over its 0.5%), which is 2.223% at
       1.25 x (``runs/ir/top-signoff-4``).
   * - B2
     - Two stacks of five 128x64 macros are 168 um tall, which with the host registers and the band
       exceeds the 200 um die.
     - medium
     - Three columns of three, 101 um tall.
     - ``scripts/check_floorplan.py`` on the placed top of run signoff-6: all nine return-buffer
       macros stand in three columns and face the logic, and no cell lies in the keep-out of a
       macro or slice (pass). The check as a whole misses one item, the north band (see Open
       misses).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A partial write starts a fill, a second write makes the line whole and it is written back,
       the line is freed, and the late fill lands in the slot now used by another line.
     - high
     - A line is freed only when clean, unreferenced and with no fill or write-back in flight.
     - Pipeline model (``make model``). test=ordering, late-fill part: a partial write with its fill
       held at the channel, a second write that makes the line whole, its write-back checked to reach
       the channel, then 158 writes and 6 reads to other lines before the fill lands 378 cycles
       later; every line is read and flushed afterwards and the line must have been read from the
       channel exactly once. test=stalls and the mixed part of test=ordering also write full and
       partial lines to a few hot lines while fills are outstanding.
   * - S2
     - With BIRsp taking a credit, 16 snoops to one slice at ``ENTRIES`` = 16 held every entry and
       the BIRsp that would complete them could not get in.
     - high
     - BIRsp goes to the slice on ``snp_birsp`` without a credit. Each lane has its own entries, so
       the host's write-backs always find write-lane entries.
     - test=snoops: 16 snoops to slice 3, whose 14 read entries all hold snoops before the host
       answers the oldest (14 BISnp came before the first BIRsp). Every snoop completes, and a write
       to a snooped line gets in meanwhile.
   * - S3
     - The channel controller is not reset by ``rst_n``, so after a core reset read data from before
       it was taken as the answer to new reads.
     - high
     - The four-phase channel flush handshake after every core reset, with the host ports closed
       until all four channels finish.
     - test=resets: ``rst_n`` in mid-traffic with reads outstanding at the channel model, which is
       not reset. Every run checks that ``chN_flush_req`` is high and no command is offered from the
       fifth cycle of a core reset until the handshake ends, and that the host readies stay low
       until all four channels finish.
   * - S4
     - A BIST start during operation could wait forever with the host ports closed, because
       outstanding BISnp needed the host's BIRsp and clean lines never left the buffer.
     - high
     - The drain keeps RwD and BIRsp open until the snoop tracker is empty, and the slices drop
       clean unreferenced lines.
     - Message model (``make model``, bist run). test=bist, snoop part: BIST requested through
       ``BIST_CTRL`` while a BISnp is out; Req must close at once, RwD and BIRsp stay open for 200
       cycles until the host's write-back and BIRsp are in and the snoop completes, then close; with
       the line's write-back held at the channel BIST must not begin, and once it is released the
       run must finish without a fail.
   * - S5
     - An asynchronous assertion of a synchronous reset reached part of a domain a cycle early and
       could corrupt the part still running.
     - high
     - Both edges of ``rst_n`` and ``rst_axi_n`` go through plain two-flop synchronizers on ``clk``,
       and their delay is counted in the minimum reset lengths.
     - test=resets: ``rst_axi_n`` of 16 cycles started at each of 12 offsets into an AXI write, an
       AXI read and a snoop post, and all three resets together at their minimum lengths. ``rst_n``
       is not yet swept across the cycles of an AXI transfer.
   * - S6
     - No timing mode covered the macro bypass paths used in scan capture, because func mode set
       ``test_mode`` = 0.
     - medium
     - func mode leaves ``test_mode`` free, and the static reset-bypass pins get their own
       exceptions with written reasons.
     - Sign-off's slack check in the func mode, whose constraints leave ``test_mode`` free, passes on
       both routed levels (slice-signoff-5, top-signoff-4).

Changes during the build
------------------------

These changes to the architecture came from the first synthesis and the first placement. They
were worked through in the same way, each from the failing case of the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The plan's sizes (27,000 cells a slice, 17,000 in the top) gave a die of about 400 x 200 um.
       Synthesis gave about 54,700 cells a slice and 33,500 in the top, about twice the estimate. A
       slice then needs 19,530 um2 at 53%, and four of them with the centre column and the band no
       longer fit a 2:1 die of that size.
     - high
     - The outline is solved from the synthesized netlists (plan, Floorplan): die about 482 x 241
       um, slices 95.1 x 206.8 um, band 34 um. The requirements' total of about 125,000 cells
       becomes about 252,000.
     - ``scripts/check_floorplan.py`` on the placed databases of slice-signoff-5 and top-signoff-4:
       die 487.1 x 243.5 um at 2:1, slice start utilization 53.0%, channels 11.934 um (pass); the
       north band is 31.49 um against the 34.50 um that the slice outline was solved for (miss, see
       Open misses).
   * - C2
     - Four chains a slice would hold about 3,180 of its 12,720 scan flops each, and seven core
       chains in the top about 1,610, against about 1,500.
     - medium
     - Nine chains a slice and eight core chains in the top, 45 chains in all (chain 44 is the
       AXI4-Lite chain). Eight a slice were tried first and held 1,590 flops each once the read
       path's park register was added.
     - ``scripts/check_floorplan.py`` traces every chain on the placed databases of the sign-off
       builds: the slice's nine chains hold 1,413 to 1,414 flops, the top's core chains 1,409 to
       1,410 and the AXI chain 175, and chains 0 to 35 enter the four slices, 9 each (all pass). The
       scan shift simulation (``scripts/scan_shift.sh``) passes on all 9 chains of the slice's final
       netlist and on all 45 at the top of bb2440b.
   * - C3
     - The top had its own register stage on each channel port, in front of the slice's channel
       registers a few micrometres away on the south edge. It cost 3,856 flops and one cycle each
       way in every read's credit loop for no timing need.
     - medium
     - The stage is dropped. The ``chN_`` pins connect straight to the slices' ``ch_`` ports, and
       the slices' channel registers are the port registers.
     - ``scripts/check_floorplan.py``: the top's channel pins stand within 0.000 um of the slices'
       channel pins, on their layer (pass). The channel port budget of 560 ps for the paths that
       pass logic in the slice: sign-off's slack check passes on both routed levels
       (slice-signoff-5, top-signoff-4).
   * - C4
     - The plan set ``ENTRIES`` to bring the slice nearest 27,000 cells. Every depth from 16 to 32
       came out at about twice that (49,865 to 62,214 cells), so the rule would pick 16, whose 12
       read entries leave half an entry over the 11.5 needed at L = 32.
     - medium
     - ``ENTRIES`` = 20, with 14 read and 6 write entries, the smallest depth with a margin (run
       record on setting ENTRIES).
     - test=workload at L = 24 and 32: 1,000 lines per 1,000 cycles. At L = 32 up to 14 MemRd were
       outstanding per slice.
   * - C5
     - With entries retiring early, lines that are dirty or have a fill or write-back in flight but
       no entry could fill the 64-line buffer, and a request would then find no line.
     - medium
     - The slice holds every retirement while more than 38 such lines exist, so at least two lines
       are free at every arrival (slice document, Line allocation guarantee).
     - test=stalls, buffer-full case at the end of both runs (test=buffer_full runs the same case on
       each slice, outside the sign-off run list): with one slice's channel write port held, 45 lines
       are made dirty by full writes (at most 6 of them still with an entry), snoops on dirty lines
       fill the read lane and get their BIRsp, and ``SNP_DONE`` must not move for 300 cycles.
       Write-backs are then let through one at a time: the hold must end within 7 of them, no more
       than 3 snoops may complete before it holds again, and requests waiting at the host ports then
       take the last free lines. Every line is read back and every request, snoop and channel write
       is checked. In the slice's third mutant draw the hold ended at the second write-back and 3
       snoops completed; a development run that read the slice's internal state saw 44 busy lines
       with no entry and all 64 lines in use.

Model counterexamples
---------------------

The ordering models' counterexamples (model document, Counterexamples) were each to become a
directed bench case. The bench covers them as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Counterexample
     - Covered
     - Where
   * - 1, BIRsp needs a read credit
     - yes
     - test=snoops, 16 snoops to one slice: 14 snoops hold every read entry of slice 3 and the
       BIRsp of the oldest must still get in
   * - 2, a line freed with its write-back still queued
     - yes
     - test=snoops, write-back queued part: with ``ch1_cmd_ready`` held low, a snoop to line A
       answered with a full write-back, a snoop with flush to line B answered the same way, and 24
       writes to other lines; ``SNP_DONE`` must not count the second snoop for 300 cycles, it must
       complete only once the channel holds B's write-back, and a MemRd of A is checked
   * - 3, no channel flush handshake after a core reset
     - yes
     - test=resets, ``rst_n`` in mid-traffic with fills outstanding at the channel model, and with
       every read lane full of reads whose fills are held; not the single partial write of the
       directed case
   * - 4, BIST start closes RwD and BIRsp at once
     - yes
     - test=bist, snoop part (see S4)
   * - 5, writes take a bit on an outstanding snoop
     - yes
     - test=snoops, write-back credit part: with ``host_ndr_ready`` held low and 6 to 11 full writes
       ahead holding the write-lane entries, the write-back and then its BIRsp in the next cycle;
       ``SNP_DONE`` must not move while NDR is held
   * - 6, a snoop row that does not gain later writes
     - yes
     - test=snoops, a write, a snoop with flush, a write-back (full on two lines) and BIRsp, checked
       to complete only once the channel holds the write-back
   * - 7, two lines for one address
     - yes
     - test=ordering, held-fill part: on each slice a partial write and a read 1, 2 or 3 cycles later
       with the fill held at the channel for at least 120 cycles; the read is checked and the line must see
       exactly one channel read and one channel write

The directed test of R5 asked for by the model document is the retire-cycle part of test=ordering (see
R5).

Open misses
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``scripts/check_floorplan.py``, merc_top
     - 39 passed, 1 missed on the placed top of run signoff-6 (the check as it stands since the
       port-buffer strip and the bump pads were brought into it): the north band is 31.49 um against
       the 34.50 um that the slice outline was solved for, since the strip under the slices came out
       of it (plan, Floorplan). The slice's check passes (29 of 29).
