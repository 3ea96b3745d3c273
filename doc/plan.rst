Dunagiri-MERC plan
==================

Dunagiri-MERC is the write-merge and checksum engine between the CXL.mem host port of a
memory-expander controller and its four DDR5 channel controllers. Host writes of any byte mask are
merged into whole 64-byte lines, checksummed with CRC-32C, protected with SEC-DED and written to
the channel. Host reads come back corrected, CRC-checked and merged with any bytes still held in
the engine. The design is one top level, ``merc_top``, holding four copies of one hardened
partition, ``merc_slice``, one per channel. It is built in ASAP7 for a core clock of 900 MHz
(1.111 ns) at SS, 0.63 V and 100 C, with hold also met at FF.

This plan is the specification of the structure, clocking, floorplan and budgets. What is seen at
the ports and registers is specified in the interface specification.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells at synthesis (first estimate)
     - Macros
   * - top
     - ``merc_top``
     - 1
     - 33,552 of its own (17,000)
     - 9 x ``fakeregfile_128x64`` (read-return buffer)
   * - partition
     - ``merc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 54,670 each (27,000)
     - 9 x ``fakeregfile_64x64`` (8 data, 1 byte-valid)

The engine comes to about 252,000 cells, twice the first estimate of about 125,000. Both levels
came out about twice their estimate, mostly in storage that the architecture fixes rather than in
control (the slice and top documents discuss the difference). The cell counts are from synthesis at the
slow corner before layout, so they are estimates.

The macros are the kit's two-port register files. They have bit write masks, separate read and
write clocks (both tied to the core clock) and a typical-only Liberty view, so every figure that
rests on them is an estimate, and their timing is derated by 10%. The kit's Verilog model has the
wrong ports, so we keep our own behavioural model of each (macros/) and reach the macros only
through the wrappers ``merc_sram_64x64`` and ``merc_sram_128x64``, which also hold the BIST
multiplexer and the test bypass.

The sizing parameter is ``ENTRIES``, the depth of each slice's dependency matrix, allowed from 16
to 32. The plan was to set it at the first synthesis to bring the slice nearest 27,000 cells, under
the full-rate condition in Budgets. Every depth came out at about twice that size (49,865 cells at
16 to 62,214 at 32), so the size no longer decides it. We set ``ENTRIES`` = 20, the smallest depth
that keeps a margin over the full-rate need (see the run record on setting ENTRIES).
``rtl/merc_pkg.sv`` splits the entries between the two request lanes as ``WR_ENTRIES`` = 6 for
writes and ``RD_ENTRIES`` = ``ENTRIES`` - ``WR_ENTRIES`` = 14 for reads, flushes and snoops.

The sign-off configurations are ``signoff/merc_top.toml`` and ``signoff/merc_slice.toml``, with the
specification's limits in ``signoff/merc_top.limits.toml`` and ``signoff/merc_slice.limits.toml``.
The slice is tested where it stands, inside the top's testbench.

Data flow
---------

Top
~~~

M2S Req and RwD enter skid buffers at the host pins. The steering logic sends a request to slice
``addr[1:0]`` of its line address, and only when that slice has a credit in the request's lane.
A read also needs a line of the 128-line read-return buffer, which is reserved at steering. A
slice therefore never waits on DRS back-pressure, and no read can deadlock behind another.

Each half of the die (west to slices 0 and 1, east to slices 2 and 3) has two broadcast lanes with
a valid per slice: a narrow read lane for Req, flushes and snoops (69 bits) and a wide write lane
for RwD (637 bits). A read and a write to one half therefore go out in the same cycle.
BIRsp does not use a lane. It travels to its slice on ``snp_birsp_*`` without a credit, and only
after every RwD accepted before it has been sent to its slice, because the host sends its
write-back ahead of its BIRsp.

A slice returns a line as two 256-bit beats, which matches its channel's read rate and halves the
wires that converge on the buffer. A staging register per slice assembles the line, and the four
staging registers are arbitrated round-robin into the buffer's single write port (one line a
cycle, 512 data bits plus 64 bits of tag and status across the nine macros). DRS drains the buffer,
with a bypass when it is empty. NDR merges the four completion streams. The snoop tracker (16
entries) takes snoops posted through AXI4-Lite, sends each to its slice's matrix, sends BISnp to the host,
and retires the snoop when the slice reports it complete.

The top adds no register on the channel ports. Each slice stands on the south edge with its
channel registers along its south face, so those registers are the port registers and the
``chN_`` pins are wired straight to the slices. A first version of the top had a register stage of
its own there, which cost 3,856 flops and a cycle each way in every read's credit loop.

Slice
~~~~~

A slice registers one read-lane and one write-lane request a cycle. In the next cycle each is
compared with every one of the ``ENTRIES`` entries and with the other, and both dependency rows are
written. A new row never takes the bit of an entry that retires in the same cycle, and a retiring
slot is not reallocated in that cycle. An entry goes ahead when its row is clear.

The merge buffer is the point of coherence. Each line address has at most one buffer line, found
by a 64-entry address lookup and allocated from a free list, and every request to that address
shares it. The first write to a newly allocated line writes the whole byte-valid word, so no stale
valid bits survive a reset or a reallocation. Writes to one line merge into it in order, and the
line owns one fill, one merge and one write-back at a time. A line whose byte-valid bits are all
set needs no fill. A dirty line is written back as soon as it is whole, with the bytes present at
that time, and a write that lands later makes it dirty again.

A line is freed only when it is clean, no entry refers to it, and no fill or write-back of it is in
flight. The last condition matters because a fill can outlive a write-back. A partial write starts
a fill, a second write makes the line whole and it is written back, and the fill still lands later. If the line had been freed at the
write-back, the late fill would land in the slot of another line. Clean whole lines stay as read
hits until the free list needs them.

Every channel read, fill or read miss, lands in its buffer line under the not-valid mask, which is
the merge, so channel data never waits. Both beats are corrected first and the CRC of the stored
line is checked. Read data, ``rsp_`` beats and write-backs are all read from the buffer.

A write is complete when its bytes are in the buffer. Its completion then goes out on ``cpl_``, and
its entry retires once ``cpl_`` has taken it, so back-pressure on NDR holds entries and credits. A
read waits for earlier writes to its line only until their bytes are in the buffer, and then
takes a reference on the line. It hits when the line's valid bits are all set, and otherwise reads
the channel into the line. A flush completes once a write-back holding every earlier write's bytes
has been taken by the channel (its second beat accepted).

A snoop's row gains the bit of every write to its line that arrives while the snoop is
outstanding, and writes take no bit on a snoop, so the host's write-back can never deadlock
against the snoop. Snoops hold read-lane entries only, so write-backs always find write-lane
entries. The snoop completes once its BIRsp has arrived and its row is clear and, with the flush
flag, the line has been written back.

A fill with an uncorrectable error, a CRC mismatch or a stored poison bit poisons the line unless
every byte had already been written, and such a line goes back to the channel poisoned. Each
288-bit beat is one SEC-DED codeword over 256 data bits and 22 metadata bits, so the CRC and poison
are protected too. The channel command port gives reads priority over write-backs.

The ordering rules are model-checked in two Murphi models (see the protocol models document) before the matrix RTL is
written. The outcomes that a testbench checks are listed in the interface document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - func, bist
     - shift
     - Notes
   * - ``clk_core``
     - port ``clk``
     - 1.111 ns
     - 10 ns
     - the only clock inside a slice
   * - ``clk_axi``
     - clock gate ``u_clk_div`` in the top, generated on its output with edges 1 2 5
     - 2.222 ns
     - follows ``clk_core``
     - synchronous to ``clk_core``, so its crossings are timed, not synchronized
   * - ``clk_axi_out``
     - generated on output port ``axi_clk``
     - 2.222 ns
     - follows ``clk_core``
     - the AXI4-Lite ports are timed against it
   * - ``clk_tck``
     - port ``tck``
     - 20 ns
     - 20 ns
     - asynchronous to both, crossings through ``merc_sync`` and a handshake

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, with 5% OCV. The SDC is written
in ps and fF.

The divider opens its gate on every second rising edge of ``clk``. The phase it starts on after a
reset is not fixed, which is why the AXI4-Lite master runs on the forwarded ``axi_clk``. Both ends
of the interface then share one phase. The divider is held, with ``axi_clk`` low, while the core
reset is asserted. ``scan_en`` holds the gate open in shift. ``test_mode`` does not, so the divider
also divides in scan capture and capture at speed sees the functional timing of the AXI paths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Taken as
     - Minimum length
   * - ``rst_n``
     - core and slices
     - two-flop synchronizer on ``clk``, both edges synchronous, then a pipeline register to each
       slice's ``rst_n``
     - 16 ``clk`` cycles
   * - ``rst_axi_n``
     - AXI4-Lite registers
     - two-flop synchronizer on ``clk``, then a stretch counted in ``clk_axi`` edges
     - 16 ``clk`` cycles
   * - ``trst_n``
     - TAP
     - asynchronous reset of the TAP flops (``DFFASRHQNx1``), no synchronizer
     - 2 ``tck`` cycles, or any length while ``tck`` is stopped

ASAP7 scan flops have no asynchronous reset, so every reset except the TAP's is synchronous.
Both edges of ``rst_n`` and ``rst_axi_n`` go through a plain two-flop synchronizer
(``merc_reset_sync``). We synchronize the assertion too, because an asynchronous assertion of a
synchronous reset can reach part of a domain one cycle before the rest and corrupt the part that
is still running. In ``test_mode`` the pin bypasses the synchronizer, so resets are controllable
in test.

We derive the minimum length of ``rst_n`` as follows.

- The pin is asynchronous to ``clk``, and its fall and its rise can each resolve one cycle late
  or early in the first stage. The synchronized pulse can therefore be up to 2 cycles shorter than
  the pin's. The synchronizer (2 stages) and the pipeline register to the slices (1 stage) delay
  both edges equally and do not shorten the pulse.
- The divider is held by the synchronized core reset and needs one reset edge, like any other
  register, so it adds nothing. The AXI4-Lite domain is not reset by ``rst_n``.
- A register behind a clock gate sees the reset only when its gate is open. Every clock-gate
  enable is forced on while its domain is in reset, and the gate's latch takes one cycle, so
  gated registers need 2 cycles of reset.
- The channel flush handshake (interface document, Channels) needs the controller's acknowledge
  from an earlier handshake to have fallen before the slice leaves reset, or the slice would take
  the old acknowledge as the answer to the new request. The controller drops it within 8 cycles of
  the request falling, and the request falls no later than the slice's reset starts, so the slice
  must stay in reset for at least 9 cycles.

The longest of these needs 2 + 9 = 11 pin cycles. We set 16, which leaves 5 cycles of margin. The
handshake itself runs after the reset, with every host ``ready`` low, so it does not add to the
length.

``rst_axi_n`` needs only to be seen (3 pin cycles with the synchronizer's loss). The AXI registers
run on ``clk_axi``, which is stopped while the core reset holds the divider, so a pulse of any
length could otherwise end unseen. The stretch keeps the AXI domain in reset until 3 rising edges
of ``clk_axi`` have occurred after the synchronized pin is released, so the domain sees at least
three reset edges. It counts only edges that occur, and it is cleared only by ``rst_axi_n``, so a core
reset can't cut it short. The same 16 cycles as for ``rst_n`` are specified, to keep one rule for
both pins. With ``axi_clk`` running, 16 cycles alone give the AXI domain at least 7 reset edges
before the stretch adds its three.

At power-up the AXI registers are first reset on the first ``clk_axi`` edge after the core reset.
The core therefore takes commands from the AXI domain (snoop posts, clears, BIST start) and the
``CTRL`` bits only once the stretched AXI reset has ended, so that no power-up value can start BIST.
A command written on the last ``clk_axi`` edge before a core reset is held with the stopped clock
and taken after the reset.

``trst_n`` acts without ``tck``, as IEEE 1149.1 requires, so it has no minimum while ``tck`` is
stopped. With ``tck`` running, its release is asynchronous to ``tck``. We ask for 2 ``tck`` cycles
and a release at least half a ``tck`` period (10 ns) before the next rising edge of ``tck``, so the
first edge after the release acts normally.

What a reset of one domain alone does is specified in the interface document.

Clock trees
~~~~~~~~~~~

Every clock-network pin, at every corner and in every mode, is held to a transition of 100 ps
(``set_max_transition -clock_path`` in each level's clock constraints). The kit's sequential cells
are characterized to 320 ps of clock transition, so the limit is set by what a slow edge costs
rather than by the tables' range. At SS, against a sink that sees 40 ps, an edge of 100 ps adds:

.. list-table::
   :header-rows: 1

   * - Cell and arc (SS, RVT)
     - 40 ps
     - 100 ps
     - Cost
   * - ``SDFHx1`` clock to ``QN`` (2.9 fF load)
     - 103.4 ps
     - 117.8 ps
     - +14.4 ps
   * - ``SDFHx1`` hold of ``D`` (20 ps data edge)
     - 7.8 ps
     - 22.7 ps
     - +14.9 ps
   * - ``ICGx1`` setup of ``ENA`` (20 ps enable edge)
     - 66.7 ps
     - 76.8 ps
     - +10.1 ps

Between two registers whose clock pins sit at the two ends of that range, clock to output and hold
requirement differ by about 15 ps each. The timer accounts for it, but it comes on top of the tree's
40 ps skew budget, so we keep it to that size. Past 100 ps every further 10 ps adds about 2 ps to
each of the three. The limit is also 9% of the 1.111 ns period, near the
customary tenth. The tree builder aims at 60 ps on register clock pins, so the limit binds mainly on
the trunks: no tree wire runs longer than 80 um between two cells, since an unbuffered trunk across
the slice reached 114 ps at SS.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Case analysis
     - Purpose
   * - func
     - ``constraints/func.sdc``
     - ``scan_en`` = 0, ``bist_mode`` = 0
     - mission mode and scan capture at speed
   * - shift
     - ``constraints/shift.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift at 100 MHz
   * - bist
     - ``constraints/bist.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 1
     - memory BIST at core speed

The func mode leaves ``test_mode`` free. In scan capture ``test_mode`` is 1 and each macro's read
data comes from its bypass register, so with ``test_mode`` set to 0 by case analysis those capture
paths would be timed in no mode. With it free, both arms of every ``test_mode`` multiplexer are
timed at 1.111 ns.

Leaving ``test_mode`` free also opens the bypass of the reset synchronizers, a path from the
``rst_n`` and ``rst_axi_n`` pins to every reset input. These static pins get their own exceptions,
each written in ``constraints/func.sdc`` with its reason:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - false path from ``rst_n`` and ``rst_axi_n``
     - In mission mode the pins reach the logic only through the synchronizer, whose first stage is
       the synchronizing point, and the timed path starts at its second stage. In test mode the
       tester holds them steady through each capture.
   * - false path from ``test_mode``
     - The pin changes only with the clocks stopped, between test setups. The paths through its
       multiplexers start at registers and stay timed.
   * - false path from ``bist_start``
     - Asynchronous pin, taken through ``merc_sync``.
   * - asynchronous clock groups ``clk_tck`` and ``clk_core``
     - Every crossing goes through ``merc_sync`` and a handshake that holds the data steady.

Test structure
--------------

The design has full scan with ASAP7 ``SDFH*`` mux-D flops, as in the basic scan rules and the scan
procedure of the reference documents (cited at the end of this section). Every register is scanned
except the TAP flops, which are reset asynchronously and clocked by ``tck``, and the two stages of
each reset synchronizer, whose outputs must follow their pin. Both are listed with that reason in
the scan report. The chains are stitched by location after the first global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Top pins
   * - 9 per slice
     - ``merc_slice`` (``scan_in[8:0]``, ``scan_out[8:0]``)
     - ``clk_core``
     - ``scan_in[9s+8:9s]``, ``scan_out[9s+8:9s]`` for slice s
   * - 8
     - top, core
     - ``clk_core``
     - ``scan_in[43:36]``, ``scan_out[43:36]``
   * - 1
     - top, AXI4-Lite registers
     - ``clk_axi``
     - ``scan_in[44]``, ``scan_out[44]``

Each chain holds one clock, and the chains of a level are balanced. A chain should hold about
1,500 flops at most. The first plan had four chains a slice and seven in the top's core, sized
for its estimate of the flops. The first synthesis gave 12,207 scan flops a slice and about 11,300
in the top's core, and the park register of the read path later brought the slice to 12,720, so
four slice chains would have held about 3,180 flops each and seven top chains about 1,610. A
slice therefore has nine chains (about 1,413 flops each) and the top's core eight (about 1,410).

The shift time
of a pattern is the longest chain at 10 ns a flop, about 14.2 us. Clock gates are ASAP7 ``ICG*`` cells with ``SE`` on ``scan_en``, so every
gated register shifts. In ``test_mode`` each macro's read data is replaced by its registered
write data, and its enables are held off while ``scan_en`` is 1, so the macros are bypassed in
shift and observed through their write data in capture. ``scan_en`` gets its own buffer tree.

Memory BIST runs March C- on ``clk_core`` at core speed, with all-zero and all-one words. There is
one controller per slice over its nine macros and one in the top over the read-return buffer's
nine, so all 45 macros are tested in parallel. A run takes 10 operations per word, 640 cycles for
the slices' 64-word macros and 1,280 for the top's 128-word ones. Each controller has the port set
of mode, start, done and fail, at both levels. The top combines them (done when all are done, fail
when any failed, one fail bit kept per macro) and starts them from its pins, from an AXI4-Lite
register and from a TAP instruction.

BIST is an offline test, because March C- overwrites every macro. A start from any source first
closes the host request port and lets the engine drain, and the run begins only when every credit
is home, the snoop tracker is empty, every answer has been sent and the slices are idle. The host
ports stay closed until the next core reset. The drain rules are in the interface document.

The TAP has BYPASS, IDCODE and an MBIST data register. There is no boundary-scan register, because
the engine's ports are not chip pins.

The test structure relies on these reference documents:

- *第八講 集成電路可測性原理與設計* (Lecture 8, principles and design of IC testability, Zhejiang
  University), the slides on fault models (故障模型) and fault coverage (故障覆蓋率). Scan patterns
  are generated for the stuck-at model.
- The article on scan design, boundary scan and built-in self-test, section 1 (掃描設計), for the
  mux-D scan flop and the shift and capture procedure (1.2, 掃描測試過程), and section 3
  (內建自測試設計) for BIST as an at-speed test on the chip.
- *測試概念和原理* (Test concepts and principles), section 3 (可測性方法). Its basic scan rules
  (基本掃描規則) ask for clocks and resets controllable from the pins, its BIST pins (BIST測試引腳)
  give the port set, its part on IEEE 1149.1 gives the TAP and its optional reset, and its overall
  DFT points (整體DFT實現及性能上考慮) ask for one clock per chain, a bypass around memories, no
  overlong chains and a buffered ``scan_en``.

Floorplan
---------

The die is a 2:1 rectangle whose long south edge is the interface edge. The four slices stand in a
row along it, west to east, with 12 um channels between slices 0 and 1 and between slices 2 and 3.
A top column between slices 1 and 2 holds the host port registers at its south end, then the
steering, the read-return buffer macros, the snoop tracker and the control logic. A top band along
the north edge carries the two broadcast lanes of each half and the four return buses to the
slices' north faces, with pipeline registers where distance needs them. Control and test pins go
on the east short edge.

Data in a slice flows north to south: host-side pins on the north face, then the matrix and entry
table, the merge buffer, the CRC and ECC trees, and the channel registers along the south face.
The slice has no cell south of its channel registers except taps, so the channel pins, the slice's
channel port and the top's port buffers line up with short wires.

The nine slice macros (8.36 x 28 um, pins on one long edge) stand in two columns flush with the
slice's west and east edges, five and four, mirrored so that both pin edges face the logic between
them. The top's nine macros (8.36 x 33.6 um) stand in three columns of three in the centre column,
with their pin edges facing the logic.

The outline is solved from the synthesized slice rather than estimated. The layout's floorplan
stage reads the cell and macro area of the slice netlist and the number of its north-face pins,
sizes the north band from those pins, and then picks the slice height for which the die comes out
at 2:1. With slice width w, height h and area A at 53%, channel c, centre column C, band B and the
top's 1.08 um east margin e, the die is 4w + 2c + C + e wide and h + B tall, so w = A / h gives
h\ :sup:`2` + (B - (2c + C + e) / 2) h - 2A = 0. A taller, narrower slice shortens the die, and
the solution is well above the 160 um that the macro column needs. The figures below are from the
run on the 55,000-cell slice netlist (ENTRIES = 20) and the 33,500-cell top netlist.

.. list-table:: Derived floorplan
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - slice area
     - (8,242 um2 of cells + 9 x 8.36 x 28 = 2,107 um2 of macros) / 0.53
     - 19,530 um2
   * - north band
     - 1,056 north-face wires of the nearer slice (both lanes of its half, its return bus, completions
       and control) over 30.9 usable tracks a um: M2 at 25%, M4 at 70%, M6 at 60% after the top's
       straps
     - 34.2 um
   * - wires over the nearer slice
     - both lanes and the farther slice's return bus, about 990 wires, on M6 between the slice's
       straps at 60% of 206 um
     - 1,930 tracks offered
   * - centre column
     - 1,317 host pins on every second M5 and M7 track (18.2 a um) plus 2 um at each side
     - 76 um
   * - slice outline
     - the quadratic above, rounded to rows and sites
     - 95.1 x 206.8 um
   * - slice macro column
     - 5 x 28 um plus at least 4 um a macro
     - 160 um of the 206.8 um
   * - die
     - 4 x 95.1 + 2 x 12 + 76 + 1.08 wide, slice plus band tall
     - 481.5 x 240.8 um, band 34.0 um
   * - slice faces
     - 1,056 north-face pins on M3 and M5 over the whole 95 um width; 628 channel pins on M5 alone
       between the macro columns, which the top's channel pins meet at the die edge
     - 11 and 9 a um
   * - east-edge pins
     - 177 (clock, resets, AXI4-Lite, test, TAP) above slice 3; the final layout has 219 over
       25.4 um, with the scan ports
     - about 10 um of the 200

Die outline at RTL freeze. The layout's floorplan stage, run on the frozen RTL (layout of commit
2391352), gives slices of 96.50 x 208.98 um at the 53.0% start utilization (one more north-face pin
and whole rows at both faces), a north band of 34.56 um and a die of 487.08 x 243.54 um, 118,624
um2 (0.119 mm2). That outline is the goal that later layouts are held to, so the slice's floorplan
keeps the frozen core of 774 rows and 1,787 sites, and a later change of the RTL moves the slice's
start utilization instead of the outline (53.2% with the round-robin picks of the slice, within a
point of the 53% target).

Port-buffer strip. The top's six lowest rows (1.62 um above the core's south edge) hold one port
buffer for each channel pin, right under the slice pin that it serves, and the slices stand on
that strip at its top plus 0.3 um of clearance, rounded up to 0.192 um (3.072 um above the die
edge), so that their pins stay on the top's M4 and M6 tracks. Within the strip a slice's keep-out
is that clearance. The die's height was kept, so the strip came out of the north band, which is
31.49 um as built against the 34.2 um of its derivation above. The layouts since route it with
no router marker after detailed routing, but the global route reads the slices' north faces as
the die's tightest area (run signoff-6: 127% of what detailed routing can fill at slice 2's face,
4.2% of the die over 100%). The band stays short of its own derivation, and the floorplan check
reports it as a miss.

Pin order on the south edge, west to east, is ``ch0_``, ``ch1_``, host, ``ch2_``, ``ch3_``, which
is the fabric neighbour's order. Within a group the buses follow the port order of ``merc_top``
and each bus is in ascending bit order from west to east. A channel group is 628 pins on M5 over
73.6 um and the host group 1,317 on M5 and M7 over 71.9 um, so each group fits under its own logic
(the pin-order file that the hand-off gives, generated from the final layout). ``ch0_`` sits under slice 0,
``ch1_`` under slice 1, host under the centre column, ``ch2_`` and ``ch3_`` under slices 2 and 3.
Pins are on M5 and M7. Control and test pins are on the east edge on M4 and M6.

The band is sized for the wires that turn onto the nearer slice's north face, since each of those
needs a horizontal track in the band. The lanes and the farther slice's return bus pass over the
nearer slice on M6 between its straps, where about 1,930 tracks are offered for about 990 wires.
The band also keeps a 4 um strip free of cells above each slice's north face, so that the wires
can turn down onto the pins. The first placement of this floorplan put the routing demand's peak
exactly there, in a line along the slices' north faces, and not at the host pins.

.. list-table:: Routing layers
   :header-rows: 1

   * - Layer
     - Direction
     - Slice
     - Top
   * - M1, M2
     - V, H
     - cell rails and local routing
     - cell rails and local routing
   * - M3
     - V
     - signals, north-face pins
     - signals
   * - M4
     - H
     - signals
     - signals, band, east-edge pins
   * - M5
     - V
     - signals, north- and south-face pins
     - signals, south-edge pins
   * - M6
     - H
     - power grid and its supply pins
     - buses over the slices between their straps, east-edge pins
   * - M7
     - V
     - not used
     - signals, south-edge pins, straps down to the slices' M6
   * - M8, M9
     - H, V
     - not used
     - power mesh from the bumps

VDD and VSS bumps alternate on a 50 um grid, none within 40 um of the south edge, where the package
escapes the signals. On the 487.08 x 243.54 um die that is 40 bumps, 20 of each supply, in ten
columns from x = 18.5 to 468.5 um and rows at y = 50, 100, 150 and 200 um. The bumps are the top's
only power sources. The densest flops, the channel and host port registers, sit in the bump-free
band, and the CRC and ECC trees above them switch hard under the power virus. The clock buffers
that feed those registers are spread rather than clustered.

The top's grid carries the bumps' current down as follows. M9 straps of 0.98 um run north to south
in pairs at 3.125 um, five of each net under every bump pad, and M8 straps of 2 um (the kit's
widest) run east to west at 6.25 um. M7 pairs at 10.8 um reach down to the slices' M6 pins and the
top's own M6 straps, with a second pair between each two over the slices and channels up to the
slices' north faces. The centre column's M6 gets a second pair between each two as well, between
the macro columns, since its logic takes its current sideways there, and every M6 strap there is
0.576 um wide, twice the core's width. M5 and M6 straps at 5.4 um
serve the top's own rows, with an M5 pair at the row ends beside each macro column. Straps must
cost neither timing nor routing, so none lies over the macros' pin edges, and the centre column's
M7 keeps its pitch for the host pins and the return buses.

Inside the slice, M1 and M2 rails follow the rows, M5 straps run north to south at a 5.4 um pitch
and the M6 straps (the slice's supply pins) east to west at the same pitch. The rows that would lie
on the slice's north and south edges are left out: their outer rail would sit under the port pins,
where no via reaches it, and cells there dropped 24% in the first sign-off run. The data macros take
their supply through their M4 pins from M5 straps at 1.08 um over each macro, joined to M6. The rows
that end at the east macro column's keep-out get an M5 pair there, since they were fed from one side
only, 4.8 um away, and held the slice's worst drop and its worst clock cells. The west column's row
ends have a core pair 0.7 um away. The run records on the slice's IR drop and on the clock-cell drop
give the figures.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - static IR drop
     - top 1.6%, slice 0.8%, at 1 x the power-virus power
     - 3% at 1.25 x is 2.4% at 1 x. A slice's supply comes through the top's grid, so the drops
       add, and the top takes two thirds because it carries the bump-free band.
   * - drop at a clock buffer or clock gate
     - top 1.1%, slice 0.5%, at 1 x
     - 2% at 1.25 x is 1.6% at 1 x. Clock cells stand everywhere, the band included, so this
       limit, not the IR limit, sizes the band's straps.
   * - macro power for IR
     - 1.0 mW each 64x64, 1.4 mW each 128x64 (estimates)
     - 36 + 12.6 = 48.6 mW for the 45 macros
   * - SLVT
     - at most 35% of cells, at each level and in total
     -
   * - channel between slices
     - at most 12 um
     -
   * - host port paths
     - 440 ps input and output delay
     - 1,111 - 440 - 30 = 641 ps left from pin to register
   * - channel port paths
     - 560 ps
     - 521 ps left, so the slice's channel registers sit on its south face
   * - AXI4-Lite paths
     - 1.0 ns against ``clk_axi_out``
     - 2,222 - 1,000 - 30 = 1,192 ps left

Port delays are counted from the mean clock arrival at the port registers. Every host and channel
port is registered inside and every ``ready`` comes from a register, so no path runs from an input
port to an output port.

Read latency
~~~~~~~~~~~~

A read of a line that is whole in a slice's buffer must raise ``host_drs_valid`` within 11 cycles of
its M2S Req handshake, without contention, also when the line was made whole by a write that
reached the slice one cycle before the read. We count it edge by edge, with H the cycle of the
handshake. Each row names the register loaded at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at the end of the cycle
     - Level
   * - H
     - host Req skid register
     - top
   * - H+1
     - steering register (slice, credit, read-return line)
     - top
   * - H+2
     - read-lane register in the north band (``req_valid`` at the slice in H+3)
     - top
   * - H+3
     - slice input register
     - slice
   * - H+4
     - dependency row and entry (compare against every entry)
     - slice
   * - H+5
     - entry chosen, buffer read address into the macros
     - slice
   * - H+6
     - macro outputs, beat 0 (``rsp_valid`` in H+7)
     - slice
   * - H+7
     - beat-1 hold register, and north-band return register, beat 0
     - slice, top
   * - H+8
     - north-band return register, beat 1, and staging register, beat 0
     - top
   * - H+9
     - DRS register, staged beat 0 with beat 1 through the bypass
     - top
   * - H+10
     - ``host_drs_valid`` high
     - top

That is 10 cycles, one under the limit, and the spare cycle is kept for a second band register if
the placed floorplan needs one. The testbench measures 10 cycles on every slice, after a full write
and after two half-line writes. In the write-then-read case the write's masked buffer write is at
the end of H+4 (for a write one cycle ahead), so the read's macro read at the end of H+5 already
sees it and the accumulated valid bits say whole. The same table shows the matrix rule, since a
request registered in H+3 is compared and its row written in H+4.

Outstanding lines and full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is away from the top from steering until the top has seen its ``crd_`` pulse. A read
holds its entry until its data has left on ``rsp_``, a write until its bytes are in the buffer and
its completion is taken, and a flush or snoop until it completes. We count the loop for the planned
pipeline, with L the channel's latency from command to beat 0.

- Read: band 1, slice input 1, matrix 1, command register 1, command accepted 1, L, beat 1 1,
  correction and CRC 2, buffer write 1, buffer read to ``rsp_`` 2, second beat 1, retire and
  ``crd_rd`` 1, band back 1, so L + 14.
- Write: band 1, slice input 1, matrix 1, buffer write 1, ``cpl_`` 1, retire and ``crd_wr`` 1, band
  back 1, credit in use again 1, so 8.

The sustained workload sends each slice one read and one partial write every four cycles. By
Little's law the credits needed are the rate times the loop.

.. list-table::
   :header-rows: 1

   * - Lane
     - Rate a slice
     - Loop
     - Needed at L = 24
     - Needed at L = 32
     - Entries (``ENTRIES`` = 20)
   * - read
     - 0.25
     - L + 14
     - 9.5
     - 11.5
     - ``RD_ENTRIES`` = 14
   * - write
     - 0.25
     - 8
     - 2
     - 2
     - ``WR_ENTRIES`` = 6

The full-rate condition is ``RD_ENTRIES`` of at least 12 and ``WR_ENTRIES`` of at least 3. At
``ENTRIES`` = 20 the read lane keeps 2.5 entries of margin at L = 32, for bursts, for snoops, which
take read-lane entries, and for the cycles of credit return and retirement that the count leaves
out. The testbench runs the workload at L = 24 and L = 32 and reaches 1,000 lines per 1,000 cycles
at both, with at most 12 and 14 reads outstanding per slice. The rotation in which reads and writes
visit the slices in different orders also reaches 1,000.

The other common resources hold the same rate with room to spare. The read-return buffer needs a
line from steering until DRS has sent it, about L + 18 cycles at one read a cycle, so 50 of its 128
lines at L = 32. A slice's buffer lines are held by reads and by fills, each for about L + 12
cycles, so 22 of its 64 at L = 32. Each slice's reads and fills together are 0.5 lines a cycle,
which is one 288-bit beat a cycle, the full read rate of its channel. The write-backs use half of
the write rate, and the command port carries 0.75 commands a cycle.

The workload prints ``FIGURE host_lines_per_kcycle N``, the lines accepted per 1,000 cycles in the
weaker direction over a window after the pipeline fills, and the specification's figure is 1,000.
Its activity gives the power and IR analysis. The channel model holds every line that was never
written as a correctly encoded line whose data follows from its address, so the workload's reads
return clean data.

Verification
------------

The testbench is self-checking against the reference model and is written from the interface
document. Its runs are named ``test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - the sustained workload and its figure, at L = 24 and at L = 32 (``+ch_latency=32``), and the
       activity for power
   * - ``rotation``
     - reads to slices 0, 2, 3, 1 with writes to 0, 2, 1, 3, a random slice order in each group of
       four, and random slice bits
   * - ``stalls``
     - mixed traffic with flushes, poison and snoops, all four channels stalled at once for 48
       cycles in every 500, random back-pressure on every output, at L = 24 and at L = 32 with a
       second seed
   * - ``errors``
     - single- and double-bit injection on every bit of both beats, CRC and poison, bad fills under
       partial writes, the checks switched off, the counters and their clear
   * - ``snoops``
     - snoops with and without a write-back before BIRsp, BIRsp held back, 16 snoops to one slice,
       unexpected BIRsp, BISnp back-pressure under traffic
   * - ``ordering``
     - same-cycle and same-line cases, one fill and one write-back for eight 8-byte writes,
       flushes, the 11-cycle read on every slice, mixed traffic on a few lines
   * - ``resets``
     - each reset alone and together in mid-traffic at its minimum length, the first request after
       a core reset, ``trst_n`` with ``tck`` running and stopped, ``rst_axi_n`` at every offset of an
       AXI write, read and snoop post
   * - ``bist``
     - BIST from the pin, AXI4-Lite and the TAP, with traffic pending
   * - ``bist_fault``
     - BIST with a stuck bit in one macro (``+sram_fault``)
   * - ``control``
     - the register map, strobes and responses, the TAP instructions, AXI4-Lite after core resets
       on both divider phases

The design review lists for each of its cases which run covers it and what is not covered yet.
The floorplan check script holds the placed design to the outline, utilization, keep-outs, pin
sides and order, macro orientation, the slices' place on the port-buffer strip, the north band,
the bump pads, chains and routing layers. CI holds the placed top's pins to the pin-order file. The four-state reset check runs the top from
an unknown state through resets of minimum length and names every control output still unknown.
The IR script reads both levels' voltage maps and fails ``make signoff`` where a clock cell is over
its share.
