Dunagiri-MERC interface
=======================

The engine has a CXL.mem host side (M2S Req and RwD in, S2M DRS and NDR out, BISnp out and BIRsp
in), four channel ports of 288 bits each way, an AXI4-Lite slave for control and status, a TAP and
the scan and BIST pins. The host and channel ports are synchronous to ``clk``, the AXI4-Lite
ports are timed against the forwarded ``axi_clk``, and the TAP runs on ``tck``. This document specifies what is
seen at those ports and registers, fully enough to write a testbench from. Widths and codes are
those of ``rtl/merc_pkg.sv``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk`` at the pin
   * - ``rst_axi_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous to ``clk`` at the pin
   * - ``axi_clk``
     - out
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, for the AXI4-Lite master

Host side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - M2S Req handshake
   * - ``host_req_opcode``
     - in
     - 1
     - 0 MemRd, 1 MemFlush
   * - ``host_req_addr``
     - in
     - 46
     - line address (64-byte lines)
   * - ``host_req_tag``
     - in
     - 16
     - tag, returned with the answer
   * - ``host_rwd_valid``, ``host_rwd_ready``
     - in, out
     - 1, 1
     - M2S RwD handshake (MemWr)
   * - ``host_rwd_addr``
     - in
     - 46
     - line address
   * - ``host_rwd_tag``
     - in
     - 16
     - tag
   * - ``host_rwd_data``
     - in
     - 512
     - byte k is ``data[8k+7:8k]``
   * - ``host_rwd_be``
     - in
     - 64
     - byte enables, bit k for byte k
   * - ``host_rwd_poison``
     - in
     - 1
     - poison of the written bytes
   * - ``host_drs_valid``, ``host_drs_ready``
     - out, in
     - 1, 1
     - S2M DRS handshake
   * - ``host_drs_tag``
     - out
     - 16
     - tag of the MemRd
   * - ``host_drs_data``
     - out
     - 512
     - the line, byte k in ``data[8k+7:8k]``
   * - ``host_drs_poison``
     - out
     - 1
     - the line is poisoned
   * - ``host_ndr_valid``, ``host_ndr_ready``
     - out, in
     - 1, 1
     - S2M NDR handshake
   * - ``host_ndr_tag``
     - out
     - 16
     - tag of the MemWr or MemFlush
   * - ``host_ndr_opcode``
     - out
     - 1
     - 0 for a MemWr, 1 for a MemFlush
   * - ``host_bisnp_valid``, ``host_bisnp_ready``
     - out, in
     - 1, 1
     - S2M BISnp handshake
   * - ``host_bisnp_addr``
     - out
     - 46
     - line address
   * - ``host_bisnp_id``
     - out
     - 4
     - snoop ID
   * - ``host_bisnp_opcode``
     - out
     - 1
     - 0 BISnpData, 1 BISnpInv
   * - ``host_birsp_valid``, ``host_birsp_ready``
     - in, out
     - 1, 1
     - M2S BIRsp handshake
   * - ``host_birsp_id``
     - in
     - 4
     - snoop ID
   * - ``host_birsp_opcode``
     - in
     - 2
     - 0 to 3, recorded only

Channels
~~~~~~~~

Each of the four channels N (0 to 3) has these ports, with the prefix ``chN_``. The engine is the
master.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``chN_cmd_valid``, ``chN_cmd_ready``
     - out, in
     - 1, 1
     - command handshake
   * - ``chN_cmd_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``chN_cmd_addr``
     - out
     - 44
     - line address bits [45:2] of the host address
   * - ``chN_wr_valid``, ``chN_wr_ready``
     - out, in
     - 1, 1
     - write-beat handshake
   * - ``chN_wr_data``
     - out
     - 288
     - write beat
   * - ``chN_rd_valid``
     - in
     - 1
     - read beat present (no ready)
   * - ``chN_rd_data``
     - in
     - 288
     - read beat
   * - ``chN_flush_req``
     - out
     - 1
     - flush request after a core reset
   * - ``chN_flush_ack``
     - in
     - 1
     - flush acknowledge

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 16
     - byte address of a 32-bit register
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - in
     - 16
     - byte address of a 32-bit register
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - read data, 0 OKAY or 2 SLVERR

There are no AWPROT or ARPROT ports.

Test and TAP
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - scan test mode, 0 in mission mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 45, 45
     - scan chains (see Scan)
   * - ``bist_mode``
     - in
     - 1
     - enables the ``bist_start`` pin, 0 in mission mode
   * - ``bist_start``
     - in
     - 1
     - BIST start on a rising edge
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - all BIST controllers done, any failed (``bist_fail`` rises as soon as a macro fails and is
       final once ``bist_done`` is 1)
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1 each
     - IEEE 1149.1 clock, mode select and data in
   * - ``tdo``
     - out
     - 1
     - IEEE 1149.1 data out
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous

The module parameter ``IDCODE`` (default 32'h1000_0001) sets the TAP's IDCODE.

Handshakes
----------

On every valid/ready pair a transfer happens in a cycle where valid and ready are both high at the
rising edge of ``clk``. Once valid is high it stays high, with a stable payload, until the
transfer. This holds for the host's valids towards the engine and for the engine's valids (DRS,
NDR, BISnp, channel command and write beat) towards the outside. The only exception is a reset,
which withdraws the engine's valids (see Clocks and resets).

Every engine ``ready`` output comes straight from a register, so it never depends combinationally
on a valid. A ready may be high before valid arrives. No port accepts a transfer while the logic
behind it is in reset, so every engine ready is low during a reset and stays low until that logic
is ready. For the host ports that is when the core reset has left the slices and the flush
handshake has finished on all four channels.

Channel read beats (``chN_rd_valid``, ``chN_rd_data``) have no ready. The engine takes a beat in
every cycle in which one is offered.

Host requests
-------------

The host address is a 64-byte line address. Its bits [1:0] select the slice and channel, and the
channel sees bits [45:2].

.. list-table::
   :header-rows: 1

   * - Request
     - Port
     - Answer
   * - MemRd
     - ``host_req``, opcode 0
     - one DRS with the same tag, the line and its poison
   * - MemFlush
     - ``host_req``, opcode 1
     - one NDR with opcode 1 and the same tag
   * - MemWr
     - ``host_rwd``
     - one NDR with opcode 0 and the same tag, once its bytes are in the merge buffer

A MemWr writes the bytes of ``data`` whose enable is set. A MemWr with ``be`` = 0 is legal. It
writes no byte, its poison is ignored, and it is still answered. The host keeps a tag unique among
its outstanding MemRd, and unique among its outstanding MemWr and MemFlush together. The engine
does not check tags. DRS and NDR may come in any order relative to the requests and to each other.

A line that was never written reads as whatever the channel returns for it, decoded as described
in Data protection.

Ordering on one line
~~~~~~~~~~~~~~~~~~~~

For a line A, let W1, W2, ... be the MemWr to A in their order of acceptance at ``host_rwd``, V0
the line as the channel first returns it, and Vk the line after applying W1 to Wk to V0 in that
order (the later write wins on a byte that both enable). A MemRd of A returns exactly Vk for one k
with kmin <= k <= kmax, where

- kmin is the largest i for which the NDR of Wi was sent before the MemRd was accepted (0 if none),
- kmax is the number of MemWr to A accepted at ``host_rwd`` before the cycle in which the MemRd's
  DRS is sent.

A read therefore never sees part of a write, never sees a later write without every earlier one,
and sees every write whose NDR it waited for. Requests to different lines are independent.

.. list-table::
   :header-rows: 1

   * - Case on one line
     - Outcome
   * - a MemRd and a MemWr accepted in the same cycle
     - order free, the read returns the line with or without that write
   * - a MemRd accepted after a MemWr's NDR was sent (read after write)
     - the read sees the write
   * - a MemRd accepted after a MemWr was accepted but before its NDR
     - order free
   * - a MemWr accepted after a MemRd's DRS was sent (write after read)
     - the read does not see it
   * - a MemWr accepted while a MemRd is outstanding
     - order free, but if seen then with every earlier write
   * - two MemWr
     - applied in their order of acceptance
   * - a MemFlush
     - its NDR comes after a channel write of A (both beats accepted) holding Vk with k at least
       kmin, where kmin counts NDRs sent before the MemFlush was accepted
   * - a MemFlush of a line that is not dirty in the engine
     - NDR without a channel write, for example when every write up to kmin is already on the
       channel
   * - a MemWr overlapping a MemFlush (accepted before it, NDR after it was accepted)
     - may or may not be in the flushed line
   * - a snoop, with a write-back MemWr before its BIRsp
     - the snoop completes only after the write-back's bytes are in the buffer and, with the flush
       flag, on the channel (see Snoops)
   * - a BIST start with requests outstanding
     - every request accepted before the host ports closed is answered, and every dirty line is
       written to the channel before the run (see BIST)
   * - a reset of one domain alone
     - see Clocks and resets
   * - every MemWr
     - reaches the channel without a flush, because a dirty line is written back as soon as it is
       whole, so once traffic stops the channel holds the last Vk of every line

As an example, take W1 (bytes 0 to 7), then a MemRd accepted after W1's NDR, then W2 (bytes 4 to
11) accepted while the read is outstanding. The read returns V1 or V2, never bytes 8 to 11 of W2
without bytes 4 to 7 of it.

Latency and rate
~~~~~~~~~~~~~~~~

A MemRd of a line held whole in its slice's buffer raises ``host_drs_valid`` no later than 11
cycles after its Req handshake (handshake in cycle H, DRS valid by H+11), when there is no other
traffic in the engine and ``host_drs_ready`` is high. This also holds when the line was made whole
by a MemWr (one full write, or two halves) accepted one cycle before the MemRd.

With one MemRd and one partial MemWr to random lines offered every cycle, the slice bits rotating
so that each slice receives one of each every four cycles, every channel returning reads 24 or 32
cycles after the command and no back-pressure, the engine accepts 1,000 lines per 1,000 cycles in
each direction once the pipeline has filled.

No request waits without bound while the engine serves later ones. With one request a cycle to new
lines of one slice and every ready high, a MemRd is answered within 200 cycles of its handshake when
the channel returns reads 1 to 6 cycles after the command. At channel latency 24 (or 2), every MemWr,
whole or partial, is held by a channel write of its line within 1,000 cycles of its handshake, and in
random traffic with stalls on every port a MemFlush is answered within 2,000 cycles.

Snoops
------

Software posts a snoop through AXI4-Lite with a line address (``SNP_ADDR_LO``, ``SNP_ADDR_HI``), an
opcode (0 BISnpData, 1 BISnpInv) and a flush flag (``SNP_POST``). The 16-entry tracker takes the
lowest free snoop ID, sends the snoop to its slice, and then sends ``host_bisnp`` with the address,
the ID and the opcode. Snoops go to the host in posting order. A post is refused with
SLVERR, and nothing is posted, when 16 snoops are outstanding or a BIST start has been requested.

The host answers with ``host_birsp`` (ID and an opcode, which is recorded only). Before its BIRsp
the host may send a write-back, an ordinary MemWr to the line, and the write-back is answered by
its NDR as usual. BIRsp takes no entry, so it never waits for a credit, but it waits until every
MemWr accepted before it has entered its slice, so ``host_birsp_ready`` can stay low while such a
MemWr waits for a write-lane credit.

A snoop completes once its BIRsp has been accepted and every MemWr to the line accepted before the
BIRsp is in the merge buffer. With the flush flag it also waits for a channel write of the line,
both beats accepted, holding at least those writes, unless the line is not dirty in the engine.
Writes accepted after the BIRsp may or may not be included. The tracker then frees the ID, counts
the completion in ``SNP_DONE`` and records the ID and the BIRsp opcode. Snoops produce no DRS and
no NDR.

A BIRsp whose ID is not outstanding, whose snoop has not yet been sent on ``host_bisnp``, or whose
snoop has already had its BIRsp (a duplicate), is accepted and dropped, and sets
``STATUS.birsp_unexpected``. It changes no snoop.

Snoops in different slices can complete in the same cycle. ``SNP_DONE`` then counts all of them,
and its last completed ID and BIRsp opcode are those of the snoop from the highest-numbered slice.

Data protection
---------------

Line format
~~~~~~~~~~~

A line on the channel is two 288-bit beats. Beat 0 carries bytes 0 to 31 (``line[255:0]``) and beat 1
bytes 32 to 63 (``line[511:256]``).

.. list-table:: Beat layout
   :header-rows: 1

   * - Bits
     - Content
   * - [255:0]
     - data
   * - [277:256]
     - metadata, 22 bits
   * - [286:278]
     - check bits c[8:0]
   * - [287]
     - c9, overall parity

The line's 44 metadata bits m[43:0] hold the CRC in m[31:0], the poison bit in m[32] and 11
reserved bits in m[43:33]. Beat 0 carries m[21:0] and beat 1 m[43:22]. Reserved bits are written
0 and ignored on read.

SEC-DED
~~~~~~~

Each beat is an extended Hamming (288,278) codeword over the payload p[277:0] = beat[277:0]. The
Hamming positions are 1 to 287. The powers of two (1, 2, 4, ..., 256) hold c0 to c8, and the other
278 positions in ascending order (3, 5, 6, 7, 9, ...) hold p[0], p[1], ... p[277]. Check bit cj
(j = 0 to 8) is the XOR of the payload bits whose position has bit j set. c9 is the XOR of p[277:0]
and c[8:0], so the XOR of all 288 bits is 0.

To decode, s[8:0] is the check bits recomputed from the received payload XOR the received c[8:0],
and q is the XOR of all 288 received bits.

.. list-table::
   :header-rows: 1

   * - s
     - q
     - Result
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - single error in c9, corrected
   * - 1 to 287
     - 1
     - single error at position s, corrected by flipping that bit
   * - 288 to 511
     - 1
     - uncorrectable
   * - not 0
     - 0
     - double error, uncorrectable

An uncorrectable beat's data and metadata are taken as received.

CRC-32C
~~~~~~~

The CRC is CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF, reflected in and out) over the 64 data bytes of the line in order byte 0 to byte
63, each byte least significant bit first. This is the usual software CRC-32C, whose check value
crc32c("123456789") is 0xE3069283. It is stored in m[31:0] as that 32-bit value.

As a worked example, the all-zero line with poison 0 has CRC 0x03C8EB67. Beat 0 carries metadata
0x08EB67 with c[8:0] = 0x00D and c9 = 1, and beat 1 carries metadata 0x00000F with c[8:0] = 0 and
c9 = 0. A payload with only p[0] set gives c[8:0] = 0x003 and c9 = 1.

Reads and fills
~~~~~~~~~~~~~~~

On a read or fill both beats are decoded, single errors corrected when ``CTRL.ecc_check`` = 1, and
the CRC recomputed over the corrected data and compared with the corrected m[31:0] when
``CTRL.crc_check`` = 1. With ``ecc_check`` = 0 the beats are taken as received and no CE or UE is
counted. With ``crc_check`` = 0 no CRC is compared. A fill is bad when either beat is
uncorrectable, the CRC mismatches or the stored poison bit is 1. With ``ecc_check`` = 0 no beat is
uncorrectable, so only a CRC mismatch or the stored poison bit makes a fill bad.

.. list-table:: Error events, counted per slice in ``ERRCNT``
   :header-rows: 1

   * - Event
     - Counted
   * - CE
     - each beat with a corrected single error
   * - UE
     - each uncorrectable beat
   * - CRC
     - each line with a CRC mismatch
   * - POISON
     - each line read with its stored poison bit set

Events are counted for every channel read, also for a fill that the line no longer needs. A
change of ``CTRL`` applies to channel reads that arrive a few cycles after the AXI4-Lite write, so
a testbench should change it only while no channel read is outstanding. A line held in the buffer
keeps the decode of its fill, so after a change of ``CTRL`` a read of a line that the engine never
wrote may return either decode.

Write-back
~~~~~~~~~~

A write-back carries the merged data, the CRC computed over it, the line's poison in m[32], zero
reserved bits and fresh check bits on both beats.

Poison
------

The poison of a buffer line follows these rules:

- A MemWr with all 64 bytes enabled sets the line's poison to its poison bit.
- A partial MemWr (``be`` neither 0 nor all ones) ORs its poison bit into the line's poison.
- A MemWr with ``be`` = 0 leaves it unchanged.
- A fill merges into the bytes not yet written. A bad fill sets the poison to 1, unless every byte
  of the line had already been written, in which case the fill contributes nothing (its events
  are still counted).
- DRS poison is the poison of the returned line, and a write-back carries it in m[32].

A testbench predicts the poison of Vk from these rules. If some write among W1 to Wk enabled all 64
bytes, the poison is the last such write's bit ORed with the bits of the partial writes after it.
Otherwise it is the OR of the partial writes' bits and the fill's badness, where the fill counts
whenever the partial writes together leave a byte unwritten. When they cover every byte without a
full write, whether the fill counts is order free, because it depends on whether the fill landed
before the last byte was written. Where partial writes after the last full write (or, without
one, after the first write) enable every byte between them, the poison may also be the OR of the
bits of such a run ending at Wk, because the line can leave the buffer after a write-back and its
refill then contributes nothing.

Channels
--------

The channel ports are synchronous to ``clk``. Each channel serves the lines whose host address has
bits [1:0] = N.

- A command is ``chN_cmd_write`` (1 write, 0 read) with the 44-bit line address.
- Every write command has exactly two write beats, beat 0 then beat 1, in write-command order.
  Beats may be offered before, with or after their command.
- Every read command gets exactly two read beats from the controller, beat 0 then beat 1, in
  read-command order, with or without idle cycles between them, at any latency. The testbench's
  controller uses 24 and 32 cycles from the command to beat 0.
- The controller returns reads in command order, and a later read of a line returns the data of an
  earlier write of it in command order.
- The engine gives reads priority over write-backs on the command port.

The top adds no register on the channel ports. The ``chN_`` pins connect straight to the ``ch_``
port of slice N, whose registers are the port registers. ``chN_cmd_valid``, ``chN_cmd_write``,
``chN_cmd_addr``, ``chN_wr_valid``, ``chN_wr_data`` and ``chN_flush_req`` come straight from
registers, and ``chN_rd_data`` and ``chN_flush_ack`` go straight into registers. Three inputs pass
logic before their first register: ``chN_rd_valid`` (an AND with the slice's flush state, a clock
gate enable and the read queue's pointer), and ``chN_cmd_ready`` and ``chN_wr_ready``, which feed
the command and write-back control. They are timed to the channel port budget like the rest.

Flush handshake
~~~~~~~~~~~~~~~

The channel controller is not reset by ``rst_n``, so after a core reset it may still hold reads
from before it, whose beats would otherwise be taken as answers to new reads. A four-phase
handshake on ``chN_flush_req`` and ``chN_flush_ack`` clears it:

1. ``chN_flush_req`` rises with the core reset (it is high while the slice is in reset) and stays
   high after it. While it is high the slice sends no command and ignores read beats.
2. On seeing ``chN_flush_req`` high, the controller discards every read it has not finished
   returning and every write it has not received whole (command and both beats), and then raises
   ``chN_flush_ack``. It sends no read beat in or after the first cycle in which ack is high.
3. On seeing ack high the slice drops ``chN_flush_req`` and may send commands from the next cycle.
   The controller must not discard anything it accepts after raising ack.
4. The controller holds ack high until req falls, drops ack within 8 ``clk`` cycles after req falls,
   and raises it again only in answer to a new rise of req.

Writes received whole before the flush are performed. The host ports open once every channel has
finished the handshake with request and acknowledge both low; each slice reports that from its own
registers as ``flushed`` on its north face, so the top never wires the channel pins themselves.

Clocks and resets
-----------------

``clk`` runs at 900 MHz and must run whenever a reset is asserted. ``axi_clk`` is ``clk`` divided
by two (high for the high phase of every second ``clk`` cycle) and is forwarded to the AXI4-Lite
master, which must clock its side of the interface from it. ``axi_clk`` is held low while the core
reset is asserted. ``tck`` runs at up to 50 MHz and is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - any time
   * - ``rst_axi_n``
     - 16 ``clk`` cycles
     - any time
   * - ``trst_n``
     - 2 ``tck`` cycles while ``tck`` runs, any length while it is stopped
     - at least 10 ns before a rising edge of ``tck``

The resets may be asserted alone or together, in any order and from any state. At power-up all
three are asserted with ``clk`` running. The plan (Clocks and resets) derives the lengths.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

By the fifth rising edge of ``clk`` after ``rst_n`` falls, every host and channel valid and ready
output is low, ``chN_flush_req`` is high and ``axi_clk`` has stopped. Transfers in the cycles before
that are taken and lost like the rest of the traffic in flight. ``axi_clk`` runs again within 5
``clk`` cycles after ``rst_n`` rises. By the fifth rising edge of ``clk`` after ``rst_axi_n`` falls
(with ``axi_clk`` running) every AXI4-Lite ready and valid output is low.

No control output is unknown after a reset. The host, channel, BIST outputs and ``axi_clk`` are
known from the fifth ``clk`` edge of ``rst_n``. ``tdo`` is known while ``trst_n`` is low and after
it.

The AXI4-Lite outputs are registers on ``axi_clk``, which does not run during the core reset, so
while it is stopped they keep their values, including a BVALID or RVALID of a transfer that
``rst_axi_n`` drops. After any reset of the AXI4-Lite domain during which ``axi_clk`` is stopped,
as at power-up, the first ``axi_clk`` edge resets the AXI4-Lite outputs, and the master must keep
BREADY and RREADY low until after that edge. The master samples the outputs only on ``axi_clk``
edges, so its sample at that first edge may still see the old values (unknown at power-up), and
every later sample sees known ones. A four-state check of these outputs therefore starts at the
first ``axi_clk`` edge, not at the release of the resets.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every request in flight is lost without an answer, and the engine's valids are withdrawn.
       The snoop tracker is emptied, so a later BIRsp for a lost snoop is unexpected. Host readies
       stay low until the slices are out of reset and every channel has finished its flush
       handshake. The BIST state is cleared and the host ports open again. ``axi_clk`` stops during
       the reset, so an AXI4-Lite transfer in progress pauses and then completes. A command written
       on the last ``axi_clk`` edge before the reset (a snoop post, a counter or status clear, a
       BIST start) is held with the stopped clock and takes effect after the reset. The read-write
       registers (``CTRL``, ``SNP_ADDR_LO``, ``SNP_ADDR_HI``) keep their values, and every read-only
       field returns to its reset value. A TAP start whose update comes during the reset is
       ignored, one in the two ``clk`` cycles after ``rst_n`` rises may be, and a later one runs.
   * - ``rst_axi_n`` alone
     - The read-write registers return to their reset values (``CTRL.ecc_check`` = 1,
       ``CTRL.crc_check`` = 1). An AXI4-Lite transfer in progress is dropped without a response, so
       the master must be reset with it. The counters and the other read-only fields are in the core
       domain and are not cleared. Host and channel traffic continues. A snoop post, BIST start, or
       counter or ``STATUS`` clear in progress either takes effect whole or not at all.
   * - ``trst_n`` alone
     - The TAP goes to Test-Logic-Reset with IDCODE in its instruction register. A BIST start
       requested through the TAP before the reset still runs, and the reset never requests one.
       The core is not affected.

Register map
------------

All registers are 32 bits at word addresses, and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are
ignored. A read of an unmapped or write-only address (``SNP_POST``, ``BIST_CTRL``) returns 0 with
SLVERR. A write to an unmapped or read-only address is ignored with SLVERR. On read-write
registers ``axi_wstrb`` is honoured per byte. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 32'h4D45_5243
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ecc_check (reset 1), [1] crc_check (reset 1)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - [0] bist_busy, [1] bist_done, [2] bist_fail, [3] host_closed, [8:4] snoops outstanding
       (0 to 16), [9] birsp_unexpected (sticky, write 1 to clear)
   * - 0x100 + 0x10 s + 4 k
     - ``ERRCNT`` s, k
     - RO, write clears
     - slice s (0 to 3), k 0 CE, 1 UE, 2 CRC, 3 POISON, [15:0] saturating count
   * - 0x200
     - ``SNP_ADDR_LO``
     - RW
     - line address [31:0] (reset 0)
   * - 0x204
     - ``SNP_ADDR_HI``
     - RW
     - [13:0] line address [45:32] (reset 0)
   * - 0x208
     - ``SNP_POST``
     - WO
     - a write posts a snoop with opcode [0] and flush flag [1], SLVERR if refused
   * - 0x20C
     - ``SNP_DONE``
     - RO
     - [15:0] completed count (wraps), [19:16] last completed ID, [21:20] its BIRsp opcode,
       [27:24] ID of the last post
   * - 0x300
     - ``BIST_CTRL``
     - WO
     - [0] start
   * - 0x304
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] fail
   * - 0x308
     - ``BIST_FAIL_LO``
     - RO
     - macro fail bits [31:0]
   * - 0x30C
     - ``BIST_FAIL_HI``
     - RO
     - [12:0] macro fail bits [44:32]

Any write to an ``ERRCNT`` address clears that counter and answers OKAY, whatever its data and
strobes. The clear keeps the events of its own cycle: the counter restarts at the events that the
slice reported in the core cycle in which the clear takes effect, a few cycles after the write's
handshake, so an event is never lost to a clear. A write to ``STATUS`` answers OKAY and clears bit
9 when ``wdata[9]`` is 1 and ``axi_wstrb[1]`` is set. A write to ``SNP_POST`` posts a snoop and a
write to ``BIST_CTRL`` with bit 0 set requests a BIST start, whatever the strobes. ``BIST_CTRL``
answers OKAY, also when the start is ignored. The read-only status fields are 0 after a core
reset.

``STATUS.host_closed`` is 1 once a BIST start has been accepted (BIST requested), until the next
core reset. ``host_req_ready`` is low from then on, while ``host_rwd_ready`` and
``host_birsp_ready`` close later, when the snoop tracker is empty (see BIST). ``bist_busy`` is 1
while BIST is requested and not yet done, so it covers the drain as well as the run.

The master may have one write and one read outstanding. AW and W may arrive in either order, and
the write response follows both. The readies are registered and may be high before their valid.

The top's read-return macro m has fail bit m (0 to 8), and slice s's macro m has bit 9 + 9 s + m,
with m 0 to 7 the data macros and 8 the byte-valid macro.

BIST
----

March C- runs on every macro in parallel at core speed, with all-zero and all-one words:
up or down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up or down (r0). Five
controllers share the work, one per slice over its nine macros and one in the top over nine.

A start comes from any of three sources:

- a rising edge of the ``bist_start`` pin while ``bist_mode`` is 1 (the pin is synchronized),
- a write of 1 to ``BIST_CTRL.start``,
- the TAP's MBIST register, updated with bit 0 = 1.

Only the first start after a core reset is accepted. A start while BIST is requested, busy or done
is ignored until the next core reset.

On an accepted start the engine drains before it tests:

1. ``host_req_ready`` falls, and new snoop posts get SLVERR. Requests accepted before are served.
2. ``host_rwd_ready`` and ``host_birsp_ready`` stay open until the snoop tracker is empty, so every
   snoop already posted is sent and completes, and the host's write-backs get in. Then they fall.
3. The run begins when every credit is home, the tracker is empty, every DRS and NDR has been sent
   and the slices are idle (no entry, no dirty line and no line with a fill or write-back in
   flight). Clean unreferenced lines are simply dropped, and every dirty line has been written
   to the channel first.
4. The run ends within 4,096 ``clk`` cycles of its beginning, and ``bist_done`` and
   ``STATUS.bist_done`` then rise. ``bist_fail`` and the fail bits rise as soon as a macro fails and
   are final once ``bist_done`` is 1.

``bist_busy`` is 1 from the accepted start until done. ``bist_done`` and ``bist_fail`` hold until the
next core reset, and the host ports stay closed until then. The macro contents are lost. After the
core reset the engine starts with an empty buffer and reads return what the channel holds.

The macro models accept ``+sram_fault=NAME``, which makes bit 0 of word 1 stuck at 1 in every
macro model instance whose hierarchical name contains NAME. March C- reads that word as 1 in an
r0 element, so exactly those macros' fail bits are set.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0001 (loaded in Test-Logic-Reset)
     - 32 bits, ``IDCODE`` (default 32'h1000_0001)
   * - MBIST
     - 4'b1000
     - 48 bits, see below
   * - BYPASS
     - 4'b1111 and every other code
     - 1 bit, captures 0

The instruction register captures 4'b0001. Registers shift least significant bit first, from
``tdi`` into the most significant bit, with bit 0 next to ``tdo``. ``tdo`` changes on the falling
edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. There is no boundary-scan register.

The MBIST register captures [0] busy, [1] done, [2] fail and [47:3] macro fail bits [44:0],
synchronized from the core. Its bits cross one by one, so a capture can mix two moments. Once a
capture shows done = 1, the next capture holds the final fail bits. Update-DR with bit 0 = 1
requests a start. The request is a level that crosses into the core through ``merc_sync`` and is
held until the core's acknowledge returns, whatever ``trst_n`` does meanwhile, and the core takes
its rising edge like the other sources. The request is cleared only while ``trst_n`` and ``rst_n``
are both low, as at power-up, so a TAP reset never starts BIST and never cancels a start.

Scan
----

With ``test_mode`` = 1 and ``scan_en`` = 1 every chain shifts one bit per ``clk`` at up to 100 MHz,
from ``scan_in[i]`` to ``scan_out[i]``. There are 45 chains: chains 9s to 9s+8 are slice s's (9
per slice, 36 in all), 36 to 43 the top's core chains and 44 the top's AXI4-Lite chain. Their
lengths come from the layout's stitching and are given in the plan (Test structure). With
``scan_en`` = 0 and ``test_mode`` = 1 the design captures on ``clk`` at speed.

In ``test_mode`` the reset pins bypass their synchronizers, each macro's read data is its registered
write data, and the macros' enables are held off while ``scan_en`` is 1. The clock gates are open
while ``scan_en`` is 1, so ``axi_clk`` follows ``clk`` in shift. The TAP and the reset
synchronizers' stages are not on the chains. The chains are stitched in the layout, so in the RTL
``scan_out`` is tied low.

In mission mode ``test_mode``, ``scan_en`` and ``bist_mode`` are 0.

Slice ports
-----------

This section is integration information for the top. ``merc_slice`` has the parameters ``ENTRIES``
= 20 and ``WR_ENTRIES`` = 6 (from ``merc_pkg``), so each slice has 14 read-lane and 6 write-lane
entries. Its ports besides ``clk`` and ``rst_n`` (synchronous) are listed below, with the channel
port ``ch_``, which is the channel port above without the number and is wired straight to the top's
``chN_`` pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - read lane, no ready, sent only with a read-lane credit
   * - ``req_opcode``
     - in
     - 2
     - 0 read, 1 flush, 2 snoop, 3 snoop with flush
   * - ``req_addr``
     - in
     - 44
     - line address [45:2]
   * - ``req_tag``
     - in
     - 16
     - host tag, for a snoop tag[3:0] is the snoop ID and tag[15:4] = 0
   * - ``req_index``
     - in
     - 7
     - read-return buffer line reserved for a read, 0 otherwise
   * - ``wrq_valid``
     - in
     - 1
     - write lane, no ready, sent only with a write-lane credit
   * - ``wrq_addr``, ``wrq_tag``
     - in
     - 44, 16
     - line address, host tag
   * - ``wrq_data``, ``wrq_be``, ``wrq_poison``
     - in
     - 512, 64, 1
     - as on ``host_rwd``
   * - ``crd_rd``, ``crd_wr``
     - out
     - 1, 1
     - one-cycle pulses, each returns one credit of its lane
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - read return handshake
   * - ``rsp_last``
     - out
     - 1
     - 0 beat 0 (bytes 0 to 31), 1 beat 1
   * - ``rsp_data``
     - out
     - 256
     - half line
   * - ``rsp_index``, ``rsp_tag``, ``rsp_poison``
     - out
     - 7, 16, 1
     - as sent, poison the same on both beats
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``cpl_tag``, ``cpl_opcode``
     - out
     - 16, 1
     - tag, 0 write, 1 flush
   * - ``snp_birsp_valid``, ``snp_birsp_id``
     - in
     - 1, 4
     - BIRsp for a snoop, no credit
   * - ``snp_done_valid``, ``snp_done_id``
     - out
     - 1, 4
     - snoop complete, one-cycle pulse
   * - ``csr_ecc_check``, ``csr_crc_check``
     - in
     - 1, 1
     - static configuration from ``CTRL``
   * - ``csr_evt_ce``, ``csr_evt_ue``
     - out
     - 2, 2
     - beats this cycle with a corrected or uncorrectable error, 0 or 1 from this slice
   * - ``csr_evt_crc``, ``csr_evt_poison``
     - out
     - 1, 1
     - a line with a CRC mismatch, a line with stored poison; the CRC event of a fill comes one
       cycle after its poison event
   * - ``idle``
     - out
     - 1
     - no entry, no dirty or in-flight buffer line, channel port quiet
   * - ``bist_mode``
     - in
     - 1
     - from the top, BIST owns the macros
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse
   * - ``bist_done``, ``bist_fail``, ``bist_macro_fail``
     - out
     - 1, 1, 9
     - controller status, per-macro fail bits
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 9, 9
     - as at the top, slice s on the top's chains 9s to 9s+8

The slice starts with ``ENTRIES - WR_ENTRIES`` (14) read-lane and ``WR_ENTRIES`` (6) write-lane
credits after reset, and the top sends a request only with a credit of its lane. At most one pulse
per lane is returned per cycle.

The slice checks each fill and read miss one beat a cycle, so ``csr_evt_ce`` and ``csr_evt_ue`` carry
0 or 1 in every cycle, although the ports are two bits wide. The top adds them as they come.

The slice retires no entry while more than 38 of its 64 buffer lines are dirty or have a fill or
write-back in flight with no entry referring to them (counted two cycles earlier). This keeps a line
free for every arriving request. During the hold no ``crd_rd``, ``crd_wr`` or ``snp_done_valid``
pulse is sent, while ``rsp_`` and ``cpl_`` go on. Such lines drain through their own fills and
write-backs, so the hold ends once the channel takes those commands and beats. A read and a write arriving in the same cycle are ordered with the write
first. The two ``rsp_`` beats of a line are sent back to back as ``rsp_ready`` allows, never
interleaved with another line.

A read of a line that is whole in the buffer, with no contention, arriving with ``req_valid`` in
cycle t, presents beat 0 in cycle t+4 and beat 1 in t+5 with ``rsp_ready`` high, also when the line
was made whole by a write that arrived one cycle earlier. The top spends 3 cycles from the host
handshake to ``req_valid``, so beat 0 comes at H+7, beat 1 at H+8, and the top has until H+11 for
``host_drs_valid``. A request registered at the slice input in cycle t is compared against every
entry, and its dependency row written, in cycle t+1, and the row is valid from t+2.
