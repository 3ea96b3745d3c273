Rotation throughput: write-back snapshots starved behind rsp_ back-pressure
===========================================================================

The bench's rotation run sends host reads to slices 0, 2, 3, 1 and writes to 0, 2, 1, 3, one of each
every cycle, so each slice still gets one read and one partial write every four cycles, but not in the
same cycle for slices 1 and 3. The specification's figure for it is 1,000 lines per 1,000 cycles (design
review R1, plan "Full rate"). It failed, and so did its second part, a random slice order within each group
of four. The aligned workload run gave 1,000 at channel latencies 24 and 32.

.. code-block:: text

   NOTE rotation: host_req_ready low in 36 cycles with a request waiting (slices 0 0 36 0), host_rwd_ready in 29 (slices 29 0 0 0)
   NOTE rotation: most MemRd outstanding per slice 13 13 13 12, most MemWr 3 3 3 3
   FIGURE rotation_lines_per_kcycle 970
   FIGURE random_order_lines_per_kcycle 941

Diagnosis
---------

We added probes to a copy of the RTL under ``build/rot/`` (the committed files carry none) and counted,
over cycles 700 to 1,700 of seed 1, the events of each slice and of the read-return buffer. The host
stalls came from slice 1: its read credits and then its write credits sat at zero for up to 55 cycles,
and the stall then spread to the other slices through the host skids. The credits did not run out because
of reads waiting for the channel. Slice 1's directory held every retirement for 89 cycles, because its
count of busy lines with no entry on them stood at the limit of 38. About 30 of those lines were whole and
dirty, waiting only for their write-back snapshot.

The channel was not the cause. Every fill was picked in the cycle it was wanted, the fill count matched the
misses (no fill was issued that was not needed), and the read beats ran at 94% to 96% of the cycles. The
read-return buffer's write port was busy in every cycle before the stall, so it drops no line, but with
four slices sharing one line a cycle the lines wait their turn in the top's staging registers, and the top
holds ``rsp_ready`` low while they wait. In the slice, beat 0 of a read waited on the data macros' read
data until it was taken, which kept the macros' single read port busy. That port also takes the
write-back snapshots. Per four cycles a slice needs one read, at least one cycle of beat 0 and one
snapshot, so with ``rsp_ready`` low for two cycles of every line the snapshot lost its only free cycle.
Write-backs then fell behind at a steady rate until the retirement hold stopped the slice.

.. list-table:: Cycles 700 to 1,700, rotation, seed 1, before the fix
   :header-rows: 1

   * - Slice
     - Writes
     - Snapshots
     - Cycles with beat 0 or 1 waiting for ``rsp_ready``
     - Cycles of retirement hold
   * - 0
     - 243
     - 235
     - 94
     - 0
   * - 1
     - 243
     - 211
     - 458
     - 89
   * - 2
     - 243
     - 225
     - 274
     - 0
   * - 3
     - 242
     - 245
     - 73
     - 0

The random order within groups of four showed the same thing on three slices (hold for 351, 183 and 123
cycles in 900). The aligned workload keeps the returns evenly spaced, so the top held ``rsp_ready`` low
far less (3 to 111 cycles) and no slice reached the hold.

Fix
---

The read return now parks a line whose beat 0 is not taken in its first cycle: both halves are copied from
the macros' read data into a 512-bit register, and the line's beats leave from there. The read port is free
again from the next cycle on, so back-pressure on ``rsp_`` no longer takes cycles from the write-back
snapshots. The next read waits until the parked line's beat 0 has been taken, because the beat-0 tag,
index and poison registers still belong to it. A read that finds its line whole and nothing ahead of it is
not parked, so the hit latency (beat 0 in t+4, beat 1 in t+5 at the slice, DRS within 11 cycles of the
handshake) and the matrix timing are unchanged, and their assertions still hold. The change is in
``merc_slice_read`` only and costs 513 flops and one clock gate in each slice. The top is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - rotation (reads 0, 2, 3, 1, writes 0, 2, 1, 3), lines per 1,000 cycles
     - 970
     - 1,000
   * - random order within groups of four
     - 941
     - 1,000
   * - random slice bits (no figure required)
     - 767
     - 742
   * - workload at channel latency 24 and 32
     - 1,000 and 1,000
     - 1,000 and 1,000
   * - host stall cycles in the rotation window (Req, RwD)
     - 36, 29
     - 0, 0
   * - slice synthesis: cells, flops
     - 54,670, 12,207
     - 56,125, 12,720
   * - slice synthesis: slack of the layout estimate, SLVT share
     - +0.8 ps, 3.4%
     - +3.3 ps, 6.8%

The synthesis "before" figures are those of the slice micro-architecture document's earlier run and were
not run again here. The top's RTL did not change and its synthesis takes the slice as a black box. Run
again after the change, it gives 33,615 cells and +1.3 ps of estimated slack.

The random-slice figure fell by 25 lines. The specification sets no figure for it, and we did not look
into where those lines go. In the same sign-off bench run the ordering run failed in a case that was added
to the bench during this work: a line made whole by two writes while its fill is held at the channel gets
no write-back within 400 cycles. The slice writes a line back only once its fill's verdict is in (fill
busy clear), which this change does not touch. The same case fails in the same way with the earlier
``merc_slice_read`` and the present bench (a build of that pair under ``build/rot/``), so it stays open as a
miss of its own.

Commands::

   signoff run signoff/merc_top.toml --only design,bench --out build/rot/signoff
   tests/unit/slice.sh
   tests/unit/top.sh
   make -f tools/tools.mk BUILD=build/rot build/rot/merc_slice/synth/merc_slice.v
   make -f tools/tools.mk BUILD=build/rot build/rot/merc_top/synth/merc_top.v
