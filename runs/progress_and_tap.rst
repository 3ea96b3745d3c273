Round-robin picks and the TAP's BIST request (layouts s36 to t51)
=================================================================

Two defects at the ports of ``merc_top`` needed RTL changes after the layouts of release 1.1 and
release-3: a line that needs a fill or a write-back waited as long as newer lines of its slice kept
needing one, and a BIST start through the TAP was lost when ``trst_n`` followed Update-DR within
about one ``clk`` period. Both were mended in one change of the RTL (commit 31f8a36), and both
levels were laid out again from it.

Waiting work
------------

The slice's directory loaded its fill pick and write-back pick registers with the lowest line that
needed one. The write lane takes never-used and evicted lines from the low end, so a steady stream
keeps lines of low index needing fills and write-backs, and a line of high index is not picked
while the stream lasts. The bench's progress checks (commit 738583f, in the ordering run and alone
as ``+test=progress``) show it on the RTL before the change:

.. code-block:: text

   BENCH FAIL cycle 536: MemRd tag 0040 to line 2bf0e1500565, accepted at cycle 335, has no DRS
   after 200 cycles, while 86 MemRd accepted after it were answered
   BENCH FAIL cycle 4311: line 2a1324e68376, written by MemWr tag 8023 (be whole) at cycle 3310,
   not written back to ch2 after 1000 cycles, while 314 lines written after it were

Each pick now searches from the line after the one that it picked last, which its register still
holds. The other lowest-first choices among waiting work had the same weakness by the same
argument and now start above their last pick too: the read issue, slow merge, completion and both
lanes' retirements in the slice's entry tables, and the drain of the top's read-return buffer. The
progress checks of commit 738583f were not run against the entry tables' or the return buffer's
change alone, so no figure shows what each of those mends by itself. Allocation of free entries,
lines and snoop IDs stays lowest-first.

.. list-table:: Slowest waits in the progress checks (simulator, seed 1)
   :header-rows: 1

   * - Case (bound)
     - Before (RTL of 738583f)
     - After (RTL of 31f8a36)
   * - MemRd, one a cycle to one slice, reads returned 1 to 6 cycles after the command (200)
     - 2,909 cycles
     - 43
   * - whole MemWr, one a cycle, latency 24 (1,000)
     - 5,038 cycles, 38 lines over
     - 145
   * - partial MemWr in 40% of the cycles, latency 24 (1,000)
     - 4,971 cycles, 26 over
     - 235
   * - partial MemWr in 40% of the cycles, latency 2 (1,000)
     - 4,991 cycles, 37 over
     - 150
   * - MemFlush in random traffic with stalls, two slices (2,000)
     - 3,746 and 4,323 cycles
     - 172 and 244

All twelve bench runs pass in the simulator on the RTL of 31f8a36. The workload keeps 1,000 lines
per 1,000 cycles at channel latency 24 and 32, both rotations reach 1,000 (random slice bits 790),
and the ordering run's buffer-hit latency check (11 cycles at most) passes.

Cases for the other picks
~~~~~~~~~~~~~~~~~~~~~~~~~

Three progress cases were added to the ordering run later, each with the stream that a lowest-first
choice starves. A read that finds its line whole can issue as soon as it arrives, so reads offered
every cycle to eight whole lines of one slice keep its read lane full of ready reads. A flush of a
line that the buffer doesn't hold is complete at once, so with ``host_ndr_ready`` low in half the
cycles the read lane fills with flushes that wait for the completion port. With ``host_drs_ready``
low for 150 cycles the read-return buffer fills, and reads to new lines of all four slices then keep
it full. Each case was run on the RTL of 809eda4 and on that RTL with one mend made lowest-first
again: the entry tables' ``next_rd``, ``next_wr`` and ``next_cpl`` together, or the drain's
``next_line``.

.. list-table:: Slowest waits in the new cases (simulator, seed 1)
   :header-rows: 1

   * - Case (bound)
     - RTL of 809eda4
     - Entry tables lowest-first
     - Drain lowest-first
   * - MemRd to eight whole lines of one slice (200)
     - 29 cycles
     - 1,015 cycles, 8 over
     - 29
   * - MemFlush to lines not held, NDR ready in half the cycles (2,000)
     - 55
     - 2,992 cycles, 4 over
     - 55
   * - MemRd to new lines of four slices after a 150-cycle DRS stall (350)
     - 255
     - 259
     - 1,649 cycles, 101 over

With the entry tables' picks made lowest-first one at a time, the read case fails with ``next_rd``
alone (1,015 cycles) and the flush case with ``next_cpl`` alone (2,996 cycles). Seeds 2 to 5 pass on
the RTL of 809eda4, with at most 29, 277 and 61 cycles. A read accepted in the DRS stall also waits
for the stall, so that case's bound is the read bound plus 150, and after the stall every read waits
129 cycles, one round of the buffer.

No case was found for the slow merge or the retirements. A waiting write loses the merge port only
to a fill landing, at most every other cycle, and while the write lane is full an entry takes 11
cycles or more from its merge to a new waiting write, so the writes below a waiting one run out.
Streams of partial writes to new lines of one slice, and of partial writes to eight lines beside
read misses, gave no completion slower than 61 cycles with ``next_wr`` alone lowest-first. A
retirement that waits delays only a credit, because its read or flush has been answered already. A
snoop completes at its retirement, but retirements pile up only under the retirement hold, and no
case drives that with a snoop. The ordering run grows from 57,026 to 62,948 cycles and takes about
5 s before and after (4.8 to 5.7 s over two runs of each).

With these cases in the bench (the testbench of commit c9e5d20 over 809eda4), the sign-off command's bench and mutant
groups were run at both levels, each into a folder of its own:

.. code-block:: text

   signoff run signoff/merc_slice.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_slice
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed     (27 of 30 caught, control 19 of 20)
   signoff run signoff/merc_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_top
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed     (30 of 30 caught, control 19 of 20)

The draws and their survivors are those of release-8: the new cases kill no further mutant.

The TAP's BIST request
----------------------

The request was cleared by ``trst_n`` directly and in Test-Logic-Reset, and the core takes it only
through ``u_tap_sync``, two flops on ``clk``. The bench's tap_reset check (in the resets run and
alone as ``+test=tap_reset``) stops ``tck`` after its falling edge in Update-DR, 0.1 ns after a
``clk`` edge, and pulls ``trst_n`` low 0.3 to 0.9 ns after that edge for 2 ns. On the RTL before
the change BIST ran after none of the 7 starts:

.. code-block:: text

   BENCH FAIL cycle 16391: MBIST start updated on tck, trst_n 0.3 ns after the update edge, no clk
   edge between: 6000 cycles later bist_done 0 bist_fail 0, host_req_ready stayed high, STATUS
   00000000, BIST_STATUS 00000000

The request now clears only on the core's acknowledge, and its asynchronous clear is ``trst_n`` OR
``rst_n``, so it acts only while both are low, as at power-up. After the change BIST ran after all 7
starts, 1,271 cycles from the reset to ``bist_done``, and ``trst_n`` alone still never started it.
The four-state reset check (``make xcheck``) passes.

Layouts
-------

The round-robin picks add 383 cells to the slice's synthesized netlist (56,344). The slice's
outline was solved from its area at 53% on every run, so on layout s36 it grew to 96.71 x
209.52 um, and the top's die (t47) to 487.94 x 244.08 um, 119,096 um2, over the die-area goal of
118,624 um2 set at freeze. That top also stopped at its scan stitch on an endcap outside its row
(DPL-0033). Since commit 2cab7bb the slice keeps the frozen core of 774 rows and 1,787 sites, and
its start utilization moves to 53.2% instead (s37). The router read setup +15.0 ps and hold
+12.4 ps on s37, and sign-off's slack and electrical checks passed on it.

On the top, the router read a setup miss of 3.1 ps at ``ch0_cmd_addr[28]`` (t48), 762 ps of it inside
slice 0. A faster port buffer (t49) met the router's reading, but sign-off read +91.3 ps at that
output with it, so it is not in the flow (``patches/t49_port_buffer_vt.diff``). The router's
reading of the channel outputs is a weakness that the README lists. t49 also ended its one ECO
round with 9 router markers at two read-return macros' M4 pins, since rounds ran only while timing
missed. They now also run while markers remain (t50: none after round 2). Sign-off's slack check
on t50 failed hold at SS by 1.0 ps on ``host_rwd_addr[40]`` to ``u_rwd_skid.skid_data[633]``, where
the router read +2.2 ps. The ECO's hold margin went from 2 to 4 ps (t51: 30 hold buffers). Sign-off's
slack and electrical checks then passed, with setup +27.9 ps and hold +3.4 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Note
   * - s34, release-2's slice (sign-off)
     - +38.4
     - +8.5
     - 55,961 cells synthesized, core 96.50 x 208.98 um at 53.0%
   * - s37 (router)
     - +15.0
     - +12.4
     - 56,344 cells, the same core at 53.2%
   * - s38, release-5's slice (sign-off), the layout of s37
     - +36.8
     - +6.9
     - 
   * - t46, release-3's top (sign-off)
     - +39.2
     - +4.6
     - 
   * - t51 (sign-off, slack check alone)
     - +27.9
     - +3.4
     - 30 hold buffers from the ECO's 4 ps margin

Release run release-4 (stopped)
-------------------------------

``make signoff`` and then ``make handoff`` were started at 10:13 in a fresh clone of commit a1e9041
with an empty build folder. The slice's layout was byte for byte that of s37 (setup +15.04 ps, hold
+12.42 ps on the router's extraction). Its sign-off passed every check that had ended after 29
minutes but the mutant draw, which caught 25 of 30 against the bar of 26 (``mutants_slice.rst``):
two of the survivors lay in the new round-robin logic of the entry tables and change only the order
of completions and of write-lane retirements. The run was stopped at 10:50, during the slice's
exceptions audits, since the slice could no longer pass and the top's levels check reads its
verdict. The top, the own checks and the hand-off were not run.

The slice's bench then gained a case that checks the round-robin order of completions at the
slice's ports, and joined the slice's sign-off as its extra bench (commit 81e5b2d). With it the
mutant draw catches 26 of 30, and 17 of 20 in control logic.

Release run release-5
---------------------

``make signoff`` and then ``make handoff`` ran from 11:12 to 13:42 in a fresh clone of commit 81e5b2d
with an empty build folder. The layouts were byte for byte those of s37 and t51.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, slice (s38)
     - SIGNOFF PASS, 27 checks (48 min)
     - setup +36.8 ps at SS, hold +6.9 ps at FF, 78.34 mW, IR 0.379% VDD and 0.468% VSS (0.8%
       share), mutants 26 of 30 and 17 of 20, lines 100%, branches 99.7%
   * - sign-off, top (t52)
     - SIGNOFF FAIL: 28 checks pass, crossings fails (40 min)
     - ``other/rst_n: rst_n: matches no crossing that an earlier entry has not taken``; setup
       +27.9 ps, hold +3.4 ps, 411.6 mW, IR 1.135% VDD and 1.163% VSS (1.6% share), die
       118,620 um2, mutants 29 of 30 and 19 of 20
   * - scan shift, flat timing, IR maps, targets, four-state reset check
     - pass
     - flat: setup +6.4 ps at SS, hold +3.4 ps at FF, in func, shift and bist; IR maps: no clock
       cell over its level's share, the top's own at most 1.015% (``clkbuf_macro_6``, VSS), the
       levels added 1.430% at 1 x and 1.788% at 1.25 x; SLVT 11.1%; channels 11.934 um; slice
       utilization 53.5% at its floorplan
   * - clock-path slew
     - fails at SS and TT
     - 219.06 ps at SS (20 pins), 139.44 ps at TT (12), 96.87 ps at FF, at
       ``u_slice0/clkbuf_macro_2/Y``
   * - hand-off
     - 13 of 13 pass
     - every view checked against its layout, the pin order, and the BIST simulation of the routed
       netlists: 1,289 cycles from start to done from the pins, 1,291 from AXI4-Lite and 1,299
       from the TAP, with and without planted faults

The crossings check took rst_n's path to the TAP request's clear by the static entry for the reset
pins, which stood first and names no destination, so the request's own entry matched nothing. The
entry now comes first (commit 3166dd3). The top's draw left one survivor, bit 50 of the read
lane's write-back lookup stuck at 0 in slice 2's directory, and the ordering run now flushes a line
behind a held write-back on every buffer line of every slice (commit b7e6b73). With both, the
top's whole sign-off ran again on release-5's build (t53, ``signoff run signoff/merc_top.toml -j 8
--record`` in a clone of b7e6b73 whose build folder was release-5's, output to a folder of its own):
SIGNOFF PASS, 29 checks, with the same figures, and its draw caught 30 of 30 and 19 of 20. The
slice's report that the levels check read was s38's.

In each slice the clock-path slew check found data macro 2's leaf clock buffer, a copy of the
nearest leaf driver and so a BUFx4 16.9 um from the macro, driving both clock pins at 219.06 ps at
SS. Macro 5's buffer, a BUFx8 copy, reached 116.0 ps, and a leaf input of a gated subtree 100.1 ps.
Since commit 396c778 every macro's leaf buffer is a BUFx12f at the same depth. On the trial layouts
s39 and t54 of that flow, with the parasitics of both levels extracted by the sign-off command
(``--only parasitics``), the flat check reads 85.45 ps at SS and 63.05 ps at FF at worst over
75,563 clock pins, in func, shift and bist, none over. TT, for which that extraction wrote no
parasitics, and the whole sign-off of that flow were not run.

Not run or not met: the whole sign-off of the top did not pass within the release run itself, and
the release run's clock-slew check failed, so release-5 is not a release.

Release run release-6
---------------------

``make signoff`` ran from 16:02 in a fresh clone of commit 584caf1 (every macro's leaf clock buffer a
BUFx12f) with an empty build folder. The router's figures of both levels equalled those of the trials s39
and t54.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, slice (s40)
     - SIGNOFF PASS, 27 checks (65 min with the layout)
     - setup +56.3 ps at SS, hold +10.6 ps at FF, 78.87 mW, mutants 26 of 30 and 17 of 20
   * - sign-off, top (t55)
     - SIGNOFF FAIL: 28 checks pass, slack fails (49 min)
     - setup +51.4 ps; hold -12.4 ps at FF (64 endpoints), -5.9 ps at SS (6), -6.2 ps at TT (7), every
       miss from a host input into a skid buffer; 412.2 mW
   * - scan shift
     - pass
     -
   * - flat timing, IR maps, targets, clock-path slew, four-state reset check, hand-off
     - not run
     - the run was stopped during flat timing once the top had failed

The worst miss, from the sign-off report (func, FF):

.. code-block:: text

   host_rwd_data[12] to u_rwd_skid.skid_data[77]$_DFF_P_/D
     0.4012   input external delay, at the reference register u_return.g_stage[2].u_stage.band_data[119]
     0.4624   data arrival time
     0.4748   data required time (clock at the skid register 0.4645)
    -0.0124   slack (VIOLATED)

The router had read +6.0 ps of hold at FF at worst. The port budgets count from a reference register at
the mean clock arrival, which the constraints pick in each timing session. Sign-off times each corner
alone, while the router holds SS and FF in one session and so picks one register for both. Timing the
routed top with the router's extraction on this path gave:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference arrival at FF
     - Hold slack at FF
   * - router, SS and FF
     - 418.4 ps
     - +7.0 ps
   * - router, FF alone
     - 406.3 ps
     - -5.1 ps
   * - sign-off, FF
     - 401.2 ps
     - -12.4 ps

17.2 ps of the 19.4 ps gap comes from the reference register's arrival, the rest from extraction. At SS
the gap is at least 23 ps (router +17.2 ps at worst over every endpoint, sign-off -5.9 ps on
``host_rwd_data[41]``). In the router's two-corner session 207 host and channel input endpoints had less
than 30 ps of hold at FF and 13 at SS. The same cause fits the channel outputs' false setup misses
listed as a weakness: on layout t54 the router read +104.5 ps on ``ch0_cmd_addr[28]`` in either session,
so it was not seen there.

The layout constraints now ask 25 ps more hold of every host input (commit 88e8008), and synthesis no
longer reruns when only the layout's constraints change (commit 3ae6b5c). The top was laid out again on
release-6's slice from its first stage after placement (trial t56). The router ended at setup +10.1 ps
and hold +4.8 ps with no marker, after 882 hold buffers at global route, 186 markers after routing and
one ECO round. The sign-off command's timing group alone on t56 (``signoff run signoff/merc_top.toml
--only slack -j 4``):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 468 s
   figures: period_ns=1.111 setup_slack_ns=0.003912 hold_slack_ns=0.00559

Setup is now bound by ``host_rwd_valid`` into ``u_rwd_skid.skid_valid``, whose path carries four delay
cells for its short branch (+3.9 ps at SS), where release-6 had +51.4 ps on another path.

Release run release-7
---------------------

``make signoff SIGNOFF_JOBS=10`` and then ``make handoff`` ran from 18:07 in a fresh clone of commit
88e8008 with an empty build folder. The slice's layout was byte for byte release-6's, and the top's that of
trial t56.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, slice (s41)
     - SIGNOFF PASS, 27 checks (74 min with the layout; the exceptions audit alone about an hour)
     - setup +56.3 ps at SS, hold +10.6 ps at FF, 78.87 mW, IR 0.395% VDD and 0.384% VSS (0.8%
       share), mutants 27 of 30 and 19 of 20, lines 100%, branches 99.7%
   * - sign-off, top (t57)
     - SIGNOFF PASS, 29 checks (47 min)
     - setup +3.9 ps at SS, hold +5.6 ps at FF, 414.0 mW, IR 1.093% VDD and 1.167% VSS (1.6%
       share), die 118,620 um2, mutants 30 of 30 and 19 of 20
   * - scan shift
     - pass
     -
   * - flat timing
     - fails at SS in func and bist
     - setup -11.2 ps on one endpoint, ``host_rwd_valid`` to ``u_rwd_skid.skid_valid``; hold +5.6 ps
       at FF; shift passes
   * - IR maps
     - pass
     - no clock cell over its level's share; the top's own at most 1.030% (``clkbuf_macro_6``, VSS);
       levels added 1.411% at 1 x and 1.764% at 1.25 x on a clock cell, 1.452% and 1.815% on the
       rail (``runs/ir/release-7``)
   * - targets
     - pass
     - SLVT 14.9% (slice 15.4%, top 12.0%); channels 11.934 um; slice utilization 53.5%
   * - four-state reset check
     - pass
     -
   * - clock-path slew
     - fails: 4 of 9 sessions killed
     - the five sessions that ran read at most 89.14 ps at SS (``clkbuf_leaf_0__13513_/A``), 73.01 ps
       at TT and 68.39 ps at FF over 75,891 clock pins, none over; shift at TT and bist at SS, TT and FF
       ended with status 137
   * - hand-off
     - 13 of 13 pass
     - every view checked against its layout, the pin order, and the BIST simulation of the routed
       netlists: 1,289 cycles from start to done from the pins, 1,291 from AXI4-Lite and 1,299 from
       the TAP, with and without planted faults (``runs/excerpts/handoff_r7.txt``,
       ``runs/excerpts/bist_netlist_r7.txt``)

The clock-path slew check's sessions for shift at TT and for bist at SS, TT and FF were killed (status
137) when the machine ran out of memory, while flat timing sessions of trial t58 ran beside them, so the
check fails in the release run. The four sessions ran again afterwards on the same build
(``MODES=bist CORNERS="SS TT FF"`` and ``MODES=shift CORNERS=TT`` with ``scripts/clock_slew.sh``, each
into a folder of its own) and read 89.14 ps (bist SS), 73.01 ps (bist TT and shift TT) and 68.39 ps (bist
FF), none over (``runs/excerpts/clock_slew_r7.txt``). Every mode and corner of release-7's layouts is
then under the plan's 100 ps, though not within the release run itself. The BUFx12f macro leaf buffers
took the worst pin from 219.06 ps on release-5 to 89.14 ps.

Flat timing missed setup at SS by 11.2 ps on one endpoint, in func and bist
(``runs/excerpts/flat_timing_r7.txt``):

.. code-block:: text

   host_rwd_valid to u_rwd_skid.skid_valid$_DFF_P_/D
     1267.74  input external delay, 440 ps after the reference u_slice0/u_store.g_slot[5].slot_data[349]
     1786.68  data arrival time, through hold49179, hold49180, hold30750 and hold30043
     1775.49  data required time
      -11.19  slack (VIOLATED)

The top's own sign-off read +3.9 ps on the same path, with the reference at the top's register
``u_return.g_stage[3].u_stage.high_data[83]`` 15 ps earlier: flat timing counts the slices' registers
into the mean arrival. The router had read +10.1 ps. The path carries four delay cells, which the hold
repair put on the input's shared branch. A query at FF on the same netlist and parasitics with ideal
clocks (own sta session) read 200.4 ps for the shortest path through both of the newer cells; with the
clock arrivals of the sign-off report (reference 401 ps, skid register 464 ps) that leaves about 140
ps of hold, by arithmetic, not by a run with propagated clocks.

The layout constraints now ask 465 ps rather than 440 ps of setup of the host inputs as well
(commit 5c0df98). The top laid out again on release-6's slice (trial t58, from its first stage after
placement) ended in the router at setup +10.4 ps and hold +4.5 ps with no marker. The sign-off
command on it:

.. code-block:: text

   signoff run signoff/merc_top.toml --only slack -j 6 --out build/signoff/t58_slack
   PASS  slack        63 of 63 items passed, 364 s
   figures: period_ns=1.111 setup_slack_ns=0.043445 hold_slack_ns=0.00362

Flat timing of t58 (``scripts/flat_timing.sh`` with the top's netlist and parasitics from a run of the
parasitics group alone, ``build/signoff/t58_par``, and release-6's slice) in func:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +28.2 ps
     - +30.5 ps
   * - FF
     - +240.2 ps
     - +3.6 ps

The bist and shift sessions of t58 were stopped, to leave the machine's memory to the release's
clock-slew sessions. The whole sign-off of t58 and a release run of commit 5c0df98 have not been run.

Release run release-8
---------------------

``make signoff SIGNOFF_JOBS=10`` and then ``make handoff`` ran from 22:32 in a fresh clone of commit
809eda4 with an empty build folder, and took 2 h 22 min and 7 min. CI and testbench simulations ran
beside it during the layouts and the two sign-offs, and nothing else ran during the project's own
checks. The slice's DEF is
byte for byte release-7's, and the top's that of trial t58.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, slice (s42)
     - SIGNOFF PASS, 27 checks (57 min with the layout)
     - setup +56.3 ps at SS, hold +10.6 ps at FF, 78.87 mW, IR 0.395% VDD and 0.384% VSS (0.8%
       share), mutants 27 of 30 and 19 of 20, lines 100%, branches 99.7%
   * - sign-off, top (t59)
     - SIGNOFF PASS, 29 checks (40 min with the layout)
     - setup +43.4 ps at SS, hold +3.6 ps at FF, 413.5 mW, IR 1.093% VDD and 1.185% VSS (1.6%
       share), die 118,623 um2, mutants 30 of 30 and 19 of 20
   * - scan shift
     - pass
     -
   * - flat timing
     - pass
     - setup +28.2 ps at SS, hold +3.6 ps at FF, in func, shift and bist
   * - IR maps
     - pass
     - no clock cell over its level's share; the top's own at most 1.037% (``clkbuf_0__13502_``, VSS);
       levels added 1.411% at 1 x and 1.763% at 1.25 x on a clock cell, 1.451% and 1.814% on the
       rail (``runs/ir/release-8``)
   * - targets
     - pass
     - SLVT 14.1% (slice 15.4%, top 7.6%); channels 11.934 um; slice utilization 53.5%
   * - four-state reset check
     - pass
     -
   * - clock-path slew
     - pass
     - 87.01 ps at SS (``u_slice1/clkbuf_0_clk/A``), 69.22 ps at TT and 64.28 ps at FF over 75,891
       clock pins, none over 100 ps, in func, shift and bist
   * - hand-off
     - 13 of 13 pass
     - every view checked against its layout, the pin order, and the BIST simulation of the routed
       netlists: 1,289 cycles from start to done from the pins, 1,291 from AXI4-Lite and 1,299 from
       the TAP, with and without planted faults

Flat timing now passes on the path that failed in release-7 (``host_rwd_valid`` into
``u_rwd_skid.skid_valid``), since the layout constraints ask 465 ps of setup of the host inputs. The
worst setup path is now a channel input into the slice (``runs/excerpts/flat_timing_r8.txt``):

.. code-block:: text

   ch3_cmd_ready to u_slice3/u_channel.read_full$_SDFF_PP0_/D, func SS
     1377.94  input external delay, 560 ps after the reference u_slice0/u_directory.g_line[40].address[5]
     1735.33  data arrival time
     1763.49  data required time
       28.16  slack (MET)

The worst hold path at FF runs between two of the top's registers, ``u_snoop.to_host[1]`` into the scan
input of ``u_rwd_skid.out_data[60]``, at +3.6 ps, the same figure as the top's own sign-off. The top's
own cells fell from 62,254 on release-7 to 61,455 placed, and its SLVT share from 12.0% to 7.6%; the
cause of that fall was not traced. The clock-path slew check ran all nine sessions, with nothing else
using the machine's memory.

The top's floorplan check reads the same 39 passes and one miss as on release-7
(``runs/excerpts/floorplan_top_r8.txt``). Excerpts of the run: ``runs/excerpts/*_r8.txt``.

The slice's views from sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout and sign-off time the slices by views written from the router's own extraction
(``signoff/pending``, row slice_views). On release-8's layouts the sign-off command's slack group was
run once more with the slice's hand-off views in their place, which ``make handoff`` writes from the
slice sign-off's parasitics. Only the configuration's slice ``lib`` entry was changed, in a scratch
checkout:

.. code-block:: text

   signoff run signoff/merc_top.toml --only slack -j 6 --out build/signoff/t59_handoff_views
   PASS  slack        63 of 63 items passed
   figures: period_ns=1.111 setup_slack_ns=0.043445 hold_slack_ns=0.00362

The worst setup and hold are those of run t59 to the femtosecond, since both worst paths lie inside
the top. The change is not in the flow, and the top's layout still reads the router's views.
