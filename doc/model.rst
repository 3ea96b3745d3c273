Ordering models
===============

The slice orders writes, flushes, reads and snoops to one line, so we checked those rules in Murphi before
the matrix RTL is written. There are two models in ``model/``. ``merc_messages.m`` follows every message
between the host, the top, one slice and its channel. ``merc_pipeline.m`` follows the slice cycle by cycle
with its entry table, dependency rows, buffer directory and free list, and the fills and write-backs in
flight. Both run with rumur (``make -f model/model.mk model``, outside CI). The C output is compiled with
``-O2 -mcx16`` and runs on 4 threads. Idle records are undefined, so that a free entry or buffer line adds
no states. Outputs go to ``build/model/``, and the target fails on any violation, deadlock or time-out.

Message model
-------------

Two lines map to one slice. The host may send two MemRd, two MemWr and two MemFlush, and software may
post two snoops. For each snoop the host may send a full-line write-back before its BIRsp. The top holds
Req and RwD skid buffers (one each), per-lane credits (two read-lane and two write-lane entries), the snoop
tracker, and BIRsp held until every earlier RwD has gone to the slice on its own port without a credit.
The slice keeps a dependency row per entry, buffer lines with byte-valid bits, a dirty bit, one fill and
one write-back, the fill order, and the flush handshake. The channel executes commands in order, and read
beats stay in flight until the slice takes them.

A message that the receiving state does not expect stops the run: a BIRsp for a snoop that the slice does
not hold, read beats with no fill outstanding or for another line, a completion for a request that is not
in the slice, or a channel command before the flush handshake has finished. The checks are:

* ownership: at most one buffer line per line address;
* data: every read returns the line after exactly some prefix of its writes, with every write whose NDR
  came before it, and the channel always holds such a prefix;
* flush: its NDR comes only when the channel holds every write whose NDR came before the flush;
* snoop: it completes only after the host's write-back is merged and, with the flush flag, on the
  channel;
* credits: the credits at the top plus the entries in each lane equal the lane's size;
* deadlock: every state that is not finished has a next state (rumur's ``stuck`` check, with a rule that
  is enabled only when every request is answered or BIST owns the engine).

The state space grows with the product of the requests in flight, so a run limits the number of host
requests (reads, writes, flushes and snoop posts together; write-backs come on top). We run four
configurations:

============== ======================================== ========= =========
Run            Configuration                            States    Time
============== ======================================== ========= =========
main           3 requests, 2 buffer lines               12.8 M    115 s
bist           2 requests, BIST start at any point      157 k     1.3 s
reset          2 requests, one core reset at any point  164 k     1.5 s
buffer1        3 requests, 1 buffer line (eviction)     5.6 M     43 s
============== ======================================== ========= =========

Times were measured on this machine with 4 threads. Four host requests did not finish in 200 s (more
than 29 M states), so no run has four requests in flight at once.

The model leaves out poison, error correction and the CRC, the read-return buffer (it is reserved before
steering, so the slice never waits on DRS), NDR and DRS back-pressure (NDR is taken as soon as the
completion is taken, which gives the strongest data checks), the beats of a line (a channel command
carries its whole line), the AXI4-Lite side of snoop posting, and more than one slice.

Pipeline model
--------------

The slice has three entries (two on the read lane, one on the write lane), two buffer lines and two
addresses. Each rule firing is one clock cycle, and its inputs are the read-lane request (read or flush
of either line), the write-lane request (partial or full write of either line), ``rsp_ready``,
``cpl_ready`` and whether the oldest fill lands. The top sends only with a credit. The budget is two reads,
two writes and one flush. In each cycle, in this order:

#. one completion and one read return retire;
#. a fill that lands takes the buffer's write port, so a write merge waits for that cycle;
#. entries whose row was clear at the start of the cycle issue: at most one write merges, and reads and
   flushes look up or allocate their line;
#. the buffer read port serves the read return first, then the write-back of a whole dirty line;
#. the channel command port takes one command, a fill before a write-back;
#. the columns of the entries that merged or retire are cleared, then the retiring slots are freed;
#. the requests registered in the previous cycle are compared with every entry and with each other and
   their rows are written (valid from the next cycle), the write of a pair first;
#. this cycle's inputs are registered.

A macro read returns the word from before a write in the same cycle, so the read return and the
write-back read the buffer as it was at the start of the cycle. The checks are ownership, the data of every
read (a prefix holding every write that arrived at the slice with or before the read), the flush, no row
bit on a free entry, and that the slice can always drain (a rumur liveness property). It has 302 k states
and runs in 63 s, most of it in the liveness check.

It leaves out the snoop (the message model covers it), credits returned with their one-cycle delay,
channel write beats, and read-port conflicts between a read return and a fill.

Rules for the specification
---------------------------

These were found by the models or had to be decided to write them, and the specification takes each one
as a rule.

#. A buffer line is freed only when it is clean, no entry refers to it, and no fill or write-back is in
   flight. A write-back waiting behind reads on the command port counts as in flight.
#. Every dependency bit on a write clears when the write's bytes are in the buffer, not when the write
   retires. The clear takes effect from the next cycle, so a read that waited for the write reads the
   buffer after the merge.
#. A new row takes no bit of an entry whose column is cleared in the same cycle, whether it merges or
   retires, and a retiring slot is not reallocated in that cycle.
#. When two requests in one cycle miss on the same address, they share the one line allocated for it.
#. A write-back reads the line as it stands at the start of its cycle. A write that merges in the same
   cycle leaves the line dirty.
#. A flush (or a snoop with its flush flag) whose line is dirty waits for a write-back taken after its row
   cleared. If the line is clean but its write-back still waits for the command port, it waits for that
   write-back to be accepted.
#. A snoop's row gains every write to its line that arrives while it is outstanding. Writes, reads and
   flushes take no bit on a snoop. BIRsp reaches the slice on its own port without a credit, and only
   after every RwD accepted before it has been sent to the slice.
#. After a core reset the slice issues no channel command, and drops read beats, until the channel flush
   handshake has finished. The host ports stay closed until then.
#. On a BIST start, Req and new snoop posts close at once. RwD and BIRsp stay open until the snoop tracker
   is empty, and the run begins only when every credit is home and the slice is idle.

Counterexamples
---------------

Each variant below is the model with one rule broken (``MESSAGES_FAULT=N`` or ``PIPELINE_FAULT=N`` on the
make command line). Each one fails, and each becomes a directed test at the engine's ports. Cycle counts
are left to the test, which must hold the stated order.

#. BIRsp needs a read credit (messages, fault 1): deadlock after 6 steps. Stimulus: post two snoops to
   one line through ``SNP_POST`` with no other traffic, so that both read-lane credits of a slice with
   ``RD_ENTRIES`` = 2 go to the snoops (in the bench, fill the other read-lane entries with reads held by a
   stalled channel). Answer each ``host_bisnp`` with ``host_birsp`` and no write-back. Both snoops must
   complete (``SNP_DONE`` count 2) and ``STATUS`` must show no snoop outstanding.
#. A line freed with its write-back still queued (messages, fault 2): a snoop with flush completes before
   the channel holds the line, after 21 steps. Stimulus, one buffer line's worth of pressure on one
   slice: a full MemWr to line A, then a snoop to A answered with a full write-back and BIRsp, then a
   snoop with flush to line B answered the same way, while ``chN_cmd_ready`` is held low so that both
   write-backs wait. ``SNP_DONE`` for the second snoop must not rise before the channel has taken both
   beats of line B's write, and a later MemRd of A must return the write-back's data.
#. No channel flush handshake after a core reset (messages, fault 3): read beats arrive with no fill
   outstanding, after 9 steps. Stimulus: a partial MemWr to a line, so that the slice issues a fill read;
   assert ``rst_n`` for 16 cycles before the read beats return; let the channel model return the two
   beats after the reset. The slice must hold ``chN_flush_req`` high, issue no command until
   ``chN_flush_ack``, take no read beat, and a MemRd of the line after reset must return the line as the
   channel holds it.
#. BIST start closes RwD and BIRsp at once (messages, fault 4): deadlock after 3 steps. Stimulus: post a
   snoop, hold ``host_birsp_valid`` low until ``host_bisnp`` has been taken, start BIST through
   ``BIST_CTRL``, then send a write-back MemWr and the BIRsp. Both must be accepted, the snoop must
   complete, and BIST must then run and finish.
#. Writes take a bit on an outstanding snoop (messages, fault 5): the snoop completes before the host's
   write-back is merged, after 7 steps. Stimulus: post a snoop to line A; answer ``host_bisnp`` with a
   full MemWr to A and then ``host_birsp`` in the next cycle, with the write's credit path stalled (hold
   ``host_ndr_ready`` low so earlier writes hold the write-lane entries). ``SNP_DONE`` must not count the
   snoop before the write's NDR is sent.
#. A snoop row that does not gain later writes (messages, fault 7): the snoop completes before its
   write-back is merged, after 12 steps. Stimulus: a full MemWr to line A, then a snoop with flush to A,
   answered with a full write-back MemWr to A and BIRsp back to back. The snoop must complete only after
   a channel write of A that holds the write-back's data.

#. Two lines for one address (pipeline, fault 3, a read that misses allocates without checking for a
   line allocated to its address): ownership fails after 5 cycles. Stimulus on one slice: a partial
   MemWr to line A in cycle 1 and a MemRd of A two cycles later, with the channel read held back. The read
   must return the merged line (the write's byte over the channel's other bytes), and exactly one fill
   and one write-back of A must appear on the channel.

Three pipeline variants passed when they should have failed, so the pipeline model does not yet show
that their rules are needed. Fault 1 (the retire-cycle mask removed, the design review's R5): a new row
takes bits only of writes that have not merged, and a merged write's column is cleared again when it
retires, so a stale bit costs a delay but never a hang. Fault 2 (a retiring slot reallocated in its
cycle): the model frees the slot before it registers the new request, so the two never collide. Fault 4
(the column cleared when the write retires instead of when it merges) only delays the rows. Rules 2 and 3
above are therefore decisions, not findings of the model, and the RTL's own order of column clear, slot
free and row write must be checked against them. The directed test of R5 stands: a read of a line
registered in the cycle in which a write to that line merges, and a second read registered in the cycle in
which that write's completion is taken (``cpl_ready`` high for one cycle), must both return within the
stated latency.
