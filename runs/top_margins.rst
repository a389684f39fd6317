Top layout with wider margins in the ECO stage
==============================================

The machine was replaced and its build folder lost, so both levels were built again from an empty build folder at commit 9289ef2 (``make -j3 views``, the stages at six threads and the top's detailed routes at twelve). Its design inputs are those of b4bdcd6: against 6bd013d (``runs/top_adders.rst``) only ``flow/eco_repair.tcl`` changed, which repairs slew with a 40% margin (30% before) and setup to a 25 ps margin (5 ps before) ahead of the stage's full reroute, since that reroute took the address pins of one SRAM from above the 5 ps margin to -15.4 ps at 6bd013d.

Tile
----

The tile's figures equal those of its sign-off record at 37fac3e and 6f3c6b3 (``runs/tile_signoff.rst``). ``signoff run signoff/rti_tile.toml -j 3`` on it (its last check ended at 942 s)::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_leaf_overhead_cycles=0 synth_cells=9537 die_area_um2=2519.3 core_area_um2=2405.5 cell_area_um2=1494.1 wire_length_um=44635 power_mw=4.3666 period_ns=0.943 setup_slack_ns=0.034021 hold_slack_ns=0.002962 timed_endpoints=3528 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ir check reads 0.162% (1.13 mV) on VDD and on VSS against the tile's 1.0% share.

Tree and global route
---------------------

Up to the detailed route the top repeated the stages of 6bd013d figure for figure. The tree stage (678 s) balanced the clock to::

    clock balanced SS: 25590 sinks, insertion 460.4 ps, earliest 412.8 ps, skew 47.6 ps, 122 groups, group means 415.9 to 454.1 ps
    clock balanced FF: 25590 sinks, insertion 303.9 ps, earliest 260.7 ps, skew 43.2 ps, 122 groups, group means 262.6 to 292.2 ps

found the same 2,140 hold endpoints at FF before repair (worst -117.5 ps) and added 137 hold cells. The global route (641 s) had no overflow (1,340,170 um, 21.43% of the tracks) and after its repair read setup -10.1 ps, hold -6.4 ps and TNS -79.5 ps on estimates. The detailed route at twelve threads was clean after seven passes (2,371 s)::

    violations = 33269, 4884, 2906, 80, 11, 11, 0

ECO stage
---------

On the extracted wires of the route the repair (761 s) started from setup -1.2 ps and hold -13.9 ps. Useful skew moved 5 registers of the exact unit's ``sum_a`` one buffer later (+6.6 ps after it). Slew repair with the 40% margin found 1,270 slew violations and 407 long wires, added 1,163 buffers on 789 nets and sized 844 cells (656 violations and 875 buffers at 6bd013d). Setup repair to 25 ps sized 85 cells and added 33 buffers (+17.1 ps); hold repair took 19,630 endpoints under the 20 ps margin to +2.0 ps with 648 buffers, the pass to 10 ps one more endpoint to +15.1 ps, and the last setup pass reached +18.9 ps, 11 and 9 endpoints left under the 25 ps margin. On placement estimates of the changed nets::

    worst slack max 18.9
    worst slack min 15.1
    tns max 0.0

The full reroute was clean after ten passes (2,688 s)::

    violations = 33272, 5278, 3413, 202, 41, 14, 14, 1, 1, 0

Final layout
------------

``flow/finish.tcl`` extracted the routed top and timed it at each corner (slack in ps: hold of ``clk``, ``hclk`` and the path-delay group, then setup of ``clk`` and ``hclk``)::

    corner SS: clk 11.0, hclk 47.8, path delay 596.4, clk 6.9, hclk 487.5
    corner TT: clk 13.1, hclk 28.9, path delay 688.1, clk 130.2, hclk 711.4
    corner FF: clk 2.9, hclk 18.9, path delay 735.0, clk 192.3, hclk 834.0
    worst slack max 6.9
    worst slack min 2.9
    tns max 0.0
    Design area 49935 um^2 57% utilization.

Setup and hold pass at every corner; the reroute took 12.0 ps of the 18.9 ps of the repair's estimate. Its report (``reports/timing_final.rpt``) names four pins over the 320 ps slew limit at SS, two scan links between registers of the row stage that feeds the tiles' ray inputs::

    g_row[0].row_ray_in_q[29]_reg/SI      320.0  325.5   -5.5 (VIOLATED)
    g_row[1].row_ray_in_q[3]_reg/QN       320.0  325.5   -5.5 (VIOLATED)
    g_row[1].row_ray_in_q[57]_reg/SI      320.0  320.4   -0.4 (VIOLATED)
    g_row[1].row_ray_in_q[58]_reg/QN      320.0  320.4   -0.4 (VIOLATED)

In the final netlist ``g_row[1].row_ray_in_q[3]_reg``, an SDFHx1, drives ``row_ray_in[79]`` with no buffer: the ray inputs of two tiles, one in each column, and the scan input of ``g_row[0].row_ray_in_q[29]_reg``, placed beside it. Other bits of the same bus have buffers from the repair. The same kind of pin read 325.4 ps (``g_row[0].row_ray_in_q[0]_reg/SI``) after the global route's repair, on other bits. On the extracted detailed route before the ECO stage (``12_route.odb`` extracted with the flow's rules in a scratch session, OpenSTA at SS) the two driver pins read 66.5 and 61.6 ps, far under the repair's 192 ps target, so the repair left them alone. In the final route the net's branch to ``u_tile1`` runs about 40 um west on M2, the lowest routing layer, between x = 36.1 and 72.1 um, where its branch to ``u_tile5`` takes M6.

The picture in ``runs/pictures/rti_top_routed.png`` is this final layout (``flow/picture.tcl``).

Sign-off
--------

``signoff run signoff/rti_top.toml -j 10 --record`` on this layout, with the tile's run above beside it, ended in 6,183 s::

    PASS  lock, size (69,363 cells), structure, design, bench (16 of 16), equiv, coverage, placement,
          crossings, gatesim (24 of 24), rtl (7 of 7), mutants (the same four survivors as at 6bd013d),
          drc (180 of 896 windows), lvs, parasitics, corners, grid, exceptions, constrained,
          clocks (16 of 16), sdc, power (118.9 mW on the workload run at TT), macros,
          ir (VDD 0.99%, 6.96 mV at u_tile5; VSS 1.41%, 9.87 mV at u_tile0; at most 2%), routing, levels, goals
    OPEN  electrical: slew/func/SS and slew/shift/SS, 4 pins over; worst g_row[0].row_ray_in_q[29]_reg/SI 0.3255 ns (at most 0.32)
    FAIL  slack 42 of 43: pending/setup/*: nothing fails under the pending row rti_top:slack:setup/*: remove the row
    figures: bench_leaf_overhead_cycles=0 synth_cells=70007 die_area_um2=88921 core_area_um2=88148 cell_area_um2=18310 wire_length_um=1.1661e+06 power_mw=118.94 period_ns=0.943 setup_slack_ns=0.006903 hold_slack_ns=0.002943 timed_endpoints=1.1144e+05 exceptions=10 excepted_endpoints=460 max_delays_ns=28.136
    SIGNOFF FAIL rti_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every setup and hold item of the slack check passes in both modes at every corner: setup +6.9 ps at SS (``u_exact/track_slot[0]_reg`` to ``u_track/win_reg``), hold +11.0 ps at SS, +16.0 ps at TT and +2.9 ps at FF. The check fails only on the pending row of the setup miss of 6bd013d, which this layout no longer has; the row is removed (``signoff/pending``). Run again on the same layout with the row removed (``signoff run signoff/rti_top.toml -j 10 --only slack,electrical --out`` a folder of its own, at commit 0ac11dd)::

    OPEN  electrical   11 of 13 items passed, 1603 s
    PASS  slack        42 of 42 items passed, 1604 s
    figures: period_ns=0.943 setup_slack_ns=0.006903 hold_slack_ns=0.002943

 The electrical check stays open on the four slew pins of the section above, under their pending row. This is the first full sign-off run of the top to end. ``record`` wrote the figures to ``runs/signoff.csv``. The port skew at SS is 42.9 ps against 47.15 ps on the 1,472 port registers of ``clk``.

Own checks
----------

``make -k own-checks`` on this layout, beside the sign-off run: the floorplan check (52.05% at the floorplan, 56.65% routed, 64 top chains of at most 512 flops), the Vt mix (no SLVT cell), the clone report (916 clones in 4 rows, each reaching the 2 tiles of its row, farthest tile pin 130.0 um in row 0), the stage balance, the scan shift (96 chains, longest 427 flops, 683 shift cycles), the four-state reset and the latency (10 cycles) pass, and each bad-input run fails as it should. The leaf gap fails as listed (22 of 38 leaves late). ``make flat-timing`` fails on skew alone::

    PASS setup SS func: worst slack 4.8 ps, total negative 0.0 ps
    PASS hold SS func: worst slack 10.4 ps, total negative 0.0 ps
    PASS insertion SS func: 518.8 ps at u_cand_queue/entry_word[6805]_reg/CLK over 32646 flops, limit 595 ps
    FAIL skew SS func: 100.4 ps, from 418.4 ps at u_ray_setup/tmax_q[20]_reg/CLK to 518.8 ps at u_cand_queue/entry_word[6805]_reg/CLK, limit 100 ps

Hold is +11.8 ps at TT and +2.9 ps at FF in both modes, and across the tile boundary setup is +88.8 ps at SS and hold +27.6 ps at FF. The flat skew is 69.1 ps at TT and 57.2 ps at FF; at SS it exceeds the specification's 100 ps by 0.4 ps, where the same tree read 96.1 ps on the final layout of 6bd013d and 47.6 ps after the tree stage with placement parasitics. The latest register lies in the candidate queue and the earliest is the port register ``u_ray_setup/tmax_q[20]_reg``; what in the full reroute of the clock nets moved them was not read.
