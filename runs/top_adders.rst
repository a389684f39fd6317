Top layout with the exact unit's adders mapped as written
=========================================================

The top was built again from synthesis at the content of commit 6bd013d (``make build/views/rti_top/read_back.txt`` in a second build folder, with the signed-off tile copied in unchanged). Against f02ceb2 (``runs/top_port_paths.rst``) the commit changes only the top's synthesis: ``flow/synth_top.tcl`` keeps the exact unit's adders (``rti_exact_adder*``) apart, maps them with the ABC script ``strash; &get -n; &nf -D 943; &put`` and flattens them after, so that they stay the prefix adders of the RTL. ABC's default script had turned them into ripples of majority cells whatever its delay target: 843.0 ps against 383.1 ps into ``first_value[32]`` on the synthesized netlist (ideal clocks, no wires). ``flow/synth.tcl``, and with it the tile, is unchanged, since rebuilding the tile from an identical netlist gave a different detail placement (its ``9_placed.odb`` differed from the signed-off tile's from an identical ``8_stitch.odb``) and so would need its sign-off again. The RTL is that of f02ceb2.

Floorplan, tree and global route
--------------------------------

The netlist holds 14,260.0 um2 of cells against 14,145.5, so the outline at 52% grew to 159.408 x 557.820 um (88,921 um2 against the limit of 89,000). ``scripts/bump_sources.tcl`` on its grid gives the same ``[power]`` sources as for f02ceb2. The floorplan check (``scripts/check_floorplan.tcl``, the script of ``make top-check``, run directly on ``8_stitch.odb``) passes: 52.05% at the floorplan, 56.60% on the final layout, 64 scan chains of at most 512 flops. The tree stage balanced the clock to::

    clock balanced SS: 25590 sinks, insertion 460.4 ps, earliest 412.8 ps, skew 47.6 ps, 122 groups, group means 415.9 to 454.1 ps
    clock balanced FF: 25590 sinks, insertion 303.9 ps, earliest 260.7 ps, skew 43.2 ps, 122 groups, group means 262.6 to 292.2 ps

found 2,140 hold endpoints at FF before repair (worst -117.5 ps, ``settings[37]_reg``, an ``hclk`` register behind ``hresetn`` timed from the pin) and added 137 hold cells. The global route had no overflow (1,340,169 um, 21.43% of the tracks) and after its repair read::

    worst slack max -10.1
    worst slack min -6.4
    tns max -79.5

against -73.8 ps at the same stage of f02ceb2. The ``first_value`` paths are no longer among the worst; the worst are the exact unit's ``sum_a`` and ``sum_b`` registers (-10.1 ps and less) and ``u_track/win_reg`` (-8.3 ps), read with ``estimate_parasitics -global_routing`` at SS.

Detailed route
--------------

The detailed route at twelve threads was clean after seven passes (3,973 s)::

    violations = 33269, 4884, 2906, 80, 11, 11, 0

ECO stage
---------

On the routed top's extracted wires the ECO stage's repair (913 s) started from setup -1.2 ps (one endpoint) and hold -13.9 ps. Useful skew moved 5 registers of the exact unit's ``sum_a`` one buffer later (+6.6 ps after it). Slew repair found 656 slew violations and 407 long wires, added 875 buffers on 633 nets and sized 417 cells; setup repair sized one cell; hold repair took 19,496 endpoints under the 20 ps margin to +14.7 ps with 304 buffers and 21 sized cells. On placement estimates of the changed nets it ended at::

    worst slack max 6.6
    worst slack min 14.7
    tns max 0.0

The stage then routed the top again in full, clean after ten passes (4,087 s)::

    violations = 32692, 5124, 3317, 260, 66, 10, 7, 6, 6, 0

Final layout
------------

``flow/finish.tcl`` (422 s) extracted the routed top and timed it at each corner (slack in ps: hold of ``clk``, ``hclk`` and the path-delay group, then setup of ``clk`` and ``hclk``)::

    corner SS: clk 6.4, hclk 47.2, path delay 605.8, clk -15.4, hclk 498.8
    corner TT: clk 9.9, hclk 28.5, path delay 696.7, clk 120.7, hclk 712.0
    corner FF: clk 1.7, hclk 18.7, path delay 742.8, clk 186.0, hclk 827.5
    worst slack max -15.4
    worst slack min 1.7
    tns max -39.4
    Design area 49888 um^2 57% utilization.

Hold passes at every corner, ``hresetn`` included (``hclk`` +47.2 ps at SS and +18.7 ps at FF, timed from the pin). The closest-hit comparison into ``u_track/win_reg`` and the exact unit's adder paths, which missed by up to 29.4 ps on f02ceb2, now meet. Setup misses at SS on four endpoints, all address pins of one SRAM::

    read_bank_reg -> u_tri_buffer/g_bank[0].g_part[3].u_sram.u_ram/addr_in[6]   -15.4
    read_bank_reg -> u_tri_buffer/g_bank[0].g_part[3].u_sram.u_ram/addr_in[0]   -14.4
    read_bank_reg -> u_tri_buffer/g_bank[0].g_part[3].u_sram.u_ram/addr_in[3]    -6.8
    read_bank_reg -> u_tri_buffer/g_bank[0].g_part[3].u_sram.u_ram/addr_in[2]    -2.8

On that path the bank select of the read address leaves ``read_bank_reg`` (clock arrival 488.8 ps) through two inverters and an AND2 to an INVx1 that drives 17 loads (179.5 ps of slew), then an AO21 and three buffers that the route's repair placed in series (the middle BUFx2 drives 18.3 fF with 126.9 ps of slew) to the SRAM's pin, whose clock arrives at 245.5 ps. Before the ECO stage's full reroute the path was not among the failing ones. The SRAM's setup time comes from its typical-only view derated by 10%, so these figures are estimates.

OpenSTA on the final layout's SPEF at SS (``report_check_types -max_slew``, a script outside the project) finds one scan link of the broadcast unit over the 320 ps slew limit::

    u_broadcast/g_row[3].clone_triangle[89]_reg/QN -> g_row[3].clone_triangle[83]_reg/SI   344.3 ps

The picture in ``runs/pictures/rti_top_routed.png`` is this final layout (``flow/picture.tcl``).

Sign-off
--------

``signoff run signoff/rti_top.toml -j 12 --record`` was started on this layout, with the tile's sign-off run of commit 2e6d2c5 beside it, and was ended by a shutdown of the machine before it finished. Before that it had judged::

    PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv, gatesim (24 of 24), crossings,
          mutants (the same four survivors as at f02ceb2), rtl (7 of 7), placement, drc (180 of 896 windows),
          lvs, power, parasitics, corners, grid
    OPEN  electrical: slew on 2 pins at 344.3 ps, in the func and shift modes (the scan link above)
    OPEN  slack: setup/func/SS -15.364 ps on 5 of 55,516 endpoints, 46.76 ps in all; hold +6.4 ps at SS,
          +9.9 ps at TT, +1.7 ps at FF

The fifth setup endpoint, beside the four SRAM address pins, is ``res_ready`` into ``u_track/res_id[7]_reg`` at -7.4 ps (+0.2 ps in the flow's timing). ir, macros, routing, clocks, sdc, constrained, exceptions, levels, goals and record were not judged, and the run's output folder was lost with the machine.

The own checks of the routed top, run directly on this layout: ``make flat-timing`` fails only on setup at SS in the functional mode (-15.9 ps, 53.0 ps in all, the same SRAM's address pins); hold is +5.8 ps at SS, +9.9 ps at TT and +1.7 ps at FF in both modes; the flat skew is 96.1, 72.9 and 62.3 ps against 100 ps over 32,824 registers, 30,012 of them behind 525 gates. ``scripts/clone_report.tcl`` passes (916 clones, farthest tile pin 129.9 um, row 0), the scan shift passes (96 chains, longest 427 flops, 683 shift cycles), and so do the four-state reset check and the Vt mix (no SLVT cell of 101,588). ``make views`` wrote and read back every view of both levels.
