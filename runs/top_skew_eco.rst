Skew ECO on the routed top
==========================

On the final layout of 9c43169 (``runs/top_slew_eco.rst``) the project's flat timing check failed on skew alone: timed flat over both levels, ``clk`` reached its flops from 418.4 ps (``u_ray_setup/tmax_q[20]_reg``) to 518.8 ps (``u_cand_queue/entry_word[6805]_reg``) at SS, 100.4 ps against the specification's 100 ps. A new stage after the slew ECO mends it on the routed database and routes only the nets that it changes (``make top-eco-skew``: ``flow/eco_fix_extract.tcl``, ``flow/eco_skew.tcl``, then ``flow/route_tries.sh`` with ``flow/eco_open_route.tcl``); ``flow/finish.tcl`` now reads its database. It ran on the kept build of 9c43169 (its ``14_eco_slew.odb``), on the same machine, with the scripts of commit d82f6a8.

Cause
-----

The late arrival of the rising edge at each of the 32,646 cell flops on ``clk`` was written out of a scratch OpenSTA session at SS set up as ``scripts/flat_timing.tcl`` sets it up, with the net that clocks each flop. By leaf net, earliest first (minimum, maximum and count of flops, ps)::

    418.4 418.6  3 clknet_3_7__leaf_u_ray_setup/input_clk_clone3
    419.3 419.9  6 clknet_3_4__leaf_u_ray_setup/input_clk_clone3
    420.3 420.6  6 clknet_3_6__leaf_u_ray_setup/input_clk_clone3
    420.4 420.7  7 clknet_3_5__leaf_u_ray_setup/input_clk_clone3
    422.3 422.4  7 clknet_3_3__leaf_u_ray_setup/input_clk_clone3
    423.5 424.2  6 clknet_3_2__leaf_u_ray_setup/input_clk_clone3
    424.8 425.0  9 clknet_3_1__leaf_u_ray_setup/input_clk_clone3
    425.9 426.4 13 clknet_3_0__leaf_u_ray_setup/input_clk_clone3
    426.7 427.2  9 clknet_2_3__leaf_u_ray_setup/input_clk
    ...
    428.5 428.6  3 u_tile4/clknet_leaf_20_input_clk            (the tiles' earliest)
    ...
    514.5 515.8  7 clknet_2_3__leaf_u_cand_queue/g_entry[14].u_entry_gate.gclk_clone8
    516.7 517.5  7 clknet_2_2__leaf_u_broadcast/g_delay[5].u_delay_gate.gclk_clone8
    517.1 518.8 10 clknet_2_2__leaf_u_cand_queue/g_entry[14].u_entry_gate.gclk_clone8

Every flop under 426.7 ps sits behind one gate, ``u_ray_setup/u_input_gate.u_icg_clone3`` (an ICGx2 at the west edge, x = 6.9 um, y = 226.7 um), whose output drives one BUFx12, which drives eight BUFx12 leaves for 57 input registers of the ray setup (32 of ``tmax_q``, 22 of ``origin_q``, 3 of ``slot_q``); they lie 0.3 to 8.3 ps ahead of the next earliest group. Both ends are in the top; the tiles' flops lie between 428.5 and 505.7 ps. Why the tree builder left this group ahead was not read.

The same scratch sessions read what a later clock at these registers costs. At SS the paths that they launch keep at least 300.7 ps of setup slack, and the paths into them at least 50.2 ps of hold; at FF hold into them is at least 20.9 ps (scan links from a register of the same group) and 21.6 ps on a data input (``u_ray_setup/origin_q[95]_reg/D``). They are port registers of the ray input, which sign-off's clocks check bounds within 47.15 ps of the mean arrival: ``u_ray_setup/tmax_q[20]_reg`` was the furthest, 42.9 ps ahead of the mean at SS, so a later clock brings it nearer.

Repair
------

``flow/eco_skew.tcl`` reads ``14_eco_slew.odb`` with the SPEF of that database extracted in a session of its own, takes the late arrival of the rising ``clk`` edge at each of the top's flops as the flat check takes it, and follows the clock net of each flop more than ``ECO_SKEW_TARGET`` (95 ps) ahead of the latest top flop up through buffers to its clock gate; a cell on the way that is neither a buffer nor a gate stops the stage. Each such gate gets one ``ECO_SKEW_BUFFER`` (BUFx4) beside it that takes over its net's loads on a new net of the clock type; only the buffer is placed, every other cell locked, and only the gate's net and the new net are without wires. Its log (``make top-eco-skew``, 139 s, after 77 s of extraction)::

    worst slack max 6.9
    worst slack min 11.0
    top flops at SS: 25582, earliest 418.4 ps at u_ray_setup/tmax_q[20]_reg/CLK, latest 518.8 ps at u_cand_queue/entry_word[6805]_reg/CLK, skew 100.4 ps
    flops before 423.8 ps: 32, behind 1 clock gates: u_ray_setup/u_input_gate.u_icg_clone3
    skew ECO: u_ray_setup/input_clk_clone3 (CLOCK), 1 loads behind eco_skew_buf0 at 6.851 226.665 um; nets u_ray_setup/input_clk_clone3, eco_skew_net0
    skew ECO: 1 new cells, 0 signal nets changed, 1 wires removed
    after the skew ECO, the new nets without wires:
    worst slack max 6.9
    worst slack min 11.0
    top flops at SS: 25582, earliest 426.7 ps at u_ray_setup/dir_q[44]_reg/CLK, latest 518.8 ps at u_cand_queue/entry_word[6805]_reg/CLK, skew 92.0 ps

The legalizer moved the buffer by 0.1 um and no other cell. On the final layout (below), timed flat as before, the 57 registers of the gate lie at 442.6 to 450.5 ps at SS, 24.1 ps later than before. The top's own flops and the flat check agree on both ends before the ECO (418.4 and 518.8 ps). ``insert_buffer`` of the kit's OpenROAD ignores the net and names that it is given when the net has one load, so the stage makes the buffer and its net through the database.

Route
-----

``flow/eco_open_route.tcl``, the slew ECO's route script made to take the stage's names (``ECO_NAME``, ``ECO_FROM``, ``ECO_TO``), routed the two nets without wires with 103,572 nets keeping their wires and without guides, at twelve threads: clean in the first try, with no violation at any step of the first pass, 1,004 s in all, peak 21.3 GB. The global route gave them 3 um of wire, and the total wire length went from 1,166,037 to 1,166,038 um. The slew ECO's database was not built again: its scripts changed in names and comments only, and their stamps were brought up to date by hand.

Final layout
------------

``flow/finish.tcl`` on ``15_eco_skew.odb`` (428 s), slack in ps as in ``runs/top_slew_eco.rst``::

    corner SS: clk 11.0, hclk 47.8, path delay 596.4, clk 6.9, hclk 487.5
    corner TT: clk 14.8, hclk 28.9, path delay 688.1, clk 128.1, hclk 711.4
    corner FF: clk 2.9, hclk 18.9, path delay 735.0, clk 190.2, hclk 834.0
    worst slack max 6.9
    worst slack min 2.9
    tns max 0.0
    Design area 49935 um^2 57% utilization.

Against 9c43169, hold at TT rose from 13.1 to 14.8 ps and setup at TT and FF fell by 2.1 ps (130.2 to 128.1 and 192.3 to 190.2 ps); every other group is as it was. The picture in ``runs/pictures/rti_top_routed.png`` is this final layout (``flow/picture.tcl``); the buffer is too small to see in it.

Own checks
----------

``make -k own-checks`` on this layout, beside its sign-off run: the floorplan, Vt mix, clone report (916 clones in 4 rows, each reaching the 2 tiles of its row), stage balance, scan shift (96 chains, longest 427 flops, 683 shift cycles), four-state reset and latency (10 cycles) pass, and each bad-input run fails as it should. The leaf gap fails as listed (22 of 38 leaves of 8 to 12 triangles late, by up to 12 cycles). ``make flat-timing``, which failed on 9c43169, passes in every session::

    PASS skew SS func: 92.0 ps, from 426.7 ps at u_ray_setup/dir_q[44]_reg/CLK to 518.8 ps at u_cand_queue/entry_word[6805]_reg/CLK, limit 100 ps
    PASS skew TT func: 64.2 ps, from 328.6 ps at u_tile4/tri_q[211]_reg/CLK to 392.8 ps at u_cand_queue/entry_word[6805]_reg/CLK, limit 100 ps
    PASS skew FF func: 54.6 ps, from 272.6 ps at u_tile4/tri_q[141]_reg/CLK to 327.2 ps at u_tile7/ray_in_q[65]_reg/CLK, limit 100 ps
    flat timing of rti_top PASS, logs in build/flat_timing

The shift sessions give the same skew. Insertion stays 518.8 ps at SS (limit 595 ps), the mean 467.8 ps (467.7 ps before). Setup is +6.4 ps at SS (+4.6 ps on 9c43169), 123.5 ps at TT and 186.3 ps at FF; hold +10.4, +11.8 and +2.9 ps at SS, TT and FF in both modes, as before; across the tile boundary setup is 87.1 ps at SS and hold 27.6 ps at FF. The row ``own:flat_timing:skew`` is gone from ``signoff/pending``. The skew is now bounded at SS by the next earliest group, the ray setup's ``input_clk`` leaves (426.7 ps), and the tiles' earliest flops (428.5 ps).

Sign-off
--------

``signoff run signoff/rti_top.toml -j 10 --record`` on this layout at commit d82f6a8, with the own checks and then CI on a clean clone of d82f6a8 beside it, ended in 6,262 s::

    PASS  lock, size (69,363 cells), design, structure, bench (16 of 16), equiv, coverage, gatesim (24 of 24),
          rtl (7 of 7), mutants (the same four survivors as at 9c43169), lvs, drc (180 of 896 windows),
          parasitics, electrical (13 of 13), corners, slack (42 of 42), crossings, exceptions, constrained,
          clocks (16 of 16), sdc, power (118.9 mW on the workload run at TT), placement, grid, macros,
          ir (VDD 0.99%, 6.96 mV at u_tile5; VSS 1.41%, 9.87 mV at u_tile0; at most 2%), routing, levels, goals
    figures: bench_leaf_overhead_cycles=0 synth_cells=70007 die_area_um2=88921 core_area_um2=88148 cell_area_um2=18311 wire_length_um=1.166e+06 power_mw=118.94 period_ns=0.943 setup_slack_ns=0.006903 hold_slack_ns=0.002944 timed_endpoints=1.1144e+05 exceptions=10 excepted_endpoints=460 max_delays_ns=28.136
    SIGNOFF PASS rti_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +6.9 ps at SS (``u_exact/track_slot[0]_reg`` to ``u_track/win_reg``), hold +11.0 ps at SS, +16.8 ps at TT (+16.5 ps at 9c43169; ``scan_in[68]`` to ``u_cand_queue/entry_word[754]_reg/SI``) and +2.9 ps at FF, in both modes; the worst slew at SS is 283.1 ps, as at 9c43169. The clocks check's port skew of ``clk`` is 36.0 ps at SS (42.9 ps at 9c43169), 26.8 ps at TT and 21.0 ps at FF against 47.15 ps, its furthest register now ``u_ray_setup/dir_q[44]_reg``, at 398.5 ps against the mean of 434.4 ps at SS. Paths through the SRAMs, and the power and drop, rest on the SRAM's typical-only view and are estimates. ``record`` wrote the figures to ``runs/signoff.csv`` (``cell_area_um2`` 18,310.8 to 18,310.9). The tile did not change, and the tile's sign-off that the levels check read is the run of the same tile on this machine in ``runs/top_margins.rst``.

CI (``.ci/run``) passed on a clean clone of d82f6a8 in 1,723 s, beside the sign-off run.
