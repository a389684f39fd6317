Top layout with the port paths restructured and the denser top grid
===================================================================

The top was built again from synthesis at commit f02ceb2 (``make build/views/rti_top/read_back.txt``, in the kept build folder of the layout of 4181921, ``runs/top_corrected.rst``), with the tile unchanged. Against 4181921 the commit changes:

- tracking (``rti_track``): every use of ``res_ready`` is formed for both of its values and picked by it last (result register, output buffer enable, slot pick registers, queue count, leaf-end room);
- the fill stage (``rti_fill_stage``): the same for ``fill_valid`` into the entry gate enables, ``fill_ready`` and the entry pointers;
- the read issue's start count takes its low bits from the leaf pointer, and the sequencer's two ray marks are plain registers, so that no register is repeated or renamed after a port (sign-off's rtl check failed on register pairing on the layout of 4181921);
- the top's M8 and M9 straps stand a pair every 5.4 um instead of 10.8 um, against the VSS drop of 2.30% on the layout of f00ba1e; the ``[power]`` sources of ``signoff/rti_top.toml`` were written again by ``scripts/bump_sources.tcl`` from this run's ``5_pdn.odb`` (VDD 33 bumps, 440 points; VSS 30 bumps, 400 points).

Before the layout, yosys's ``equiv_make``/``equiv_induct`` proved every equivalence point of the new ``rti_track`` (4,614) and ``rti_fill_stage`` (2,520) against those of 4181921. A SAT bounded check of a miter of the old and new ``rti_sequencer`` and ``rti_read_issue`` (both started at zero, reset in the first cycle) found no difference in the first 18 and 17 cycles; its induction did not close within 25 and 40 minutes of run time, so that is not a proof. ``signoff run signoff/rti_top.toml -j 4 --only lock,design,bench,coverage,mutants`` passed (bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with four survivors: a counter carry term stuck at 0, ``u_counters.counter[0].high_up[14]`` inverted, an enable of the exact unit's correction gate stuck at 1, and a tile's input valid held high under reset), and ``make unit-stream unit-control unit-exact bench-exact3`` passed. The equivalence and bounded-check scripts were written for this comparison and are not kept in the project. The mutant run caught 27 of 30 mutants of the whole design and 19 of 20 in the control logic.

Floorplan, tree and global route
--------------------------------

The floorplan check (``scripts/check_floorplan.tcl`` on ``8_stitch.odb``, run directly) passes: 52.05% at the floorplan, outline 159.192 x 557.280 um, 64 scan chains of at most 512 flops. The tree stage balanced the clock to::

    clock balanced SS: 25590 sinks, insertion 466.7 ps, earliest 416.3 ps, skew 50.4 ps, 123 groups, group means 423.4 to 455.0 ps
    clock balanced FF: 25590 sinks, insertion 311.5 ps, earliest 263.8 ps, skew 47.8 ps, 123 groups, group means 269.3 to 299.6 ps

found 2,017 hold endpoints at FF before repair (worst -94.8 ps) and added 435 hold cells. The global route had no overflow (1,335,884 um, 21.39% of the tracks) and after its repair read::

    worst slack max -73.8
    worst slack min -6.4
    tns max -707.6

No port path is among the worst paths any more (on the tree stage's database ``res_ready`` into ``u_track/res_t[4]`` had read -50.9 ps on the layout of 4181921). The worst are the exact unit's carry chain into ``first_value[32]`` (-73.8 ps: 24 levels of MAJ and OA cells from ``carry_a[0]``, launched 48 ps after its capture), ``numerator_magnitude[55]`` (-38.8 ps) and ``u_track/win_reg`` (-36.7 ps), all inside the top's own logic, read with ``estimate_parasitics -global_routing`` at SS.

Detailed route
--------------

``make`` routed the global route in detail at twelve threads, clean after eight passes (4,799 s for the stage, peak 21.1 GB, beside the bench runs above)::

    violations = 33474, 4590, 2782, 264, 25, 7, 7, 0

Sign-off's ir and rtl checks on the detailed route
--------------------------------------------------

To judge the new grid and the register pairing before the final layout, ``signoff run`` was given a copy of ``signoff/rti_top.toml`` whose ``odb`` names a copy of ``12_route.odb``, each check with its own ``--out``. These are checks of the detailed route before the ECO stage, not of the final layout.

``--only ir`` (1,435 s)::

    FAIL  ir           2 of 3 items passed, 1435 s
        fail pending/drop/VSS: nothing fails under the pending row rti_top:ir:drop/VSS: remove the row
        note: static, with ideal supplies: VDD at the 440 points of power.sources; VSS at the 400 points of power.sources

Its logs read a worst drop of 7.00 mV (1.00%) on VDD and 8.82 mV (1.26%) on VSS at 0.70 V, against 1.54% and 2.30% on the final layout of f00ba1e with the straps a pair every 10.8 um. Both are within the top's share of 2.0% (design review C4); the only failing item is the stale pending row of the old layout, which is removed.

``--only rtl`` first stopped on the configuration's ``[[retimed]]`` entry for the sequencer's old ray-mark array (``'u_sequencer.ray_mark' matches no register of the RTL``). With that entry removed (commit a1973fc)::

    PASS  rtl          7 of 7 items passed, 602 s
        note: compared only with scan_en = 0
        note: not a full proof: 18 of 81106 compare points rest on 20000 random cycles (u_ray_setup.product_rows_q[100], ...)

so the registers pair by name again.

ECO stage
---------

On the routed top's extracted wires the ECO stage's repair (1,570 s) started from setup -39.7 ps (TNS -127.5 ps) and hold -27.8 ps. Useful skew moved 17 registers of the exact unit and tracking one buffer later (-32.8 ps after it). Slew repair found 632 slew violations and 408 long wires and added 839 buffers on 610 nets (419 cells sized); setup repair could not move the exact unit's adder path into ``first_value[31]`` and ``first_value[32]``; hold repair took 20,041 endpoints under the 20 ps margin to +12.5 ps with 170 cells. On placement estimates of the changed nets it ended at::

    worst slack max -35.1
    worst slack min 12.5
    tns max -66.8

The adder path is a ripple of majority cells that ABC made of the RTL's prefix adder (``flow/synth.tcl`` since commit 630aa5e maps those adders as written: 843.0 to 383.1 ps into ``first_value[32]`` on the synthesized netlist, ideal clocks and no wires).

The stage then routed the top again in full, clean after ten passes (4,964 s, violations 32,762, 4,711, 3,096, 260, 91, 16, 9, 1, 1, 0).

Final layout
------------

``flow/finish.tcl`` (633 s) extracted the routed top and timed it at each corner (slack in ps: hold of ``clk``, ``hclk`` and the path-delay group, then setup of ``clk`` and ``hclk``)::

    corner SS: clk 2.2, hclk 39.0, path delay 702.2, clk -29.4, hclk 568.6
    corner TT: clk 17.0, hclk 26.5, path delay 781.1, clk 138.2, hclk 777.3
    corner FF: clk 6.8, hclk 15.2, path delay 821.9, clk 203.3, hclk 887.4
    worst slack max -29.4
    worst slack min 2.2
    tns max -85.1
    Design area 49845 um^2 57% utilization.

Hold passes at every corner, ``hresetn`` included (``hclk`` +39.0 ps at SS and +15.2 ps at FF, timed from the pin). Setup misses at SS on five endpoints inside the top's own logic; no port path is among them::

    u_exact/track_slot[2]_reg -> u_track/win_reg               -29.4
    u_exact/carry_a[0]_reg    -> u_exact/first_value[31]_reg   -27.6
    u_exact/sum_a[1]_reg      -> u_exact/first_value[30]_reg   -13.0
    u_exact/carry_a[0]_reg    -> u_exact/first_value[32]_reg    -9.2
    u_exact/phase_index[1]_reg -> u_exact/edge_shift_early[1]_reg -5.2

The three ``first_value`` paths run through the adder that ABC mapped as a ripple (see above). The path into ``u_track/win_reg`` is the closest-hit comparison: ``track_slot`` selects the kept t and ID of one of eight slots, 64 bits, and the comparison of t follows in the same cycle. Its select net after the ECO reroute is one BUFx8 (``wire22914``) driving 69 pins (75.1 fF, 97.0 ps of slew), behind which one OA211 takes 177.9 ps. Neither the adders' new mapping nor anything else on this path has been run through a layout yet.

The picture in ``runs/pictures/rti_top_routed.png`` is this final layout (``flow/picture.tcl``).

OpenSTA on the final layout's SPEF at SS (``report_check_types -max_slew``, a script outside the project) finds two scan links of the broadcast unit over the 320 ps slew limit::

    u_broadcast/g_row[3].clone_triangle[88]_reg/QN -> g_row[3].clone_triangle[85]_reg/SI   358.7 ps
    u_broadcast/g_row[1].clone_triangle[193]_reg/QN                                          320.6 ps

Part of sign-off on the final layout (``signoff run signoff/rti_top.toml -j 2 --only size,structure,equiv``, its own output folder)::

    PASS  size         2 of 2 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  structure    7 of 7 items passed, 95 s
    figures: synth_cells=68817

and (``--only rtl,crossings,placement -j 3``, its own output folder)::

    PASS  crossings    8 of 8 items passed, 248 s
    PASS  placement    4 of 4 items passed, 252 s
    PASS  rtl          7 of 7 items passed, 523 s
    figures: die_area_um2=88715 core_area_um2=87942 cell_area_um2=18221

The rest of sign-off (gatesim, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals) was not run on this layout, nor ``make flat-timing`` or the other own checks of the routed top.

Next layout
-----------

The top's synthesis since commit 6bd013d maps the exact unit's adders as written (``flow/synth_top.tcl``). Its layout is recorded in ``runs/top_adders.rst``.
