Top sign-off
============

The first full sign-off run of the top (``signoff run signoff/rti_top.toml -j 6 --record``, commit 5215ba3) judged the first route: the routed database of ``runs/top_route.rst`` after ``flow/finish.tcl`` (fill, netlist, SPEF) and its GDS, with the tile's views from its own passing run (``runs/tile_signoff.rst``). The ECO of ``runs/top_eco.rst`` is not in it.

Checks that fail
----------------

::

    FAIL  slack        34 of 42 items passed
        fail setup/func/SS: -0.076524 ns (at least 0), fill_data[417] to u_tri_buffer.g_bank[0].g_part[3].u_sram.write_data[33]_reg/D; 79 of 51982 endpoints miss, by 1.949 ns in all
        fail hold/func/SS: -0.076444 ns (at least 0), fill_data[164] to u_tri_buffer.skid_data[164]_reg/D; 8820 of 51982 endpoints miss, by 105.6 ns in all
        fail hold/func/FF: -0.086694 ns (at least 0), fill_data[164] to u_tri_buffer.skid_data[164]_reg/D; 20033 of 51982 endpoints miss, by 220.3 ns in all
        (and setup/func/TT at -4.9 ps on one endpoint, hold at TT and in shift at every corner alike)
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 8 pins over; worst wire2766/A 0.5374 ns (at most 0.32), wire2754/A 0.4564 ns (at most 0.32)
    FAIL  clocks       12 of 16 items passed
        fail slew/func/TT: 60.553 ps (at most 60), u_tri_buffer.g_bank[0].g_part[2].u_sram.write_data[119]_reg/CLK; 2 of 24194 pins over
        fail port_skew/func/TT/clk: 0.049429 ns (at most 0.04715), u_tri_buffer.skid_data[144]_reg/CLK at 0.488, mean 0.4385; 74 of 1419 port registers over
        fail port_skew/func/FF/clk: 0.053012 ns (at most 0.04715), u_tri_buffer.skid_data[144]_reg/CLK at 0.4112, mean 0.3582; 95 of 1419 port registers over
    FAIL  sdc          19 of 21 items passed
        fail input_delay/shift: ahb_haddr[0], ahb_haddr[1], ahb_haddr[2] and 44 more: [-0.1083, 4.892] ns against the mean clock arrival at SS (min at most 0, max at least 5)
        fail output_delay/shift: ahb_hrdata[0], ahb_hrdata[10], ahb_hrdata[11] and 30 more: [0.1083, 5.108] ns against the mean clock arrival at SS (min at most 0, max at least 5)
    OPEN  size         1 of 2 items passed
        fail cells: 64500 cells (at most 60000), buffers and ties aside; 40000 planned
    SIGNOFF FAIL rti_top (not signed off): 24 passed; failed: slack, clocks, electrical, sdc; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Checks that pass
----------------

Lock, design, bench (16 of 16), coverage (100% of lines and branches), mutants (28 of 30 and 18 of 20), gatesim, equiv, rtl (28 of 76,372 points rest on random cycles), structure, crossings, placement, macros, grid, routing (0 router violations), power, ir, drc, lvs, corners, parasitics, constrained, exceptions, levels and goals passed. The run's main figures, written to ``runs/signoff.csv``::

    setup_slack_ns=-0.076524 hold_slack_ns=-0.086694 clock_latency_ns=0.578 clock_skew_ns=0.0795 port_skew_ns=0.0530
    placed_cells=85915 utilisation_pct=56.8 wire_length_um=1020773 vias=1004260 drc_violations=0
    power_mw=120.4 (macros 72.3) ir_drop_pct=1.31

The drc check ran its deck on 180 of the die's 896 windows, and set aside 101,658 markers in 18 rules that stock blocks break too. The SRAM has only a typical view, derated by 10%, so every path through it is an estimate. Timing used the tile's Liberty views, not the tile's netlist; ``make flat-timing`` below times both levels flat.

Diagnosis
---------

- Hold: launch and capture on different gated branches of the tree differ by up to about 110 ps at FF (read with placement parasitics on the global-routed top, ``runs/top_eco.rst``), of which about 25 ps are the 5% derates on the branches after their common point. The worst endpoints are the fill port's skid registers, whose minimum input delay is zero from the mean clock arrival while their clock comes late (the port_skew items above).
- Setup, slew: ``fill_data[417]`` drives 41 fF of wire before its first buffer and takes 182 ps to get there (flat timing below); the fill port's input nets are long between the pins and their buffers.
- Clock slew: two SRAM write-data registers' clock pins reach 60.6 ps at TT against 60 ps.
- sdc in shift: the SDC set the shift mode's AHB budgets against the hclk pin, as in func, where the configuration counts them from the mean clock arrival; see below.
- Size: listed since synthesis (``runs/top_size.rst``).

Every failing item is listed in ``signoff/pending`` with its figure.

Run of the failing checks with the pending list
-----------------------------------------------

``signoff run signoff/rti_top.toml --only sdc,clocks,slack,electrical,size --out build/signoff/rti_top_open`` on the same layout, with the pending rows, gave::

    OPEN  size         1 of 2 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        34 of 42 items passed

It was stopped before its clocks and sdc checks ended, to leave the machine to CI, so the clocks rows of ``signoff/pending`` rest on the full run's items and have not been seen to match in a run.

The shift mode's AHB budgets failed sdc because the SDC set them against the hclk pin, as in func, while the configuration's shift entry counts from the mean clock arrival. A ``against = "pin"`` in the project's configuration is refused by the lock check (a file that is not locked may not move the locked budgets), so the SDC now counts the shift-mode AHB budgets from the mean hclk arrival (``at_mean_arrival hclk``), as it does for every other port in shift. The early run on the synthesized top (``signoff run ... --early build/rti_top/1_synth.v``) passes sdc with it, 21 of 21; the routed top's sdc check has not been run again with it.

Own checks on the same layout
-----------------------------

Run with ``make`` on the same database and the tile's routed database:

- ``make top-scan-shift``: PASS, 96 chains (92 on ``clk``, 4 on ``hclk``), the longest 401 flops, 657 shift cycles; the two reset synchronizer flops are on no chain.
- ``make top-reset-xcheck``: PASS, ``ray_ready``, ``fill_ready``, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` known after reset.
- ``make vt-mix``: PASS, 0 SLVT of 85,915 standard cells at the top (taps, fill and the 16 macros left out).
- ``make clone-report``: PASS, 916 row clones, each reaching exactly two tiles.
- ``make flat-timing`` (both netlists and their SPEFs, one sta session per corner and mode): FAIL::

      FAIL setup SS func: worst slack -80.3 ps, total negative -2223.0 ps
      FAIL hold SS func: worst slack -74.1 ps, total negative -104709.7 ps
      FAIL insertion SS func: 665.8 ps at u_tile2/ray_in_q[65]_reg/CLK over 31080 flops, limit 595 ps
      PASS skew SS func: 87.5 ps, from 578.3 ps at u_exact/edge_pos[2]_reg/CLK to 665.8 ps at u_tile2/ray_in_q[65]_reg/CLK, limit 100 ps
      FAIL hold FF func: worst slack -82.4 ps, total negative -217812.8 ps
      PASS skew FF func: 80.2 ps, from 358.7 ps at u_exact/divide_carry[31]_reg/CLK to 438.9 ps at u_tri_buffer.skid_data[144]_reg/CLK, limit 100 ps
      NOTE hold FF func: worst slack 3.4 ps across the tile boundary
      FAIL insertion FF shift: no propagated clk arrival at ambig_snapshot[0]_reg/CLK

  Flat, the worst setup path is the sign-off's (``fill_data[417]`` into a write-data register), 4 ps worse, and hold across the tile boundary keeps 3.4 ps at FF. In shift mode ``scan_en`` holds every clock gate's test enable at 1, and OpenSTA passes no edge through such a gate, so the gated registers have no clock arrival there: the script fails on insertion in shift mode and does not time those registers in that mode. Sign-off times them (its slack check covers shift mode).
- ``make ir-combined``: FAIL, the tile's own drop (0.24% VDD, 0.22% VSS) plus the top's grid at the tiles (4.51% and 5.08% at the worst of the eight) gives 4.75% and 5.30% against 3%::

      FAIL drop VDD: tile 1.51 mV (0.24%) plus top at the tiles 28.39 mV (4.51%) is 29.90 mV (4.75%), limit 18.9 mV (3% of 0.63 V)
      FAIL drop VSS: tile 1.40 mV (0.22%) plus top at the tiles 31.99 mV (5.08%) is 33.39 mV (5.30%), limit 18.9 mV (3% of 0.63 V)

  The script feeds the top at bumps on a 50 um grid of each net, each joining the nearest M9 node; sign-off's ir check feeds each net over its M9 pin shapes as ideal supplies and reads 1.31% for the top alone. The bump model is the nearer to a package and gives the larger figure. The configuration does not give sign-off those bumps as ``power.sources`` yet.

Layout of commit 368fdc2, partial run
-------------------------------------

The first routed top under the changes (``runs/top_route.rst``, section "Local trees without the rule": routed clean, then ``flow/finish.tcl`` and ``flow/gds.py``) was judged by ``signoff run signoff/rti_top.toml -j 8 --only size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals`` at commit 57e091d. The function checks (lock, design, bench, coverage, mutants) ran in CI at 436062e; gatesim, equiv, rtl, drc and lvs were left out of this run for time. The flow's own extracted timing of the same layout (``flow/finish.tcl``) read setup -13.1 ps at SS (TNS -70.1 ps), hold -11.0 ps at SS, -1.1 ps at TT and -9.6 ps at FF, and pins of the ``scan_en`` net up to 411.3 ps against the 320 ps slew limit.

::

    PASS  size         2 of 2 items passed, 84 s
    FAIL  structure    6 of 7 items passed, 125 s
        fail drivers: 60 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[32], scan_out[33], scan_out[34], scan_out[35], scan_out[36] and 55 more
    PASS  crossings    8 of 8 items passed, 451 s
    PASS  placement    4 of 4 items passed, 645 s
    ERROR power        0 of 1 items passed, 2632 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 31835: STATUS.SETTINGS_BUSY never cleared
    ERROR ir           0 of 1 items passed, 2632 s

The run was stopped at about 55 minutes, to land within the session, while it still ran the layout and timing checks: macros, grid, routing, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels and goals gave no result, so sign-off's own timing of this layout was not read.

The structure miss was read in the database: the restitch of the top's ``clk`` chains after the tree (``flow/scan_lib.tcl``) moved each ``scan_out`` port from its output buffer onto the last flop's output net, which also feeds logic, and left the old output buffer driving a net of the port's own name. The written netlist therefore joins each of the 60 ports to two drivers, one of them a functional net, with an ``assign``::

    BUFx4_ASAP7_75t_L output16982 (.A(net16992),
        .Y(scan_out[32]));
    assign scan_out[32] = \scan_out[32]18215 ;

On the workload the final netlist then misses the bench's checks (``STATUS.SETTINGS_BUSY`` never clears, and hits differ from the model from the first leaf), so power and ir had no activity to run on. That the doubly driven nets cause the failure is a reading, not a proof: the simulation was not run again on a mended netlist. Commit 57e091d keeps the port buffers: the chain drives the output buffer and starts behind the input buffer. The first stitch of both levels writes the same netlist as before, and the tree stage on the same placement leaves every ``scan_out`` port on its buffer with no net of the port's name beside it (scan ports with two drivers: 60 before, 0 after); the top has not been routed with it.

Layout of commit 368fdc2, timing checks
---------------------------------------

The timing checks that the partial run above did not reach were run on the same layout from a checkout of commit cd18170, whose constraints and sign-off configuration are those of 57e091d (``signoff run signoff/rti_top.toml --only slack,clocks,electrical -j 4``, four threads beside the top's tree and route stages)::

    FAIL  electrical   6 of 13 items passed, 2401 s
        fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[54], scan_in[67], scan_in[78], scan_out[40], scan_out[64] and 8 more
        fail slew/func/SS: 64 pins over; worst u_broadcast/g_row[3].clone_triangle[20]_reg/SE 0.3886 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed, 2405 s
        fail setup/func/SS: -0.013068 ns (at least 0), u_exact/sum_a[0]_reg/QN to u_exact/first_value[32]_reg/D; 9 of 53357 endpoints miss
        fail hold/func/SS: -0.015392 ns (at least 0), scan_in[67] to u_cand_queue/entry_word[8746]_reg/SI; 32 of 53357 endpoints miss
        fail hold/func/FF: -0.009583 ns (at least 0), u_broadcast/g_edge[2].moment[2]_reg/QN to u_broadcast/delay[282]_reg/D; 43 of 53357 endpoints miss
    FAIL  clocks       16 of 18 items passed, 6793 s
        fail pending/slew/*: nothing fails under the pending row rti_top:clocks:slew/*: remove the row
        fail pending/port_skew/*: nothing fails under the pending row rti_top:clocks:port_skew/*: remove the row

(slew items of the other corners and the shift mode, and the hold items at TT, left out here). With the fill input stage and the designed tree, the clock slew and port skew misses of the first pass are gone: every clock item passes. The port buffer miss is the restitch fault that 57e091d fixes (the chain ports met the flops directly), and the slew misses are the end of the ``scan_en`` chain, which cd18170 replaces by a tree.

Route of commit cd18170, before the ECO
---------------------------------------

The clean route of commit cd18170 (``runs/top_route.rst``, section "Route with the scan enable tree") was finished and written to GDS in a folder of its own (``flow/finish.tcl`` with ``ROUTED=12_route.odb``, ``flow/gds.py``), and judged by a full ``signoff run signoff/rti_top.toml -j 6`` from a checkout of that commit outside the project's folder, so the lock check had no lock to compare with (N/A; CI compares it). It ran beside the ECO stage and CI.

::

    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 81 s
    FAIL  structure    7 of 8 items passed, 116 s
        fail pending/drivers: nothing fails under the pending row rti_top:structure:drivers: remove the row
    PASS  bench        16 of 16 items passed, 143 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  placement    4 of 4 items passed, 648 s
    PASS  gatesim      24 of 24 items passed, 773 s
    PASS  grid         7 of 7 items passed, 978 s
    PASS  crossings    8 of 8 items passed, 2024 s
    PASS  mutants      2 of 2 items passed, 2129 s
    PASS  rtl          7 of 7 items passed, 2508 s
    PASS  lvs          7 of 7 items passed, 4005 s
    PASS  parasitics   3 of 3 items passed, 4399 s
    OPEN  electrical   7 of 13 items passed, 4399 s
        fail slew/func/SS: 42 pins over; worst _2748_/A 0.3809 ns (at most 0.32), _2683_/A 0.3509 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed, 4404 s
        fail setup/func/SS: -0.021839 ns (at least 0), u_exact/g_operand[0].lane_phase[1]_reg/QN to u_exact/sum_a[16]_reg/D; 25 of 53358 endpoints miss, by 0.208 ns in all
        fail hold/func/SS: -0.012217 ns (at least 0), u_broadcast/g_edge[2].moment[2]_reg/QN to u_broadcast/delay[282]_reg/D; 3 of 53358 endpoints miss
        fail hold/func/TT: -0.02036 ns (at least 0), ...; 6 of 53358 endpoints miss
        fail hold/func/FF: -0.026802 ns (at least 0), ...; 386 of 53358 endpoints miss, by 0.6831 ns in all
    PASS  corners      11 of 11 items passed, 4404 s
    FAIL  power        4 of 5 items passed, 4664 s
        fail pending/run: nothing fails under the pending row rti_top:power:run: remove the row
    FAIL  drc          3 of 4 items passed, 5330 s
        fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (39.87, 179.54) in rti_top, (39.98, 179.54) in rti_top; stock blocks have none
    PASS  exceptions   3 of 3 items passed, 9508 s
    FAIL  clocks       16 of 18 items passed, 9509 s
        fail pending/slew/*: nothing fails under the pending row rti_top:clocks:slew/*: remove the row
        fail pending/port_skew/*: nothing fails under the pending row rti_top:clocks:port_skew/*: remove the row
    PASS  constrained  19 of 19 items passed, 9509 s
    PASS  sdc          21 of 21 items passed, 9511 s
    PASS  macros       11 of 11 items passed, 9512 s
    FAIL  ir           2 of 3 items passed, 10099 s
        fail pending/run: nothing fails under the pending row rti_top:ir:run: remove the row
        note: static, with ideal supplies: VDD at the 220 points of power.sources; VSS at the 200 points of power.sources
    PASS  routing      6 of 6 items passed, 11049 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  levels       0 of 1 items passed, 0 s
        fail rti_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       10 of 16 items passed, 0 s
        fail cell_area_um2: 15817, recorded as 17478 (within 350)
        fail power_mw: 82.764, recorded as 120.45 (within 2.41)
        fail setup_slack_ns: -0.021839, recorded as -0.076524 (within 0.0189)
        fail timed_endpoints: 1.0712e+05, recorded as 1.0437e+05 (within 2.09e+03)
        fail wire_length_um: 1.1244e+06, recorded as 1.0208e+06 (within 2.04e+04)
    figures: ... die_area_um2=87617 cell_area_um2=15817 wire_length_um=1.1244e+06 power_mw=82.764 period_ns=0.943 setup_slack_ns=-0.021839 hold_slack_ns=-0.026802 ...
    SIGNOFF FAIL rti_top (not signed off): 20 passed; failed: structure, power, ir, drc, clocks, levels, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

(slew items of the other corners and the shift mode's items, which repeat the functional ones, left out). With the restitch fixed, the structure check finds no doubly driven net and the workload passes on the final netlist (gatesim 24 of 24), so power runs; the two pending rows that those faults had opened now fail as stale, as do the rows of the first pass's clock slew and port skew misses (every clock item passes on this layout too) and the ir row: fed at the bumps, the worst static drop is 7.64 mV (1.09%) on VDD and 9.40 mV (1.34%) on VSS at 0.70 V (``ir/VDD.log`` and ``ir/VSS.log`` of the run), within the top's 2.0% share (design review C4). ``scan_en`` no longer appears among the slew misses; the 42 pins at SS are the misses that the ECO stage repairs, and its result is judged below.

The levels check failed because the checkout outside the project's folder held no sign-off run of the tile of its own (the tile's GDS is the same file that the tile's run judged in the project's folder); that reading was not tested by running the tile's sign-off there. The record check compares with the figures recorded from the first pass (``--record`` was not given, since this layout is not the one to sign off): the power of the workload is now 82.8 mW against 120.5 mW, the wire 1,124,400 um against 1,020,800 um, and setup -21.8 ps against -76.5 ps.

The mutants check caught 27 of 30 mutants of the whole design and 18 of 20 in the control logic (one more judged equivalent); the survivors are a carry term of the counters' adder stuck at 0, bit 14 of a counter's upper half inverted, an enable of the exact unit's correction gate stuck at 1, a tile's input valid held high under reset, and the exact unit's idle flag under the inverted reset.

The drc check ran its deck on 180 of the die's 896 windows. Its two markers lie 0.11 um apart at (39.87, 179.54) and (39.98, 179.54). By the flow's coordinates that is where the south branch's quarter tap ``clk_south_01`` stands (a quarter of the south region's width from the west edge, three quarters of its height up), and the only M6 wires of twice the minimum width in the top are those of the trunk's rule (``create_ndr -width {M6:M7 *2}``, ``flow/clock_top.tcl``). That the markers lie on a trunk wire is a reading of coordinates, not of the shapes, and whether they mark a north-to-south piece of it (M6 runs east to west) or the wire itself was not read; the windows that the deck did not draw were not checked. A width of three times the minimum, or a rule of spacing alone on M6, would avoid the even multiple; neither has been tried.

Layout after the ECO of cd18170, partial run
--------------------------------------------

The final layout of ``make top-gds`` at commit cd18170 (the route above, repaired and routed again by the ECO stage, ``runs/top_eco.rst``) was judged by ``signoff run signoff/rti_top.toml --only structure,routing,parasitics,corners,slack,electrical,sdc,constrained,exceptions,placement -j 8``, beside the full run above::

    FAIL  structure    7 of 8 items passed, 121 s
        fail pending/drivers: nothing fails under the pending row rti_top:structure:drivers: remove the row
    PASS  placement    4 of 4 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 3220 s
    OPEN  electrical   11 of 13 items passed, 3220 s
        fail slew/func/SS: 2 pins over; worst u_broadcast/g_row[2].clone_triangle[146]_reg/SI 0.3211 ns (at most 0.32), u_broadcast/g_row[2].clone_triangle[147]_reg/QN 0.3211 ns (at most 0.32)
    PASS  corners      11 of 11 items passed, 3224 s
    OPEN  slack        37 of 42 items passed, 3225 s
        fail setup/func/SS: -0.023008 ns (at least 0), u_exact/sum_a[0]_reg/QN to u_exact/first_value[32]_reg/D; 13 of 53358 endpoints miss, by 0.119 ns in all
        fail hold/func/SS: -0.002373 ns (at least 0), u_tri_buffer/g_bank[0].g_part[2].u_sram.u_ram/rd_out[4] to u_broadcast/g_edge[2].direction[36]_reg/D; 4 of 53358 endpoints miss, by 0.004986 ns in all
        fail hold/func/FF: -0.002604 ns (at least 0), u_exact/entry_word[296]_reg/QN to u_exact/g_unit[0].g_used.multiplier[16]_reg/D; 4 of 53358 endpoints miss, by 0.006999 ns in all

(the shift mode's items, which repeat the functional ones, left out). Its sdc, constrained, exceptions and routing checks were still running after 95 minutes and the run was stopped, to land within the session; drc, lvs, clocks, power and ir were not run on this layout. Against the route before the ECO, hold at FF goes from 386 endpoints at -26.8 ps to 4 at -2.6 ps, and hold at TT passes; setup stays on the exact unit's carry chain, whose cause is in the clock (``runs/top_eco.rst``). The worst hold path at SS starts at an SRAM, so it rests on the SRAM's typical-only view and is an estimate.

Layout after the ECO of b768dc3, partial run
--------------------------------------------

The final layout of ``make top-gds`` at commit b768dc3 (the trunk at the minimum width, the ECO stage with useful skew, ``runs/top_eco.rst``) was judged by ``signoff run signoff/rti_top.toml -j 14 --only structure,placement,parasitics,corners,slack,electrical,clocks,drc,levels`` from the project's checkout, with nothing else beside it but ``make flat-timing``. Its lines (shift mode's items, which repeat the functional ones, left out)::

    PASS  structure    7 of 7 items passed, 102 s
    PASS  placement    4 of 4 items passed, 285 s
    PASS  drc          3 of 3 items passed, 2358 s
            note: the deck ran on 180 of the die's 896 windows; --seed draws others
    OPEN  electrical   7 of 13 items passed, 2821 s
            fail slew/func/SS: 4 pins over; worst wire17137/A 0.3818 ns (at most 0.32), u_broadcast/g_row[2].clone_triangle[163]_reg/SI 0.3493 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst wire17137/A 0.3726 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst wire17137/A 0.3695 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2825 s
    PASS  corners      11 of 11 items passed, 2828 s
    OPEN  slack        39 of 42 items passed, 2830 s
            fail setup/func/SS: -0.010623 ns (at least 0), u_exact/g_unit[1].g_used.multiplier[37]_reg/QN to u_exact/sum_b[15]_reg/D; 8 of 53358 endpoints miss, by 0.0302 ns in all
            fail hold/func/FF: -0.0089 ns (at least 0), u_broadcast/g_edge[2].moment[8]_reg/QN to u_broadcast/g_row[3].clone_triangle[184]_reg/D; 10 of 53358 endpoints miss, by 0.04884 ns in all

The drc check passes on its 180 drawn windows, where the route of cd18170 had two markers of M6.W.3; the other 716 windows were not drawn. Setup and hold equal the flow's extracted figures and ``make flat-timing`` to 0.1 ps; hold at SS and TT passes. ``wire17137`` is a BUFx16f of the slew repair at (122.4, 251.9) um whose input net comes from another such buffer, ``wire22474`` (BUFx8), at (124.8, 403.7) um, 152 um to the north in the spine: one segment longer than a BUFx8 drives within the limit on the extracted wires. Whether the segment was made by the ECO stage's slew repair or before it was not read.

Its clocks and levels checks had printed nothing after 80 minutes, with one single-threaded timing audit running (``timing/shift/SS/audit.tcl``), and the run was stopped to land within the session; they were not judged on this layout.

Layout after the ECO of f00ba1e, full run
-----------------------------------------

The final layout of ``make top-gds`` at commit f00ba1e (the ECO stage of that commit on the route of b768dc3, ``runs/top_eco.rst``) was judged by a full ``signoff run signoff/rti_top.toml -j 12 --record`` from the project's checkout, with ``make flat-timing`` and ``make views`` beside it. Its lines (the shift mode's fail lines, which repeat the functional ones, and the notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  structure    7 of 7 items passed, 160 s
    PASS  bench        16 of 16 items passed, 181 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  placement    4 of 4 items passed, 337 s
    PASS  gatesim      24 of 24 items passed, 550 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  rtl          7 of 7 items passed, 1016 s
    PASS  crossings    8 of 8 items passed, 1161 s
    PASS  lvs          7 of 7 items passed, 2814 s
    PASS  power        4 of 4 items passed, 3021 s
    PASS  drc          3 of 3 items passed, 3640 s
            note: the deck ran on 180 of the die's 896 windows; --seed draws others
    OPEN  electrical   11 of 13 items passed, 3770 s
            fail slew/func/SS: 8 pins over; worst u_broadcast/g_row[0].clone_triangle[42]_reg/SI 0.3394 ns (at most 0.32), u_broadcast/g_row[0].clone_triangle[97]_reg/QN 0.3394 ns (at most 0.32) [open: pending row]
    PASS  parasitics   3 of 3 items passed, 3770 s
    OPEN  slack        41 of 42 items passed, 3775 s
            fail setup/func/SS: -0.012622 ns (at least 0), u_exact/g_unit[1].g_used.multiplier[37]_reg/QN to u_exact/sum_b[15]_reg/D; 8 of 53358 endpoints miss, by 0.03684 ns in all [open: pending row]
    PASS  corners      11 of 11 items passed, 3775 s
    PASS  grid         7 of 7 items passed, 3901 s

Its exceptions, clocks, constrained, sdc, macros, ir, routing, levels, goals and record checks had not ended when the run was stopped after 7,565 s to land within the session: for at least its last 20 minutes one single-threaded timing audit (``timing/shift/SS/audit.tcl``) ran alone, as in the partial run of b768dc3, so they were not judged on this layout and the run wrote no figures. Hold passes every item at every corner and in both modes, where the layout of b768dc3 missed by 8.9 ps at FF; setup equals the flow's extracted figure and ``make flat-timing`` (-12.6 ps on ``u_exact/sum_b[15]_reg/D``, 8 endpoints, 36.8 ps in all); the slew misses are the four scan links of ``runs/top_eco.rst`` (section "ECO of commit f00ba1e on the route of commit b768dc3"). lvs passes on the final layout (traced to the cells' pins, as the kit has no LVS deck), and power passes on the workload of the final netlist.

Checks left over on the layout of f00ba1e
-----------------------------------------

The checks that the full run above did not end were run on the same final layout from a separate checkout of commit 30a9903, whose build folder held copies of the top's final databases and of the tile's views and sign-off run (``signoff run signoff/rti_top.toml -j 8 --only exceptions,clocks,constrained,sdc,macros,ir,routing,levels,goals``, 9,359 s, beside the second ECO's trials of ``runs/top_eco.rst``)::

    PASS  macros       11 of 11 items passed, 1129 s
    PASS  exceptions   3 of 3 items passed, 8452 s
    PASS  constrained  19 of 19 items passed, 8453 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  clocks       16 of 16 items passed, 8453 s
    PASS  sdc          21 of 21 items passed, 8455 s
    FAIL  ir           1 of 2 items passed, 8822 s
            fail drop/VSS: 2.3021 % (at most 2), 16.1 mV at u_tile0 (18.48, 517.178)
            note: static, with ideal supplies: VDD at the 220 points of power.sources; VSS at the 200 points of power.sources
    PASS  routing      6 of 6 items passed, 9359 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 2 items passed, 0 s
            error bench_leaf_overhead_cycles: this run measured no figure bench_leaf_overhead_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...

The goals check reads figures of the bench and size checks, which this run left out, so its error says nothing of the layout. The two single-threaded timing audits (``timing/shift/SS/audit.tcl``, then the functional mode's) took about 32 minutes each.

With the checks of the full run, every check has now been judged on this layout: all pass but slack (setup at SS), electrical (the four scan links' slew) and ir. The ir check fails on VSS: 16.1 mV (2.30%) at the north-west corner of ``u_tile0``, against the top's share of 2.0% (design review C4); VDD reads 10.8 mV (1.54%), as the stopped full run had read too. On the route of cd18170 the same check read 1.09% on VDD and 1.34% on VSS. The VSS bumps of the configuration lie on a lattice offset by 25 um from VDD's (x of 48.5, 91.7 to 102.5 and 145.7 to 156.5 um; y of 44 to 506 um), so the die's north-west corner, where ``u_tile0`` sits, is about 30 um in x and 11 um in y from the nearest VSS bump, where VDD has bumps at x of 18.1 and 28.9 um up to y = 531 um. The analysis reports 0.119 W of total power in both runs of this layout; the power of the cd18170 run's ir analysis was not kept, so whether the drop rose with the ECO's 16,000 added cells or with the workload's activity has not been read.
