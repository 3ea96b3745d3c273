Write-back of a whole line while its fill is in flight
======================================================

The late-fill case of the bench's ordering run failed on RTL in Verilator and in the four-state
simulator alike (seed 1). A partial write to line 0x0020000001b9 (slice 1) starts a fill, and the
channel model then holds ch1's read return. A second MemWr covering the other bytes is accepted at cycle
7660, so the line is whole and dirty. The specification (ordering on one line) and the plan (Data flow)
write a dirty line back as soon as it is whole, with the bytes present at that time. No channel write of
the line came within 400 cycles, although ``ch1_cmd_ready`` and ``ch1_wr_ready`` stayed high.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 72 s
           fail run/test=ordering: BENCH FAIL cycle 8070: line 0020000001b9 made whole at cycle 7660 by
           two MemWr while its fill is held at ch1: no channel write of it in 400 cycles (the
           specification writes a dirty line back as soon as it is whole)

Cause
-----

The directory's write-back pick took a line only when it was valid, dirty, whole, without a write-back in
flight and also without a fill in flight (fill busy clear). Fill busy lasts from the fill's pick to its
verdict, one cycle after the landing, so a line that host writes had made whole waited for the channel's
read latency before its write-back. A flush or a snoop with flush of such a line waited just as long. The
rule was stricter than needed. The pipeline model in Murphi already lets a whole dirty line be written
back with its fill outstanding.

Fix
---

The fill-busy term is gone from the write-back pick in ``merc_slice_directory``. Nothing else changes,
because the existing rules already cover the late fill:

- The fill lands under the not-valid mask read one cycle before the landing, with a merge in that cycle
  forwarded. For a line that host writes made whole, the mask is empty and no data byte changes.
- The verdict takes "every byte already written" from the same word, so it sets no poison. Its CE, UE,
  CRC and poison events are still counted. The snapshot's data, CRC and poison are therefore the same
  whether the fill lands before or after it.
- A line made whole by its own landing gets its whole bit at the end of the landing cycle (``c+3``). The
  write-back pick is registered, so the earliest snapshot is in ``c+5``, after the verdict has applied its
  poison in ``c+4``.
- A clean line with a fill in flight is still not evictable (second review S1), so the late landing can't
  reach another line's slot.

Two assertions were added to the directory: a fill verdict that poisons its line never meets a snapshot
or a write-back of that line, and a line in use is never reallocated while its fill is in flight. We saw
each fail once on a deliberately broken copy of the directory in ``build/wbfill/mutant/`` (write-back
pick from the next-state whole bit, and eviction without the fill-busy term), with the unit bench. The
slice micro-architecture document's hazard list has new rows for these cases.

The slice's unit bench has a new case 12. It holds the channel model's read returns, makes a line whole
with two writes, and checks that the line is written back and flushed while the fill is held. A third
write is written back again, and 70 full writes to other lines then force evictions. A read then still
hits the line, and the held fill, which carries an uncorrectable beat, is counted as one UE event but
neither changes nor poisons the line. Case 12b checks the opposite: an uncorrectable fill under a partial
write poisons the read and the written-back line. With the directory from before the fix, case 12 fails
six checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sign-off bench runs passed (``--only design,bench``)
     - 11 of 12 (ordering fails)
     - 12 of 12
   * - four-state ordering run (``make sim SIM_RUN=6``)
     - BENCH FAIL, same case (cycle 7672)
     - BENCH PASS, 5,197 checks
   * - slice unit bench
     - 6 of 1,074 checks fail (case 12)
     - PASS, 1,094 checks
   * - DRS after a buffer hit, ordering run
     - 10 cycles
     - 10 cycles
   * - workload, rotation, random order, lines per 1,000 cycles
     - 1,000, 1,000, 1,000
     - 1,000, 1,000, 1,000
   * - random slice bits (no figure required)
     - 742
     - 736
   * - slice synthesis: cells, flops
     - 55,759, 12,720
     - 55,396, 12,720
   * - slice synthesis: slack of the layout estimate, SLVT share
     - +1.6 ps, 6.4%
     - +0.8 ps, 6.4%

Both syntheses were run here on the same RTL apart from the directory, the "before" one with the
committed directory file. The random-slice figure moved by 6 lines, and we did not look into why. The hit
latency assertions (beat 0 in t+4, beat 1 in t+5) and the matrix assertions pass in the unit bench. The
top-level bench runs with assertions off, so the new directory assertions are checked only in the unit
bench. Gate-level simulation, coverage, mutants and the layout were not run.

Commands::

   signoff run signoff/merc_top.toml --only design,bench --out build/wbfill/signoff
   tests/unit/slice.sh
   make BUILD=build/wbfill sim SIM_RUN=6
   make BUILD=build/wbfill synth-merc_slice
