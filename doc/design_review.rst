Dunagiri-MERC design review
===========================

The plan was reviewed against the specification before design work began, by working concrete
cases through it and recomputing its budgets. Only faults shown with a failing case were kept. A
second review covered the changes that came out of the first. Every fix below is in the plan and
the interface document. The last column names the testbench run (``test=NAME``) or the script
that covers each case, and "planned" marks those that do not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One request bus per half carried one request a cycle. Reads to slices 0, 2, 3, 1 with
       writes to 0, 2, 1, 3 collide on a half in some cycle at every queue offset, giving 500 lines
       per 1,000 cycles (750 with random slice bits, 667 with a Req and RwD round-robin).
     - high
     - A narrow read lane and a wide write lane per half. A slice registers one of each a cycle.
     - test=workload, test=rotation, test=random (planned)
   * - R2
     - A snoop retiring at BIRsp passed the host's write-back still waiting for a credit. One
       waiting for BIRsp while the write-back waited on the snoop's bit deadlocked. BIRsp could
       overtake an earlier RwD in the top.
     - high
     - The snoop's row gains every write arriving while it is outstanding, writes take no bit on
       it, BIRsp follows every earlier RwD, and the snoop completes at BIRsp with its row clear.
     - message model (make model), test=snoop (planned)
   * - R3
     - A full write then a read of the same line made the read wait for the channel write, so
       DRS came 14 to 16 cycles after the handshake.
     - high
     - A read waits for earlier writes only until their bytes are in the buffer, whole means all
       valid bits set, and the second return beat goes straight into the DRS register.
     - test=latency (planned)
   * - R4
     - Buffer-line sharing and release were undefined. A second partial write merged into a freed
       line, or a read merged after the write's line was freed and returned old bytes after the
       NDR.
     - high
     - One buffer line per address, used by every request to it, with one fill, merge and
       write-back.
     - test=ordering (planned)
   * - R5
     - A compare in the cycle its matching entry retired set a bit that nothing cleared, and the
       request hung.
     - high
     - A new row masks entries retiring that cycle, and a retiring slot is not reallocated in it.
     - pipeline model (make model), test=ordering (planned)
   * - R6
     - 24 entries fell short of full rate at a 32-cycle channel (24.75 needed plus 2 for the credit
       loop) while writes held entries until their line was on the channel.
     - high
     - Writes retire at their completion, and credits count from steering to ``crd_``. About 12 read
       and 2 write credits are needed at L = 32.
     - test=workload at L = 24 and 32 (planned)
   * - R7
     - A partial write over a line with an uncorrectable error wrote back a clean line, so fill
       errors and stored poison were lost.
     - high
     - A bad fill poisons the line unless every byte was already written.
     - test=errors (planned)
   * - R8
     - With entries freed early, NDR storage had no bound, since a write and a flush every cycle
       need two NDRs a cycle.
     - medium
     - An entry retires only after ``cpl_`` has taken its completion.
     - test=random with NDR back-pressure (planned)
   * - R9
     - SEC-DED did not cover the CRC and poison, so one flip of poison from 1 to 0 returned
       poisoned data as good.
     - medium
     - Each 288-bit beat is one SEC-DED codeword over 256 data and 22 metadata bits.
     - test=errors, every data, metadata and check bit (planned)
   * - R10
     - Snoops entered the matrix without a credit, so a full matrix dropped the next host request.
     - medium
     - Snoops use the read lane and take read-lane credits.
     - test=snoop with a full matrix (planned)
   * - R11
     - Command priority and the channel's ordering were unstated. Write-first lost read slots (972
       per 1,000), and a reordering controller could return stale data.
     - low
     - Reads first on the command port, in-order returns and same-line order stated in the
       interface document.
     - test=stall, test=workload (planned)
   * - R12
     - Lines never written read as zeros, which fail CRC-32C, so every workload read was poisoned.
     - low
     - The channel model holds encoded lines whose data follows from their address.
     - test=workload, no poison (planned)
   * - R13
     - Order across Req and RwD, and within one cycle, was undefined.
     - low
     - Order is arrival at the slice, and the interface document states the same-cycle outcome.
     - test=ordering (planned)
   * - L1
     - The AXI4-Lite ports had no divided clock at the boundary. The divider's phase after reset is
       random, so an outside master could be 1.111 ns off (81 ps left on a path), and a gate held
       open by ``test_mode`` ran the AXI paths at 1.111 ns in capture.
     - high
     - ``axi_clk`` is forwarded to the master, the divider is held in core reset and only
       ``scan_en`` opens it.
     - test=resets on both divider phases, port timing against ``clk_axi_out`` (planned)
   * - L2
     - Channel read beats can't be stopped, but ``rsp_`` and channel writes can stall. A 48-cycle
       stall on all channels then a burst lost about 5 lines a slice.
     - high
     - Every channel read lands in its buffer line, owned from the command, and ``rsp_`` and
       write-backs drain from the buffer.
     - test=stall (planned)
   * - L3
     - After a core reset the byte-valid macro kept old bits, so a new partial write to a reused
       line looked whole and skipped its fill.
     - high
     - The first write to a newly allocated line writes the whole byte-valid word.
     - test=resets, gate-level run from a random start (planned)
   * - L4
     - ``trst_n`` through a ``tck`` synchronizer did nothing with ``tck`` stopped and swallowed the
       first two ``tck`` edges after release.
     - high
     - The TAP flops are reset directly by ``trst_n`` and kept off the scan chains.
     - test=resets with ``tck`` stopped and an IR scan on the first ``tck`` after release (planned)
   * - L5
     - BIST started under traffic overwrote a merged write after its NDR and the reserved
       read-return lines.
     - high
     - Any start closes the host ports and waits until the engine is empty. The ports stay closed
       until a core reset.
     - test=bist from all three sources with traffic pending (planned)
   * - B1
     - The IR split of 1.6% and 0.8% allowed 2.4% at a slice clock buffer, against 1.6% for clock
       cells, and the worst clock cells sit in the bump-free band.
     - high
     - Clock-cell budget split 1.1% top and 0.5% slice, and it sizes the band's straps.
     - IR script on both levels' voltage maps, failing ``make signoff`` when over (planned)
   * - B2
     - Two stacks of five 128x64 macros are 168 um tall, which with the host registers and the band
       exceeds the 200 um die.
     - medium
     - Three columns of three, 101 um tall.
     - floorplan check script, macro positions and orientation (planned)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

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
     - test=ordering, pipeline model (planned)
   * - S2
     - With BIRsp taking a credit, 16 snoops to one slice at ``ENTRIES`` = 16 held every entry and
       the BIRsp that would complete them could not get in.
     - high
     - BIRsp goes to the slice on ``snp_birsp`` without a credit. Each lane has its own entries, so
       the host's write-backs always find write-lane entries.
     - test=snoop with 16 snoops to one slice (planned)
   * - S3
     - The channel controller is not reset by ``rst_n``, so after a core reset read data from
       before it was taken as the answer to new reads.
     - high
     - The four-phase channel flush handshake after every core reset, with the host ports closed
       until all four channels finish.
     - test=resets in mid-traffic (planned)
   * - S4
     - A BIST start during operation could wait forever with the host ports closed, because
       outstanding BISnp needed the host's BIRsp and clean lines never left the buffer.
     - high
     - The drain keeps RwD and BIRsp open until the snoop tracker is empty, and the slices drop
       clean unreferenced lines.
     - test=bist with snoops outstanding (planned)
   * - S5
     - An asynchronous assertion of a synchronous reset reached part of a domain a cycle early and
       could corrupt the part still running.
     - high
     - Both edges of ``rst_n`` and ``rst_axi_n`` go through plain two-flop synchronizers on
       ``clk``, and their delay is counted in the minimum reset lengths.
     - test=resets in each cycle of a transfer between clocks (planned)
   * - S6
     - No timing mode covered the macro bypass paths used in scan capture, because func mode set
       ``test_mode`` = 0.
     - medium
     - func mode leaves ``test_mode`` free, and the static reset-bypass pins get their own
       exceptions with written reasons.
     - timing of the func mode in sign-off (planned)
