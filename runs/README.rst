Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V,
100 C) in the func mode unless the row says otherwise; hold is at the fast corner. Overflow is the
global router's or the placer's estimate, DRC the router's count. Area is the standard-cell area
without macros. Each row names its commit and, where one exists, its record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - entries-16/20/24/32
     - slice
     - 8f47ffc
     - synthesis
     - see record
     - 
     - 
     - 
     - 
     - 
     - entries.rst
   * - fp2
     - slice
     - 79f2585
     - global placement + stitch
     - -21
     - -22
     - 
     - 0.099 (placer)
     - 
     - 
     - floorplan in plan.rst
   * - fp2
     - top
     - 79f2585
     - global placement + stitch
     - -1,279
     - -71,400
     - 
     - 0.100 (placer)
     - 
     - 
     - top_congestion.rst
   * - fp3
     - slice
     - c8a91e8
     - global route
     - -96
     - -1,181
     - 
     - 0
     - 
     - 
     - top_congestion.rst
   * - fp3
     - top
     - c8a91e8
     - global route
     - -371
     - -2,001
     - 
     - 0
     - 
     - 
     - top_congestion.rst
   * - slice-route-1
     - slice
     - 6f25aa2
     - GDS, sign-off
     - +57 (sign-off)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 13,542 (67%)
     - slice_ir.rst
   * - slice2
     - slice
     - 4a1408a
     - GDS, power and IR
     - +13 (router)
     - 0
     - +10.4 (router)
     - 0
     - 0
     - 
     - slice_ir.rst
   * - toppost
     - top
     - 6912985
     - GDS (not clean)
     - -263 (router)
     - -3,804
     - -13.1 (router, FF)
     - 0
     - 2,278
     - 9,563
     - top_route.rst
   * - topfix2
     - top
     - 9164d8e
     - GDS (not clean)
     - -112 (sign-off, SS)
     - 
     - -19 (sign-off, FF, outputs)
     - 0
     - 1,148
     - 
     - top_route.rst
   * - slice-signoff-1
     - slice
     - 9b8a7a3 / 6f25aa2
     - whole sign-off
     - +42.6
     - 0
     - +8.9 (FF)
     - 0
     - 0 (DRC pass)
     - 11,356
     - slice_signoff_1.rst
   * - s3
     - top
     - aff58d5
     - GDS; slack, electrical, routing
     - -29.2 (sign-off)
     - 
     - met (sign-off)
     - 0
     - 614
     - 
     - top_route.rst
   * - t7
     - top
     - 8b32952 less port buffers
     - GDS; slack, electrical, routing
     - met (sign-off)
     - 0
     - -5.6 (sign-off, FF)
     - 0
     - 0
     - 
     - top_route.rst
   * - t11
     - top
     - 5f4942d
     - GDS; structure, slack, electrical, routing; IR
     - met (sign-off, all modes)
     - 0
     - met (sign-off)
     - 0
     - 0
     - 
     - top_route.rst, ir/t11
   * - t13
     - top
     - cb2186c
     - GDS; IR
     - 
     - 
     - 
     - 0
     - 0
     - 
     - top_route.rst, ir/t13
   * - slice-signoff-2
     - slice
     - f2f5a39
     - whole sign-off (FAIL: ir 0.90%)
     - +44.8
     - 0
     - met
     - 0
     - 0 (DRC pass)
     - 
     - slice_signoff_2.rst
   * - slice-signoff-3
     - slice
     - 8057a6c
     - whole sign-off, PASS
     - +65.3
     - 0
     - +8.5 (FF)
     - 0
     - 0 (DRC pass)
     - 11,353
     - slice_signoff_2.rst
   * - top-signoff-2
     - top
     - 5325cb5
     - whole sign-off (FAIL: drc M5.S.2, levels; open: electrical, slack, ir)
     - -12.0
     - -16.8
     - +11.7 (FF)
     - 
     - 2 (M5.S.2)
     - 9,163
     - top_layout_2.rst, excerpts/merc_top_signoff_2.txt
   * - slice-signoff-4
     - slice
     - 5325cb5
     - whole sign-off, PASS (again after the top BIST change)
     - +65.3
     - 0
     - +8.5 (FF)
     - 0
     - 0 (DRC pass)
     - 11,353
     - excerpts/merc_slice_signoff_4.txt
   * - t17
     - top
     - 34b1bfb without the slice clock offset, the return-net rule and the 0.3 um strip clearance
     - route, ECO dropped
     - -89.4
     - -12,568
     - +6.4
     - 7,295 edges over the adjusted capacity
     - 72
     - 
     - top_layout_2.rst
   * - t18
     - top
     - 34b1bfb
     - route and ECO
     - +7.5 (router's timer)
     - 0
     - +14.7
     - 7,623 edges over the adjusted capacity
     - 1
     - 
     - top_layout_2.rst
   * - t20
     - top
     - 72496db
     - route and ECO; signoff --only slack, electrical, routing, ir
     - +25.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 
     - 0
     - 
     - top_layout_2.rst
   * - t21
     - top
     - 64c57c6 without its row-end straps, with centre-column M6 pairs and repair_design at global route
     - global route stopped (GRT-0232); without that repair, route and ECO dropped
     - +53.6 (router, route)
     - 0
     - -1.2 (router, route)
     - 
     - 14 (route), 262 (ECO)
     - 
     - top_layout_3.rst
   * - t22
     - top
     - 64c57c6
     - route and ECO; signoff --only slack, electrical, routing, ir (without the slices' power)
     - +14.4 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 
     - 0
     - 
     - top_layout_3.rst
   * - t23
     - top
     - 64c57c6 without its row-end straps
     - route and ECO; signoff --only slack, electrical, routing, ir (without the slices' power)
     - +24.8 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 
     - 0
     - 
     - top_layout_3.rst
   * - top-signoff-3
     - top
     - 64c57c6 (layout equal to t22)
     - whole sign-off (FAIL: ir VSS 1.699%; stale pending rows for drc and electrical; record)
     - +14.4
     - 0
     - +14.2 (FF)
     - 
     - 0 (DRC pass)
     - 8,898
     - top_layout_3.rst
   * - t24
     - top
     - 5f68ee2 with one ECO round
     - route and ECO; signoff --only slack, electrical, routing, power, ir
     - +18.1 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 
     - 0
     - 
     - top_layout_3.rst
   * - t25
     - top
     - t24 with 2 um M9 straps
     - route and ECO; signoff --only slack, electrical, routing, power, ir
     - +18.1 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 
     - 0
     - 
     - top_layout_3.rst
   * - t26
     - top
     - 5f68ee2 (t24's route)
     - ECO in two rounds
     - +5.7 (router)
     - 0
     - +13.8 (router)
     - 
     - 0
     - 
     - top_layout_3.rst
   * - slice-signoff-5
     - slice
     - a4b3cbc
     - whole sign-off, PASS (again after the testbench change)
     - +65.3
     - 0
     - +8.5 (FF)
     - 0
     - 0 (DRC pass)
     - 11,353
     - excerpts/merc_slice_signoff_5.txt
   * - top-signoff-4
     - top
     - bb2440b (layout equal to t26)
     - whole sign-off, PASS
     - +18.1
     - 0
     - +9.8 (FF)
     - 
     - 0 (DRC pass)
     - 9,336
     - top_layout_3.rst, excerpts/merc_top_signoff_4.txt
   * - s27
     - slice
     - uncommitted, on 6c10beb
     - GDS; power and IR
     - +28.6 (router)
     - 0
     - +10.9 (router)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - s28
     - slice
     - uncommitted, equal to 3475f8c
     - GDS; slack, electrical, power, IR
     - +30.4
     - 0
     - +8.9 (FF)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t27
     - top
     - uncommitted, on 6c10beb
     - ECO (dropped)
     - -116.8 (router)
     - 
     - -6.7 (router)
     - 
     - 97
     - 
     - clock_and_grid.rst
   * - t28
     - top
     - uncommitted, on 6c10beb
     - ECO, three rounds
     - -414.1 (router)
     - 
     - -21.0 (router)
     - 
     - 58
     - 
     - clock_and_grid.rst
   * - t29
     - top
     - uncommitted, equal to 3475f8c
     - GDS; slack, electrical, power, IR
     - +24.0
     - 0
     - +2.7 (FF)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t29b
     - top
     - uncommitted, on 6b5578a
     - GDS
     - +17.4 (router)
     - 0
     - +3.2 (router)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t30
     - top
     - uncommitted, on 3475f8c
     - GDS (ECO dropped); IR what-if
     - +1.5 (router)
     - 
     - +11.3 (router)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - signoff-6
     - both
     - 3475f8c, clean checkout
     - make signoff and make handoff, SIGNOFF PASS at both levels
     - slice +30.4, top +24.0, flat +5.1
     - 0
     - slice +8.9, top +2.7, flat +8.9 (FF)
     - 
     - 0 (DRC pass)
     - slice 11,294, top 9,129
     - signoff_6.rst, excerpts/merc_*_signoff_6.txt, ir/signoff-6
   * - s29
     - slice
     - uncommitted, on 0b429da (cell-growth proposals 3 and 4)
     - GDS; slack, electrical, power, IR
     - +35.4
     - 0
     - +11.0 (FF)
     - 
     - 0
     - 
     - cell_growth.rst
   * - t31
     - top
     - uncommitted, on 0b429da with s29 (cell-growth proposal 1)
     - GDS; slack, electrical, power, IR (slack and electrical fail)
     - +34.3
     - 0
     - -2.4 (TT)
     - 
     - 0
     - 
     - cell_growth.rst
   * - t32
     - top
     - uncommitted, on 0b429da (centre-column M6 twice as wide)
     - GDS (ECO dropped); power, IR
     - +3.2 (router)
     - 
     - -17.2 (router)
     - 
     - 32
     - 
     - clock_and_grid.rst, ir/t32
   * - t33
     - top
     - uncommitted, on 0b429da (the column's own M6 pairs twice as wide)
     - GDS; slack, electrical, power, IR (slack fails)
     - +49.0
     - 0
     - -3.65 (FF)
     - 
     - 0
     - 
     - clock_and_grid.rst, ir/t33
   * - s30
     - slice
     - uncommitted, on 0b429da (s29 with the ECO's hold repair padding nothing)
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - cell_growth.rst
   * - t34
     - top
     - uncommitted, on 0b429da (t31 on s30, the ECO padding nothing, bare ports buffered again after resize)
     - GDS; slack, electrical, power, IR (slack and electrical fail)
     - +38.2
     - 
     - -5.2 (FF)
     - 
     - 0
     - 
     - cell_growth.rst
   * - s31
     - slice
     - uncommitted, on 0b429da (s30 with the hold margins back at 15 ps)
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - cell_growth.rst
   * - t35
     - top
     - uncommitted, on 0b429da (t34 on s31)
     - GDS (router: setup and hold missed)
     - -5.3 (router)
     - 
     - -0.1 (router)
     - 
     - 3
     - 
     - cell_growth.rst
   * - release-1
     - both
     - 0b429da, clean checkout
     - make signoff and make handoff, SIGNOFF PASS at both levels; release 1.0
     - slice +30.4, top +24.0, flat +5.1
     - 0
     - slice +8.9, top +2.7, flat +8.9 (FF)
     - 
     - 0 (DRC pass)
     - slice 11,294, top 9,129
     - release_1.rst, excerpts/merc_*_signoff_r1.txt, handoff_r1.txt, bist_netlist_r1.txt, clock_slew_r1.txt, ir/release-1
   * - s32
     - slice
     - 0b429da with the channel inputs at 40 ps and the ECO padding nothing (in the flow at 78aca2e)
     - GDS; slack, electrical, power, IR
     - +38.4
     - 0
     - +8.5 (FF)
     - 
     - 0
     - 
     - cell_growth.rst
   * - t36
     - top
     - uncommitted, on 0b429da with s32 (centre-column M6 twice as wide, every pair)
     - GDS; slack, electrical, power, IR
     - +51.4
     - 0
     - +13.5 (FF)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t37
     - top
     - uncommitted, on 0b429da with s32 (no top change)
     - GDS
     - +7.6 (router)
     - 
     - +8.2 (router)
     - 
     - 0
     - 
     - cell_growth.rst
   * - t38
     - top
     - uncommitted, on 0b429da with s32 (no hold repair at global route, the ECO padding nothing, bare ports buffered again)
     - GDS
     - +18.0 (router)
     - 
     - +2.6 (router)
     - 
     - 0
     - 
     - cell_growth.rst
   * - t39
     - top
     - 0b429da with s32 and t36's and t38's changes (in the flow at 56139c6)
     - GDS; slack, electrical, power, IR; flat timing
     - +48.1, flat +18.8
     - 0
     - +5.2 (FF), flat +6.4
     - 
     - 0
     - 
     - cell_growth.rst, clock_and_grid.rst, ir/t39
   * - release-2
     - both
     - 96a373e, clean checkout
     - make signoff and make handoff, SIGNOFF PASS at both levels; release 1.1
     - slice +38.4, top +48.1, flat +18.8
     - 0
     - slice +8.5, top +5.2, flat +6.4 (FF)
     - 
     - 0 (DRC pass)
     - slice 11,312, top 8,683
     - release_2.rst, excerpts/merc_*_signoff_r2.txt, handoff_r2.txt, bist_netlist_r2.txt, clock_slew_r2.txt, ir/release-2
   * - s33
     - slice
     - uncommitted, on 59c1fbe (an M5 pair at the east edge beside the macro column)
     - GDS; slack, electrical, power, IR, grid
     - +29.1
     - 0
     - +10.8 (FF)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t40
     - top
     - uncommitted, on 59c1fbe with s33
     - GDS; slack, electrical, power, IR; flat timing (fails)
     - +3.9, flat +22.9
     - 0
     - +6.3 (FF), flat -3.2 (SS)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - s34
     - slice
     - 14313a2 (the released slice flow, rebuilt)
     - GDS; whole sign-off beside trial runs: SIGNOFF FAIL, the exceptions audit timed out
     - +38.4
     - 0
     - +8.5 (FF)
     - 
     - 0 (DRC pass)
     - 11,312
     - clock_and_grid.rst
   * - t41
     - top
     - uncommitted, on 14313a2 (M5 straps into the macros' keep-outs, clock cells on the M5 pairs)
     - route; the ECO was dropped
     - 
     - 
     - 
     - 
     - 50 after the route
     - 
     - clock_and_grid.rst
   * - t42
     - top
     - uncommitted, on 14313a2 (as t41, M5 pairs in the centre column)
     - GDS; slack, electrical, power, IR; flat timing
     - +6.0, flat +3.0
     - 0
     - +5.3 (FF), flat +5.3
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t43
     - top
     - uncommitted, on 14313a2 (as t42, M7 pairs in the centre column)
     - GDS; slack (fails), electrical, power, IR
     - +46.6
     - 0
     - -0.6 (FF)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t44
     - top
     - uncommitted, on 14313a2 (as t42, no two moved clock cells on one via stack)
     - GDS; slack, electrical, power, IR
     - +5.2
     - 0
     - +6.1 (FF)
     - 
     - 0
     - 
     - clock_and_grid.rst
   * - t45
     - top
     - the flow of 9ad6a9e (as t43 with t44's rule), on the released slice
     - GDS; whole sign-off, SIGNOFF FAIL (levels: the slice's report; record: area and wire
       length); flat timing; clock slew at SS in func
     - +39.2, flat +17.2
     - 0
     - +4.6 (FF), flat +4.6
     - 
     - 0 (DRC pass)
     - 9,030
     - clock_and_grid.rst, ir/t45, excerpts/merc_top_signoff_t45.txt
   * - release-3
     - both
     - 04ea69d, clean checkout
     - make signoff stopped: the slice's sign-off failed on its exceptions audits' 60-minute
       time-out; the top built to GDS (t45's layout), not signed off
     - slice +38.4
     - 0
     - slice +8.5 (FF)
     - 
     - 
     - slice 11,312
     - release_3.rst
   * - s35
     - slice
     - release-3's layout, configuration of 1e99da1 (patience = 3)
     - whole sign-off: SIGNOFF PASS, 28 checks (119 min)
     - +38.4
     - 0
     - +8.5 (FF)
     - 
     - 0 (DRC pass)
     - 11,312
     - release_3.rst, excerpts/merc_slice_signoff_s35.txt
   * - t46
     - top
     - release-3's layout, configuration of 1e99da1 (patience = 3), after s35
     - whole sign-off: SIGNOFF PASS, 29 checks (80 min); IR maps with no miss
     - +39.2
     - 0
     - +4.6 (FF)
     - 
     - 0 (DRC pass)
     - 9,030
     - release_3.rst, excerpts/merc_top_signoff_t46.txt, ir/t46
   * - s36
     - slice
     - 31f8a36 (round-robin picks; outline solved from the area)
     - GDS and views
     - +14.6 (router)
     - 0
     - +9.7 (FF, router)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - t47
     - top
     - 31f8a36, on s36
     - scan stitch stopped (DPL-0033); die 487.94 x 244.08 um, over the die-area goal
     - -78 at placement
     - 
     - 
     - 
     - 
     - 
     - progress_and_tap.rst
   * - s37
     - slice
     - 2cab7bb (the frozen core)
     - GDS and views; sign-off's slack and electrical checks pass
     - +15.0 (router)
     - 0
     - +12.4 (FF, router)
     - 
     - 0
     - 11,338
     - progress_and_tap.rst
   * - t48
     - top
     - 2cab7bb, on s37
     - GDS after three ECO rounds
     - -3.1 (router, ch0_cmd_addr[28])
     - -5.2
     - +1.7 (FF, router)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - t49
     - top
     - a2ce8af without the markers rounds, on s37
     - GDS after one ECO round
     - +5.8 (router)
     - 0
     - +2.2 (FF, router)
     - 
     - 9
     - 
     - progress_and_tap.rst, patches/t49_port_buffer_vt.diff
   * - t50
     - top
     - a2ce8af, on s37
     - GDS; sign-off's slack check fails hold at SS by 1.0 ps on one input
     - +5.8 (router), +91.3 at ch0_cmd_addr[28] (sign-off)
     - 0
     - +2.2 (FF, router), -1.0 (SS, sign-off)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - t51
     - top
     - a1e9041, on s37
     - GDS; sign-off's slack and electrical checks pass
     - +27.9 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - release-4
     - both
     - a1e9041, clean checkout
     - make signoff stopped during the slice's sign-off: its mutant draw caught 25 of 30 (bar 26);
       the slice's layout that of s37
     - slice +15.0 (router)
     - 0
     - slice +12.4 (FF, router)
     - 
     - 
     - 
     - progress_and_tap.rst, mutants_slice.rst
   * - s38
     - slice
     - 81e5b2d, clean checkout (release-5)
     - whole sign-off: SIGNOFF PASS, 27 checks (48 min)
     - +36.8
     - 0
     - +6.9 (FF)
     - 
     - 0 (DRC pass)
     - 11,259
     - progress_and_tap.rst, excerpts/merc_slice_signoff_r5.txt
   * - t52
     - top
     - 81e5b2d, clean checkout (release-5), after s38
     - whole sign-off: SIGNOFF FAIL, 28 checks pass, crossings fails on the order of two entries;
       own checks pass but the clock slew (219.06 ps at SS); hand-off 13 of 13
     - +27.9; flat +6.4
     - 0
     - +3.4 (FF); flat +3.4
     - 
     - 0 (DRC pass)
     - 9,141
     - progress_and_tap.rst, excerpts/merc_top_signoff_r5.txt, clock_slew_r5.txt, handoff_r5.txt,
       bist_netlist_r5.txt, ir/release-5
   * - t53
     - top
     - release-5's layout, configuration and bench of b7e6b73, after s38
     - whole sign-off: SIGNOFF PASS, 29 checks (39 min)
     - +27.9
     - 0
     - +3.4 (FF)
     - 
     - 0 (DRC pass)
     - 9,141
     - progress_and_tap.rst, excerpts/merc_top_signoff_t53.txt
   * - s39
     - slice
     - 396c778 (every macro's leaf clock buffer a BUFx12f)
     - GDS and views; sign-off's parasitics only
     - +30.7 (router)
     - 0
     - +10.6 (FF, router)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - t54
     - top
     - 396c778, on s39
     - GDS; sign-off's parasitics only; flat clock slew 85.45 ps at SS, 63.05 ps at FF, none over
     - +26.8 (router)
     - 0
     - +6.1 (FF, router)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - s40
     - slice
     - 584caf1, release run release-6
     - whole sign-off: SIGNOFF PASS, 27 checks
     - +56.3
     - 0
     - +10.6 (FF)
     - 
     - 0 (DRC pass)
     - 11,341
     - progress_and_tap.rst, excerpts/merc_slice_signoff_r6.txt
   * - t55
     - top
     - 584caf1, release run release-6, on s40
     - whole sign-off: SIGNOFF FAIL, slack (hold on host inputs)
     - +51.4
     - 0
     - -12.4 (FF)
     - 
     - 0 (DRC pass)
     - 8,983
     - progress_and_tap.rst, excerpts/merc_top_signoff_r6.txt
   * - t56
     - top
     - 88e8008 (host inputs keep 25 ps more hold in layout), on s40
     - GDS; sign-off's slack group only: pass
     - +3.9
     - 0
     - +5.6 (FF)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - s41
     - slice
     - 88e8008, release run release-7
     - whole sign-off: SIGNOFF PASS, 27 checks
     - +56.3
     - 0
     - +10.6 (FF)
     - 
     - 0 (DRC pass)
     - 11,341
     - progress_and_tap.rst, excerpts/merc_slice_signoff_r7.txt
   * - t57
     - top
     - 88e8008, release run release-7, on s41
     - whole sign-off: SIGNOFF PASS, 29 checks; flat setup -11.2 ps at SS
     - +3.9
     - 0
     - +5.6 (FF)
     - 
     - 0 (DRC pass)
     - 9,232
     - progress_and_tap.rst, excerpts/merc_top_signoff_r7.txt, flat_timing_r7.txt
   * - t58
     - top
     - 5c0df98 (host inputs keep 25 ps more setup in layout), on s40
     - GDS; sign-off's slack group only: pass; flat func +28.2 ps at SS, hold +3.6 ps at FF
     - +43.4
     - 0
     - +3.6 (FF)
     - 
     - 0
     - 
     - progress_and_tap.rst
   * - s42
     - slice
     - 809eda4, release run release-8
     - whole sign-off: SIGNOFF PASS, 27 checks
     - +56.3
     - 0
     - +10.6 (FF)
     - 
     - 0 (DRC pass)
     - 11,341
     - progress_and_tap.rst, excerpts/merc_slice_signoff_r8.txt
   * - t59
     - top
     - 809eda4, release run release-8, on s42
     - whole sign-off: SIGNOFF PASS, 29 checks; flat +28.2 ps at SS, hold +3.6 ps at FF
     - +43.4
     - 0
     - +3.6 (FF)
     - 
     - 0 (DRC pass)
     - 9,084
     - progress_and_tap.rst, excerpts/merc_top_signoff_r8.txt, flat_timing_r8.txt
