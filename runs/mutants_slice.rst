Mutant draw on the slice: survivors answered at the ports
=========================================================

The slice's mutant check draws 30 mutants over all its modules and 20 more in control logic, and runs the
top-level testbench on each (the slice stands there as ``dut.u_slice0`` to ``dut.u_slice3``). The draw was
rerun after the slice gained its ``flushed`` output, from the project's root:

.. code-block:: text

   signoff run signoff/merc_slice.toml --only lock,design,bench,mutants -j 4 --out build/mut_h/run1

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 374 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw caught 16 of 20 (80%, against 70%) and passed. The six survivors of the main draw were
numbers 1, 6, 7, 17, 20 and 22. An earlier draw had also left the r_dirty update of read-lane entry 12
(``hit_snapshot[12]`` stuck at 0); in this draw it is number 26 and the snoops run catches it, through the
snoop with an empty MemWr before its BIRsp.

Survivors and what they change
------------------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Mutant
     - What changes at the ports
     - Answer
   * - 7
     - ``merc_slice_matrix.sv:42``, bit 1 of the constant in ``rd_slot == RD_W'(k)`` inverted for k = 12
     - Row 12 is compared with slot 14, which does not exist, so a request in read-lane entry 12 never
       gets its row. A snoop with flush there does not wait for a MemWr to its line that reaches the slice
       in the same cycle, and completes before that write is on the channel. The specification (Snoops)
       requires every MemWr accepted before the BIRsp to be in the line written to the channel.
     - New case in the snoops run (below). Caught.
   * - 20
     - ``merc_slice_directory.sv``, bit 4 of the write address of ``rd_early`` inverted (line 4 writes
       line 20's entry)
     - The read lane's compare of buffer line 4 keeps its start value in address bits [32:22]. From the
       all-ones start of the draw, a read of a line that differs from line 4's address only in those bits
       hits line 4 and returns its data. From zeros, a read of line 4's own address misses and reads the
       channel.
     - New case at the start of the errors run (below). Caught.
   * - 1
     - ``merc_slice_writeback.sv:107``, ``out_valid && !out_second`` stuck at 1 in ``out_first_taken``
     - The output beat register also loads when ``ch_wr_ready`` is high and no beat 0 is waiting, so
       ``chN_wr_data`` changes only in cycles where ``chN_wr_valid`` is low or beat 1 has just been taken.
       Every offered beat and every transfer are unchanged. The specification (Handshakes) holds the
       payload stable only while valid is high, so no port check can see it.
     - None: not visible.
   * - 6
     - ``merc_sram_64x64.sv:40``, ``bist_re`` stuck at 1 in data macro 4's read enable
     - The macro reads in every BIST cycle. The March C- controller compares read data only in the cycle
       after its own read, and that read is unchanged (a read and a write of one word in one cycle return
       the old word). Functional reads after the next core reset load new data before it is used.
     - None: only extra macro reads, no effect on data, ``bist_fail`` or the fail bits.
   * - 17
     - ``merc_slice_buffer.sv:58``, ``bytes != 8'd0`` stuck at 1 in data macro 7's write enable
     - The macro is written with an all-zero bit mask when a merge enables no byte of it, which changes
       no stored bit. The test bypass register takes the write data every cycle either way.
     - None: not visible.
   * - 22
     - ``merc_slice_entries.sv:538``, bit 49 of ``referenced`` stuck at 1
     - Buffer line 49, once used, is never evicted, and it never counts as a busy line without an entry
       in the retirement hold. The first only changes which clean line a miss evicts, which the
       specification leaves to the design. The second could matter only when a miss finds no free line,
       and the retirement hold keeps a margin of six lines for the two-cycle-old count, so losing one line
       was not reached by any run, including the all-channel stalls.
     - Buffer-full case, added to test=stalls (third draw, below). Caught.

New cases
---------

``snoop_races_write`` (snoops run) fills the read lane of one slice: reads held at the channel below the
chosen entry, a snoop without flush in that entry, and snoops above it. A snoop with flush posted next
waits in the tracker for a credit. The host then answers the snoop in the chosen entry and sends a full
MemWr to the new snoop's line a swept number of cycles later, so that in one step of the sweep the two
reach the slice in the same cycle. With the channel's write port stalled the snoop's count must not move
for 120 cycles after its BIRsp, and after the stall it must complete with the write on the channel. It
runs for entry 12 of slice 0 (offsets 0 to 19) and entry 5 of slice 2 (offsets 4 to 15). On mutant 7 it
fails at the matching offset:

.. code-block:: text

   BENCH FAIL cycle 10220: SNP_DONE count 61, expected 60 while the write-back of line 0020000003c8,
   written 7 cycles after the BIRsp that let its snoop into read-lane entry 12, is held at ch0_wr

``lookup_aliases`` (errors run, first after reset) writes eight fresh lines in each slice, half of them
partially, so that they take buffer lines 0 to 7, and then reads each line and four lines that differ from
it in one address bit (bits 5, 16, 27 and 38 of the 44-bit channel address, one in each quarter). The
reference model checks every read. A first version stalled the channel's write port to keep the lines
dirty, and hung on the unmodified RTL, because the channel model returns no read commanded after a write
whose beats are missing. The stall was taken out.

Neither case changes the run list: the bench already has twelve runs, the most that the check allows.

After
-----

.. code-block:: text

   signoff run signoff/merc_slice.toml --only lock,design,bench,mutants -j 4 --out build/mut_h/run2

.. code-block:: text

   PASS  bench        15 of 15 items passed, 137 s
   FAIL  mutants      2 of 3 items passed, 425 s
           fail pending/all: nothing fails under the pending row merc_slice:mutants:all: remove the row

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (run1)
     - After (run2)
     - Bar
   * - all modules
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
     - 85%
   * - control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 70%

Both draws now pass. The only failure left is the pending row for the slice's mutants, which must now be
removed from the pending list. Mutant 20 fails the errors run in its first alias reads:

.. code-block:: text

   BENCH FAIL cycle 353 host_drs tag 0053 line 001560000010 (read accepted 333): data/poison match no
   allowed prefix k in [0,0] (matches k=-1)

Survivors 1, 6, 17 and 22 remain, for the reasons in the table above. The control draw's survivors (93,
103, 104 and 105) were not worked on. The mutant runs start the design from all ones, so case 20's other
polarity (a miss on line 4's own address) was not run. Gate-level simulation was not rerun.

The top's bench (``signoff run signoff/merc_top.toml --only lock,design,bench --out build/mut_h/bench``)
passes all twelve runs, and the slice's coverage check (``signoff run signoff/merc_slice.toml --only
lock,design,bench,coverage --out build/mut_h/cov``) passes with 619 of 619 lines (100%) and 279 of 280
branches (99.6%). The branch not reached is the else arm at ``merc_slice_channel.sv:88``.

Third draw: every buffer line in use
------------------------------------

Survivor 22 needs a slice in which every buffer line is taken when a request arrives. The draw's mutant
sits in the unrolled loop of read-lane entry 6 (traced in the mutated netlist), so line 49 counts as
referenced only while that entry holds a line: it can't be evicted then, and while it is dirty with no
entry of its own it is left out of the count that the retirement hold goes by. The hold's margin of six
lines then falls one short.

``buffer_full_case`` (bench, end of both stalls runs, and alone as ``+test=buffer_full`` on each slice)
takes one slice from an empty buffer after a core reset. Fourteen lines are written and written back, so
that no line stays unused. With the slice's channel write port held, fourteen snoops fill the read lane
(lines 63 to 50), then 36 full writes to new lines, the fourteen snooped lines and nine more new lines
leave 45 lines dirty. The slice document's allocation order puts line 49 among those lines. The snoops
get their BIRsp, and ``SNP_DONE`` must not move for 300 cycles, since at most six of the 45 lines can
still have an entry. Four reads and ten writes to new lines then wait at the host ports, and write-backs
are let through one at a time (the write port ready for exactly two cycles). The hold must end within
seven of them, and no more than three snoops may complete before the two-cycle-old count holds it again.
Both lanes then retire three entries each, which fills the margin, and the waiting requests take the last
free lines. Once the port is free every request, snoop and line is checked against the model.

A development build with a probe on the directory (not part of the bench) showed the intended state on
the unmodified RTL: the hold ended at the second write-back, 44 lines were busy with no entry and 20
entries held the other 20 lines. With the mutant copied by hand into the RTL (bit 49 set while entry 6 is
valid), the hold ended one write-back early, and in the last arrival cycle a read and a write were
given the same line, so a read of a new line returned the write's data. A second copy with the hold
removed failed the ``SNP_DONE`` check, the three-snoop check and the data checks.

.. code-block:: text

   signoff run build/h_tests/merc_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/h_tests/slice_draw1

The configuration is an unchanged copy of ``signoff/merc_slice.toml``: the case runs inside test=stalls,
because the bench already has the twelve runs that the check allows. Run3:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 523 s

   mutants all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

The draw is the same 53 mutants as in run2 and slice-signoff-5, and only mutant 22 changed verdict. Its
first failing run is test=stalls with L = 32 and seed 2:

.. code-block:: text

   BENCH FAIL cycle 5388 host_drs tag 08da line 002000000132 (read accepted 5377): data/poison match
   no allowed prefix k in [0,0] (matches k=-1)
   NOTE buffer-full case, slice 2: hold ended by write-back 1, 3 snoops completed then, 10 of 14 late
   requests accepted

On the unmodified RTL both stalls runs print ``hold ended by write-back 2, 3 snoops completed then``.
Coverage stays at 619 of 619 lines and 279 of 280 branches. Each stalls run grew from about 4,550 to
6,240 cycles (0.8 s).

.. list-table::
   :header-rows: 1

   * - Draw
     - run2
     - run3
     - Bar
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
     - 85%
   * - control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 70%

No new survivor appeared. Survivors 1, 6 and 17 stay, for the reasons in the table above. The control
draw's survivors 93, 103, 104 and 105 were not answered. From reading the RTL, not from a run: 103
shortens the two descending March elements to one address, and the stuck bit that ``+sram_fault`` sets
is still found by the ascending elements; 104 and 105 drop terms of ``idle`` and of the channel's busy
flag that other terms appear to cover (a held write-back keeps ``writeback_busy`` and the channel busy,
a fill in flight keeps its line busy in the directory). Mutant 93
leaves one read-lane row unwritten; which entry it is was not traced, and no test was written for it.
Sign-off's gatesim check was run with the new case on the same copy (``--only lock,design,gatesim -j 4
--out build/h_tests/slice_gatesim``) and passes 24 of 24 items in 675 s: every run on the synthesized
and final netlists from three random starts and from all ones, and each stalls run prints ``hold ended
by write-back 2, 3 snoops completed then`` on both netlists. The top's configuration
(``signoff/merc_top.toml``, which CI runs) was not drawn again.

Draw on the round-robin RTL
---------------------------

The round-robin picks of commit 31f8a36 moved two of the main draw's mutants into the new logic of the
entry tables. The slice's whole sign-off of release-4 (commit a1e9041, ``progress_and_tap.rst``)
caught 25 of 30, under the 85% bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1715 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - No.
     - Mutant
     - What changes at the ports
     - Answer
   * - 22
     - ``merc_slice_entries.sv:433``, bit 2 of ``cpl_candidate`` inverted in the condition that loads
       the completion pick's last entry
     - The last entry is set to 0 in every cycle with no completion waiting, and is left as it was
       when write slot 2 alone waits. Completions then come in another order, which the
       specification leaves free, so the top's bench can't see it. At the slice's ``cpl_`` port the
       order is the design's own (slice document, Write).
     - Case 13 of the slice's bench (below). Caught.
   * - 21
     - ``merc_slice_entries.sv:173``, bit 0 of the encoded entry stuck at 1 in the write lane's
       retirement pick
     - The write lane's retirement search starts one entry late after an even entry. Only the order
       in which waiting write-lane entries retire changes, and with it which slot a later write
       takes. No answer or credit count changes, and two entries wait to retire together only while
       the retirement hold is on.
     - None: not reached.

Case 13 of the slice's bench (``tests/unit/merc_slice_tb.sv``) sends a full write (slot 0) and a flush
of an absent line (read-lane entry 0) in one cycle, so that both reach the completion pick in the same
cycle. After a lone flush the write must complete first, and after a lone write the flush must. Mutant
22 fails the first check and a lowest-first completion pick the second, both copied into the RTL by
hand. The bench is listed as the slice's extra bench, so that the sign-off command's coverage and
mutant checks run it too:

.. code-block:: text

   signoff run signoff/merc_slice.toml --only lock,design,bench,mutants -j 12 --out build/signoff/xm

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 235 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

The main draw catches 26 of 30 (86.7%) and the control draw 17 of 20 (85%): the slice's bench also
catches control mutant 103, the idle output's term of the slice's busy units. With the top's bench alone
the main draw stays at 25 of 30, which is what the command's release bars (``signoff run --release``)
would count. Survivors 1, 6 and 17 remain for the reasons above.

Write-lane retirement under the hold
------------------------------------

Survivor 21 moves the write lane's retirement search one entry up after an even entry. Two write-lane
entries wait to retire together only under the retirement hold, so the order shows at the ports only
through the slots that later writes take and the completion order that follows from them. Case 14 of the
slice's bench holds the channel's write port and sends full writes to new lines, one at a time, until 39
dirty lines without an entry hold retirement. Six more writes then complete and wait to retire in slots 0
to 5, and a flush of an absent line is held at ``cpl_`` with ``cpl_ready`` low. One write-back is let
through, so three writes retire before the two-cycle-old count holds again. A new write takes the lowest
free slot, the write port is drained, every other write retires, and a second write takes the lowest free
slot. Both then reach the completion pick together behind the flush, and the bench computes the expected
slots from the slice document's rules (lowest free slot, round-robin retirement and completion) and checks
that the lower slot completes first.

On the unmodified RTL the first write takes slot 1 and the second slot 0. With the mutant copied by hand
into a scratch copy of the RTL (``w_retire_last`` loaded with bit 0 set), slots 2, 4 and 0 retire first,
the writes take slots 0 and 1, and the bench fails:

.. code-block:: text

   FAIL [1985] case 14 writes expected in slots 1 (tag 851) and 0 (tag 852) complete lower slot first
   BENCH FAIL: 1 of 1382 checks failed

The case adds about 490 cycles to the slice's bench. The draw on the same RTL, with the case in the bench:

.. code-block:: text

   signoff run signoff/merc_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/slice_m21

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 469 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (release-5 RTL and bench)
     - With case 14
     - Bar
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 85%
   * - control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%

Mutant 21 is caught by the slice's bench (``merc_slice_tb.seed=1``). With the top's bench alone, which the
command's release bars count, the main draw stays at 25 of 30 (83.3%), since completion order and slot
choice are free at the engine's host ports. Survivors 1, 6 and 17 remain, for the reasons above. The
control draw's survivors in this draw are 92 (one read-lane row of the matrix never written), 102 (the
March element's end at address 0 inverted) and 104 (one term of the channel unit's busy flag).

Control survivors 92, 102 and 104
---------------------------------

Mutant 92 sits at row 1 of the matrix (traced in the draw's mutated netlist): a request in read-lane entry 1
never gets its row, so it does not wait for earlier writes to its line. Case 15 of the slice's bench is the
same-cycle write of case 7b with the request steered into entry 1. A plain snoop of the same line, its BIRsp
held back, takes entry 0 and keeps the clean line from eviction. A fill landing makes the same-cycle write
wait for a slow merge, so only entry 1's row keeps the read from returning the old line, and a flush in the
same place from completing before the write-back that holds the write. Two checks confirm at the ports that
neither line was read from the channel.

Mutant 102 inverts ``address == '0`` in the March controller's element end, so each descending element
touches only word 63 and the run is 252 cycles shorter while BIST still passes. No stuck bit separates it
from the RTL, since the ascending elements find every stuck-at fault, and the macro model injects no
coupling fault. Case 11 now checks the run's length from start to done: 643 cycles, the 640 operation
cycles of March C- on 64 words (plan, Test structure), one cycle to register the start and two for the
compare of the last read. The three extra cycles were taken from the controller and written into the slice
document, so this figure describes the design as built.

Mutant 104 drops ``read_head != read_tail`` from the channel unit's busy flag, which feeds only the slice's
``idle``. A non-empty read queue is always covered by the directory's busy term: a line is fill-busy from the
cycle it is picked until the verdict four cycles after its second read beat, and the directory's busy is
registered from those bits, so it is high from two cycles after the pick until after the queue empties. The
queue can hold an entry without a fill only if read beats arrive with no command, which the interface
specification (Channel ports) forbids. In development builds on the unmodified RTL and on a copy with the
mutant (Verilator seeds 1 to 5), every slice output was logged every cycle and the logs were identical; no
test was written, and it stays a survivor.

On hand-made copies of the RTL with each mutant:

.. code-block:: text

   FAIL [2146] case 15 read in entry 1 sees the same-cycle write
   FAIL [2197] case 15 flush in entry 1 completes after the write-back of the same-cycle write
   FAIL [2629] case 11 BIST start to done in 391 cycles, expected 643

For mutant 92 the matrix's own assertion stops the run first, at cycle 2142; the lines above come from a run
with more errors allowed. The draw on the same RTL with cases 14 and 15 and the length check:

.. code-block:: text

   signoff run signoff/merc_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/slice_m22

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 486 s

   mutants all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   lines            100 % (at least 90), 680 of 680 covered
   branches         99.673 % (at least 90), 305 of 306 covered; not rtl/merc_slice_channel.sv:88 (else)

.. list-table::
   :header-rows: 1

   * - Draw
     - slice_m21 (case 14)
     - slice_m22 (cases 14, 15, BIST length)
     - Bar
   * - all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 85%
   * - control logic
     - 17 of 20 (85%)
     - 19 of 20 (95%)
     - 70%

With the top's bench alone, which the release bars count, the figures stay at 25 of 30 and 16 of 20, since
the new cases are in the slice's own bench. The top's bench and the gate-level simulation were not run
with these cases, and neither changed.

The slice's whole sign-off in release run release-7 (s41, commit 88e8008) drew the same mutants and left
the same survivors: 27 of 30 (1, 6 and 17 survive) and 19 of 20 in control logic (104 survives).
