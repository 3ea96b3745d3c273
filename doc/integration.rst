Dunagiri-MERC integration notes
===============================

``merc_top`` is delivered as one hard block of about 482 x 241 um with its interface on the long
south edge and its control and test pins on the east edge. It needs one clock, three resets, a
CXL.mem host port, four channel controllers, an AXI4-Lite master, the TAP and the tester's scan and
BIST pins. The port list and the protocols are in the interface document. These notes cover what
the chip around the block must do.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 900 MHz
     - core clock, must run whenever a reset is asserted
   * - ``axi_clk`` (output)
     - 450 MHz
     - ``clk`` divided by two in the block, for the AXI4-Lite master
   * - ``tck``
     - up to 50 MHz
     - asynchronous to ``clk``, may be stopped

The AXI4-Lite master must clock its side of the interface from the forwarded ``axi_clk``. The
divider's phase after a core reset is not fixed, so a master running on its own copy of ``clk`` / 2
could be a whole ``clk`` period away from the block's. The block's AXI4-Lite ports are timed with
1.0 ns of input and output delay against the clock at the ``axi_clk`` pin. The wire out to the
master, the master's clock-to-output time and the wire back must fit in 1.0 ns, and so must the
wires to the master plus its setup time, less the clock wire's delay. ``axi_clk`` stops (low)
while the core reset is asserted and follows ``clk`` while ``scan_en`` is 1.

The host ports are timed with 440 ps and the channel ports with 560 ps of input and output delay
against ``clk``, with 30 ps of setup and 8 ps of hold uncertainty. The chip's clock tree must
deliver ``clk`` to the block's pin with its latency accounted in those budgets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 16 ``clk`` cycles
     - core and slices, synchronized inside
   * - ``rst_axi_n``
     - 16 ``clk`` cycles
     - AXI4-Lite registers, synchronized and stretched inside
   * - ``trst_n``
     - 2 ``tck`` cycles, any length with ``tck`` stopped
     - release at least 10 ns before a rising edge of ``tck``

At power-up, assert all three resets with ``clk`` running, hold each for at least its minimum
length, and release them in any order. The AXI4-Lite master must be reset together with
``rst_axi_n``, because a transfer in progress is dropped without a response. Either reset can be
applied alone later, and the interface document (Clocks and resets) states what each does.

After ``rst_n`` rises, the host readies stay low until the slices are out of reset and all four
channels have finished the flush handshake. The host must simply wait for ready.

``axi_clk`` does not run during the core reset, so at power-up the AXI4-Lite outputs stay unknown
until the first ``axi_clk`` edge after the resets end, which resets them. A master clocked from
``axi_clk`` sees known values from its second sample on. An AXI4-Lite command written on the last
``axi_clk`` edge before a core reset (a snoop post, a clear or a BIST start) takes effect after the
reset.

Channel controllers
-------------------

Each channel controller serves the lines whose host address bits [1:0] equal its number, runs on
``clk``, and must keep to the channel protocol in the interface document. In particular it:

- returns exactly two read beats per read command, in command order, and can't be stopped by the
  engine,
- returns the data of an earlier write for a later read of the same line,
- takes two write beats per write command, which may come before, with or after the command,
- answers ``chN_flush_req``. On a rise it discards every read it has not finished returning and
  every write not received whole, then raises ``chN_flush_ack``, holds it until the request falls,
  and drops it within 8 ``clk`` cycles after that.

The controller need not be reset by ``rst_n``. It must be able to answer the flush handshake from
the first cycle of a core reset.

Pin order
---------

The south edge carries, from west to east, ``ch0_``, ``ch1_``, host, ``ch2_`` and ``ch3_``, which
is the fabric neighbour's order. Within a group the buses follow the port order of ``merc_top``, and each bus is
in ascending bit order from west to east. The pins are on M5 and M7, each group under its own slice or under the centre
column: a channel group is 628 pins (about 35 um) and the host group 1,316 (about 73 um). The
channel pins stand directly at the slices' own channel pins, because the top has no register of
its own on the channel ports. The east edge carries ``clk``, the resets,
``axi_clk`` and the AXI4-Lite ports, the test pins and the TAP, on M4 and M6.

The block has VDD and VSS bumps alternating on a 50 um grid, none within 40 um of the south edge,
which is kept for the package's signal escape. The block's power mesh is on M8 and M9.

Size and test
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - outline
     - about 482 x 241 um (482.1 x 241.1 um as placed), 2:1
   * - cells
     - about 252,000: 33,552 in the top and 54,670 in each of the four slices, at synthesis
       (estimates)
   * - macros
     - 45 register files: 9 x 128x64 in the top, 9 x 64x64 in each slice
   * - scan chains
     - 45, on ``scan_in[44:0]`` and ``scan_out[44:0]``: 9 per slice (chains 9s to 9s+8), 8 top core
       chains (36 to 43) and the AXI4-Lite chain (44), about 1,413 flops in the longest
   * - entries per slice
     - ``ENTRIES`` = 20, 14 for reads, flushes and snoops and 6 for writes

The tester shifts at up to 100 MHz, so a pattern takes about 15.3 us to shift. The chains are
stitched in the layout, and their order is in the layout's scan report.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with the slices merged in
   * - LEF
     - abstract with the outline, the pins and the obstructions
   * - Liberty
     - one timing view per corner, SS 0.63 V 100 C for setup and FF for hold
   * - netlist
     - routed Verilog netlist with scan chains and BIST, and the slices as instances
   * - SPEF
     - parasitics of the top and of each slice, one file per corner
   * - SDC
     - the func, shift and bist modes of the block (``constraints/``)

The macros have a typical-only Liberty view, derated by 10%, so every timing view, like every
timing figure of the block, is an estimate. Each corner's view is written in a session of its own,
because a session with several corners gives every view the slow corner's clock-to-output arcs,
which would hide hold paths at the chip level. The arcs count from the ``clk`` pin and include the
block's clock insertion delay. The default ``IDCODE`` is 32'h1000_0001, and a different value needs
a rebuild with the parameter set.

Every view is to be built by ``make`` from the repository. The layout of the top reaches global
placement and scan stitching so far, so the top's routed views (GDS, LEF, Liberty, netlist, SPEF)
are not built yet.

BIST access
-----------

All 45 macros are tested by March C- at core speed, from any of three sources:

- the pins, with ``bist_mode`` = 1 and a rising edge on ``bist_start``, reading ``bist_done`` and
  ``bist_fail``,
- AXI4-Lite, writing 1 to ``BIST_CTRL`` (0x300) and reading ``BIST_STATUS`` (0x304) and the fail
  bits at 0x308 and 0x30C,
- the TAP, with instruction MBIST (4'b1000) and its 48-bit data register.

A start closes the host ports and drains the engine before the run, and the ports stay closed until
the next core reset, so BIST is an offline test. In mission mode tie ``test_mode``, ``scan_en`` and
``bist_mode`` to 0.
