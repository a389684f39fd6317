Top layout of the corrected RTL
===============================

The top was built again from synthesis on the corrected RTL of commit 4181921 (``runs/rtl_corrections.rst``), from an empty build folder, with the flow and settings of the layout of f00ba1e and the tile's views from its own passing run on the same tree (``make build/views/rti_top/read_back.txt``). The tile is unchanged.

Synthesis and floorplan
-----------------------

Synthesis gave 68,952 cells by sign-off's count (``signoff --only size``), 25,756 of them flops, against 64,876 cells before the corrections; tracking grew from 3,753 to 6,519 cells. The floorplan at 52% gave::

    outline 159.192 x 557.010 um, cells 14132.1 um2, macros 31390.2 um2, taps 0.34% of the rows

and the database's die, snapped to the rows and sites, is 159.246 by 557.280 um, 88,745 um2 against the limit of 89,000 um2 (87,618 um2 before). The floorplan check (``scripts/check_floorplan.tcl``, the script of ``make top-check``, run directly) passes: 52.04% at the floorplan, height over width 3.499, pins, macros, tiles and 64 scan chains of at most 512 flops.

Placement, tree and global route
--------------------------------

Placement and the tree stage ran as before. The tree stage balanced the clock to::

    clock balanced SS: 25592 sinks, insertion 466.4 ps, earliest 418.0 ps, skew 48.4 ps, 125 groups, group means 422.5 to 456.5 ps
    clock balanced FF: 25592 sinks, insertion 311.3 ps, earliest 266.7 ps, skew 44.6 ps, 125 groups, group means 270.2 to 299.4 ps

found 2,157 hold endpoints at FF before repair (worst -85.0 ps) and added 511 hold cells. The global route had no overflow (1,340,624 um, 21.55% of the tracks) and after its repair read::

    worst slack max -60.0
    worst slack min -3.8
    tns max -1372.8

The worst paths start at ``res_ready``, whose 424 ps input delay counts from the mean ``clk`` arrival (492.8 ps) while tracking and the exact unit's gate enables are clocked at 417 to 424 ps: ``u_track/buffer_open_reg/D`` at -61.3 ps, the exact unit's side-buffer gate enables through ``track_hold_next`` at -59.9 ps, and the result registers ``u_track/res_t[*]`` and ``res_id[*]`` at -10 to -33 ps. ``u_track/win_reg/D`` (-60.0 ps, from ``u_exact/track_slot``) and the exact unit's carry chain into ``first_value[32]`` (-49.2 ps) follow. The global route of commit 2e36f44, before the corrections, read -46.9 ps on the same carry chain, and the port paths of tracking were not among its worst.

Detailed route
--------------

``make`` routed the global route in detail at twelve threads in 3,286 s for the stage (peak 19.9 GB), clean after seven passes::

    violations = 31146, 4141, 2240, 60, 4, 4, 0

ECO stage
---------

On the routed top's extracted wires, with the slow and fast corners loaded, the ECO stage's repair (``make``, 1,447 s) started from::

    worst slack max -40.1
    worst slack min -35.1
    tns max -688.2

Useful skew moved registers of the exact unit and of tracking one buffer later in 35 moves. Slew repair with the 30% margin found 715 slew violations and 523 long wires and added 1,043 buffers on 773 nets (427 cells sized), setup repair left 14 endpoints, and hold repair took 19,319 endpoints under the 20 ps margin to +8.8 ps with 322 cells and then to +12.9 ps. On placement estimates of the changed nets it ended at::

    worst slack max -17.3
    worst slack min 12.9
    tns max -20.9

with ``u_exact/first_value[32]_reg/D``, the exact unit's carry chain, worst. The ports of tracking no longer appear among the worst paths.

The stage then routed the top again in full, clean after seven passes (3,463 s, violations 30,589, 4,698, 2,758, 92, 17, 3, 3, 0).

Final layout
------------

``flow/finish.tcl`` (465 s) extracted the routed top and timed it at each corner (slack in ps, hold then setup per group)::

    corner SS: clk 0.4, hclk 47.3, path delay 513.9, clk -25.1, hclk 645.8
    corner TT: clk 4.7, hclk 29.4, path delay 642.3, clk 116.6, hclk 818.4
    corner FF: clk 2.3, hclk 18.3, path delay 709.5, clk 188.3, hclk 900.4
    worst slack max -25.1
    worst slack min 0.4
    tns max -303.9
    Design area 49954 um^2 57% utilization.

Hold passes at every corner, ``hresetn`` included (``hclk`` +47.3 ps at SS and +18.3 ps at FF, timed from the pin). Setup misses at SS on input-port paths::

    res_ready  -> u_track/res_t[4]_reg    -25.1
    res_ready  -> u_track/res_t[17]_reg   -23.4
    res_ready  -> u_track/res_t[18]_reg   -20.6
    fill_valid -> u_tri_buffer/u_fill_stage.g_entry[0].u_entry_gate.enable_reg  -19.2

The result registers are clocked at 387.6 ps, 73 ps ahead of the mean ``clk`` arrival (460.6 ps) from which the port's 424 ps count, where the plan keeps port registers within 30 ps of it, and ``res_ready`` still passes about twelve gates (the choice between sending the next slot and loading the next leaf) before the result register. The carry chain of the exact unit, -17.3 ps after the repair, is not among the misses after the reroute. One scan link in the broadcast unit (``g_row[2].row_ray_in_q[14]_reg/QN`` to ``row_ray_in_q[11]_reg/SI``) reads 341.1 ps against the 320 ps slew limit.

``make`` then wrote the hand-off views of the top from this layout and read each back (``build/views/rti_top/read_back.txt``): the LEF at 159.246 x 557.280 um with 1,093 signal pins, Liberty at SS, TT and FF, the SPEF of each corner annotating every driver with a load of 102,262 instances, both modes' SDC, 64 scan chains of at most 427 flops, and the GDS with every cell but the SRAM's drawn. The whole top took 4 h 8 min from synthesis to its views, after the tile's 24 minutes.

A part of sign-off was run on this layout to land within the session (``signoff run signoff/rti_top.toml -j 6 --only equiv,crossings,structure,rtl,placement,macros,grid,routing,size,lock,design``, its own output folder)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 177 s
    FAIL  rtl          4 of 6 items passed, 838 s
        fail registers: 631 of 25751 registers' next states differ from the RTL: accept_leaf, u_sequencer.ray_mark[0], read_bank, leaf_full, accept_address[0] and 626 more
        fail macros: 80 of 3640 macro inputs differ from the RTL: u_tri_buffer.g_bank[1].g_part[3].u_sram.u_ram/addr_in[0], ...
        note: 35 registers of the RTL have no partner: accept_leaf[0], u_read_issue.next_leaf[0], u_read_issue.start_total[4], u_read_issue.start_total[3], u_read_issue.start_total[2] and 30 more
        note: 29 registers of the final netlist have no partner: accept_leaf[0], accept_leaf[1], read_bank, start_limit[0], start_limit[1] and 24 more
    PASS  crossings    8 of 8 items passed, 888 s
    PASS  placement    4 of 4 items passed, 1047 s

The equivalence check passes, so the netlist does the RTL's work, but the register check pairs registers by name and fails. The read issue's new start count repeats its leaf pointer in its low two bits (both count the starts from reset), so synthesis merged those flops, and the sequencer's ray mark now drives the output ``start_limit``, whose name its flops took; the registers that read them then differ by name. Next: take the low bits of the start count from the leaf pointer in the RTL, so that no register is repeated, rather than listing the merge as retimed. The grid check of that run passed (7 of 7 items, 1,392 s); macros and routing had not ended when it was stopped to land.

Not yet run on this layout: the rest of sign-off, ``make flat-timing`` and the other own checks of the routed top. Next: take ``res_ready`` to the last select of the result register and the output buffer's enable in tracking (both outcomes formed ahead of it), find why the result registers are clocked 73 ps ahead of the mean, and run sign-off.
