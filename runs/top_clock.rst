Top clock tree
==============

The first tree of the top was built by the tree builder alone from the placed top of commit 4e4ee9a, with its wires estimated on M5. Timed at SS with placement parasitics, it gave the top's own registers 566 to 689 ps, the 91 clock gates 67 to 608 ps at their clock pins, the tile pins 361 to 423 ps (before the tiles' own 177 ps), and the SRAMs 547 to 674 ps. The latest register paths ran through eight delay buffers of about 25 ps each that the builder puts at the root of the register tree to match its gated trees, and then through nine levels of BUFx12::

    41.6 ^ clk (in)
   120.5 ^ delaybuf_102_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   319.6 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   646.5 ^ clkbuf_leaf_48_clk_regs/Y (BUFx8_ASAP7_75t_L)

The gated groups were left apart. Grouped by the clock gate above each register, or by its leaf net where there is none, the means of the 331 groups of ``clk`` spread over 134.7 ps. Timed at FF, hold then missed by up to 86.4 ps (``u_exact/carry_a[10]_reg`` to ``u_exact/entry_last_reg``, launched at 311 ps and captured at 418 ps) on 12,537 scan inputs and 4,551 data inputs, and the port budgets, which count from the register nearest the mean arrival, failed hold at the fill port by 85 ps. Setup after the tree was -142.5 ps.

Leaf balancing (``flow/clock_balance.tcl``) measures each group at SS and puts buffers ahead of the early ones, before the clock pin of a gate or before the clock pins of a leaf's own registers, so that no other group on the same net moves. The first version rounded each count up and inserted before a leaf's driver, which also delayed the gates on the same net, and the latest group then rose by about 15 ps each round (688 to 756 ps in five rounds). Counting each buffer as a little slower than it is, and leaving a group that is less than one buffer early, made the rounds settle from below.

.. list-table::
   :header-rows: 1

   * - figure at SS, placement parasitics
     - tree builder alone
     - with leaf balancing
   * - spread of the group means, ``clk``
     - 134.7 ps
     - 33.6 ps
   * - latest group
     - 688.5 ps
     - 688.5 ps (662.6 ps in the flow, read with both corners loaded)
   * - buffers added
     - -
     - 339
   * - setup slack after the tree, before repair
     - -142.5 ps
     - -68.5 ps

Insertion stays above the specification's 595 ps. Balancing only adds delay, so it cannot shorten the latest branch, which is set by the builder's delay chain and the depth of the gated trees. Hold after the tree still missed on about 23,500 endpoints at FF, most of them scan links by a few ps, because the scan chains are stitched by placement across groups that are balanced only in their means. Both are listed as open in the README, with the figures of the later stages (``runs/top_route.rst``).

Designed structure
------------------

At commit 6464ce1 the top's tree is built by ``flow/clock_top.tcl`` from the floorplan, with the pin moved to the west edge beside the gap under the tile stack. A trunk of two BUFx16f runs from the pin to the root tap in the spine at the same height. A two-level split up the spine channel ends in one row tap and one channel tap per tile row, and an H-tree of three levels over the south region ends in 16 area taps. Each row tap drives its two tiles' clock pins and its SRAM pair directly. Each of the 91 clock gates is placed at the centroid of its registers and cloned where they spread over more than 50 um (454 clones), 1,983 ungated registers get 32 buffers at gate depth, and every gate, clone and buffer hangs on the channel tap of its row or the nearest area tap. The tree builder then builds the trees below each tap and each gate, with no delay chain at any root. The figures are at placement with the flow's clock wire estimate (M5, 19 ohm/um), flat over both levels with each tile's flops at its pin arrival plus the 177 ps of its SS view (``clock_report`` in the stage's log).

The first trial drove the gates from the taps as star nets. A crowded tap came late: channel tap 3 (123 gates and clones, among them the queue's and delay line's) at 307 ps against 252 ps for channel tap 0 with 7, and area tap 22 (72) at 349 ps against 302 ps for area tap 10 (6). With the tree builder spreading each channel and area tap over its gates, the latest group before balancing fell from 595 to 506 ps. Balancing by delay buffers ahead of the early gates (2,140 buffers in five rounds) then brought the group means within 49 ps at SS::

    clock built SS: 24522 sinks, insertion 475.9 ps, earliest 358.2 ps, skew 117.6 ps, group means 369.5 to 471.9 ps
    clock balanced SS: 24522 sinks, insertion 503.0 ps, earliest 445.0 ps, skew 58.0 ps, group means 451.4 to 500.1 ps
    clock balanced FF: 24522 sinks, insertion 314.3 ps, earliest 281.2 ps, skew 33.1 ps, group means 282.9 to 309.1 ps

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - goal
     - tree builder with leaf balancing (4e4ee9a)
     - designed structure (6464ce1)
   * - insertion at SS, flat
     - at most 540 ps
     - 688.5 ps (latest group)
     - 503.0 ps
   * - skew at SS, flat
     - at most 60 ps
     - not measured flat
     - 58.0 ps (33.1 ps at FF)
   * - spread of the gated groups' means at SS
     - within 30 ps
     - 33.6 ps
     - 48.7 ps (26.2 ps at FF)
   * - worst hold at FF before repair
     - about -20 ps
     - -88.9 ps
     - -70.0 ps with FF alone loaded (-102.5 ps in the flow's two-corner session)

Insertion and skew meet their goals at placement. The group means and hold do not. Balancing measures at SS only, and a branch of delay buffers ahead of a gate scales differently from a branch of wire between corners, so groups that agree at SS stand apart at FF. The fill input registers, balanced 25 ps ahead at SS, came 30 ps after the reference register at FF::

    clk_area_tap_11 ... u_exact/g_divide[1].u_stage_gate ... divide_divisor[10]_reg/CLK   273.4 (reference, early)
    clk_channel_tap_0 ... 3 x clkdelay ... g_entry[0].u_entry_gate ... 3 leaf levels        303.5 (late)
    u_tri_buffer/u_fill_stage.g_entry[0].entry_data[243]_reg/D                              -22.9 ps

The rest of the hold misses at FF (about 3,000 endpoints, half of them scan inputs) lie between registers on different taps. Their clock paths part at the root, so about 300 ps of each is not common, and the 5% derates on it cost about 30 ps before any skew. The scan chains are stitched by placement before the tree and cross the clones' local trees. Stitching the chains within each gate's group after the tree, and balancing at both corners, are the next steps; hold repair in the flow takes the rest, up to 3% of the cells.

Hold repair in the stage (``make top-cts``, two corners loaded, 3% of the cells) found 12,769 endpoints, inserted 2,837 buffers and stopped at its limit (RSZ-0060). The stage ended at -52.4 ps of setup (TNS -2.97 ns) and -43.4 ps of hold, with 49,861 um2 of cells (57%); the stage took 1,532 s.

.. image:: pictures/rti_top_clock.png
   :alt: the top's clock structure over its placement
   :height: 600

The picture (``make build/rti_top/clock.png``) shows the trunk from the west pin to the root tap, the split up the spine channel to the row and channel taps beside each tile row, and the H-tree over the south region, in green, with the gates and the tree builder's buffers as points.

Global route
------------

The global route of this database failed (GRT-0116) after two rounds of 30 congestion iterations, with 499 overflowing edges (M6 202, M4 77, M3 72, M5 70) at 24% usage overall. 351 of the congestion reports lie at the north end of the spine between x 40 and 120 um, on the fill nets: the first SRAM pair reaches the core's north edge, so the fill pins above the SRAM columns had to turn over them into the fill input stage's region. Commit f40b2ae puts the fill pins over the channel between the SRAM columns; it has not been run through the flow yet. Detailed routing was not started.

Chains within clock groups, balancing at both corners
-----------------------------------------------------

The next run (placed again with the fill pins over the channel, commit f40b2ae, and the tree stage of commit 08b980e before its lead rule was added) changed two things in the tree stage. Balancing (``flow/clock_balance.tcl``) reads each group's mean arrival at SS and at FF, and gives the group the smallest count of buffers that either corner asks for, so that no corner passes the latest group. After balancing, ``flow/scan_restitch.tcl`` orders each clock's flops by the gate, clone or gate-depth buffer above them, then by leaf, each as a serpentine by location, cuts the list into the clock's 60 chains again, and traces the chain list from the database::

    before restitching: scan links on one leaf 3864, parting below a gate 1851, parting above a gate 18911
    after restitching: scan links on one leaf 21505, parting below a gate 2577, parting above a gate 544

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - goal
     - designed structure (6464ce1)
     - chains within groups, two corners
   * - insertion at SS, flat
     - at most 540 ps
     - 503.0 ps
     - 463.2 ps
   * - skew at SS, flat
     - at most 60 ps
     - 58.0 ps (33.1 ps at FF)
     - 51.9 ps (43.2 ps at FF)
   * - spread of the gated groups' means
     - within 30 ps
     - 48.7 ps at SS, 26.2 ps at FF
     - 39.7 ps at SS, 29.3 ps at FF
   * - hold endpoints at FF before repair (two corners loaded)
     - 
     - 12,769
     - 2,361
   * - worst hold before repair, TNS
     - about -20 ps
     - -102.5 ps, -59.7 ns
     - -129.3 ps, -22.2 ns
   * - hold cells added by repair
     - fewer than about 2,000
     - 2,837, stopped at its limit (RSZ-0060)
     - 1,642, with the delay cells HB1xp67 to HB4xp67 freed
   * - after repair: setup, hold
     - 
     - -52.4 ps, -43.4 ps
     - -84.9 ps (TNS -3.66 ns), -10.3 ps

The hold misses fell to a fifth and their total to 37%. Of the hold cells, 480 sat on the ``fill_data`` inputs, one a bit, 224 on the ``ray_*`` inputs and 70 on ``ahb_hwdata``: these inputs missed hold at FF, so the input port gates, meant to clock 25 ps ahead of the mean, were not far enough ahead of it there. Their arrivals were not read in this run; the likely cause is that balancing only adds delay and brought the others up to the latest group, not past the port gates by the lead. Balancing now brings every other group past the latest input port gate by the lead (scaled by the ratio of the corners' latest groups), so that the lead holds at both corners. 628 more sat on paths from the word delay line (``u_broadcast/delay[*]_reg``), data paths between gate groups.

The global route of this database was stopped in its second round of congestion iterations. A separate global route of the same database (three rounds, congestion allowed) ended with 1,196 overflowing edges, 495 of 648 congestion reports vertical (M5 479, M3 319, M7 215), all but 36 of them in y 520 to 540 um between x 40 and 120 um, under the input stage. There the placer had pulled all 480 SRAM write registers (each pair stores one part of the word, so each register drives one pair), the stage's output mux (about 1,100 cells in the ten microns below the stage) and the 485 hold cells of the fill inputs. Commit 40b6b7a held each pair's write registers in a region of the channel beside the pair (128, 128, 128 and 96 registers). Global placement did not converge with those regions: it started below its first timing reweighting overflow and ran its timing repair on the unspread placement for an hour on one thread, and with that threshold lowered to 40%, the main region's overflow still stood at 0.95 after 1,890 iterations, with seven routability reverts, when it was stopped. The regions were taken out again. The detailed placement stage now moves each write register and the inverter behind it (1,946 cells in all, since each SRAM's data pins have inverters of their own) into the channel level with the data pin that they drive, ahead of repair and legalization, from the same global placement.

Write registers moved, and the router's margins
-----------------------------------------------

The run of commit 391b3e7 kept the global placement of the run above and moved the 480 write registers and their inverters beside their SRAM pairs in the detailed placement stage. Its tree stage gave the same clock figures within half a picosecond (insertion 463.5 ps, skew 52.3 ps at SS and 43.5 ps at FF, group means 415.4 to 455.2 ps at SS and 262.6 to 291.6 ps at FF), 2,317 hold endpoints at FF before repair and 1,692 hold cells after it, ending at -95.2 ps of setup (TNS -3.63 ns) and -11.9 ps of hold with 49,844 um2 of cells (57%). Again 480 hold cells sat on the ``fill_data`` inputs: read on this database, the latest input port gate stood at 439.7 ps against a mean of 442.1 ps over all registers at SS (274.9 against 279.5 ps at FF), so the lead rule of commit 04b738b, which counted the 25 ps from the latest group, left the port gates 22.6 ps (FF 20.4 ps) short of their lead, since the groups settle about 20 ps below the latest one. Commit 1e981e8 counts the lead from the mean of all registers instead; it has not been run in the tree stage yet.

Moving the write registers did not relieve the north end of the channel. Global routes of this database, three rounds of congestion iterations each with congestion allowed, read the cause:

.. list-table::
   :header-rows: 1

   * - global route, three rounds
     - overflowing edges
   * - 0.25 of the tracks held back on M2 to M7 (the flow's setting until now)
     - 1,580 (M5 494, M3 387, M7 345), 841 of 851 reports in y 500 to 560 um
   * - the same, with the 482 hold cells of the ``fill_*`` inputs removed
     - 1,026
   * - 0.15 on M2 to M7
     - 271
   * - 0.25 on M2, 0.15 on M3, 0.05 on M4 to M7
     - 28

The crowding is of wires, not cells: the stage's two entries, its output mux and the hold cells of its inputs sit under 480 pins in a channel about 42 um wide, and the router held a quarter of every layer's tracks back. M2 keeps its margin for pin access, and the layers above M3, with few pins under them, now keep 5% (``ROUTE_ADJUSTMENTS`` in the Makefile).

With those margins the global route stage (``flow/global_route.tcl``, run by hand on the database of commit 391b3e7 with the settings of commit 72f492c) routed without overflow after nine congestion iterations (1,477,214 um, 20.9% of the tracks), and its repair on global-route estimates took setup from -87.1 ps to -54.9 ps (TNS -0.71 ns), with hold at -10.8 ps at FF, nine pins over the 320 ps slew limit (worst ``output16416/A`` at 404 ps, then three write-data inputs of the third SRAM pair) and 49,857 um2 of cells (57%). The stage took 1,759 s. Detailed routing was started from that database at twelve threads, alone on the machine. Pin access took about ten minutes; its first pass then reported 15,231 violations at 20%, 28,354 at 50% and 30,134 at 60%, 76 minutes after the start, at about 35 GB, and was stopped there because the session's time was up. The first route of the first pass had taken about 70 minutes in all, so this route is markedly slower; where its violations lie was not read. The next step is this detailed route alone to its end, from the same global route.

Lead counted from the mean, and back
------------------------------------

The tree stage of commit 1e981e8, which raised the balancing target by the input port gates' shortfall against the mean of all registers, was run on a fresh build of the same commits up to placement (same global placement settings and thread count). Each balancing round raised every group to reach the lead, and the mean followed::

    clk SS: latest input port gate 432.8 ps, mean of all registers 418.1 ps, lead short by 39.6 ps
    balancing added 1724 buffers
    clk SS: latest input port gate 454.2 ps, mean of all registers 459.0 ps, lead short by 20.2 ps
    balancing added 1205 buffers
    clk SS: latest input port gate 471.6 ps, mean of all registers 491.1 ps, lead short by 5.5 ps
    balancing added 69 buffers
    clk FF: latest input port gate 297.3 ps, mean of all registers 308.1 ps, lead short by 14.2 ps
    clock balanced SS: 24522 sinks, insertion 510.5 ps, earliest 461.5 ps, skew 49.0 ps, 123 groups, group means 466.1 to 503.2 ps
    clock balanced FF: 24522 sinks, insertion 326.4 ps, earliest 289.2 ps, skew 37.2 ps, 123 groups, group means 291.9 to 316.7 ps

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - lead from the latest group (391b3e7)
     - lead from the mean (1e981e8)
   * - insertion at SS
     - 463.5 ps
     - 510.5 ps
   * - skew at SS, FF
     - 52.3 ps, 43.5 ps
     - 49.0 ps, 37.2 ps
   * - spread of the group means at SS, FF
     - 39.8 ps, 29.0 ps
     - 37.1 ps, 24.8 ps
   * - clock buffers added by balancing
     - not read
     - 2,998
   * - hold endpoints at FF before repair, worst, TNS
     - 2,317, -129.3 ps, -22.0 ns
     - 4,025, -129.3 ps, -36.8 ns
   * - hold cells after repair
     - 1,692
     - 2,888, stopped at its limit (RSZ-0060)
   * - after the stage: setup, hold
     - -95.2 ps (TNS -3.63 ns), -11.9 ps
     - -99.0 ps (TNS -5.02 ns), -51.7 ps

The lead still fell 14.2 ps short at FF, and the hold cells moved from the fill inputs to the word delay line: 974 of them drive a ``u_broadcast/delay[*]_reg/D`` pin (628 before), 318 the broadcast edge registers (``g_edge[*].moment``, ``direction``), and none of the first 40 endpoint groups lies at the fill port. The cause of the larger misses between gate groups was not read; a likely one is that each group's added delay buffers lie after the groups part, where the 5% derates count against hold. The rule was taken back to the lead from the latest group (commit of this record), and the shortfall against the mean is still printed.

Hold at global route, and the detailed route's first pass
---------------------------------------------------------

With the rule of 391b3e7 back, the tree stage gave that commit's figures again (insertion 463.5 ps, skew 52.3 ps at SS and 43.5 ps at FF, 2,317 hold endpoints and 1,692 hold cells, 984 s). Its global-route stage now repairs hold as well (commit f170bfb, ``GRT_HOLD_REPAIR``), since the top is routed again in full after repair: setup repair left 416 endpoints missing hold at FF (worst -8.2 ps, TNS -0.48 ns), and hold repair took them to +2.0 ps with 331 delay cells within seconds. After the second route the stage read::

    worst slack max -56.3
    worst slack min -10.8
    tns max -745.8
    u_tri_buffer/g_bank[0].g_part[2].u_sram.write_data[12]_reg/D  320.0  334.7  -14.7 (VIOLATED)
    Design area 49882 um^2 57% utilization.

The worst hold is one scan input, ``scan_in[73]`` into ``u_exact/carry_b[31]_reg/SI`` at SS, whose register clocks 74 ps after the mean arrival that the port counts from; the next is -3.6 ps, and 17 endpoints miss in all (read on the global-route estimates, both corners loaded). Five pins stand over the slew limit, the worst by 14.7 ps.

Detailed routing of that database (twelve threads, alone on the machine) took 8 min 47 s for pin access and 107 min for its first pass, which ended with 56,170 violations at a peak of 40.9 GB, twice the 28,669 of the first route::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1268      0   1364      0     93      0     73      0
    EOL                  0   1979      0   1088      0    649      0    201      0     26      0     15
    Metal Spacing       47   1205      0   5369      0   2238      0   1408      0    113      0     33
    Recheck              9   3989      0   2784      0   1122      0    360      0     63      0      4
    Short                0   4440    315   3168     64   1824    148   1174     12    126     14     55
    eolKeepOut           0  10998      0   3541      0   3551      0   1045      0    139      0     48

The route could not end within the session, so it was stopped at the start of its second iteration. Most violations lie on M2 and M3, where the cells' pins are reached, so the cause was looked for in cell density. Cell area per 10 um square, read from the databases of each stage in the spine channel level with the lowest SRAM pairs (x 70 to 90 um, y 240 to 290 um):

.. list-table::
   :header-rows: 1

   * - stage
     - cell area in the 20 by 50 um box
     - densest 10 um squares of the channel
   * - global placement
     - 565 um2 (57%)
     - 53 to 59%
   * - detailed placement
     - 751 um2 (75%), of it 97 um2 of moved write registers and inverters (623 cells) and 57 um2 of gain buffers
     - 72 to 84%
   * - tree
     - not counted
     - 77 to 95%

Global placement spread the channel to its density target; then the detailed placement stage moved the write registers and their inverters into the channel beside the pairs and buffered the high-fanout nets by gain (8,093 buffers) after placement, and the tree and its hold cells filled the rest, so the candidate queue and the word delay line, which global placement had put there, were packed to 95%. The fix, in the commit of this record: the write registers and their inverters are laid in the channel's rows beside their pins ahead of global placement and held there (FIRM) while it spreads the other cells around them, and gain buffering runs ahead of global placement, which then places its buffers. It is judged at placement below.

The same stages run on the commit of that change (036d416, from the same floorplan database, six threads), against the run of f170bfb:

.. list-table::
   :header-rows: 1

   * - figure after detailed placement
     - write registers moved after placement (f170bfb)
     - laid ahead of global placement (036d416)
   * - gain buffers
     - 8,093, after global placement
     - 4,304, ahead of it
   * - densest 10 um squares beside the SRAM pairs (x 60 to 100 um, y 240 to 310 um)
     - 72 to 84%
     - 45 to 62%
   * - north end of the channel (y 530 um)
     - 75 to 81%
     - 55 to 73%
   * - setup after repair, placement estimates, ideal clock (margin 10 ps)
     - -14.9 ps, 12 endpoints within the margin
     - +6.1 ps, 3 endpoints within the margin
   * - wire length after legalization (HPWL)
     - 947,366 um
     - 842,178 um
   * - cell area, utilization
     - 48,537 um2, 56%
     - 45,960 um2, 53%
   * - global placement, detailed placement
     - 1,941 s, 410 s (stage log)
     - about 10 and 6 minutes (read from the databases' write times)

Its tree stage (same commit, same scripts as f170bfb):

.. list-table::
   :header-rows: 1

   * - figure after the tree, placement parasitics
     - f170bfb
     - 036d416
   * - insertion at SS, FF
     - 463.5 ps, 303.5 ps
     - 468.7 ps, 306.2 ps
   * - skew at SS, FF
     - 52.3 ps, 43.5 ps
     - 59.0 ps, 47.0 ps
   * - spread of the group means at SS, FF
     - 39.8 ps, 29.0 ps
     - 46.0 ps, 33.5 ps
   * - input port gates short of their lead at SS, FF
     - 11.9 ps, 19.6 ps
     - 4.4 ps, 13.9 ps
   * - hold endpoints at FF before repair, worst, TNS
     - 2,317, -129.3 ps, -22.0 ns
     - 2,278, -94.6 ps, -20.6 ns
   * - hold cells
     - 1,692
     - 1,836
   * - after the stage: setup, hold
     - -95.2 ps (TNS -3.63 ns), -11.9 ps
     - -72.0 ps (TNS -2.45 ns), -12.1 ps
   * - cell area, utilization
     - 49,844 um2, 57%
     - 47,406 um2, 55%

Skew and the spread of the group means rose, skew to within 1 ps of its 60 ps goal; setup and area improved. The reason for the wider spread was not read.

Its global-route stage (same scripts as f170bfb) routed without overflow after eight congestion iterations, 1,385,668 um against 1,477,243 um (19.66% of the tracks against 20.91%). After setup repair, 172 hold cells (331 before) and the second route it read::

    worst slack max -54.1
    worst slack min -2.2
    tns max -402.3
    g_row[3].row_ray_in_q[15]_reg/SI      320.0  376.2  -56.2 (VIOLATED)
    Design area 47453 um^2 55% utilization.

Setup and hold improved (-56.3 ps with TNS -0.75 ns and -10.8 ps before), but 69 pins stand over the 320 ps slew limit against five, most of them by about 1 ps on ``u_cand_queue/entry_word[*]_reg/D`` and the row clones of the broadcast, the worst a scan input of a row register at 376.2 ps. Their cause was not read. This database has not been routed in detail.

Deeper input stage, lower density, taps kept in place
-----------------------------------------------------

The run of commit 54f13e5 changed the placement and the tree stage from the scan-swapped database of commit 036d416. The fill input stage's region is sized at 35% of its registers' area (39.8 by 26.5 um instead of 18.5 um deep), and the stage's port buffers, hold cells and clock buffers join it before each legalization: 2 cells in global placement, 523 in detailed placement (the fill port buffers and the ``fill_ready`` buffer) and 604 in the tree stage (hold cells of the fill inputs). The top is placed at a density of 0.50 instead of 0.60. In this run the rule that joins cells to the region had no bound on their location yet, so the buffers of ``scan_in[32]`` to ``scan_in[34]``, whose chains start in the stage, joined it and were legalized 565 um from their pins on the south edge; the committed rule takes only cells within 5 um of the region (``flow/input_stage.tcl``), and the run has not been repeated with it.

Cell area in 10 um squares, read in a session on each database (not part of the flow), fell at the north end of the channel and beside the lowest SRAM pairs:

.. list-table::
   :header-rows: 1

   * - densest 10 um square
     - 036d416
     - 54f13e5
   * - after detailed placement
     - 73%, 2,268 pins (north end)
     - 64%, 2,212 pins (just below the stage)
   * - after the tree stage
     - 81%, 2,335 pins (north end)
     - 69%, 1,902 pins (beside the lowest SRAM pair)

The first tree stage of this placement came out late: the latest group before balancing at 543.3 ps at SS, the group means 182.1 ps apart, and 2,584 buffers in the first balancing round, so the stage was stopped. The tree built without balancing was read in a scratch session (the stage's script up to the tree): the tree builder had placed the buffers below the gates of the south-west corner at x = -2.5 um, outside the die, and the log reads ``2 blockages from hard placement blockages and placed macros will be used``, so each column of tiles and SRAMs counts as one blockage that reaches down to the lowest SRAM's edge (y = 203 um), over the south region's free rows. Area tap 03 drove, through a gate-depth buffer, one ungated register that the placer had left beside the tile stack (``u_verdict.captured[4]_reg`` at 36.6, 328.1 um); the tree builder spread the tap's tree over y = 189.6 to 328.2 um and moved the tap to the middle of it (20.2, 258.9 um), onto the lowest tile, and the groups on that tap were the latest of the tree. The tree builder now runs with ``-no_obstruction_aware`` (4 buffers outside the core instead of 27, read on the unbalanced tree) and every point level with the tile stack takes its row's channel tap (``flow/clock_top.tcl``); with both, tap 03 stays at (19.7, 215.2 um) and the latest groups are the candidate queue's and the exact unit's.

The tree stage then ran in 918 s (``clock_report`` and the stage's own lines)::

    clock built SS: 24522 sinks, insertion 459.2 ps, earliest 359.1 ps, skew 100.2 ps, 122 groups, group means 369.9 to 451.1 ps
    balancing added 637 buffers
    balancing added 178 buffers
    balancing added 5 buffers
    balancing added 0 buffers
    clk SS: latest input port gate 423.4 ps, mean of all registers 438.1 ps, lead short by 10.3 ps
    clk FF: latest input port gate 270.7 ps, mean of all registers 277.5 ps, lead short by 18.2 ps
    clock balanced SS: 24522 sinks, insertion 459.2 ps, earliest 411.3 ps, skew 48.0 ps, 122 groups, group means 415.9 to 452.5 ps
    clock balanced FF: 24522 sinks, insertion 302.9 ps, earliest 259.6 ps, skew 43.3 ps, 122 groups, group means 262.3 to 291.3 ps
    hold before repair
    worst slack min -104.7
    tns min -27797.0

.. list-table::
   :header-rows: 1

   * - figure after the tree, placement parasitics
     - 036d416
     - 54f13e5
   * - insertion at SS, FF
     - 468.7 ps, 306.2 ps
     - 459.2 ps, 302.9 ps
   * - skew at SS, FF
     - 59.0 ps, 47.0 ps
     - 48.0 ps, 43.3 ps
   * - spread of the group means at SS, FF
     - 46.0 ps, 33.5 ps
     - 36.6 ps, 29.0 ps
   * - balancing buffers
     - 1,299
     - 820
   * - hold endpoints at FF before repair, worst, TNS
     - 2,278, -94.6 ps, -20.6 ns
     - 2,047, -104.7 ps, -27.8 ns
   * - hold cells
     - 1,836
     - 1,618
   * - after the stage: setup, hold
     - -72.0 ps (TNS -2.45 ns), -12.1 ps
     - -44.0 ps (TNS -2.07 ns), -8.3 ps
   * - cell area, utilization
     - 47,406 um2, 55%
     - 47,488 um2, 55%

Insertion, skew and the FF spread now meet their goals at placement; the SS spread of the group means (36.6 ps) and hold before repair (-104.7 ps) do not. The path of the worst hold miss before repair was not read in this run.

Its global-route stage (1,761 s) routed without overflow, 1,305,229 um on 18.46% of the tracks (1,385,668 um and 19.66% before; M2 23.83% against 27.89%). Before repair setup read -245.1 ps and hold -19.9 ps; repair took 37 endpoints to -44.2 ps and added 151 hold cells, and after the second route the stage read::

    worst slack max -148.0
    worst slack min -2.9
    tns max -628.8
    u_broadcast/g_row[0].clone_triangle[214]_reg/QN  320.0  338.5  -18.5 (VIOLATED)
    Design area 47536 um^2 55% utilization.

The -148.0 ps is the flow's 5 ns bound on ``scan_en`` (sign-off holds ``scan_en`` by case analysis in each mode): its net is a chain of about 30 BUFx24 and BUFx16f buffers in series, read in a session on this database (``report_checks`` on global-route estimates). The worst functional path is again the exact unit's carry chain, ``u_exact/first_value[32]_reg/D`` at -46.5 ps. 38 pins stand over the 320 ps slew limit (69 before), the worst by 18.5 ps.
