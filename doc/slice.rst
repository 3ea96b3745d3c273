Slice micro-architecture
========================

The slice (``merc_slice``) serves one DDR5 channel. It takes one read-lane request (MemRd, MemFlush or a
snoop) and one write-lane request (MemWr) a cycle, orders them per line in a dependency matrix, merges
writes into a 64-line merge buffer, fills partial lines from the channel and writes whole dirty lines
back with their CRC-32C and SEC-DED check bits. Reads are answered from the buffer. This note walks
through the pipeline cycle by cycle, lists the tables and hazards, and gives the size as synthesized.
The port protocol itself is specified in the interface description and is not repeated here.

Units
-----

Each unit is one module in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Job
   * - ``merc_slice``
     - wiring, configuration registers, ``idle``, the latency assertions
   * - ``merc_slice_input``
     - input registers of both lanes and of BIRsp
   * - ``merc_slice_store``
     - write data store, one slot per write-lane entry, loaded straight from the port
   * - ``merc_slice_directory``
     - line address lookup (64 entries, two ports), per-line state, line allocation, fill and
       write-back picks, the retirement guard
   * - ``merc_slice_entries``
     - read-lane and write-lane entry tables, compare, merge and read issue selection, completions,
       retirement and credits
   * - ``merc_slice_matrix``
     - dependency rows
   * - ``merc_slice_merge``
     - byte-valid read-modify-write and the buffer's write port (host merges and fill landings)
   * - ``merc_slice_buffer``
     - the nine ``merc_sram_64x64`` wrappers and the March C- controller
   * - ``merc_slice_fill``
     - channel read beats: input register, syndrome, correction, beat holds, CRC check, verdict
   * - ``merc_slice_writeback``
     - snapshot register, CRC, encoders, channel write beats
   * - ``merc_slice_read``
     - issue register, the data macros' read port, the two ``rsp_`` beats, the park register
   * - ``merc_slice_channel``
     - flush handshake, command register, queue of reads due, write-back queue

Tables
------

Entries
~~~~~~~

``ENTRIES`` (20) is split into ``RD_ENTRIES`` (14) read-lane entries and ``WR_ENTRIES`` (6) write-lane
entries. A request takes the lowest free entry of its lane in its compare cycle. A write's slot is chosen
one cycle earlier, at the port, because its data, byte enables, tag and poison are loaded into that slot
of the store in the cycle the write arrives.

.. list-table:: Read-lane entry
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - kind
     - read, flush, snoop, snoop with flush (the request opcode)
   * - tag, index
     - host tag (snoop id in bits 3:0) and read-return buffer index
   * - present, line
     - the entry holds a buffer line, and which one
   * - whole, dirty, write-back
     - the line's state as seen by this entry, kept current by events of its line
   * - stage
     - active, busy (read issued, or flush completion in the ``cpl_`` register), done
   * - phase
     - flush progress: need, wait for a snapshot, wait for the write-back, complete
   * - BIRsp seen
     - snoops only

.. list-table:: Write-lane entry
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - slot busy
     - set at the port, cleared at retirement
   * - line
     - the buffer line
   * - state
     - wait, merge (the cycle the bytes are written), completion due, in ``cpl_``, done

Dependency matrix
~~~~~~~~~~~~~~~~~

Every dependency in the slice is on a write, so a row has one bit per write-lane entry (20 rows of 6
bits). A row holds the writes to the same line that were waiting to merge when the request was compared,
and a column clears in the cycle its write merges. Writes wait for earlier writes (writes merge in order),
reads and flushes wait for earlier writes, and a snoop waits for earlier writes and also takes the column
of every write to its line that arrives while it is outstanding. Nothing waits for a read, a flush or a
snoop. A read and a write arriving in the same cycle on one line give the read the write's bit, so the
write is ordered first.

Line state
~~~~~~~~~~

.. list-table:: Per buffer line (64 lines)
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - valid
     - the line holds an address (reset clears it; a line is never emptied again, only reused)
   * - address
     - 44-bit line address, in clock-gated registers
   * - fresh
     - allocated, and its byte-valid word not written since; the word is then taken as zero
   * - whole
     - every byte-valid bit set
   * - dirty
     - a merge since the last write-back snapshot
   * - poison
     - line poison
   * - fill busy
     - a fill picked, from the pick until the fill's verdict is applied
   * - write-back busy
     - from the snapshot until both the command and the two beats are accepted

A line is available for allocation when it is not valid, or when it is clean, has no fill or write-back
in flight, no entry refers to it and neither lane hits it in this cycle. Lines never used are taken
first, the write lane from the low end and the read lane from the high end; otherwise a clean line is
evicted the same way. Flushes do not allocate: a flush of a line that is not present completes at once.
Reads and snoops allocate, so that every entry that must see later events of its line has a line index to
compare.

Pipelines
---------

Cycle ``t`` is the cycle in which ``req_valid`` (or ``wrq_valid``) is high at the port. Each register is
loaded at the rising edge that ends its cycle.

Read-lane request
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - t
     - request at the port, loaded into the input register; the address is compared with every line
       address in four 11-bit parts, and with the addresses in both lanes' compare stages, and the results
       are registered
   * - t+1
     - compare: the lookup is finished from the registered parts (a line allocated in cycle t takes the
       result against the lane that allocated it), allocation on a miss, compare with all 20 entries and
       with the write lane, row written; the entry's whole, dirty and write-back bits are taken from the
       line's next state, so a merge in this same cycle counts
   * - t+2
     - the row is in place; a read whose row is clear and whose line is whole is selected (round-robin
       among the entries) into the issue register
   * - t+3
     - the eight data macros are read at the line, both halves at once; the line's poison is sampled
   * - t+4
     - ``rsp_valid`` with beat 0 straight from the outputs of macros 0 to 3; when it is taken, macros 4 to
       7 are copied into the beat-1 hold register, and when it is not, the whole line is copied into the
       park register
   * - t+5
     - beat 1 from the hold register; the entry is done and retires, returning its credit
       (``crd_rd`` one cycle after retirement)

A read whose line is not whole makes the line want a fill. The directory's fill pick takes the next such
line above the line it picked last, the channel unit issues the read command, and the read waits until
the line's whole bit is set by the fill's landing.

Every choice among waiting work in the slice is round-robin: the fill and write-back picks over the 64
lines, and the read issue, slow merge, completion and retirement of each lane over its entries. Each
search starts above the line or entry that was picked last, so a steady stream of new requests can't hold
back one that waits. A lowest-first search would serve a line of high index only once the stream
stopped.

Write
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - t
     - data, byte enables, tag and poison loaded into the store slot; address and slot into the input
       register
   * - t+1
     - compare as above; the byte-valid macro is read at the looked-up line. If the row is clear, no
       earlier write is waiting to merge and no fill claims the byte-valid read, the write merges at once
   * - t+2
     - merge: data macros written under the byte enables, the new byte-valid word (old word OR enables)
       written whole; dirty, whole and poison updated; the column clears
   * - t+3
     - the completion is loaded into the ``cpl_`` register
   * - t+4
     - ``cpl_valid``; once taken the entry retires and ``crd_wr`` follows

A write that cannot merge at once waits in its entry and is picked later, round-robin, for the
byte-valid read in one cycle and the merge in the next. A partial line is dirty and not whole, so it
gets a fill. A whole dirty line gets a write-back, also when a fill of it is still in flight: if a second
write covers the bytes that the first left out, the line is written back at once and the fill lands later
without changing it.

Fill
~~~~

Channel read beats can't be stopped, so the fill path has no stall. Cycle ``c`` is the cycle of beat 1
at the port (beat 0 came one or more cycles earlier through the same stages).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - c
     - beat loaded into the input register with the line from the head of the queue of reads due
   * - c+1
     - syndrome and overall parity of the 288-bit beat, registered with the beat
   * - c+2
     - correction into the beat-1 hold (beat 0 is already in its hold); the byte-valid macro is read at
       the line, and a merge writing the word in this cycle is forwarded
   * - c+3
     - landing: all eight data macros written under the not-valid mask, byte-valid word set to all ones;
       CRC-32C of the corrected line computed and its difference from the stored CRC registered
   * - c+4
     - verdict: the CRC compare is finished; a bad fill (uncorrectable beat, CRC mismatch or stored
       poison) sets line poison unless every byte had already been written; fill busy clears; poison
       event
   * - c+5
     - CRC event

Write-back
~~~~~~~~~~

The snapshot is a read of the whole line on the data read port (cycle ``s``), with poison sampled and the
dirty bit cleared. In ``s+1`` the macro outputs are loaded into the snapshot register and their CRC
computed. In ``s+2`` both beats are encoded (meta ``m = {reserved, poison, crc}``, beat 0 carrying
``m[21:0]``): beat 0 into the output register, which drives ``ch_wr_data`` with no logic after it, and
beat 1 into its hold register. When beat 0 is taken, beat 1 moves from the hold into the output register.
The next line moves in during the cycle the second beat is taken. One write-back can start every three cycles, and up
to four can be waiting for their command.

Flush and snoop
~~~~~~~~~~~~~~~

A flush waits for its row to clear, so every earlier write has merged. It then looks at its line: a dirty
line needs a snapshot taken from now on, and that write-back's completion; a clean line with a write-back
in flight needs only that completion; a clean idle line, or no line, completes at once. The completion goes
out on ``cpl_`` with opcode 1. A snoop completes (``snp_done``, at its retirement) once its BIRsp has
arrived and its row is clear, and with the flush flag also once the flush phase is complete. A write that
arrives while the snoop is outstanding sets a bit in the snoop's row and restarts its flush phase.

Latency count
-------------

A read of a whole line without contention, edge by edge, with ``req_valid`` in cycle ``t``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge ending cycle
     - Loads
   * - t
     - input register
   * - t+1
     - entry, row, whole bit
   * - t+2
     - issue register
   * - t+3
     - macro outputs, first-beat register (``rsp_valid`` in t+4)
   * - t+4
     - beat-1 hold (``rsp_valid`` with ``rsp_last`` in t+5)

For a full write that arrives one cycle before the read (``wrq_valid`` in t-1), the write merges in t+1,
the same cycle as the read's compare. The merging write is left out of the read's row and its whole bit
comes from the line's next state, so the read issues in t+2 as before. Two half-line writes in t-2 and t-1
give the same result, because the second write reads the byte-valid word while the first writes it and
takes the forwarded word. Two assertions in ``merc_slice`` check beat 0 in t+4 and beat 1 in t+5 for every
read that finds its line whole, its row clear and no other read and no write-back waiting for the read
port. The matrix rule (row written in t+1 and in place from t+2) is asserted in ``merc_slice_matrix``.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Hazard
     - Handling
   * - Compare in the cycle an entry retires
     - Rows hold bits of writes that wait to merge, and a write retires only after its merge and
       completion, so a retiring entry has no column to give; the row is masked with the retiring slot
       anyway. Free slots come from registered valid bits, so a retiring slot is not taken again in that
       cycle (asserted).
   * - Compare in the cycle a write merges
     - The merging write's column is left out of the new row (asserted), because its bytes are in the
       buffer at the end of that cycle.
   * - Byte-valid word read while it is written
     - The macro returns the old word; the word written in each cycle is registered and replaces the read
       word of the same line in the next cycle.
   * - Fill mask and merges
     - The fill claims the byte-valid read one cycle before its landing, so no merge writes in the landing
       cycle, and a merge that writes in the read cycle is forwarded.
   * - Stale byte-valid word of a reused line
     - The fresh bit makes the old word zero, and every write of the word is a full-word write.
   * - Fill poison and a later full write
     - The verdict is applied one cycle after the landing; a merge in that cycle is applied after it, so a
       full write still sets poison to its own bit.
   * - Write-back of a line whose fill is in flight
     - Host writes made the line whole before the fill's byte-valid read, so the landing writes under an
       empty not-valid mask, and the verdict finds the word whole and sets no poison (its CE, UE, CRC and
       poison events are still counted). The snapshot's data, CRC and poison are therefore the same
       whether the fill lands before or after it.
   * - Write-back of a line made whole by its own fill
     - The landing sets the whole bit at the end of cycle ``c+3`` and the write-back pick is registered,
       so the earliest snapshot is in ``c+5``, after the verdict has applied its poison in ``c+4``. A
       poisoning verdict that meets a snapshot or a write-back of its line is asserted against.
   * - A write between the write-back and the fill's landing
     - It makes the line dirty again and is written back in turn. The landing writes none of its bytes,
       and a merge in the fill's byte-valid read cycle is forwarded as for any fill.
   * - Flush or snoop with flush of a whole line whose fill is in flight
     - The flush waits for a snapshot and its write-back only, not for the channel's read latency.
   * - Eviction of a line whose fill is in flight
     - A clean line with a fill in flight is not evictable, even after its write-back, because the late
       landing would write into the slot of another line (asserted). The fill's read was commanded before
       the write-back, and the channel returns it in command order, so it carries the old line, which
       the empty mask discards.
   * - A read between the halves of a write
     - Merges and fills write both halves in one cycle and reads take both halves in one cycle.
   * - ``rsp_`` back-pressure
     - A beat 0 that is not taken in its first cycle moves with beat 1 into a 512-bit park register and
       leaves from there, so the read port is free for write-back snapshots while the top holds
       ``rsp_ready`` low. The next read waits until the parked line's beat 0 is taken, because the beat-0
       tag, index and poison registers still belong to it.
   * - Snapshot and merge in one cycle
     - The merge wins the dirty bit, so the line is written back again.
   * - Flush check and snapshot in one cycle
     - The check counts the snapshot of that cycle, which holds every merge written before it.
   * - Write to a snooped line during the snoop
     - The snoop's row takes the write's column and its flush phase restarts; writes take no bit on snoops,
       so the host's write-back can't deadlock.
   * - BIRsp in the snoop's compare cycle
     - Matched against the arriving snoop as well as the existing entries.
   * - Same-cycle read and write to a missing line
     - The read shares the line that the write allocates and gets the write's bit.
   * - Eviction of a line hit in the same cycle
     - Lines hit by either lane are not evictable in that cycle.
   * - Lookup begun in the port cycle
     - A line allocated in that cycle gets the address of one lane's compare stage, so the arriving
       addresses are also compared with both compare stages, and the compare cycle uses that result for
       the allocated line. Both lanes' allocations of the cycle are registered for this.
   * - Lines held by entries, for eviction
     - Registered: the entries of the previous cycle and the lines its two requests took. An entry that
       retired in the previous cycle still holds its line for one more cycle, which costs no line, because
       its credit can't have come back as a request yet.
   * - Rows and line state of an allocated line
     - The entries compare with the hit vectors only, and the whole, dirty and write-back bits come from
       the hit line only: a newly allocated line is never an entry's line and starts with all three clear.
   * - Channel read beats can't wait
     - A line is fill busy from the pick on and can't be evicted; the fill takes the byte-valid read and
       the write port before any merge.
   * - Channel order
     - A line is evicted only after its write-back's command and beats are accepted, so a later read of
       that address follows the write in command order.

Line allocation guarantee
~~~~~~~~~~~~~~~~~~~~~~~~~

A request never waits for a line. An entry holds at most one line, and when a request arrives on each lane
at most ``ENTRIES - 2`` entries exist, since each lane's request came with a credit. The remaining risk is
lines that are dirty or in flight with no entry on them (partial writes whose entries have retired). The
directory counts these lines and holds every retirement while the count, which is two cycles old, exceeds
``64 - ENTRIES - 6`` (38). With at most two retirements a cycle the count then never exceeds
``64 - ENTRIES`` (44), so at least two lines are available at every arrival. Such lines drain by
themselves through their fill and write-back, so the hold can't deadlock. At the power-virus rate about a
dozen lines are in that state.

Channel port
------------

After reset the slice holds ``ch_flush_req`` high, waits for ``ch_flush_ack`` low and then high, and drops
the request; until then it issues no command and ignores read beats. The command register is loaded when
it is empty or its command is taken. A fill pick has priority over a write-back command. Up to 32 reads can
be outstanding (the full flag is registered, so it stays out of the command address path); their lines are kept in command order and each pair of read beats lands in the line at the
head. A write-back is complete when its command and both beats have been accepted, which is what a flush
waits for.

Check bits and CRC
------------------

Fills and read misses use ``merc_secded_syndrome`` and ``merc_secded_correct`` on each beat in consecutive
stages, then ``merc_crc32c`` over the corrected data in the landing cycle. With ``ecc_check`` off the beat is
taken as it is and no CE or UE is counted; with ``crc_check`` off no CRC mismatch is raised. The CRC event
(``csr_evt_crc``) leaves one cycle after the poison event of the same fill. Events are one
beat or one line a cycle, so ``csr_evt_ce`` and ``csr_evt_ue`` are 0 or 1. Write-backs use two
``merc_secded_enc`` instances and a second ``merc_crc32c``. Reserved meta bits are not registered.

Test structure
--------------

The nine macros are reached through their wrappers' BIST ports by one ``merc_bist_march``; ``bist_mode``
selects BIST on all of them. A run takes 643 cycles from the cycle in which ``bist_start`` is high to the
first cycle with ``bist_done``: one to register the start, the 640 operation cycles of March C- on 64
words, and two for the compare of the last read. ``scan_out`` is tied low, because the chains are
stitched in the layout.
Registers that load under one enable use ``merc_clock_gate``: the store slots, the line addresses, the
read-lane entry payloads, the input registers and the fill, write-back and read-return data registers
(about 100 clock gates).

Size
----

The figures come from synthesis of the RTL at the slow corner with the kit's three threshold voltages, RVT
flops and the register-file macro's typical-only view, before layout. They are estimates. They come from
the synthesis after write-backs were allowed while a fill is in flight, and give whole-slice figures only;
the split by unit was not measured again after the change to 20 entries. The figures include the park
register of the read return (513 flops and a clock gate).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - cells (macros not counted)
     - 55,396
   * - registers
     - 12,720
   * - clock gates
     - 185
   * - inverters, buffers
     - 8,885, 140
   * - SLVT share
     - 6.4%
   * - slack of the layout estimate
     - +0.8 ps
   * - worst slack of the netlist without buffers
     - +75.8 ps

Synthesis spends any slack on slower, less leaky cells, so the estimated slack stays near zero and the SLVT
share shows the margin better: it fell from 18% to 3.4% when the lookup was begun in the port cycle, the
fill's CRC compare was pipelined and the completion tag was taken out of the ``cpl_ready`` path, and it has
been 6.4% to 6.8% since the read return gained its park register (the run record on the rotation
throughput). The worst
paths are the write lane's allocation into the byte-valid macro's read address (the fast merge reads the
byte-valid word at the looked-up line in the compare cycle), the CRC tree of the fill's landing cycle and of
the write-back's snapshot, and the port addresses into the early lookup registers (each address bit reaches
66 compare parts). The slice is about twice the planned 27,000 cells. Most of the difference is storage the
architecture fixes (write slots of 512 bits, 64 x 44-bit line addresses with two lookup ports, about 2,300
bits of fill and write-back pipeline) rather than control. One saving that keeps the architecture is a single
CRC tree shared by the fill and the write-back (about 3,000 cells), which the present RTL does not do.

Verification
------------

``tests/unit/slice.sh`` builds ``tests/unit/merc_slice_tb.sv`` in Verilator with assertions on. The bench
holds a channel model with a fixed read latency of 24 cycles that checks every written-back beat's check
bits and CRC, and a reference of the host's view of each line. Its directed cases are: full write then
read (latency 4 and 5), partial write with one fill and one write-back, two half-line writes then a read in
consecutive cycles (latency 4), a full write one cycle before a read, flush of a dirty line and of an
absent line, snoop with flush and a host write-back before BIRsp, plain snoop with BIRsp held back, a new
write in each cycle around an earlier write's retirement, same-cycle read and write (also with the write
forced to wait behind a fill landing), corrected and uncorrectable fill errors, 40 cycles of mixed traffic
under random back-pressure on every output, 80 lines through the 64-line buffer with eviction, a line made
whole by two writes while its fill is held in the channel model (written back, flushed and written again
before the held fill, which carries an uncorrectable beat, lands, while 70 full writes to other lines
force evictions; the line must stay in the buffer, its late fill is counted as one UE event and neither
changes nor poisons it), a write and a flush whose completions reach the completion pick in one cycle,
which must go in the pick's round-robin order, six writes waiting to retire under the retirement hold, after
which two later writes take the lowest free slots and must complete lower slot first, a read and then a
flush in read-lane entry 1 (a snoop holds entry 0) that each meet a same-cycle write held back by a fill
landing, and a BIST run that must take 643 cycles from start to done.
Deliberately broken copies of the RTL (read never whole at compare, rows not written, same-cycle write not
ordered first) were seen to fail the assertions or the bench. The assertions start after the first
reset: in four-state simulation of the engine the slice's reset input is known and high for a few cycles
before the first reset reaches it, while its state is still unknown. The top-level testbench is separate and
was not run here.
