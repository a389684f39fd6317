Runs
====

Each run that decided something has a record beside this table. Figures are at SS (0.63 V, 100 C) with the SRAM's typical-only view derated by 10%, so every top figure that passes through an SRAM is an estimate. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `synth_buffers <synth_buffers.rst>`_
     - 00ea857
     - tile
     - placement
     - +54.5
     - 0
     - not timed
     - -
     - -
     - 1,447 (cells)
   * - `top_size <top_size.rst>`_
     - cea7a60
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 64,432 cells (sign-off count)
   * - `top_placed <top_placed.rst>`_ (top3)
     - cea7a60
     - top
     - placement
     - -90.9
     - -0.59
     - not timed
     - -
     - -
     - 48,007 (56%)
   * - `top_placed <top_placed.rst>`_ (top4)
     - f7e537b
     - top
     - placement
     - -41.5
     - -0.15
     - not timed
     - -
     - -
     - 48,021 (56%)
   * - tile placement (``make tile-timing``)
     - f7e537b
     - tile
     - placement
     - +54.5
     - 0
     - not timed
     - -
     - -
     - 1,447 (60%)
   * - `sram_access <sram_access.rst>`_
     - f7e537b
     - top (SRAM nets)
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - `tile_signoff <tile_signoff.rst>`_
     - 4e4ee9a
     - tile
     - sign-off (SIGNOFF PASS)
     - +46.7
     - 0
     - +10.5 ps (FF)
     - 0
     - 0
     - 1,544 (65.0%)
   * - `top_placed <top_placed.rst>`_ (top5)
     - 4e4ee9a
     - top
     - placement
     - -7.7
     - -0.01
     - not timed
     - -
     - -
     - 48,043 (56%)
   * - `top_clock <top_clock.rst>`_
     - 4e4ee9a
     - top
     - clock tree
     - -68.5 (before repair)
     - -4.29
     - -88.9 ps (FF, before repair)
     - -
     - -
     - -
   * - `top_route <top_route.rst>`_
     - e5e2122
     - top
     - global route (stopped at GRT-0228)
     - -28.1 (estimate)
     - -0.30
     - -81.3 ps (FF)
     - 0
     - -
     - 49,073 (57%)
   * - `top_route <top_route.rst>`_ (full re-route)
     - 55af56d
     - top
     - global route
     - -30.3 (estimate)
     - -0.42
     - -83.5 ps (FF)
     - 0
     - -
     - 49,100 (57%)
   * - `top_route <top_route.rst>`_ (detailed route)
     - 55af56d
     - top
     - detailed route
     - -49.8 (extracted, flow)
     - -0.59
     - -103.8 ps (FF)
     - 0
     - 0 (router)
     - 49,100 (57%)
   * - `top_signoff <top_signoff.rst>`_
     - 5215ba3
     - top
     - sign-off (SIGNOFF FAIL)
     - -76.5
     - -1.95
     - -86.7 ps (FF), 20,033 endpoints
     - 0
     - 0
     - 49,100 (57%)
   * - `top_eco <top_eco.rst>`_ (repair)
     - 5215ba3
     - top
     - ECO repair, placed
     - -2.6 (placement estimates on changed nets)
     - -0.005
     - -67.1 ps (FF, TNS -4.3 ns), worst at the skid registers
     - 0 (global route)
     - -
     - 51,050 (59%)
   * - `tile_signoff <tile_signoff.rst>`_ (input group ahead of the mean)
     - 37fac3e
     - tile
     - sign-off (SIGNOFF PASS, 27 checks)
     - +34.0
     - 0
     - +3.0 ps (FF), 545 hold buffers
     - 0
     - 0
     - 1,494 (62.9%)
   * - `top_clock <top_clock.rst>`_ (designed structure)
     - 6464ce1
     - top
     - clock tree and hold repair
     - -52.4 (placement estimate)
     - -2.97
     - -70.0 ps (FF alone) before repair, -43.4 ps after 2,837 buffers
     - -
     - -
     - 49,861 (57%)
   * - `top_clock <top_clock.rst>`_ (chains within groups, two corners)
     - 08b980e
     - top
     - global route, stopped with overflow
     - -84.9 (placement estimate)
     - -3.66
     - 2,361 endpoints before repair, -11.9 to -10.3 ps after 1,642 cells
     - 1,196 (three rounds, separate route)
     - -
     - 49,719 (57%)
   * - `top_clock <top_clock.rst>`_ (write registers moved, router margins)
     - 72f492c
     - top
     - global route
     - -54.9 (global-route estimate)
     - -0.71
     - -10.8 ps (FF) after 1,692 cells
     - 0
     - -
     - 49,857 (57%)
   * - `top_clock <top_clock.rst>`_ (detailed route)
     - 72f492c
     - top
     - detailed route, first pass stopped at 60%
     - -
     - -
     - -
     - 0
     - 30,134 at 60% of the first pass
     - -
   * - `top_clock <top_clock.rst>`_ (lead from the mean)
     - 1e981e8
     - top
     - tree
     - -99.0 (placement estimate)
     - -5.02
     - 4,025 endpoints before repair, -51.7 ps after 2,888 cells (limit)
     - -
     - -
     - 50,124 (58%)
   * - `top_clock <top_clock.rst>`_ (hold at global route)
     - f170bfb
     - top
     - global route
     - -56.3 (global-route estimate)
     - -0.75
     - -10.8 ps (SS, one scan input) after 1,692 + 331 cells
     - 0
     - -
     - 49,882 (57%)
   * - `top_clock <top_clock.rst>`_ (detailed route, first pass)
     - f170bfb
     - top
     - detailed route, stopped after its first pass
     - -
     - -
     - -
     - 0
     - 56,170 after the first pass
     - -
   * - `top_clock <top_clock.rst>`_ (write registers laid ahead of global placement)
     - 036d416
     - top
     - tree
     - -72.0 (placement estimate)
     - -2.45
     - 2,278 endpoints before repair, -12.1 ps after 1,836 cells
     - -
     - -
     - 47,406 (55%)
   * - `top_clock <top_clock.rst>`_ (write registers laid ahead of global placement)
     - 036d416
     - top
     - global route
     - -54.1 (global-route estimate)
     - -0.40
     - -2.2 ps after 1,836 + 172 cells
     - 0
     - -
     - 47,453 (55%)
   * - `top_route <top_route.rst>`_ (detailed route of the laid write registers)
     - 036d416
     - top
     - detailed route, stopped in its second pass
     - -
     - -
     - -
     - 0
     - 46,569 after the first pass, 35,846 at 30% of the second
     - -
   * - `top_route <top_route.rst>`_ (balancing again at global route, not kept)
     - 036d416 with a trial change
     - top
     - global route, stopped before repair
     - -98.3 (global-route estimate, before repair)
     - -
     - -18.1 ps before repair
     - 0
     - -
     - -
   * - `top_clock <top_clock.rst>`_ (first tree stage of the spread placement, stopped)
     - 54f13e5 before its tree changes
     - top
     - tree, stopped in balancing
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top_clock <top_clock.rst>`_ (deeper input stage, density 0.50, taps kept in place)
     - 54f13e5
     - top
     - global route
     - -46.5 functional, -148.0 on the flow's scan_en bound (global-route estimate)
     - -0.63
     - -2.9 ps after 1,618 + 151 cells
     - 0
     - -
     - 47,536 (55%)
   * - `top_route <top_route.rst>`_ (detailed route of the spread placement)
     - 54f13e5
     - top
     - detailed route, stopped after its first pass
     - -
     - -
     - -
     - 0
     - 43,489 after the first pass (95 min), three quarters in the south region
     - -
   * - `top_route <top_route.rst>`_ (global route at 25% on every layer, trial)
     - 54f13e5 with the margins of 2e36f44
     - top
     - first global route only, no repair
     - -
     - -
     - -
     - 0
     - -
     - -
   * - `top_route <top_route.rst>`_ (global-route stage at 25% on every layer)
     - 2e36f44
     - top
     - global route
     - -47.3 functional, -208.2 on the flow's scan_en bound (global-route estimate)
     - -0.59
     - -92.2 ps on a few queue registers after 1,618 + 108 cells
     - 0
     - -
     - 47,535 (55%)
   * - `top_route <top_route.rst>`_ (detailed route at 25% on every layer)
     - 2e36f44
     - top
     - detailed route, stopped at 30% of its second pass
     - -
     - -
     - -
     - 0
     - 39,155 after the first pass (98 min), 29,337 at 30% of the second
     - -
   * - `top_route <top_route.rst>`_ (local trees without the rule)
     - 368fdc2
     - top
     - routed and extracted (``flow/finish.tcl``)
     - -13.1 (extracted); -46.9 functional at global route
     - -0.07
     - -11.0 ps at SS, -9.6 ps at FF (extracted)
     - 0
     - 0 after seven passes (58 min, peak 19 GB)
     - 47,533 (55%)
   * - `top_signoff <top_signoff.rst>`_ (layout of 368fdc2, partial)
     - 57e091d, layout of 368fdc2
     - top
     - sign-off without function, logic-proof, drc and lvs checks
     - see record
     - -
     - see record
     - -
     - -
     - -
   * - `top_signoff <top_signoff.rst>`_ (layout of 368fdc2, timing checks)
     - cd18170, layout of 368fdc2
     - top
     - sign-off's slack, clocks and electrical checks
     - -13.1 (sign-off)
     - -0.07
     - -15.4 ps at SS, -9.6 ps at FF (sign-off)
     - -
     - -
     - -
   * - `top_route <top_route.rst>`_ (scan enable tree)
     - cd18170
     - top
     - detailed route, clean
     - -51.9 at global route
     - -0.73
     - -3.5 ps at global route
     - 0
     - 0 after five passes (47.5 min, peak 19.2 GB)
     - 47,439 (55%)
   * - `top_signoff <top_signoff.rst>`_ (route of cd18170 before the ECO)
     - cd18170
     - top
     - full sign-off run, see record
     - -21.8 (sign-off)
     - -0.21
     - -26.8 ps at FF, 386 endpoints (sign-off)
     - 0
     - drc: 2 markers of M6.W.3
     - -
   * - `top_eco <top_eco.rst>`_ (on the route of cd18170)
     - cd18170
     - top
     - ECO repair and full reroute, clean; extracted
     - -23.0 (extracted)
     - -0.12
     - -4.5 ps at SS, -2.6 ps at FF (extracted)
     - 0
     - 0 after seven passes (54.5 min, peak 21.1 GB)
     - 47,587 (55%)
   * - `top_route <top_route.rst>`_ (trunk at the minimum width)
     - b768dc3
     - top
     - detailed route, clean
     - -51.9 at global route
     - -0.73
     - -3.5 ps at global route
     - 0
     - 0 after seven passes (48.6 min, peak 19.4 GB)
     - 47,439 (55%)
   * - `top_eco <top_eco.rst>`_ (useful skew, on the route of b768dc3)
     - b768dc3
     - top
     - ECO repair and full reroute, clean; extracted
     - -10.6 (extracted)
     - -0.03
     - -3.8 ps at SS, -8.9 ps at FF (extracted)
     - 0
     - 0 after seven passes (49.4 min, peak 21.3 GB)
     - 47,704 (55%)
   * - `top_eco <top_eco.rst>`_ (clock wires kept, a trial, on the route of b768dc3)
     - trial before f00ba1e, not committed
     - top
     - detailed route stopped after its first pass
     - -
     - -
     - -
     - 0
     - 483,982 after the first pass (24.2 min), stopped
     - -
   * - `top_eco <top_eco.rst>`_ (slew before hold, hold to 20 and 10 ps, on the route of b768dc3)
     - f00ba1e
     - top
     - ECO repair and full reroute, clean; extracted
     - -12.6 (extracted)
     - -0.04
     - +12.7 ps at SS, +5.7 ps at FF (extracted)
     - 0
     - 0 after eight passes (50.3 min, peak 21.6 GB)
     - 48,990 (56%)
   * - `top_signoff <top_signoff.rst>`_ (layout after the ECO of f00ba1e, full run stopped)
     - f00ba1e
     - top
     - full sign-off run, stopped before its clocks, ir, routing and other checks ended
     - -12.6 (sign-off)
     - -0.04
     - every hold item passes (sign-off)
     - 0
     - drc passes on 180 of 896 windows
     - -
   * - `top_signoff <top_signoff.rst>`_ (checks left on the layout of f00ba1e)
     - f00ba1e, judged from a checkout of 30a9903
     - top
     - exceptions, constrained, clocks, sdc, macros, ir, routing, levels
     - -
     - -
     - -
     - 0
     - routing passes (0 router violations)
     - ir fails on VSS, 2.30%
   * - `top_eco <top_eco.rst>`_ (second ECO, tries 1 to 3, kept wires routed or fixed, extraction in the repair session)
     - trials before 5aae383, not committed
     - top
     - repair ended; detailed route stopped in its first pass
     - +5.4 (placement estimates of the changed nets)
     - 0
     - +5.7 ps (both corners, typical extraction)
     - 0
     - 2,626,677 / 4,337,206 (first pass) / 2,990 at 60%, stopped
     - 77 cells changed
   * - `top_eco <top_eco.rst>`_ (second ECO, tries 4 and 5, kept wires fixed through a DEF)
     - 5aae383
     - top
     - repair and route around fixed wires; finished in a folder of its own
     - not read (SPEF of the DEF-read database not fully annotated)
     - -
     - not read
     - 0
     - 1 short on M2 after 64 passes (43.7 min, peak 23.6 GB)
     - 48,996 (56%)
   * - `rtl_corrections <rtl_corrections.rst>`_ (bench runs of the five corrections)
     - 4181921
     - top
     - RTL bench, each new test failing with its own mend taken back
     - -
     - -
     - -
     - -
     - -
     - 68,952 cells (sign-off count)
   * - `top_corrected <top_corrected.rst>`_ (global route of the corrected RTL)
     - 4181921
     - top
     - global route
     - -60.0 (estimates)
     - -1.37
     - -3.8 ps
     - 0
     - -
     - 48,202 (55%)
   * - `top_corrected <top_corrected.rst>`_ (final layout of the corrected RTL, after the ECO stage)
     - 4181921
     - top
     - ECO stage routed and finished, extracted in the flow; not signed off
     - -25.1 (flow, SS)
     - -0.30
     - +0.4 ps SS, +2.3 ps FF
     - 0
     - 0 router violations
     - 49,954 (57%)
   * - `top_corrected <top_corrected.rst>`_ (part of a sign-off run of the corrected top, stopped to land)
     - 4181921
     - top
     - lock, design, size, structure, equiv, crossings, placement and grid pass; rtl fails on register pairing
     - -
     - -
     - -
     - 0
     - -
     - -
   * - `top_port_paths <top_port_paths.rst>`_ (global route, port paths restructured, denser top grid)
     - f02ceb2
     - top
     - global route
     - -73.8 (estimates)
     - -0.71
     - -6.4 ps
     - 0
     - -
     - -
   * - `top_port_paths <top_port_paths.rst>`_ (ir and rtl checks on the detailed route, before the ECO stage)
     - f02ceb2 (configuration of a1973fc)
     - top
     - detailed route, clean; ir passes (VDD 1.00%, VSS 1.26%), rtl passes
     - -
     - -
     - -
     - 0
     - 0 router violations
     - -
   * - `top_port_paths <top_port_paths.rst>`_ (final layout after the ECO stage)
     - f02ceb2
     - top
     - ECO stage routed and finished, extracted in the flow; size, structure, equiv, rtl, crossings and placement pass; not signed off
     - -29.4 (flow, SS)
     - -0.09
     - +2.2 ps SS, +6.8 ps FF
     - 0
     - 0 router violations
     - 49,845 (57%)
   * - `top_adders <top_adders.rst>`_ (global route, the exact unit's adders mapped as written)
     - 6bd013d
     - top
     - global route
     - -10.1 (estimates)
     - -0.08
     - -6.4 ps
     - 0
     - -
     - -
   * - `top_adders <top_adders.rst>`_ (final layout after the ECO stage)
     - 6bd013d
     - top
     - ECO stage routed and finished, extracted in the flow; a full sign-off run ended by a machine stop after 18 checks passed, slack and electrical open; not signed off
     - -15.4 (flow, SS; SRAM address pins, estimate)
     - -0.04
     - +6.4 ps SS, +1.7 ps FF
     - 0
     - 0 router violations
     - 49,888 (57%)
   * - `top_margins <top_margins.rst>`_ (global route, on a new machine from an empty build folder)
     - 9289ef2
     - top
     - global route
     - -10.1 (estimates)
     - -0.08
     - -6.4 ps
     - 0
     - -
     - -
   * - `top_margins <top_margins.rst>`_ (final layout, the ECO stage with a 25 ps setup margin and a 40% slew margin)
     - 9289ef2
     - top
     - ECO stage routed and finished; the first full sign-off run to end: 27 checks pass, every slack item passes, electrical open on 4 slew pins (325.5 ps against 320 ps); not signed off
     - +6.9 (sign-off, SS; SRAM paths estimates)
     - 0
     - +11.0 ps SS, +2.9 ps FF
     - 0
     - 0 router violations
     - 49,935 (57%)
   * - `top_slew_eco <top_slew_eco.rst>`_ (the slew ECO on the route of 9289ef2)
     - 9c43169
     - top
     - slew ECO routed and finished; full sign-off run: SIGNOFF PASS, 29 checks; flat skew over both levels 100.4 ps at SS against 100 ps (own check fails)
     - +6.9 (sign-off, SS; SRAM paths estimates)
     - 0
     - +11.0 ps SS, +2.9 ps FF
     - 0
     - 0 router violations
     - 49,935 (57%)
   * - `top_skew_eco <top_skew_eco.rst>`_ (final layout, the skew ECO on the route of 9c43169)
     - d82f6a8
     - top
     - skew ECO routed and finished; full sign-off run: SIGNOFF PASS, 29 checks; flat skew over both levels 92.0 ps at SS
     - +6.9 (sign-off, SS; SRAM paths estimates)
     - 0
     - +11.0 ps SS, +2.9 ps FF
     - 0
     - 0 router violations
     - 49,935 (57%)
   * - `make_signoff <make_signoff.rst>`_ (final layout rebuilt from an empty build folder on a new machine)
     - 6baff50
     - both
     - views; tile and top sign-off SIGNOFF PASS; make signoff summary NOT SIGNED OFF on the listed leaf gap alone
     - +6.9 (sign-off, SS; SRAM paths estimates)
     - 0
     - +11.0 ps SS, +2.9 ps FF
     - 0
     - 0 router violations
     - 49,935 (57%)
   * - `reset_sweep <reset_sweep.rst>`_ (the bench against each reset assignment left out in turn)
     - e49116d
     - top RTL
     - bench; lost resets caught from zeros 85 of 166 (48 before), from any start 87 (with reset_crossing, 1a8df0d)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `settings_reset_copy <settings_reset_copy.rst>`_ (the settings copy and STATUS bit 0 after a reset of clk alone)
     - 5753d1c
     - top RTL
     - bench; reset_copy fails in all 12 groups before the mend and passes after; status_copy fails in every group at f9f89f3 and in 4 of 6 at 8cbc6c7, and passes at 5753d1c
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top_settings_mend <top_settings_mend.rst>`_ (the top with the settings mends, from an empty build folder; balancing leaves block clock pins alone)
     - 02a74d1
     - top
     - slew ECO routed clean; skew ECO, finish, views and sign-off not reached
     - +4.4 (flow extraction after the full reroute; SRAM paths estimates)
     - -
     - +8.0 ps (flow extraction, SS and FF loaded)
     - 0
     - 0 router violations
     - -
