Patches of the layout trials
============================

Each patch gives the flow of an uncommitted trial recorded in this folder's parent (``git apply``
on the commit named). The first two apply to commit 0b429da and are not in release 1.0's flow.
Parts of both are in the flow
since commits 78aca2e, b517742 and 56139c6 (layout t39): the t32 grid, the ECOs' hold repair
without padding, no hold repair at the top's global route, and the second pass of port buffers.
The trials t36 to t38 are that flow with one part or another left out.

- ``t33_centre_m6.diff``: layout t33, the centre column's own M6 pairs twice as wide
  (``clock_and_grid.rst``). Layout t32 widened the added pairs as well: drop the check against
  ``original_m6`` in the widening loop.
- ``s31_t35_hold.diff``: layouts s31 and t35 (``cell_growth.rst``): no output hold margin of 40 ps on
  the slice's channel outputs, no hold repair at the top's global route, the ECOs' hold repair
  without padding, the top's ECO margin at 8 ps, and the resize stage buffering bare ports again
  after its setup repair. Layouts s30 and t34 differ in ``set hold_margin 8`` in
  ``flow/merc_slice/cts.tcl`` and ``grt.tcl`` and ``set hold_margin 2`` in ``flow/merc_top/eco.tcl``.
- ``s33_slice_edge_m5.diff``: slice layout s33 (``clock_and_grid.rst``), an M5 pair just inside
  the slice's east edge wherever no macro or its keep-out stands. It applies to commit 59c1fbe.
  The top t40 on it failed flat timing by 3.2 ps of hold at SS.
- ``t49_port_buffer_vt.diff``: top layout t49 (``progress_and_tap.rst``), a faster threshold voltage
  for the port buffer of a channel output on which the router reads a setup miss. It applies to
  the commit that follows a2ce8af, and it ran as committed at a2ce8af. Sign-off read +91 ps on the
  output that the router read at -3.1 ps, so the flow leaves the buffers as placed.
