Dunagiri-MERC integration notes
===============================

``merc_top`` goes into the chip as one hard block of 487.08 x 243.54 um. It holds the four
``merc_slice`` partitions and all 45 register-file macros, and it takes its supply from 40 bumps
through its own M8 and M9 mesh. Every host and channel pin is on the long south edge. The clock,
reset, AXI4-Lite, test and TAP pins are on the east edge. The ports and their protocols are
specified in the interface specification, and the clocking and test structure in the plan.

The views and figures given here are those of release 1.2, made by run release-8 from commit
809eda4. Release 1.2 replaces release 1.1 (run release-2 of commit 96a373e). Its constraints by mode
and its pin order are those of release 1.1, but its RTL is new. The slices and the read-return
buffer now pick waiting work round-robin, and the TAP's BIST request survives a ``trst_n`` after
Update-DR. The interface specification gives that behaviour. Both levels were laid out again, so
every view is new and the timing and supply figures have changed. On this run both levels pass
sign-off, and so do the project's own checks (Estimates and open items).

The top was laid out to 25 ps more setup and 25 ps more hold on every host input than its sign-off
constraints ask. That margin stays in the layout's own constraints and is not in the SDC of the
hand-off, so the host budgets in Port timing are the ones that the block is signed off to.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Period in func and BIST
     - Period in shift
     - Source
   * - ``clk``
     - in
     - 1.111 ns (900 MHz)
     - 10 ns
     - the chip's core clock
   * - ``axi_clk``
     - out
     - 2.222 ns
     - follows ``clk``
     - ``clk`` divided by two in the block by the clock gate of ``u_clk_div``, with edges 1, 2 and 5
       of ``clk``
   * - ``tck``
     - in
     - 20 ns (50 MHz)
     - 20 ns
     - the chip's TAP controller, asynchronous to ``clk``

``clk`` must run whenever a reset is asserted. The AXI4-Lite master must clock its side of the
interface from ``axi_clk``. The divider's phase after a core reset is not fixed, so a master
running on its own copy of ``clk`` divided by two could be a whole ``clk`` period away from the
block. ``axi_clk`` is held low while the core reset is asserted and runs again within 5 ``clk``
cycles after ``rst_n`` rises. It follows ``clk`` while ``scan_en`` is 1 (the block's shift
constraints give it edges 1, 2 and 3).

The timing views carry no generated clock on ``axi_clk``, only a combinational arc from ``clk`` to
it. For a sharp edge at ``clk`` at SS it is 516 to 533 ps rising and 532 to 549 ps falling on the
views of run release-8. A generated clock on the output port would have ended the clock path there
and left the chip nothing to time the master's side by. The chip therefore declares the clock on the
view's pin itself, for example on an instance ``u_engine``:

.. code-block:: tcl

   create_generated_clock -name engine_axi_clk -source [get_pins u_engine/clk] \
       -edges {1 2 5} [get_pins u_engine/axi_clk]

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum length
     - Release
   * - ``rst_n``
     - core and slices
     - 16 ``clk`` cycles
     - any time
   * - ``rst_axi_n``
     - AXI4-Lite registers
     - 16 ``clk`` cycles
     - any time
   * - ``trst_n``
     - TAP
     - 2 ``tck`` cycles while ``tck`` runs, any length while it is stopped
     - with ``tms`` high, in the middle of a ``tck`` phase or while ``tck`` is stopped

All three are active low and asynchronous at the pin. ``rst_n`` and ``rst_axi_n`` each enter a
two-flop synchronizer on ``clk``, and ``trst_n`` resets the TAP flops directly, but for the MBIST
request, which ``trst_n`` and ``rst_n`` clear only together (interface specification, TAP). The TAP
has flops on both edges of ``tck``. With ``tms`` high at the release, every TAP flop's D input equals
its reset value, so a release close to either edge still leaves the TAP in Test-Logic-Reset, and the block's
constraints give ``trst_n`` no removal check. A gate-level simulation still reports such a release
as a removal miss at the falling-edge flops, so release it in the middle of a phase. At power-up the
chip asserts all three with ``clk`` running and holds each for at least its minimum length. They may
be released in any order. Later each may be asserted alone or with the others, from any state, and
the interface specification (A reset of one domain alone) says what each does. The plan (Clocks and
resets) derives the lengths. For ``rst_n``, 2 cycles can be lost in the synchronizer and 9 are
needed for a channel controller's acknowledge from an earlier flush to fall, so 11 are needed and 16
are specified.

The AXI4-Lite master must be reset together with ``rst_axi_n``, because a transfer in progress is
dropped without a response. While ``axi_clk`` is stopped the block's AXI4-Lite outputs keep their
values, which are unknown at power-up and can include a BVALID or RVALID of the dropped transfer.
After any reset of the AXI4-Lite domain during which ``axi_clk`` is stopped, as at power-up, the
first ``axi_clk`` edge resets them, and the master must keep BREADY and RREADY low until after
that edge (interface specification, Timing at the ports).

After ``rst_n`` rises, every host ``ready`` stays low until the slices are out of reset and all
four channels have finished the flush handshake. The host needs no other sequencing and simply
waits for ``ready``.

Channel flush after a core reset
--------------------------------

The channel controllers are not reset by ``rst_n``, so they may still hold reads from before a
core reset. Each controller clears them with the four-phase handshake on ``chN_flush_req`` and
``chN_flush_ack`` (interface specification, Channels), which it must answer from the first cycle
of a core reset:

1. ``chN_flush_req`` rises with the core reset, by the fifth ``clk`` edge after ``rst_n`` falls,
   and stays high after the reset. While it is high the slice sends no command and ignores read
   beats.
2. On seeing the request, the controller discards every read that it has not finished returning
   and every write that it has not received whole (command and both beats). Writes received whole
   before the request are performed. It then raises ``chN_flush_ack``, and sends no read beat in
   or after the first cycle in which the acknowledge is high.
3. The slice drops the request on seeing the acknowledge and may send commands from the next
   cycle. The controller must keep everything that it accepts after raising the acknowledge.
4. The controller holds the acknowledge until the request falls, drops it within 8 ``clk``
   cycles after that, and raises it again only for a new rise of the request.

Port timing
-----------

The block's constraints drive every input from a ``BUFx4_ASAP7_75t_R`` (pin ``Y``) and load every
output with 4 fF. Every clock has 30 ps of setup and 8 ps of hold uncertainty, with 5% OCV on
cells and nets and 10% on the register-file macros. The port budgets below are those of
``constraints/merc_top/interfaces.sdc``, ``test.sdc`` and ``tap.sdc``, in ps. The host, channel
and AXI4-Lite budgets are the same in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from
     - Input delay, max and min
     - Output delay, max and min
   * - ``host_*``
     - ``clk``, mean clock arrival at the port registers
     - 440, 0
     - 440, 0
   * - ``ch0_*`` to ``ch3_*``
     - ``clk``, mean clock arrival at the port registers
     - 560, 0
     - 560, 0
   * - ``axi_*`` except ``axi_clk``
     - the forwarded clock at the ``axi_clk`` pin
     - 1,000, 0
     - 1,000, 0
   * - ``tms``, ``tdi``
     - rising edge of ``tck``
     - 12,000, 10,000
     -
   * - ``tdo``
     - rising edge of ``tck``
     -
     - 2,000, 0
   * - ``scan_in``, ``scan_out``
     - ``clk``, mean clock arrival at the port registers
     - 10% of the period (111) in func and BIST, 40% (4,000) in shift, min 0
     - the same
   * - ``bist_done``, ``bist_fail``
     - ``clk``, mean clock arrival at the port registers
     -
     - 40% of the period (444 in func and BIST, 4,000 in shift), 0

The TAP master drives ``tms`` and ``tdi`` on the falling edge of ``tck`` and samples ``tdo`` on the
rising edge. At speed the tester neither drives ``scan_in`` nor samples ``scan_out``, so their 10%
there only keeps them constrained.

For the AXI4-Lite ports, the master's clock-to-output time, the clock wire from ``axi_clk`` to the
master and the data wire back must fit in 1.0 ns together. The data wire to the master plus the
master's setup time, less that clock wire, must fit in 1.0 ns as well.

The host and channel budgets count from the mean clock arrival at the block's port registers, not
from the ``clk`` pin. They assume that the chip's register at the far end of each port is clocked
at about the same moment as the block's, so the chip's tree delivers ``clk`` to the block's pin
earlier than to its own registers by the block's insertion delay. The timing views include that
delay and tabulate it against the transition at the pin. The figures below are for a sharp edge
at the pin, read from the clock tree path arcs of the func views of run release-8 (the shift views
give the same to the picosecond). Every register on ``clk`` captures on its rising edge, and the
falling edge is listed for completeness.

.. list-table:: Clock insertion from the ``clk`` pin
   :header-rows: 1

   * - Corner
     - Earliest clock pin, rising edge
     - Latest clock pin, rising edge
     - Earliest clock pin, falling edge
     - Latest clock pin, falling edge
   * - SS
     - 596 ps
     - 794 ps
     - 607 ps
     - 819 ps
   * - TT
     - 438 ps
     - 584 ps
     - 451 ps
     - 605 ps
   * - FF
     - 340 ps
     - 463 ps
     - 348 ps
     - 480 ps

Some pins are static or asynchronous. The constraints bound them with ``set_max_delay
-ignore_clock_latency`` and give them no hold check, as listed below. The timing views can't carry
these bounds (see Timing views), so the chip applies the same bounds to the paths that end at
these pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Bound
     - Reason
   * - ``rst_n``, ``rst_axi_n``
     - one core period (1,111 ps, 10 ns in shift) to the first synchronizer stage, 10 ns to every
       other register
     - asynchronous into the synchronizer, and static through its bypass in test mode
   * - ``test_mode``, ``bist_mode``
     - 10 ns
     - set once for a test session, never moved while clocks run
   * - ``bist_start``
     - one core period
     - asynchronous, taken through a synchronizer
   * - ``trst_n``
     - 5 ns (a quarter of the ``tck`` period)
     - asynchronous reset of the TAP flops, with no removal check
   * - ``scan_en``
     - none
     - held by case analysis in every mode (0 in func and BIST, 1 in shift)

Pin order
---------

The pin order given to the fabric neighbour is ``doc/merc_top_pins.txt``. It is generated from the
routed top's DEF by ``scripts/pin_order.py`` (``make pin-order``), and ``make handoff`` writes it
again and fails where the committed file differs. For each pin it gives the edge, group, layer,
offset of the pin's centre line from the die's south-west corner along the edge, width and depth. On
the final layout of run release-8 the south edge carries 3,829 pins from west to east in the groups
below. Within a group the buses follow the port order of ``merc_top``, and each bus is in ascending
bit order.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Offset (um)
     - Layers
   * - ``ch0_``
     - 628
     - 11.4 to 85.1
     - M5
   * - ``ch1_``
     - 628
     - 119.9 to 193.5
     - M5
   * - host
     - 1,317
     - 206.9 to 278.8
     - M5 and M7
   * - ``ch2_``
     - 628
     - 292.2 to 365.9
     - M5
   * - ``ch3_``
     - 628
     - 400.7 to 474.3
     - M5

The east edge carries 219 pins from 216.1 to 241.5 um, on M4 and M6 in turn, from south to north:
``clk``, the resets, ``axi_clk`` and the AXI4-Lite ports, ``test_mode``, ``scan_en``, the scan
ports, the BIST pins and the TAP.

Supply
------

The bumps are the block's only supply. VDD and VSS bumps alternate on a 50 um grid, and none lies
within 40 um of the south edge, where the package escapes the interface signals. On this die that
makes 40 bumps with 16 um pads, in ten columns at x = 18.54 + 50 i um (i = 0 to 9) and four rows
at y = 50 + 50 j um (j = 0 to 3). A bump is VDD where i + j is even and VSS where it is odd, so
the south-west bump is VDD. The chip's package must place exactly these bumps, which land on the
block's M9 straps under each pad.

The block's two levels share the specification's static IR limit of 3% per rail at 1.25 times
the power-virus power, which is 2.4% of 0.7 V at 1 x. The plan (Budgets) gives the top's
grid 1.6% and the slice's 0.8%. At clock buffers and gates the limit is 2% at 1.25 x, and the top
takes 1.1% and the slice 0.5% at 1 x. The analysis holds every bump pad at the ideal supply, so the
drop in the package and the chip's supply network above the bumps is not in any figure below.

.. list-table::
   :header-rows: 1

   * - Figure (power virus, func mode, TT)
     - Measured
     - Run
   * - power
     - 413.5 mW, each slice counted at 78.87 mW. Of it about 274.3 mW is in the 45 macros, each at
       its Liberty view's power plus the specification's estimate (Estimates and open items).
     - release-8
   * - static drop of the top's grid
     - 1.093% VDD, 1.185% VSS at 1 x (1.481% VSS at 1.25 x). The worst VDD point is a read-return
       macro, and the worst VSS point the port buffer of a host input at the south edge.
     - release-8
   * - static drop of the slice's grid
     - 0.395% VDD, 0.384% VSS at 1 x. The worst VDD point is the leaf clock buffer
       ``clkbuf_leaf_121_clk``.
     - release-8
   * - static drop over the slices, levels added
     - 1.451% at 1 x, 1.814% at 1.25 x (VSS, in ``u_slice0``)
     - ``scripts/ir_maps.py`` on release-8
   * - drop at clock cells, levels added
     - 1.411% at 1 x, 1.763% at 1.25 x (VSS, ``u_slice0/clkbuf_2_0__f__013344_``), within the limit
     - ``scripts/ir_maps.py`` on release-8
   * - drop at clock cells, each level alone
     - No clock cell is over its level's share. The top's 890 own clock cells reach at most 1.037%
       (``clkbuf_0__13502_``, VSS) against 1.1%. The slice's worst is ``clkbuf_leaf_121_clk``, the
       worst VDD point of its grid, against 0.5%.
     - ``scripts/ir_maps.py`` on release-8

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff/merc_top`` and
``build/handoff/merc_slice``. Each view is made from the level's final database and from the
parasitics that the level's sign-off run extracted from the same DEF, and each is then checked.
The LEF is checked against the DEF (pins, sides, layers, order, obstructions and supply straps),
every timing view against the layout's own timing at each port within 2 ps, the pin order against
the committed file, and memory BIST is simulated on the routed netlists. On the layouts of run
release-8 every one of these checks passed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written under
   * - GDS
     - ``merc_top.gds``
     - the routed top with the kit's cells and the slice's own GDS merged in as one cell, placed
       four times. The register files (9 ``fakeregfile_128x64`` in the top and 9
       ``fakeregfile_64x64`` in each slice) have no layout in the kit and are empty cells.
   * - LEF abstract
     - ``merc_top.lef``
     - the outline and the 4,048 signal pins of the DEF. The supply pins are the M8 and M9 straps.
       M1 to M7 are obstructed over the whole die with a notch around each pin, as wide at each
       side as the layer's spacing to wide metal. M8 and M9 carry nothing but the straps.
   * - Liberty
     - ``merc_top_SS.lib``, ``_TT``, ``_FF`` (func), ``merc_top_shift_SS.lib``, ``_TT``, ``_FF``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one session per mode and corner,
       with the slices timed by their own views and the register files by their typical views
   * - netlist
     - ``merc_top.v``
     - the routed netlist with the scan chains and BIST, and the slices as instances of
       ``merc_slice``. Taps, decaps and fillers are left out, and there is no netlist with power
       pins.
   * - DEF
     - ``merc_top.def``
     - the routed top, the slices as blocks
   * - SPEF
     - ``merc_top_SS.spef``, ``_TT``, ``_FF``
     - the sign-off's extraction of the top-level nets only. The kit has one set of RC rules, so
       the three files are equal.
   * - SDC
     - ``sdc/*.sdc``
     - the block's constraints by mode (below)
   * - pin order
     - ``merc_top_pins.txt``
     - as above
   * - BIST simulation
     - ``bist_netlist.txt`` (in ``build/handoff``)
     - summary of memory BIST on the routed netlists with the slow corner's delays

The slice's views (GDS, LEF, netlist, DEF, SPEF, SDC and its func Liberty at the three corners)
come in the same way. The chip needs the slice's netlist with the top's, which instantiates it,
and the slice's SPEF on each of the four instances for parasitics below the slices' pins.

Timing views
~~~~~~~~~~~~

The arcs count from ``clk`` and ``tck`` at the pins, with an ideal clock there, and include the
block's own clock insertion. Delay arcs are nominal, so the chip applies its own derate to them.
Setup and hold arcs already hold the block's derates (Port timing). The views carry no clock
uncertainty and no path exception.

- ``rst_n``, ``rst_axi_n``, ``test_mode``, ``bist_start`` and ``trst_n`` have plain setup arcs and
  no hold arcs, and the shift views treat ``bist_mode`` in the same way. The chip must apply the
  bounds of the table in Port timing to them.
- ``scan_en`` and ``bist_mode`` have no arc in the func views, because case analysis holds them.
  ``scan_en`` and ``test_mode`` have none in the shift views.
- The AXI4-Lite arcs are related to ``clk``, but the block's AXI4-Lite registers launch and capture
  only on every second ``clk`` edge, where ``axi_clk`` rises. The block's own constraints time those
  ports at 2.222 ns. Between the master and the ``axi_`` pins the chip therefore needs a multicycle
  of 2 ``clk`` periods for setup and 1 for hold (``-end`` on paths into the block, ``-start`` on
  paths out of it).
- ``tdo`` has falling-edge arcs from ``tck``. ``tms`` and ``tdi`` have setup and hold arcs to the
  rising edge, and ``trst_n`` has setup arcs to both edges.
- ``rst_n`` also has a setup arc to the falling edge of ``tck`` on the views of run release-8. It
  ends at the TAP's MBIST request, which ``rst_n`` and ``trst_n`` clear together, and the 10 ns
  bound of ``rst_n`` in Port timing applies to it.

The func views also serve BIST. No BIST view was written from the layouts of run release-8. One
written from the top of run signoff-6 at SS and FF differed from the func view only in the reset
pins, whose setup arcs were looser in BIST (``rst_axi_n`` by 212 to 218 ps at SS and 103 to 106 ps
at FF, ``rst_n`` by under 4 ps), and in ``test_mode``, which has no arc in BIST. The shift views
are for the chip's timing of scan shift.

SDC
~~~

The SDC files are the block's own constraints, ``func.sdc``, ``shift.sdc`` and ``bist.sdc``,
with the ``clocks.sdc``, ``interfaces.sdc``, ``test.sdc`` and ``tap.sdc`` that each mode file
sources from its own folder. They are written in ps and fF, and they find cells in the block's
netlist by name (the divider's clock gate and the synchronizers' first stages), so they serve with
the netlist and parasitics, not with the timing views.

``interfaces.sdc`` sources the sign-off command's SDC procedures by their absolute path, ``source
/opt/signoff/sdc.tcl``, for ``at_mean_arrival``. That procedure gives ``-clock NAME`` before the
clock tree, and once ``::clock_tree_built`` is set it gives ``-clock NAME -reference_pin PIN``, with
the register clock pin nearest the mean clock arrival at every corner. The chip's timer needs that
file at that path, or a procedure of the same name and result. It must also set
``clock_tree_built`` to 1 before it reads the SDC for the routed block, or every port budget counts
from the ideal clock at the pin.

Test
----

In mission mode the chip ties ``test_mode``, ``scan_en`` and ``bist_mode`` to 0.

Scan
~~~~

For scan test, ``test_mode`` is set to 1 with the clocks stopped and held for the whole session.
With ``scan_en`` at 1 every chain shifts one bit per ``clk`` at up to 100 MHz, and with ``scan_en``
at 0 the design captures on ``clk`` at speed. In test mode the reset pins bypass their synchronizers
and act directly, so the tester holds them steady through each capture. Each macro's read data is
replaced by its registered write data, and the macro enables are held off while ``scan_en`` is 1.
``scan_en`` holds every clock gate open, so ``axi_clk`` follows ``clk`` in shift and divides in
capture. The TAP flops and the two stages of each reset synchronizer are not on the chains.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in[i]`` to ``scan_out[i]``)
     - Registers
     - Clock
     - Flops
   * - 0 to 35
     - slice s on chains 9s to 9s+8
     - ``clk``
     - 1,415 to 1,416
   * - 36 to 43
     - top core
     - ``clk``
     - 1,410 to 1,411
   * - 44
     - top AXI4-Lite registers
     - ``axi_clk``, which follows ``clk`` in shift
     - 175

The lengths come from the scan shift simulation of every chain on the routed netlists of run
release-8 (``scripts/scan_shift.sh``). At 100 MHz the longest chain takes 14.2 us to shift.
The chains are stitched by location in the layout, and several of them invert. Their order and the
polarity of each flop are listed by the scan stitch in ``build/merc_top/scan_chains.txt`` and
``build/merc_slice/scan_chains.txt``.

Memory BIST
~~~~~~~~~~~

March C- runs at core speed on all 45 macros in parallel, one controller per slice and one in the
top. It can be started from three places, and a start from any of them behaves the same way.

.. list-table::
   :header-rows: 1

   * - Entry
     - Start
     - Result
   * - pins
     - ``bist_mode`` set to 1 for the session before the resets, then a rising edge of
       ``bist_start`` (synchronized, so held high for at least two ``clk`` cycles)
     - ``bist_done`` rises, and ``bist_fail`` is 1 if any macro failed
   * - AXI4-Lite
     - a write of 1 to bit 0 of ``BIST_CTRL`` (0x300), whatever the strobes. The write is answered
       OKAY, also when the start is ignored.
     - ``BIST_STATUS`` (0x304) bits [0] busy, [1] done, [2] fail, and the fail bits in
       ``BIST_FAIL_LO`` (0x308, macros 31 to 0) and ``BIST_FAIL_HI`` (0x30C, bits [12:0] for macros
       44 to 32)
   * - TAP
     - instruction MBIST (4'b1000), then a 48-bit data register scan with bit 0 = 1 (bit 0 is
       shifted in first). Update-DR requests the start.
     - the MBIST register captures [0] busy, [1] done, [2] fail and [47:3] the fail bits of macros
       0 to 44. Poll by scanning zeros, and once a capture shows done, the next capture holds the
       final fail bits.

The top's macro m (0 to 8) has fail bit m, and slice s's macro m has bit 9 + 9s + m, where m is 0
to 7 for the data macros and 8 for the byte-valid macro. The AXI4-Lite and TAP entries work in
mission mode. The pin entry runs in the BIST mode of the constraints (``test_mode`` and ``scan_en``
at 0, ``bist_mode`` at 1).

BIST overwrites every macro, so it is an offline test. Only the first start after a core reset is
accepted. The start closes ``host_req_ready`` and refuses new snoop posts, lets snoops already
posted complete, and waits until the engine is empty, with every dirty line written to its channel.
The run itself takes 10 operations a word, 1,280 cycles on the top's 128-word macros (plan, Test
structure), and the interface specification bounds it at 4,096 ``clk`` cycles after the drain. On an
idle engine the BIST simulation of the routed netlists of run release-8, with the slow corner's
delays, took 1,289 ``clk`` cycles from start to done from the pins, 1,291 from AXI4-Lite and 1,299
from the TAP (``runs/excerpts/bist_netlist_r8.txt``). ``bist_fail`` and the fail bits can rise
during the run and are final once ``bist_done`` is 1 (interface specification, BIST). All three
then hold, and the host ports stay closed, until the next core reset. After that reset the engine
starts with empty buffers.

The TAP has BYPASS, IDCODE and MBIST and no boundary-scan register. ``IDCODE`` is a parameter of
``merc_top`` (32'h1000_0001 by default), so a different value needs a rebuild.

Estimates and open items
------------------------

The register-file macros have typical-only Liberty views. Every timing view and timing figure of
the block rests on them and is an estimate. The specification takes each 64x64 macro at 1.0 mW
and each 128x64 at 1.4 mW for IR analysis (48.6 mW for the 45). The locked limits give those
figures as macro power, which sign-off adds to the power that each macro's Liberty view states at
the workload. On run release-8 that view gives 4.99 to 5.05 mW for a 64x64 and 4.97 to 5.12 mW for
a 128x64, so the power and IR figures above count about 6.0 and 6.45 mW a macro, 274.3 mW for the
45. They are therefore estimates at more than the specification's power, and the chip's supply can
take the block's drop figures as bounds for the specification's condition, not as its value.

Run release-8 signs the block off. Both levels give SIGNOFF PASS, and the project's own checks
pass on the same layouts. These are the scan shift simulation, flat timing over both levels, the IR
maps and clock cells (Supply), the targets, the slew on clock paths and the four-state check of the
control outputs after reset. The timing figures of that run are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Setup (SS)
     - Hold (FF)
     - Run
   * - sign-off of ``merc_slice``
     - +56.3 ps
     - +10.6 ps
     - release-8
   * - sign-off of ``merc_top``
     - +43.4 ps
     - +3.6 ps
     - release-8
   * - flat timing over both levels, in func, shift and BIST
     - +28.2 ps
     - +3.6 ps
     - ``scripts/flat_timing.sh`` on release-8

The slew on clock paths reads at most 87.01 ps at SS, 69.22 ps at TT and 64.28 ps at FF, in every
mode, at each of the 75,891 clock pins of the flat layout, against the 100 ps of the block's
constraints (``scripts/clock_slew.sh`` on release-8).

``signoff/pending`` keeps the items that remain open, with their figures. Two of them concern the
chip, and so does one gap of the hand-off:

- The slice's clock-cell margin stays listed, although no clock cell is over its share on run
  release-8 (Supply).
- The macro power that sign-off counts is the specification's estimate added to the Liberty view's
  own, as described above.
- The hand-off has no BIST timing view, since the func view serves (Timing views), and no scan
  description of its own beyond the scan stitch's lists.

The remaining open items do not concern the chip. They are the cells that layout adds beyond the
first estimates, the top's north band, which the floorplan check finds 31.49 um high on the placed
top of run release-8 against the 34.50 um that the slice outline was solved for, the slice views
that the top's own layout reads, whose hold differs from the slice's sign-off parasitics (flat
timing covers the boundary), and one surviving mutant in the BIST controller's idle address.
