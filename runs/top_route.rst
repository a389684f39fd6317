Top global route
================

The top's tree stage (commit 3b20bc0) built the tree, balanced its leaves and repaired hold up to its limit of about 3% of the cells, which stopped after 2,730 buffers with the worst hold at FF at -71.6 ps. Setup was left to the global-route stage. After the tree the cells and macros take 49,073 um2 (57%).

The global-route stage of commit e5e2122 routed the top with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1409736        297515           21.10%             0 /  0 /  0
    M3             1947078        762187           39.15%             0 /  0 /  0
    M5             1561116        316798           20.29%             0 /  0 /  0
    Total          9057853       1754142           19.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1181292 um

On the global-route parasitics, setup repair took the worst slack from -83.6 ps on 226 endpoints to -28.1 ps on 43, all of them in the exact unit (``u_exact/edge_shift_early[0]_reg/D``). The stage then stopped when incremental routing ended::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (89, 306) usage=65535 limit=3300

The usage of 65,535 is an underflow of the router's edge count, not congestion, since the same routing had no overflow before repair. The top is now routed again in full after repair (``GRT_INCREMENTAL`` of 0), while the tile keeps incremental routing. The tile's stage was run again with the changed script and gave a database identical to the one before. The stage with the full re-route then ran to the end (commit 55af56d, 1,142 s)::

    worst slack max -30.3
    worst slack min -83.5
    tns max -420.4
    wire2766/A                            320.0  346.2  -26.2 (VIOLATED)
    u_cand_queue/entry_word[8554]_reg/SI  320.0  337.7  -17.7 (VIOLATED)

Setup is -30.3 ps with a total of -0.42 ns, hold -83.5 ps at FF, and two pins exceed the 320 ps slew limit. The second global route printed no congestion table, so whether it routed the repaired nets anew is not read from its log.

Detailed route
--------------

Detailed routing of that database (``make top-route``, twelve threads, 4,064 s, peak 38 GB) ended clean::

    violations by iteration: 28,669  3,952  2,524  109  30  7  1  1  0
    Total wire length = 1020773 um.
    Total number of vias = 1004260.
    routing violations: 0

Extracted from its wires (OpenROAD's extractor with the platform's rules, ``flow/finish.tcl`` on that database), the routed top reads setup -49.8 ps (TNS -0.59 ns) at SS and hold -103.8 ps at FF. Sign-off's own timing of the same layout (a run with ``--only``, without drc and lvs) agrees on the kind of miss::

    fail setup/func/SS: -0.076524 ns (at least 0), fill_data[417] to u_tri_buffer.g_bank[0].g_part[3].u_sram.write_data[33]_reg/D; 79 of 51982 endpoints miss
    fail hold/func/FF: -0.086694 ns (at least 0), fill_data[164] to u_tri_buffer.skid_data[164]_reg/D; 20033 of 51982 endpoints miss, by 220.3 ns in all
    fail slew/func/SS: 8 pins over; worst wire2766/A 0.5374 ns (at most 0.32), wire2754/A 0.4564 ns (at most 0.32)

In the same run placement, grid, macros, routing, parasitics and corners passed. Structure, rtl and crossings failed on entries that the configuration lacked (unread fill bits and AHB constants, the renamed ``ray_mark`` flops, the clock crossings); with them added they pass on this layout. The hold misses are the subject of the ECO (``runs/top_eco.rst``).

An earlier run of the stage (commit 3b20bc0) also repaired hold under incremental routing. It found 22,115 endpoints that missed hold at FF, worst -81.3 ps at ``u_tri_buffer.skid_data[164]_reg/D`` (a fill-port input), and did not end within half an hour, so it was stopped and hold repair was left out of the top's global-route stage.

Detailed route of the laid write registers
------------------------------------------

The global route of commit 036d416 (write registers laid beside their SRAM pairs ahead of global placement, ``runs/top_clock.rst``) was routed in detail by ``make top-gds`` at twelve threads, alone on the machine. Pin access took 4 min 52 s and the first pass 88 min, against 8 min 47 s and 107 min for the placement before::

    [INFO DRT-0199]   Number of violations = 46569.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    916      0   1094      0     71      0     42      0
    EOL                  0   1776      0    703      0    427      0    144      0     14      0      7
    Metal Spacing       64   1046      0   3978      0   1676      0   1078      0    108      0     10
    Short                0   3700    262   2315     43   1198    120    735     11     88      3     29
    eolKeepOut           0  10086      0   2362      0   2057      0    675      0     68      0     24
    [INFO DRT-0267] cpu time = 16:29:47, elapsed time = 01:28:20, memory = 35099.11 (MB), peak = 38244.45 (MB)
    Total wire length = 1224926 um.

The second pass was slow: 37,820 violations after 28 minutes at 20% and 35,846 after 36 minutes at 30%. At that rate the route could not end within the session, so it was stopped. The first route of the first full pass had 28,669 violations after its first pass and 3,952 after its second.

A second run of the same route, with a violation report asked after every pass (``-drc_report_iter_step 1``), gave the same counts at every step, so the route repeats at a fixed thread count, but it wrote no report after the first pass, and it was stopped 30 minutes into the second. Where the violations lie was therefore not read. Cell area and pins per 10 um square of the global-routed database point at two regions: the north end of the spine channel under the fill pins (76 to 81% of cell area, 2,200 to 2,400 pins a square, against about 1,500 in the tile, which routes clean at 63%) and the channel beside the three lowest SRAM pairs (55 to 71%, 1,400 to 1,900 pins).

Setup at global route
~~~~~~~~~~~~~~~~~~~~~

The worst setup path of that global route (-54.1 ps at SS after repair) runs through a 53-bit carry chain of the exact unit, ``u_exact/carry_a[0]_reg`` to ``u_exact/first_value[32]_reg``, 886 ps from clock to data pin. Its registers hang on two clones of one gate, ``u_exact/u_run_gate``, on different area taps. The tree builder put three buffer levels below clone 7 and two below clone 9, so the launch clocks at 498.5 ps and the capture at 420.5 ps::

    386.4 ^ u_exact/u_run_gate.u_icg_clone7/GCLK (ICGx2_ASAP7_75t_L)
    498.5 ^ u_exact/carry_a[0]_reg/CLK (SDFHx4_ASAP7_75t_L)
   1306.5 ^ u_exact/u_run_gate.u_icg_clone9/GCLK (ICGx2_ASAP7_75t_L)
   1363.5 ^ u_exact/first_value[32]_reg/CLK (SDFHx1_ASAP7_75t_L)

With the two clocks level the path would meet setup by a few ps. Balancing after the tree had left the 836 groups of ``clk`` (gates, clones and leaves) 51.4 ps apart at SS on placement estimates; the first global route reads them 62.8 ps apart.

A trial balanced the groups again in the global-route stage on its own estimates, before repair, with the rounds of the tree stage (the legalizer had to be set up first: ``insert_buffer`` on routed estimates legalizes each buffer at once and stopped on a division by zero in ``dpl::Opendp::pointOffMacro`` without it). It made the groups worse:

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - groups apart at SS, FF
     - latest group at SS
     - setup, hold
   * - as routed
     - 62.8 ps, 41.6 ps
     - 478.5 ps
     - -92.9 ps, -23.3 ps
   * - first round, 307 buffers
     - 85.6 ps, 44.0 ps
     - 500.7 ps
     - 
   * - second round, 12 buffers
     - 78.4 ps, 38.9 ps
     - 500.7 ps
     - -98.3 ps, -18.1 ps

The first round put some groups past the latest one by 22 ps, so a buffer added on these estimates delays its group by more than the 26 ps per buffer that the rounds count with. The skew by gate groups went from 59.0 ps after the tree to 80.2 ps. The trial was stopped before repair and not kept. Leveling the two subtrees below the clones of one gate, which the tree builder builds one by one, is the next step at the tree stage.

A deeper input stage region was tried for the north end: sized at 35% of cell area instead of half (39.8 by 26.5 um instead of 18.5 um deep), from the same scan-swapped database. Global placement took 535 s, but detailed placement failed on 425 cells, the fill port's input buffers and the ``fill_ready`` output buffer. Global placement had left them at their pins inside the region, of which they are not members, and the region now reaches further than the legalizer's search of 100 rows. The change was taken back; the port buffers of the stage's pins must join the region before it can be deepened.

Detailed route of the spread placement
--------------------------------------

The global route of commit 54f13e5 (deeper input stage region, density 0.50, taps kept in place, ``runs/top_clock.rst``) was routed in detail by ``make top-route`` at twelve threads, alone on the machine, with a violation report after every pass. Pin access took 5 min 32 s. The first pass ran slowly through the middle of the die (violations at 20% to 90% of its work: 10,475, 11,985, 11,985, 19,920, 21,020, 28,480, 29,017, 29,017, at 8, 10, 18, 26, 32, 58, 62 and 81 minutes) and ended after 95 minutes::

    [INFO DRT-0199]   Number of violations = 43489.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    881      0    939      0     68      0     15      0
    EOL                  0      0   1673      0    566      0    383      0     78      0     20      0      2
    Metal Spacing       61      0   1015      0   3873      0   1648      0   1007      0     96      0      6
    Recheck             10      0   4374      0   3052      0   1175      0    296      0     19      0      1
    Rect Only            0      0      0      0      0      0      0      0      0      0      4      0      0
    Short                0      1   3595    203   1997     49   1155    152    744      4     47      2      2
    eolKeepOut           0      0   9906      0   1952      0   1908      0    429      0     72      0      9
    [INFO DRT-0267] cpu time = 17:10:54, elapsed time = 01:34:50, memory = 36339.38 (MB), peak = 39092.95 (MB)
    Total wire length = 1147304 um.

Against 46,569 on the route before, the deeper stage and the lower density changed little. The route was stopped after the first pass, since it could not end before the session's limit.

The first pass's report (``reports/route_drc.rpt-0.rpt``, 39,213 markers, fewer than the log's count, every one read) was binned into 10 um squares in a session of its own. Where they lie:

.. list-table::
   :header-rows: 1

   * - part of the die
     - markers
   * - south region (y below 254 um)
     - 29,775
   * - spine channel beside the tiles and SRAMs
     - 9,361
   * - elsewhere (gaps beside the tile stack)
     - 77

In the south region they are spread over every square, 30 to 260 in most, where cells take 40 to 65% of the area: no hot spot, but the whole region. The densest square of the die lies in the channel beside the junction of the two lowest SRAM pairs (738 at x 70 to 80 um, y 290 to 300 um); the north end of the channel, the subject of the changes, holds at most 372 a square. 3,395 markers name a supply net, most of them M3 spacing at the via stacks from the M2 rails to the M5 straps, which the tile has as well.

The cause read from this is the global router's margins. The route of the first pass, which ended clean, and the tile's, which does too, were guided with 25% of every layer's tracks held back. Since then the top held back 15% on M3 and 5% on M4 to M7, to hide an overflow at the north end of the channel (``runs/top_clock.rst``), so the guides pack the south region beyond what the detailed router can build there. A global route of the tree stage's database of this run with 25% on every layer (``global_route`` alone, congestion allowed, in a session of its own) ended without overflow::

    M3             1963749        833468           42.44%             0 /  0 /  0
    Total          9141535       2011259           22.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1318990 um

So the deeper stage and the lower density removed the overflow that the smaller margins had hidden, and the top's margins are 25% on every layer again from commit 2e36f44. Its global-route stage (``make top-grt``, 1,939 s, on the tree stage's database of 54f13e5) routed without overflow at first (1,319,614 um, 22.00% of the tracks, M3 43.71%), repaired setup and added 108 hold cells, and after its second route read::

    worst slack max -208.2
    worst slack min -92.2
    tns max -585.1
    u_broadcast/g_row[1].clone_triangle[178]_reg/SI  320.0  367.8  -47.8 (VIOLATED)
    Design area 47535 um^2 55% utilization.

The setup figure is the flow's bound on ``scan_en``; the worst functional path is again ``u_exact/first_value[32]_reg/D`` at -47.3 ps. The hold miss lies on a few candidate queue registers (``u_cand_queue/entry_word[4882]_reg/D`` at -92.2 ps, the next ones at -90.8 and -68.1 ps), which met hold after repair on the first route's estimates; their cause was not read. 77 pins stand over the slew limit, the worst 47.8 ps over on the broadcast's row clones. This database has not been routed in detail.

Detailed route at a quarter of every layer held back
----------------------------------------------------

The global route of commit 2e36f44 (25% of every layer's tracks held back, ``make top-grt``) was routed in detail by ``make top-route`` at twelve threads, alone on the machine. The first pass again ran slowly through the middle of the die (violations at 30% to 100% of its work: 10,751, 10,751, 17,920, 18,857, 25,128, 25,663, 25,663, 30,301, at 8, 17, 27, 32, 57, 60, 81 and 98 minutes) and ended with::

    [INFO DRT-0199]   Number of violations = 39155.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    736      0    804      0     73      0     19      0
    EOL                  0   1674      0    478      0    307      0     40      0     15      0      0
    Metal Spacing       52    961      0   3038      0   1222      0    810      0     69      0      8
    Recheck              8   4271      0   3108      0   1166      0    278      0     21      0      2
    Rect Only            0      0      0      0      0      0      0      0      0     20      0      0
    Short                0   3446    183   1558     46    774    145    550      1    103      4      5
    eolKeepOut           0   9663      0   1692      0   1519      0    234      0     49      0      3
    [INFO DRT-0267] cpu time = 17:41:46, elapsed time = 01:38:10, memory = 35272.06 (MB), peak = 38974.04 (MB)
    Total wire length = 1151626 um.

The second pass read 30,561 violations at 20% of its work after 32 minutes and 29,337 at 30% after 36. The first route of the first full pass went from 28,669 to 3,952 in its second pass; this one would not end within the session, and it was stopped.

The margins were therefore not the whole cause. The first pass's report (35,995 markers, every one read) was binned into 10 um squares and set beside the cell area and pin count of each square on the global-routed database:

.. list-table::
   :header-rows: 1

   * - cell area in the square
     - squares
     - markers a square, mean
   * - below 20%
     - 133
     - 11.9
   * - 20 to 30%
     - 61
     - 37.0
   * - 30 to 40%
     - 100
     - 67.2
   * - 40 to 50%
     - 133
     - 92.7
   * - 50 to 60%
     - 62
     - 164.9
   * - 60 to 70%
     - 9
     - 304.8

27,308 markers lie in the south region (y below 250 um, cells on 36.5% of its area on average) and 8,546 further north. The markers grow with the density of cells, but they are found at every density, so the report was read by net as well. 11,149 markers name a clock net, while clock nets are about 5,000 of the top's nets, and the tree builder's root nets stand out among them:

.. list-table::
   :header-rows: 1

   * - clock nets named in the markers
     - markers
   * - leaf nets of the local trees (``clknet_*__leaf_*``)
     - 5,252
   * - root nets of the local trees (``clknet_0_*``, 456 nets)
     - 5,180
   * - middle levels of the local trees
     - 1,071
   * - gate outputs
     - 524
   * - trunk, branches and taps
     - 140
   * - other clock nets
     - 643

The tree builder gives the root nets of each tree it builds a non-default rule of double spacing on every layer, M1 to M7. The top's structure has it build a tree below each of its gates and taps, so 1,059 nets came under 520 such rules, most of them in the dense south region, where they must reach M2 and M3 for their pins. The root nets took part in 5,180 markers, about eleven each, against fewer than one for an average net.

The same rule explains the hold miss of the global-route stage. ``u_cand_queue/entry_word[4882]_reg/D`` missed hold by 92.2 ps at SS (placement of commit 2e36f44, global-route parasitics) because its clock came at 632.9 ps against its launch at 424.2 ps: the output net of its gate's clone ``u_cand_queue/g_entry[10].u_entry_gate.u_icg_clone8``, two pins 25 um apart on one row, had guides reaching 37 um south of them, 80 of them on M4, and read 24.8 fF with a slew of 166 ps. 13 clock nets have guides more than 8 um beyond their pins, and 10 of them carry the rule.

From commit 368fdc2 the local trees are built without a non-default rule (``-apply_ndr none``), and the trunk keeps its own rule on M6 and M7. The tile's stock tree is unchanged.

Local trees without the rule
----------------------------

``make top-route`` at commit 368fdc2 rebuilt the tree stage (1,351 s) and the global-route stage (2,091 s) from the placed database of 54f13e5, which the change does not touch. The tree's figures at placement are those of the tree before (insertion 459.2 ps at SS and 302.9 ps at FF), since placement parasitics do not see the rule. The global route needs fewer tracks::

    M3             1963749        827223           42.12%             0 /  0 /  0
    Total          9141535       1952234           21.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1305921 um

against 22.00% and 1,319,614 um with the rule. 39 nets keep a rule, those of the trunk. After repair (176 buffers for setup, 146 hold cells), the second route and its estimates::

    worst slack max -156.8
    worst slack min -3.8
    tns max -563.9
    Design area 47533 um^2 55% utilization.

The setup figure is the flow's bound on ``scan_en`` (``u_tile4/scan_en``); the worst functional path is ``u_exact/first_value[32]_reg/D`` at -46.9 ps, the exact unit's carry chain as before. Hold is -3.8 ps (``u_broadcast/delay[3051]_reg/D``) against -92.2 ps with the rule. 56 pins stand over the slew limit, the worst 56.8 ps over on the scan enable pins of ``u_cand_queue/head_mask[*]_reg``, at the end of the ``scan_en`` chain. Three clock nets have guides more than 8 um beyond their pins, all three row tap nets of the trunk, which go round the tiles.

Scan enable as a tree
---------------------

Read on the routed top of 368fdc2 with its extracted wires (``final.spef``, SS), ``scan_en`` reaches ``u_tile4/scan_en`` at 4,717.1 ps through the port buffer and 85 buffers in series, all BUFx24 and BUFx16f, each driving 8 to 38 sinks and the next buffer; the flow's bound of 5,000 ps on the port (``constraints/rti_top.sdc``, flow mode) is what kept this from showing as a setup miss, and the slew at the end of the chain is what broke the limit. The chain is already in the database after global placement: gain buffering ahead of placement (``repair_design -pre_placement``) split the net's 24,790 sinks, whose required times are all equal, into 774 buffers that each take a group of sinks and pass the rest on, and the placer then spread them over the die.

From this commit the placement stage of the top (``flow/scan_enable.tcl``, called from ``flow/detail_place.tcl`` under ``SCAN_ENABLE_TREE``) removes those buffers after global placement and builds the tree by position: the sinks are halved twice on the longer side at each level, with a buffer at the centroid of each part moved off any block, down to leaves of at most 32 sinks within 40 um (BUFx6f; BUFx12f above them). A trial of the stage on the stitched database of 57e091d (four threads, placement parasitics, SS)::

    scan enable: 774 buffers of the gain-buffered net removed, 24790 sinks
    scan enable tree: 1369 buffers, 7 levels below the port buffer

``u_tile4/scan_en`` is reached at 643.8 ps against 3,644.7 ps on the placed database without the tree (ideal clocks), and no pin stands over the slew limit; the stage's repair found 104 slew violations (103 before) and its setup repair started from -26.5 ps, as before.

Route with the scan enable tree
-------------------------------

``make top-route`` at commit cd18170 rebuilt the top from its placement stage (476 s), on the stitched database of the commits before, with ``scan_en`` as a tree. The tree stage (1,226 s) gives the same clock figures as before (insertion 459.2 ps at SS and 302.9 ps at FF, group means 416.2 to 452.6 ps at SS after balancing), hold before repair -104.7 ps and 1,582 hold cells, and then setup -43.9 ps and hold -1.3 ps on placement parasitics. The global route (1,309 s) has no overflow::

    Total          9141535       1922023           21.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1287455 um

and after repair (144 buffers for setup, 77 hold cells) its estimates read::

    worst slack max -51.9
    worst slack min -3.5
    tns max -728.2
    Design area 47439 um^2 55% utilization.

The setup figure is now a functional path (the bound on ``scan_en`` no longer leads), and the pins over the slew limit are no longer those of ``scan_en``: the worst, 337.4 ps, is a scan link from a register's QN to the next register's SI. The detailed route (3,259 s for the stage, 47.5 minutes of routing at twelve threads, peak 19.2 GB) ended clean after five passes::

    [INFO DRT-0199]   Number of violations = 31743.
    [INFO DRT-0199]   Number of violations = 4426.
    [INFO DRT-0199]   Number of violations = 2752.
    [INFO DRT-0199]   Number of violations = 128.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1124435 um.
    Total number of vias = 1021823.

against 30,875 after the first pass and 4,427 after the second with the chain (368fdc2), which ended clean after seven passes in 58 minutes.

Route with the trunk at the minimum width
-----------------------------------------

The kit's width table on M6 and M7 allows 32 nm and then 160 nm, and its rule deck forbids every even multiple of the minimum width (M6.W.3, M7.W.3), which the trunk's rule of twice the width broke where sign-off's drc check drew it (``runs/top_signoff.rst``). From commit b768dc3 the rule keeps double spacing on M6 and M7 at the minimum width (``flow/clock_top.tcl``). ``make build/rti_top/12_route.odb`` rebuilt the top from the tree stage on the placed database of cd18170, with CI's run beside the tree stage and the first routing pass. The tree stage (1,110 s) and the global route (1,567 s) gave the figures of cd18170, since placement parasitics do not see a wire's rule: hold before repair -104.7 ps, 1,582 hold cells, then setup -43.9 ps and hold -1.3 ps; no overflow at global route (21.03%, 1,287,455 um), and after its repair (78 hold cells)::

    worst slack max -51.9
    worst slack min -3.5
    tns max -725.9
    Design area 47439 um^2 55% utilization.

The detailed route (3,468 s for the stage, 48.6 minutes of routing at twelve threads, peak 19.4 GB) ended clean after seven passes::

    [INFO DRT-0199]   Number of violations = 31976.
    [INFO DRT-0199]   Number of violations = 4412.
    [INFO DRT-0199]   Number of violations = 2787.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1124415 um.
    Total number of vias = 1022409.
