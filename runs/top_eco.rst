Top timing ECO
==============

The routed top (``runs/top_route.rst``) misses hold on about 26,000 endpoints at FF (with a 5 ps margin, on its extracted wires). Read on the global-routed top with placement parasitics, the misses come from the clock: a launch on one gated branch and a capture on another differ by up to about 110 ps at FF (``u_broadcast/delay[3035]_reg`` clocked at 428 ps against ``u_cand_queue/entry_word[2555]_reg`` at 540 ps, placement parasitics), of which the 5% derates on the branches after their common point give about 25 ps. In that reading 13,933 of the 24,169 failing endpoints were scan inputs, and most of the rest flop-to-flop data paths such as the word delay line into the candidate queue (4,153 in ``u_cand_queue``).

Repair (``flow/eco_repair.tcl``, commit 5215ba3)
------------------------------------------------

The stage reads the routed database, extracts it, and repairs on those parasitics, with placement estimates for the nets that it changes. Hold repair may use the delay cells HB1xp67 to HB4xp67, which the flow otherwise bars with the other weak cells; on a trial on the global-routed top, repair chose HB4xp67 for 20,965 of the 21,138 cells that it added. Only new and resized cells are placed; every other cell is locked.

.. list-table::
   :header-rows: 1

   * - step
     - setup, SS
     - hold, FF
     - cells
   * - routed, extracted
     - -49.8 ps (TNS -0.59 ns)
     - -102.3 ps, 26,000 endpoints (margin 5 ps)
     - 
   * - slew, setup repair
     - -29.4 ps
     - 
     - 9 buffers, 45 resized
   * - hold repair, fill nets kept out
     - 
     - -67.1 ps (TNS -4.3 ns)
     - 2,434 hold buffers as the tool counts them, +4.0% area
   * - slew (30% margin), setup repair
     - -2.6 ps (TNS -5 ps)
     - -67.1 ps
     - 53 buffers, 15 resized
   * - placed
     - 
     - 
     - 19,154 new or resized cells, 51,050 um2, 59%

The worst remaining hold misses are at the fill port's skid registers (``u_tri_buffer.skid_data[*]_reg/D``); the stage's log gives the worst slack and the total (-4.3 ns), not the number of endpoints left. Their gate's leaf comes about 90 ps after the register that the port budget counts from, and the budget's minimum input delay is zero, so they miss hold by about 87 ps at FF, while their setup leaves room for only about half of that. An earlier run that repaired them as well put delay cells on the fill nets, and on global-route estimates those nets then broke the slew limit by up to 456 ps and setup by up to 437 ps in that corner of the die, which placement estimates had not shown. The fill nets are therefore kept out of hold repair, and the fix belongs to the clock: the three balancing buffers ahead of ``u_tri_buffer.u_skid_gate`` and the slow leaf below it (read with placement parasitics).

Route
-----

Routing only the nets whose pins changed, around the wires that were kept, went wrong: the global router first stopped on congestion (GRT-0116, about a hundred gcells over by one to three tracks beside the fill port's input buffers), and with congestion allowed the detailed router reported 1,221,480 violations a fifth of the way through its first pass, at 44 GB, and was stopped. ``flow/eco_route.tcl`` therefore removes every signal wire and routes the top again in full; its global route had no overflow (1,265,590 um, against 1,181,292 um before the ECO). Its detailed route was killed twice by the kernel's out-of-memory killer, at 30% and at 60% of its first pass (31 and 36 GB at eight threads), while sign-off and CI ran beside it. The ECO was therefore kept out of the chain to ``final.odb`` until commit cd18170 (below), and the top's sign-off run of that time is of the first route. It needs the machine to itself: ``make top-eco`` alone, about 70 minutes.

ECO on the route of commit cd18170
----------------------------------

From commit cd18170 the ECO stage is in the chain to the top's final database (``make top-gds``: ``13_eco_repair``, ``13_eco``, then ``flow/finish.tcl`` on ``13_eco.odb``). It ran on the clean route of that commit (``runs/top_route.rst``, section "Route with the scan enable tree") with nothing but sign-off and CI beside it.

Repair (708 s). Both corners loaded, on the routed top's extracted wires::

    routed, before repair:
    worst slack max -21.8
    worst slack min -26.8
    tns max -208.0

Slew repair put 32 buffers on 24 nets; setup repair (20 buffers, 28 cells sized up, 6 buffers removed) left -22.5 ps on 19 endpoints; hold repair found 1,360 endpoints under the 5 ps margin and added 406 delay cells, ending at +5.0 ps on placement estimates for the changed nets; slew repair with a 30% margin then sized 399 cells and added 413 buffers; the last setup pass left -22.5 ps on 14 endpoints, all in the exact unit. 1,842 cells are new or resized, 3,864 nets changed, and the design area is 47,587 um2 (55%).

Route (3,931 s at twelve threads, peak 21.1 GB). Every signal wire is removed (79,466 nets) and the top is routed again: the global route has no overflow (21.27%, 1,304,435 um), and the detailed route, 54.5 minutes, ends clean after seven passes::

    [INFO DRT-0199]   Number of violations = 30895.
    [INFO DRT-0199]   Number of violations = 4671.
    [INFO DRT-0199]   Number of violations = 3095.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1126976 um.
    Total number of vias = 1065903.

Extracted (``flow/finish.tcl``, 490 s), against the route before the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - route of cd18170
     - after the ECO
   * - setup, SS
     - -21.8 ps (TNS -208.0 ps)
     - -23.0 ps (TNS -119.0 ps)
   * - hold, SS
     - -21.6 ps
     - -4.5 ps
   * - hold, TT
     - -20.4 ps
     - +0.3 ps
   * - hold, FF
     - -26.8 ps
     - -2.6 ps
   * - pins over the slew limit
     - 42 at SS (sign-off's electrical check, worst 380.9 ps on ``_2748_/A``)
     - 2 in the flow's report, by 1.1 ps (a scan link, ``u_broadcast/g_row[2].clone_triangle[147]_reg/QN`` to ``[146]_reg/SI``)

The setup misses that remain are the exact unit's carry chain. Read at SS on the final layout after the ECO, with its SPEF (``report_checks -format full_clock_expanded``), ``u_exact/sum_a[0]_reg`` launches at 465.4 ps on the late clock path and ``u_exact/first_value[32]_reg`` captures at 396.1 ps on the early one: both hang on clones of the exact unit's run gate (``u_run_gate.u_icg_clone4`` behind two delay buffers of the balancing step, and ``_clone5``), under area taps in different quarters of the south H-tree, so that their clock paths part at ``clk_south``. Without the 5% derates the two arrivals are about 443 and 417 ps, and at the tree stage, with placement parasitics, about 519 and 506 ps; the balancing step had therefore brought the two clones within about 13 ps of each other, as it should. The path itself, 862.1 ps from the launch clock pin to the capture's D pin, would pass with ideal clocks by 26.1 ps; the late and early clock paths, with their 5% derates below the common branch and about 26 ps of raw skew, cost 69.3 ps, of which reconvergence pessimism removal gives back 20.2 ps, which leaves -23.0 ps. The reading of an earlier version of this record, that the two clocks arrive 62.8 ps apart and that balancing clones to one arrival would mend it, compared a late with an early arrival and was wrong. The stage clocks such registers later instead, below.

ECO with useful skew on the route of commit b768dc3
---------------------------------------------------

From commit b768dc3 the stage first clocks later each register that misses setup while every path that it launches keeps room (``flow/useful_skew.tcl``): its clock pin moves to a BUFx2 of its own on its leaf net, one a round and at most three rounds, as long as the launched paths keep 5 ps beyond the 25 ps that the buffer is taken to add. Hold repair then works to a 10 ps margin instead of 5 ps, since the reroute of cd18170 moved hold by about 8 ps. Tried first on the final layout of cd18170 with its SPEF (a session of its own, nothing written), the step took the worst setup from -23.0 to -7.0 ps before sizing.

The stage ran in ``make top-gds`` on the clean route of b768dc3 (``runs/top_route.rst``, section "Route with the trunk at the minimum width"), with nothing beside it. Repair (776 s), both corners loaded, on the routed top's extracted wires::

    routed, before repair:
    worst slack max -22.1
    worst slack min -24.5
    tns max -189.3
    ...
    after useful skew:
    worst slack max 0.3
    worst slack min -24.5
    tns max 0.0

The useful skew moved 20 registers of the exact unit onto 13 buffers in three rounds (17, 2 and 1). Setup repair (4 buffers, 3 cells sized up, 8 pin swaps) left +1.2 ps on one endpoint, under the 5 ps margin; hold repair found 2,660 endpoints under the 10 ps margin and reached +10.0 ps with 157 delay cells; slew repair with a 30% margin then sized 405 cells and added 402 buffers on 237 nets, after which hold read +4.4 ps on placement estimates for the changed nets. 2,974 cells are new or resized, 5,967 nets changed, and the design area is 47,704 um2 (55%).

Route (3,510 s at twelve threads, peak 21.3 GB). Wires are removed from 78,499 nets and the top is routed again: the global route has no overflow (21.29%, 1,306,327 um), and the detailed route, 49.4 minutes, ends clean after seven passes::

    [INFO DRT-0199]   Number of violations = 30867.
    [INFO DRT-0199]   Number of violations = 4768.
    [INFO DRT-0199]   Number of violations = 3028.
    [INFO DRT-0199]   Number of violations = 137.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1127775 um.
    Total number of vias = 1070015.

Extracted (``flow/finish.tcl``, 453 s):

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO of cd18170
     - after the ECO of b768dc3
   * - setup, SS
     - -23.0 ps (TNS -119.0 ps)
     - -10.6 ps (TNS -30.2 ps), 8 endpoints, all in the exact unit
   * - hold, SS
     - -4.5 ps
     - -3.8 ps
   * - hold, TT
     - +0.3 ps
     - +0.3 ps
   * - hold, FF
     - -2.6 ps
     - -8.9 ps, 10 endpoints

The hold figure at SS is that of the flow's final report, which loads the three corners in one session; ``make flat-timing`` reads +1.2 ps at SS on the same SPEF, and sign-off's slack check passes hold at SS (``runs/top_signoff.rst``). The cause of the difference was not read. The setup misses left are the exact unit's paths from the multipliers' registers into ``sum_b``, ``carry_a``, ``carry_b`` and ``sum_a`` (worst ``u_exact/sum_b[15]_reg/D``), which read +0.3 ps or better on the repair's figures before the reroute. The hold misses at FF are direct links from ``u_broadcast/g_edge[2].moment[*]_reg/QN`` to ``u_broadcast/g_row[3].clone_triangle[*]_reg/D``, 0.4 ps of wire, where the capture's leaf buffer (``clkbuf_4_0_0_u_broadcast/clone_clk_clone1``) takes 49.3 ps at FF. The worst slacks moved by 11.8 ps (setup, +1.2 to -10.6 ps) and 13.3 ps (hold, +4.4 to -8.9 ps) from the repair's figures to the extracted ones. ``flow/eco_route.tcl`` removes every wire but the supplies, so the clock nets, whose parasitics the repair had read as extracted, are routed again as well; that the new clock wires are what moved these endpoints is a reading of the stage, not a measurement of the two routes of those nets, and keeping the clock nets' wires in the reroute has not been tried.

Where the reroute moved hold and slew
-------------------------------------

The two routed databases of b768dc3, the route before the ECO (``12_route.odb``) and the final layout, were each extracted with the flow's rules in a session of their own and timed with SS and FF loaded (a probe outside the flow, nothing written to the build). On the worst hold link at FF, ``u_broadcast/g_edge[2].moment[8]_reg/QN`` to ``u_broadcast/g_row[3].clone_triangle[184]_reg/D``, no data cell or net changed in the ECO, and the clock alone moved::

    hold, FF                                        route       final
    launch clock at moment[8]_reg/CLK               273.5 ps    264.5 ps
    capture clock at clone_triangle[184]_reg/CLK    308.2 ps    316.7 ps
    stage through clkbuf_4_0_0_u_broadcast/clone_clk_clone1   28.8 ps     49.4 ps
    slack                                           +11.4 ps    -8.9 ps

The repair saw +11.4 ps, over its 10 ps margin, and left the link alone; the reroute of the clock nets then cost it 20.3 ps, 20.6 ps of it on the wire into one leaf buffer below the clone gate. The worst setup endpoint, ``u_exact/sum_b[15]_reg/D``, read -11.6 ps on the route and -10.6 ps on the final layout, where the repair's figures after the useful skew had read +0.3 ps for the worst endpoint. The slew miss at ``wire17137/A`` (a BUFx16f) is fed by ``wire22474``, a BUFx8 that the ECO's slew repair placed 152 um away.

Clock wires kept in the reroute, a trial
----------------------------------------

``flow/eco_route.tcl`` was changed to keep the wires of the clock nets (signal type CLOCK) and remove every other signal wire. On the tile's route (``12_route.odb``, a session outside the flow at eight threads) it kept 130 clock nets and removed 10,856 wires; the global router routed only the 10,856 nets, and the detailed route ended clean, its first pass at 1,437 violations against 1,369 in the tile's own route.

On the top, after the ECO repair of this section's run, it kept 5,010 clock nets and removed 73,049 wires; the global route had no overflow (19.57%, 1,165,593 um, 79,728 nets). The detailed router took up the kept clock nets with the guides of the first route, printed ``pin not visited`` for many of them (``clk_south_net``, ``clknet_0_hclk_regs`` and leaf nets of the candidate queue's and broadcast unit's gates among them), and ended its first pass after 24.2 minutes with 483,982 violations, against 30,867 with every wire removed. It was stopped, and the stage routes the clock nets again with the rest.

One hold margin of 20 ps, a trial
---------------------------------

With the slew repair moved ahead of hold repair and a hold margin of 20 ps, the stage found 17,381 endpoints under the margin at SS and FF, inserted 773 delay cells, and left ``u_broadcast/delay[282]_reg/D`` at -20.7 ps (``RSZ-0064``: unable to repair all hold checks within margin), where the pass to 10 ps at b768dc3 had repaired every endpoint to +10.0 ps. Why the repair left that endpoint was not read. The stage was stopped before its route, and hold is now repaired to 20 ps and then to 10 ps (``ECO_HOLD_MARGINS``).

ECO of commit f00ba1e on the route of commit b768dc3
----------------------------------------------------

The stage of f00ba1e ran in ``make top-gds`` on the kept clean route of b768dc3 (``runs/top_route.rst``, section "Route with the trunk at the minimum width"): useful skew for endpoints under 5 ps, repeaters at most 120 um apart with the 30% slew and capacitance margins ahead of setup repair, hold repaired last to 20 ps and then to 10 ps, setup once more, and cells without a load removed. CI (``.ci/run``) ran beside the route, at a lower priority. Repair (1,379 s), both corners loaded, on the routed top's extracted wires::

    routed, before repair:
    worst slack max -22.1
    worst slack min -24.5
    tns max -189.3
    ...
    after useful skew:
    worst slack max 3.1
    worst slack min -24.5
    tns max 0.0
    [INFO RSZ-0034] Found 663 slew violations.
    [INFO RSZ-0037] Found 404 long wires.
    [INFO RSZ-0039] Resized 423 instances.
    [INFO RSZ-0038] Inserted 810 buffers in 598 nets.
    ...
    [INFO RSZ-0046] Found 17381 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 773 hold buffers.
    after hold repair to 20 ps:
    worst slack min -20.7
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    after hold repair to 10 ps:
    worst slack min 12.5
    ...
    after repair, placement estimates on the changed nets:
    worst slack max 2.0
    worst slack min 12.9
    tns max 0.0
    cells without a load removed: 232
    ECO: 15995 new or resized cells, 31861 nets changed, 16310 wires removed

The design area is 48,990 um2 (56%, against 47,704 um2 at b768dc3). The removal of cells without a load takes cells of class CORE only; the 264 tie cells without a load in the exact unit are of classes CORE_TIEHIGH and CORE_TIELOW and stay. The log's count of hold buffers does not match the databases: compared by instance name, ``13_eco_repair.odb`` has 15,566 cells that ``12_route.odb`` lacks, 14,733 of them HB4xp67 delay cells, 429 resized cells (398 of them scan flops from SDFHx1 to SDFHx2) and 189 fewer cells. Why the log reports 773 was not read.

Route (3,696 s at twelve threads, peak 21.6 GB). Wires are removed from 65,513 nets, the clock nets among them, and the top is routed again: the global route has no overflow (21.25%, 1,316,038 um, 97,389 nets), and the detailed route, 50.3 minutes, ends clean after eight passes (31,463, 4,713, 3,205, 197, 39, 13, 3 and 0 violations; 1,125,041 um, 1,127,318 vias).

Extracted (``flow/finish.tcl``, 495 s, the three corners loaded in one session):

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO of b768dc3
     - after the ECO of f00ba1e
   * - setup, SS
     - -10.6 ps (TNS -30.2 ps)
     - -12.6 ps (TNS -36.8 ps), all in the exact unit (8 endpoints in sign-off's slack check)
   * - hold, SS
     - -3.8 ps
     - +12.7 ps
   * - hold, TT
     - +0.3 ps
     - +13.4 ps
   * - hold, FF
     - -8.9 ps
     - +5.7 ps
   * - slew over 320 ps
     - 4 pins at SS (worst 381.8 ps)
     - 4 scan links, 8 pins (worst 339.4 ps)

Hold passes at every corner with 5.7 ps to spare after the reroute, which moved it by 7.2 ps from the repair's figures. Setup is left on the same exact unit's paths into ``sum_b``, ``carry_b``, ``carry_a`` and ``sum_a`` (worst ``u_exact/sum_b[15]_reg/D``), which read +2.0 ps or better before the reroute and moved by 14.6 ps. The slew miss at ``wire17137/A`` is gone; the misses left are scan links from a clone register's ``QN`` to the next flop's ``SI`` in the broadcast unit (worst ``u_broadcast/g_row[0].clone_triangle[97]_reg/QN`` to ``clone_triangle[42]_reg/SI``), nets that the ECO did not change. Each is a clone register's output with three loads, the next flop's ``SI`` among them, on the nets ``tri_in[97]``, ``tri_in[628]``, ``tri_in[364]`` and ``row_ray_in[169]``. On the route before the ECO (the probe's extraction above, SS) they read 203.8 to 214.0 ps, under the repair's target of 224 ps (70% of the limit), so the repair left them; rerouted, they read 322.8 to 339.4 ps. Each rose by 115 to 136 ps in the reroute. The route before the ECO had 38 pins over the limit at SS, mostly on such links, and none of them is over on the final layout.

Second ECO on the extracted route, routed around fixed wires
------------------------------------------------------------

The layout of f00ba1e misses setup by 12.6 ps and the slew limit on four scan links only because the ECO's full reroute moved them (section above). A second round repairs those on the extracted wires of that route and routes only the nets that it changes, so that no other wire moves: ``flow/eco_fix_extract.tcl`` extracts the route in a session of its own, ``flow/eco_fix.tcl`` repairs (both corners loaded, the SPEF read for each), ``flow/eco_fix_def.tcl`` writes every net that keeps its wires as FIXED wiring, and ``flow/eco_fix_route.tcl`` reads that DEF, routes the open nets globally and in detail, and writes ``14_eco_fix.odb``. The kept build's ``13_eco.odb`` of f00ba1e is its input, and the scripts were run by hand on it, since the stage stamp of ``flow/eco_repair.tcl`` changed with a comment after that run and ``make`` would redo the first ECO first.

Repair, at eight threads (the same in each try below)::

    routed, before the second repair:
    worst slack max -12.6
    worst slack min 5.7
    tns max -36.8
    max slew: 8 pins, worst u_broadcast/g_row[0].clone_triangle[42]_reg/SI 339.4 ps (limit 320)
    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0037] Found 13 long wires.
    [INFO RSZ-0039] Resized 19 instances.
    [INFO RSZ-0038] Inserted 43 buffers in 32 nets.
    useful skew: 22 registers in 15 moves (leaf nets of u_exact/run_clk clones, of clk_ungated and of the first ECO's clkskew buffers)
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    after the second repair, placement estimates on the changed nets:
    worst slack max 5.4
    worst slack min 5.7
    tns max 0.0
    second ECO: 77 new or resized cells, 143 nets changed, 100 wires removed

Repair with a 20% slew margin on the extracted wires puts repeaters on the four scan links, and useful skew on the extracted clock arrivals takes the exact unit's endpoints to +5.4 ps; the session's hold reading is the two corners' minimum with the typical extraction at both.

How the detailed router takes wires that are kept, read in five tries:

.. list-table::
   :header-rows: 1

   * - try
     - kept nets' wires
     - detailed route
   * - 1: ``global_route -start_incremental`` and ``-end_incremental`` around the repair
     - routed wiring, the route's guides
     - 2,626,677 violations half-way through the first pass; stopped
   * - 2: full ``global_route`` after the repair (it routed 158 nets and left every kept net's guides as they were: compared, 0 changed)
     - routed wiring, the route's guides
     - 4,337,206 violations after the first pass (15.7 minutes), 15,106 nets with ``pin not visited``
   * - the route's database through ``detailed_route`` with no change
     - routed wiring, the route's guides
     - no violation in the first 30% of the first pass; stopped
   * - 3: kept nets written as FIXED wiring through a DEF
     - fixed
     - 1,608 violations at 20% of the first pass, 2,990 at 60%; stopped
   * - 4: as 3, the route extracted in a session of its own
     - fixed, with the router's patches
     - 509 violations at 20%, 527 at 40%; then stopped with DRT-1231 (no access point) on ``u_exact/divide_divisor[66]_reg/SE`` and ``u_tri_buffer/g_bank[0].g_part[0].u_sram.write_data[55]_reg/SI``, pins of kept nets on unchanged cells
   * - 5: ``flow/eco_fix_route.sh`` (commit 5aae383), the two nets of try 4 routed again
     - fixed, with the router's patches
     - first try stopped with DRT-1231 on ``u_cand_queue/entry_word[7199]_reg/D`` after 90% of the first pass (1,466 violations); second try, three nets routed again: 1,900 violations after the first pass, then 53, 36, 7, and 1 from the 19th pass on; ended after 64 passes (43.7 minutes, peak 23.6 GB) with one short on M2 at (67.71, 83.47) um between ``clkskew_net35909``, a net of the round's useful skew, and the kept net ``u_exact/_02147_``

Tries 1 to 3 extracted the route in the repair's own session, and extraction takes the router's patches off the wires in memory (the reason why ``flow/finish.tcl`` writes its database ahead of extraction): the DEF of try 3 has no patch (``RECT``) in its nets, against 178,039 in the final layout's DEF and 177,684 in try 4's. Which part of the violations of tries 1 and 2 the missing patches caused was not read; the router also takes up kept routed wiring as its own (a trial on the tile with 20 resized cells and their nets' wires removed ended clean, but changed the wire of every kept net). The stage therefore extracts in a session of its own and fixes the kept wires. ``flow/eco_fix_route.sh`` runs the DEF and the route up to four times, each time removing the wires of the nets at pins that DRT-1231 names, so that they are routed with the changed nets.

In the second try of try 5 the global route took 161 nets (9,252 um), and the detailed route kept the wires of 97,286 nets. The short is between a new net and a fixed one, which the router cannot move; the next step is to route again, in the same way, the kept nets that the router's report names beside a new net, as the script already does for DRT-1231. The database of try 5 was finished and extracted (``flow/finish.tcl``) in a folder of its own, so that the kept build's final layout stays that of f00ba1e. Its timing is not this layout's: reading back the SPEF that the session wrote, OpenSTA found over a thousand of its pins and nets not in the design (STA-1648, STA-1650, for example ``u_exact/line_mark[0]_reg:SI`` and ``u_track/net13227``), where the same script on the ECO of f00ba1e reads every one. The instance names of the database read from the DEF equal those of ``13_eco.odb`` (``u_track/g_slot\[3\].u_slot_gate.u_icg_clone1`` in both); what else the round through the DEF changed for the timer was not read. The report, with those nets unannotated, reads setup +13.2 ps at SS and hold -22.8 ps at SS, -21.7 ps at TT and -23.5 ps at FF, and it is not taken as a result. A way to fix the kept wires without a DEF (setting the wiring type inside the database) has not been tried.

